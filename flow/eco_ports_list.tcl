# ----------------------------------------------------------------------
# eco_ports_list.tcl : the late port registers that the port pass moves,
# measured at SS on the extracted wires of the slew pass's route
# ----------------------------------------------------------------------
#
# Each register that launches to or captures from a port is to lie
# within 25 ps of its clock's mean arrival at SS (plan, section 5.4).
# The lane pads of the slow pass bring each lane's crossing pairs
# within the crossing target, and lane 5's pads make its whole clk_core
# tree late: on route-13's final database its 33 word and word_valid
# registers, which take the pma_ inputs, lay 21.8 to 27.2 ps after
# clk_core's mean, on two leaves below the lane's second tree level,
# while they launch to no divided clock (run route-13, section 6).
#
# A register later than the limit less a margin is late. The port
# registers of the same port group on its leaf are listed together with
# it, so that a leaf's port registers move as one and the scan paths
# among them keep their timing. The port pass (eco_ports.tcl) gives
# each listed group a leaf of its own on the net two levels above the
# old leaf, one buffer level shorter. Route-20's list took in every
# port register below that net instead: on the trim pass's database 605
# clk_div4 output registers of two level-3 nets went with their late
# ones, and their move needed 779 hold buffers at FF against the pass's
# limit of 300.
#
# Divided-clock registers late at a crossing pair are listed too (below).
#
# Output: $results/eco_ports.list, one line per group: the net and the
# register instances, each in braces.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] eco_clocks.tcl]
source [file join [file dirname [info script]] port_groups.tcl]
set corner $::env(FLOW_CORNER)
if {$corner ne "SS"} { utl::error FLW 60 "the port list is measured at SS, not $corner" }
open_stage $results/$::env(FLOW_FROM).odb $corner
set ::clock_tree_built 1
read_spef $results/$::env(FLOW_FROM)_ss.spef
read_constraints $func_sdc
set block [ord::get_db_block]

set port_margin_ps 5

