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
# registers of the same port group whose leaves hang below the same
# net two levels above the leaf are listed together with it, so that
# a group moves as one and the scan paths between its registers keep
# their timing. The port pass (eco_ports.tcl) gives each listed group a
# leaf of its own on that net, one buffer level shorter.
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

set groups {}
set late_count 0
foreach {clock side ports} $port_groups {
    set pins [port_register_pins $side $ports $arrival]
    set mean [dict get $means $clock]
    set by_net {}
    set late_nets {}
    foreach pin $pins {
        set offset [expr {[dict get $arrival $pin] - $mean}]
        set iterm [eco_pin_iterm $pin]
        set grand [eco_ports_grand_net $iterm]
        set key [expr {$grand eq "" ? "" : [$grand getName]}]
        dict lappend by_net $key [list [[$iterm getInst] getName] $offset]
        if {$offset > $port_limit_ps - $port_margin_ps} {
            incr late_count
            if {$key eq ""} {
                puts [format "Port list: %s late by %.1f ps, but its leaf is not two buffers below a net; not listed" $pin $offset]
                continue
            }
            dict set late_nets $key 1
        }
        if {$offset < -($port_limit_ps - $port_margin_ps)} {
            puts [format "Port list: %s early by %.1f ps; the port pass moves only late registers" $pin $offset]
        }
    }
    foreach key [dict keys $late_nets] {
        set members [dict get $by_net $key]
        set offsets [lmap member $members { lindex $member 1 }]
        puts [format "Port list: %s %s, %d registers below %s, %.1f to %.1f ps from the mean of %.1f ps" \
            $clock $side [llength $members] $key [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
        lappend groups [list $key [lmap member $members { lindex $member 0 }]]
    }
}

set file [open $results/eco_ports.list w]
foreach group $groups {
    puts $file [list [lindex $group 0] {*}[lindex $group 1]]
}
close $file
puts "Port list: $late_count registers later than [expr {$port_limit_ps - $port_margin_ps}] ps, [llength $groups] groups listed"