# Arrival midway between early and late at every register clock pin, as
# the clock report takes it; means over registers, macros left out
set arrival {}
set sums {}
set macros [::clock_arrival::macros]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict for {name seconds} $corners {
            set ps [expr {$seconds * 1e12}]
            dict set arrival [sta::get_full_name $pin] $ps
            if {[[[$pin instance] cell] name] ni $macros} {
                dict lappend sums $clock $ps
            }
        }
    }
}
set means {}
dict for {clock values} $sums {
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The driver of the net two buffer levels above a register's leaf, or
# "" when the path up is not two buffers
proc eco_ports_grand_net {iterm} {
    set net [$iterm getNet]
    for {set level 0} {$level < 2} {incr level} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return $net
}

# Arrivals by clock and the crossing offsets, divided arrival minus
# clk_core's, at every crossing register pair
set clocked [eco_arrivals]
set lane_offsets [eco_lane_offsets $clocked]
set crossing_margin_ps 5
set crossing_leaf_ps 20

# A register's leaf moved up comes earlier by about its arrival less the
# arrival at the net two levels up, less one buffer (crossing_leaf_ps)
proc eco_ports_gain {iterm grand} {
    set load [lindex [eco_loads $grand] 0]
    set inst [$iterm getInst]
    expr {[eco_arrival_ps $inst [[$iterm getMTerm] getName]] - [eco_arrival_ps [$load getInst] [[$load getMTerm] getName]] - $::crossing_leaf_ps}
}

# A clk_core register that moves earlier widens its crossing pairs by
# the same amount. On route-21's final database the port pass had moved
# g_lane[2]'s word_valid register (+25.0 ps from clk_core's mean at SS)
# 26 ps earlier, and its pair with u_lane_enable_control.reset_q[2]
# went to 81.7 ps, over the 80 ps target. Such a leaf is not listed when
# a register of it would pass the crossing target with its margin.
set core_worst {}
dict for {lane entries} $lane_offsets {
    foreach entry $entries {
        lassign $entry offset other core divided
        if {![dict exists $core_worst $core] || [dict get $core_worst $core] < $offset} { dict set core_worst $core $offset }
    }
}

set groups {}
set late_count 0
foreach {clock side ports} $port_groups {
    set pins [port_register_pins $side $ports $arrival]
    set mean [dict get $means $clock]
    set by_leaf {}
    set grand_of {}
    set late_leaves {}
    foreach pin $pins {
        set offset [expr {[dict get $arrival $pin] - $mean}]
        set iterm [eco_pin_iterm $pin]
        set leaf [[$iterm getNet] getName]
        set grand [eco_ports_grand_net $iterm]
        dict set grand_of $leaf [expr {$grand eq "" ? "" : [$grand getName]}]
        dict lappend by_leaf $leaf [list [[$iterm getInst] getName] $offset $pin]
        if {$offset > $port_limit_ps - $port_margin_ps} {
            incr late_count
            if {$grand eq ""} {
                puts [format "Port list: %s late by %.1f ps, but its leaf is not two buffers below a net; not listed" $pin $offset]
                continue
            }
            dict set late_leaves $leaf 1
        }
        if {$offset < -($port_limit_ps - $port_margin_ps)} {
            puts [format "Port list: %s early by %.1f ps; the port pass moves only late registers" $pin $offset]
        }
    }
    foreach leaf [dict keys $late_leaves] {
        set members [dict get $by_leaf $leaf]
        set key [dict get $grand_of $leaf]
        set blocked ""
        foreach member $members {
            set pin [lindex $member 2]
            if {![dict exists $core_worst $pin]} continue
            set gain [eco_ports_gain [eco_pin_iterm $pin] [$block findNet $key]]
            set after [expr {[dict get $core_worst $pin] + $gain}]
            if {$after > $eco_crossing_target_ps + $crossing_margin_ps} {
                set blocked [format "%s at %.1f ps at a crossing pair, %.1f after about %.1f ps earlier" $pin [dict get $core_worst $pin] $after $gain]
                break
            }
        }
        if {$blocked ne ""} {
            puts "Port list: $clock $side, [llength $members] registers on $leaf not listed: $blocked"
            continue
        }
        set offsets [lmap member $members { lindex $member 1 }]
        puts [format "Port list: %s %s, %d registers on %s below %s, %.1f to %.1f ps from the mean of %.1f ps" \
            $clock $side [llength $members] $leaf $key [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
        lappend groups [list $key [lmap member $members { lindex $member 0 }]]
    }
}

# ======================================================================
# Divided registers late at crossing pairs
# ======================================================================

# A divided-clock register whose crossing pairs lie over the target
# after the trim pass cannot be brought back by a pad: on route-20's
# shift database the lane reset registers (u_lane_enable_control.reset_q,
# clk_div4, on the late leaves of the north band's branch) met lane 2's
# clk_core registers at up to 110.9 ps. Such a register is listed with
# the net two levels above its leaf, alone, so that the port pass gives
# it a leaf of its own one buffer level shorter. Its new arrival is
# taken as that net's load arrival plus one buffer's delay
# (crossing_leaf_ps), and a register that would then come out more than
# the target before a clk_core register of its pairs, or more than
# crossing_domain_ps before its clock's latest register, is reported and
# left alone.
set crossing_domain_ps 75
set listed {}
foreach group $groups {
    foreach name [lindex $group 1] { dict set listed $name 1 }
}
set latest {}
dict for {pin entry} $clocked {
    lassign $entry clock value
    if {![string match */CLK $pin]} continue
    if {![dict exists $latest $clock] || [dict get $latest $clock] < $value} { dict set latest $clock $value }
}
set worst {}
set least {}
dict for {lane entries} $lane_offsets {
    foreach entry $entries {
        lassign $entry offset clock core divided
        if {![dict exists $worst $divided] || [dict get $worst $divided] < $offset} { dict set worst $divided $offset }
        if {![dict exists $least $divided] || [dict get $least $divided] > $offset} { dict set least $divided $offset }
    }
}
set crossing_groups {}
set crossing_count 0
dict for {pin offset} $worst {
    if {$offset <= $eco_crossing_target_ps + $crossing_margin_ps || ![string match */CLK $pin]} continue
    incr crossing_count
    set iterm [eco_pin_iterm $pin]
    set inst [$iterm getInst]
    if {[dict exists $listed [$inst getName]]} continue
    set grand [eco_ports_grand_net $iterm]
    if {$grand eq ""} {
        puts [format "Crossing list: %s at %.1f ps, but its leaf is not two buffers below a net; not listed" $pin $offset]
        continue
    }
    set gain [eco_ports_gain $iterm $grand]
    lassign [dict get $clocked $pin] clock value
    set floor [expr {[dict get $latest $clock] - $crossing_domain_ps}]
    if {[dict get $least $pin] - $gain < -$eco_crossing_target_ps || $value - $gain < $floor} {
        puts [format "Crossing list: %s at %.1f ps, %.1f ps earlier on a leaf below %s would pass a bound; not listed" \
            $pin $offset $gain [$grand getName]]
        continue
    }
    puts [format "Crossing list: %s %s, worst pair %.1f ps, about %.1f ps earlier below %s" \
        $clock $pin $offset $gain [$grand getName]]
    dict lappend crossing_groups [$grand getName] [$inst getName]
    dict set listed [$inst getName] 1
}
dict for {net names} $crossing_groups {
    lappend groups [list $net $names]
}
puts "Crossing list: $crossing_count divided registers over [expr {$eco_crossing_target_ps + $crossing_margin_ps}] ps at a crossing pair, [dict size $crossing_groups] groups listed"

set file [open $results/eco_ports.list w]
foreach group $groups {
    puts $file [list [lindex $group 0] {*}[lindex $group 1]]
}
close $file
puts "Port list: $late_count registers later than [expr {$port_limit_ps - $port_margin_ps}] ps, [llength $groups] groups listed"
