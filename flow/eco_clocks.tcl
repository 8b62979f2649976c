# ----------------------------------------------------------------------
# eco_clocks.tcl : clock tree changes of the ECO's slow pass, made on
# the extracted wires of the routed database
# ----------------------------------------------------------------------
#
# The tree step builds the tree on the placement estimate. What it
# cannot see is mended here, on the wires that sign-off extracts: clock
# pins over the clock slew target, the insertion of each clock against
# its window, and the offset between clk_core and the divided clocks at
# the crossing pairs of each lane. The leaves are split in a pass of
# their own, which is routed and extracted before the pads are measured:
# in route-10 both came in one pass, and the split halves, judged
# without their new wires, moved clk_div4 registers 12 to 18 ps later
# once routed, past the crossing target in lanes 5 and 6. Cells go in
# through the resizer's
# insert_buffer, which keeps the timer's parasitics in step with the
# nets it splits; moving loads between extracted nets by hand stopped
# the timer on an assertion. New nets have no wires until
# the ECO's route, and the resizer times them without any (EST-0027),
# so the new cells are placed at their loads.

# Clock slew at TT on the routed wires is 60 ps at most. In route-9's
# sign-off the slew of every clock pin at SS was 1.7 to 42% above its
# slew at TT, so a pin at 55 ps at SS stays under 60 ps at TT.
set eco_clock_slew_ps 55

# Greatest offset, divided clock's arrival minus clk_core's, that a
# lane's crossing pairs are brought to by delaying its clk_core gates.
# Route-9's pairs at SS lay between 34.6 and 94.2 ps (crossing report),
# and the worst pair of each lane between 70.5 and 94.2 ps, the lanes
# of the far half the latest, since their divided gates sit on longer
# trunks. 70 ps leaves 10 ps to the 80 ps target for the difference
# between this estimate and sign-off's extraction of the new wires.
set eco_crossing_target_ps 70

# The divided clocks are padded only when their mean lies under the
# floor of their window, to 3 ps above it, since every pad moves their
# crossing offsets away from clk_core. clk_core gets its pads by lane
# alone (below): the crossing offsets, not its mean, set its delay, and
# the check at the end holds it in its window.
set eco_clock_targets_ps {}
foreach clock {clk_div2 clk_div4} {
    dict set eco_clock_targets_ps $clock [expr {[lindex [dict get $clock_windows_ps $clock] 0] + 3}]
}

# Roots of the trees that the ECO's repeaters and branch changes walk:
# the three synchronous clocks and ring_clk, whose multiplexer sits in
# the north band. No crossing pair joins ring_clk to the others (the
# clock report's crossings are among clk_core and the divided clocks),
# so its leaves can be padded against each other alone.
set eco_ring_root u_clock_reset.u_ring_mux.u_cell
set eco_tree_roots [list {*}$clock_roots ring_clk $eco_ring_root]

# ======================================================================
# Helpers
# ======================================================================

proc eco_pin {inst term} {
    get_pins [get_full_name [get_cells [$inst getName]]]/$term
}

# Arrival and slew are in the kit's time unit, ps
proc eco_arrival_ps {inst term} {
    get_property [eco_pin $inst $term] arrival_max_rise
}

proc eco_slew_ps {inst term} {
    set pin [eco_pin $inst $term]
    expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc eco_iterm_pin {iterm} {
    eco_pin [$iterm getInst] [[$iterm getMTerm] getName]
}

proc eco_um {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A buffer of master ahead of the given loads of net, at x y in
# database units; returns the new instance
proc eco_buffer_loads {master name net loads x y} {
    set pins [lmap iterm $loads { eco_iterm_pin $iterm }]
    set buffer [insert_buffer -load_pins $pins -net [get_nets [$net getName]] \
        -buffer_cell [get_lib_cells */[$master getName]] -buffer_name $name \
        -location [list [eco_um $x] [eco_um $y]]]
    sta::sta_to_db_inst $buffer
}

# The iterm of a clock pin given by its timer name
proc eco_pin_iterm {pin_name} {
    set block [ord::get_db_block]
    regexp {^(.*)/([^/]+)$} [string map {\\ ""} $pin_name] -> inst_name term
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { utl::error FLW 48 "no instance for clock pin $pin_name" }
    return [$inst findITerm $term]
}

# Loads of a net, its driver left out
proc eco_loads {net} {
    lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? "" : $iterm}
    }] ""
}

# The output pin through which a clock tree goes on below a load: Y of a
# buffer's input A, GCLK of a clock gate's CLK, or "" for any other load
proc eco_tree_output {iterm} {
    set cell [[[$iterm getInst] getMaster] getName]
    set term [[$iterm getMTerm] getName]
    if {[string match BUF* $cell] && $term eq "A"} { return Y }
    if {[string match ICG* $cell] && $term eq "CLK"} { return GCLK }
    return ""
}

# The tree loads of net (buffer and gate inputs), each as its iterm, its
# distance from the net's driver in database units and its slew in ps;
# none when the net has no driver
proc eco_tree_loads {net} {
    set driver [net_driver $net]
    if {$driver eq ""} { return {} }
    lassign [$driver getLocation] dx dy
    set loads {}
    foreach iterm [eco_loads $net] {
        if {[eco_tree_output $iterm] eq ""} continue
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] [eco_slew_ps $inst [[$iterm getMTerm] getName]]]
    }
    return $loads
}

# ======================================================================
# Slow leaves
# ======================================================================

# A leaf whose register clock pins are over the slew limit is split
# along the longer side of its registers' box into parts of equal
# register count, one part for every 40 ps of its worst slew and at
# least two: route-10 split its 88.1 ps leaf in halves, and the half
# that the driver kept still had 66.5 ps at TT in sign-off. The driver
# keeps the part nearest to it and moves to that part's centre; each
# other part gets a buffer of the driver's cell at its centre, fed from
# the driver's input so that every part stays at the same depth. Other
# loads stay with the driver. The tree step splits only leaves of
# registers alone, and route-9's slowest leaf (83.9 ps at TT) also fed a
# buffer.
set eco_split_part_ps 40

proc eco_split_slow_leaves {} {
    set block [ord::get_db_block]
    set split 0
    set slow {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set worst 0
        foreach iterm [eco_loads $net] {
            if {![is_register [$iterm getInst]]} continue
            set worst [expr {max($worst, [eco_slew_ps [$iterm getInst] [[$iterm getMTerm] getName]])}]
        }
        if {$worst > $::eco_clock_slew_ps} { lappend slow $net $worst }
    }
    foreach {net worst} $slow {
        set driver [net_driver $net]
        set sinks {}
        foreach iterm [eco_loads $net] {
            if {![is_register [$iterm getInst]]} continue
            set box [$iterm getBBox]
            lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        set count [expr {min([llength $sinks], max(2, int(ceil($worst / $::eco_split_part_ps))))}]
        if {$count < 2} continue
        set xs [lmap sink $sinks { lindex $sink 1 }]
        set ys [lmap sink $sinks { lindex $sink 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sinks [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
        set parts {}
        for {set k 0} {$k < $count} {incr k} {
            set first [expr {$k * [llength $sinks] / $count}]
            set last [expr {($k + 1) * [llength $sinks] / $count - 1}]
            lappend parts [lrange $sinks $first $last]
        }
        lassign [$driver getLocation] dx dy
        set centres {}
        set kept 0
        set nearest 1e18
        foreach part $parts {
            set cx [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / [llength $part]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap sink $part { lindex $sink 2 }]] / [llength $part]}]
            if {abs($cx - $dx) + abs($cy - $dy) < $nearest} {
                set nearest [expr {abs($cx - $dx) + abs($cy - $dy)}]
                set kept [llength $centres]
            }
            lappend centres [list $cx $cy]
        }
        for {set k 0} {$k < $count} {incr k} {
            lassign [lindex $centres $k] cx cy
            if {$k == $kept} {
                $driver setLocation $cx $cy
                continue
            }
            set buffer [eco_buffer_loads [$driver getMaster] "[$driver getName]_eco_split$k" $net \
                [lmap sink [lindex $parts $k] { lindex $sink 0 }] $cx $cy]
            # Moved from the leaf net to the driver's input
            set input [$buffer findITerm A]
            $input disconnect
            $input connect [[$driver findITerm A] getNet]
        }
        incr split
        puts [format "ECO leaf split: %s, %d registers over %.1f x %.1f um, worst slew %.1f ps, %d parts" \
            [$net getName] [llength $sinks] [eco_um $width] [eco_um $height] $worst $count]
    }
    puts "ECO leaves split: $split"
}

# The divided clocks' root gates hang on the clock multiplexer's output
# with the first clk_core buffer. In route-10's sign-off their clock
# pins had 62.3 and 64.3 ps at TT at the end of that 38 um net, where
# the multiplexer's strongest cell drives them. A root gate over the
# slew target is moved beside the multiplexer, and the legalizer puts
# it on the nearest free sites; its output net, now longer, is driven
# by the gate itself. The slow pass measures the divided clocks after
# this move, on routed wires, before it pads them.
proc eco_move_root_gates {} {
    set block [ord::get_db_block]
    set mux [$block findInst [dict get $::clock_roots clk_core]]
    lassign [$mux getLocation] mx my
    set moved 0
    foreach clock {clk_div2 clk_div4} {
        set gate [$block findInst [dict get $::clock_roots $clock]]
        set slew [eco_slew_ps $gate CLK]
        if {$slew <= $::eco_clock_slew_ps} continue
        lassign [$gate getLocation] gx gy
        $gate setLocation $mx $my
        incr moved
        puts [format "ECO root gate of %s: clock pin slew %.1f ps, moved %.1f um to the multiplexer" \
            $clock $slew [eco_um [expr {abs($gx - $mx) + abs($gy - $my)}]]]
    }
    puts "ECO root gates moved: $moved"
}

# ======================================================================
# Branch nets of the split pass
# ======================================================================

# Register clock pins in the tree below net, as timer names
proc eco_subtree_pins {net} {
    set pins {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [eco_loads $current] {
            set inst [$iterm getInst]
            set output [eco_tree_output $iterm]
            if {$output ne ""} {
                set below [[$inst findITerm $output] getNet]
                if {$below ne "NULL"} { lappend queue $below }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_register $inst]} {
                lappend pins [get_full_name [eco_pin $inst CLK]]
            }
        }
    }
    return $pins
}

# A branch net whose tree loads (buffer and gate inputs) spread far from
# its driver gets a repeater for each group of nearby loads. On
# route-17's split database ring_clk's branch net clknet_1_1_0 drove 27
# leaf buffers up to 109 um away, with 733 ps of slew at the farthest at
# SS, and its leaves arrived from 252 to 504 ps; a branch of the west
# half drove 9 leaf buffers up to 125 um away (311 ps). A single
# repeater for the far loads, as the trim pass places on the other
# trees, would leave a long net of 20 and more loads behind it. The
# loads are taken in order along the net's longer side into groups
# of equal count, at most eco_cluster_loads each, and each group gets a
# repeater at its centre, so that every load of the net lies one
# repeater deeper and the leaves stay at one depth. With 8, the 27 loads
# above form four groups of about 30 x 40 um, each like a branch net of
# the clk_div4 tree below the north band (13 loads within 40 um, 58 to
# 68 ps of slew), and the driver's net keeps four loads. Registers on
# such a net stay on its driver. Route-20's trim pass also grouped the
# inputs of a branch net whose inputs' arrivals spread over 40 ps
# (eb384d9): on ring_clk's west branch it put the repeater east of the
# branch, doubled the path back to the ring node, and ring_clk's spread
# rose from 65.8 to 133.0 ps, so that grouping was taken out.
set eco_cluster_loads 8
# A net is grouped when it has four tree loads or more, one of them over
# this many um from its driver, and an input over eco_repeater_slew_ps
set eco_cluster_far_um 50

proc eco_cluster_repeaters {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::clock_root_buffer]
    set far_dbu [expr {$::eco_cluster_far_um * [$block getDbUnitsPerMicron]}]
    set candidates {}
    foreach net [eco_tree_nets] {
        set loads {}
        set far 0
        set worst 0
        foreach load [eco_tree_loads $net] {
            lassign $load iterm distance slew
            set box [$iterm getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            set far [expr {max($far, $distance)}]
            set worst [expr {max($worst, $slew)}]
        }
        if {[llength $loads] >= 4 && $far > $far_dbu && $worst > $::eco_repeater_slew_ps} {
            lappend candidates $net [net_driver $net] $loads $far $worst
        }
    }
    set added 0
    foreach {net driver loads far worst} $candidates {
        set xs [lmap load $loads { lindex $load 1 }]
        set ys [lmap load $loads { lindex $load 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
        set count [expr {max(2, int(ceil([llength $loads] / double($::eco_cluster_loads))))}]
        set groups {}
        for {set k 0} {$k < $count} {incr k} {
            lappend groups [lrange $loads [expr {$k * [llength $loads] / $count}] [expr {($k + 1) * [llength $loads] / $count - 1}]]
        }
        set index 0
        foreach group $groups {
            set cx [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / [llength $group]}]
            set cy [expr {[tcl::mathop::+ {*}[lmap item $group { lindex $item 2 }]] / [llength $group]}]
            eco_buffer_loads $master "[$driver getName]_eco_group$index" $net [lmap item $group { lindex $item 0 }] $cx $cy
            incr index
            incr added
        }
        puts [format "ECO branch groups on %s: %d loads up to %.1f um from the driver, worst slew %.1f ps, %d repeaters" \
            [$net getName] [llength $loads] [eco_um $far] $worst [llength $groups]]
    }
    puts "ECO branch group repeaters: $added"
}

# The tree step pads each divided root below its gate, and the pads'
# last net forks into the clock's branches. On route-17's split
# database clk_div4's ungated branch over the north band
# (clk_div4_root_regs, 6,003 registers on five buffer levels of nets
# about 35 um long) arrived from 434.6 to 510.7 ps at SS and the lanes'
# deskew branch from 369.1 to 438.0 ps (arrival_max_rise), 114.2 ps of
# spread against 80: the tree builder balanced them on its estimate,
# which reads long nets short. A clock whose register arrivals spread
# over eco_retap_spread_ps has its latest branch fed from the stage of
# the pad chain whose arrival is earlier by the amount nearest to the
# branch's lead over the others' latest registers, so that the late
# branch's latest registers come level with theirs. The choice is
# measured first and made last, by odb, once the timer is no longer read
# in the pass: moving a load between extracted nets under the timer
# stopped it on an assertion (see the head of this file).
set eco_retap_spread_ps 70

proc eco_retap_plan {arrival} {
    set block [ord::get_db_block]
    set plan {}
    foreach {clock root_cell} $::clock_roots {
        set chain {}
        set net [clock_root_net $root_cell]
        while {1} {
            set loads [eco_loads $net]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
            if {![string match ${clock}_pad_* [$inst getName]]} break
            lappend chain $net [eco_arrival_ps $inst A]
            set net [[$inst findITerm Y] getNet]
        }
        if {![llength $chain]} continue
        set branches {}
        set all {}
        foreach iterm [eco_loads $net] {
            set inst [$iterm getInst]
            set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
            set below [$inst findITerm $output]
            if {$below eq "NULL" || [$below getNet] eq "NULL"} continue
            set values {}
            foreach pin [eco_subtree_pins [$below getNet]] {
                if {[dict exists $arrival $pin]} { lappend values [lindex [dict get $arrival $pin] 1] }
            }
            if {![llength $values]} continue
            lappend branches [list $iterm [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
            lappend all {*}$values
        }
        if {[llength $branches] < 2} continue
        set spread [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        set branches [lsort -real -index 2 $branches]
        lassign [lindex $branches end] late late_min late_max count
        set others_max [lindex $branches end-1 2]
        set lead [expr {$late_max - $others_max}]
        puts [format "ECO branches of %s: spread %.1f ps, latest branch %s (%d registers, %.1f to %.1f ps) %.1f ps after the others' latest" \
            $clock $spread [[$late getInst] getName] $count $late_min $late_max $lead]
        if {$spread <= $::eco_retap_spread_ps} continue
        set now [eco_arrival_ps [$late getInst] [[$late getMTerm] getName]]
        set best ""
        set best_error 1e9
        foreach {stage stage_arrival} $chain {
            set advance [expr {$now - $stage_arrival}]
            if {abs($advance - $lead) < $best_error} {
                set best_error [expr {abs($advance - $lead)}]
                set best $stage
                set best_advance $advance
            }
        }
        if {$best eq "" || $best_advance < 5} continue
        puts [format "ECO branch of %s: %s moves to %s, %.1f ps earlier for a lead of %.1f ps" \
            $clock [[$late getInst] getName] [$best getName] $best_advance $lead]
        lappend plan $late $best
    }
    return $plan
}

proc eco_retap_apply {plan} {
    foreach {iterm net} $plan {
        $iterm disconnect
        $iterm connect $net
    }
    puts "ECO branches moved up their pad chains: [expr {[llength $plan] / 2}]"
}

# ======================================================================
# Padding
# ======================================================================

# A pad's own delay, input to output. A cell put on an extracted net
# leaves that net without its wires in the timer until the ECO's route,
# which hides part of the delay that a pad adds further down, so the
# pads are judged by their own delay: their nets are a few um long.
proc eco_own_delay {pad} {
    expr {[eco_arrival_ps $pad Y] - [eco_arrival_ps $pad A]}
}

# The drive of cells changed through the timer, which odb's swapMaster
# alone did not update (every drive read alike in route-10's tries)
proc eco_resize {pads size} {
    set cell [get_lib_cells */${size}_ASAP7_75t_$::clock_vt]
    foreach pad $pads {
        replace_cell [get_cells [$pad getName]] $cell
    }
}

# Pad stages go in ahead of the given loads, at most five, until their
# delay comes within 2 ps of the wanted delay; each stage is tried at
# every drive, and the last keeps the drive nearest to the wanted delay,
# the others their slowest. The chain's delay is read whole at every
# try, since a new stage's load slows the stage before it. loads are
# iterms, each getting pads of its own when apart is 1, or all one pad
# on their common net. The delay of the first load's pads is returned;
# a wanted delay under 3 ps gets none.
# Three stages of the smallest pad give about 70 ps. In route-17's slow
# pass lanes 1 and 2 wanted 88.8 and 91.4 ps once clk_div2 had been
# padded to its window, and three stages left them 18 and 21 ps over
# the crossing target.
set eco_pad_stages 5

proc eco_chain_delay {chain} {
    set delay 0.0
    foreach pad $chain {
        set delay [expr {$delay + [eco_own_delay $pad]}]
    }
    return $delay
}

proc eco_pad {label loads apart wanted} {
    if {$wanted < 3} {
        puts [format "ECO pad, %s: %.1f ps wanted, no pad" $label $wanted]
        return 0.0
    }
    set master [[ord::get_db] findMaster $::clock_pad_buffer]
    set groups [expr {$apart ? [lmap iterm $loads { list $iterm }] : [list $loads]}]
    set chain {}
    set sizes {}
    for {set stage 0} {$stage < $::eco_pad_stages} {incr stage} {
        set pads {}
        set index 0
        foreach group $groups {
            set first [lindex $group 0]
            lassign [[$first getInst] getLocation] x y
            set name [string map {\\ "" . _ [ _ ] _ " " _} "${label}_eco_pad${stage}_$index"]
            lappend pads [eco_buffer_loads $master $name [$first getNet] $group $x $y]
            incr index
        }
        lappend chain [lindex $pads 0]
        set best_error 1e9
        set slowest 0.0
        foreach size $::clock_pad_sizes {
            eco_resize $pads $size
            set delay [eco_chain_delay $chain]
            if {abs($delay - $wanted) < $best_error} {
                set best_error [expr {abs($delay - $wanted)}]
                set best_size $size
                set best $delay
            }
            if {$delay > $slowest} {
                set slowest $delay
                set slowest_size $size
            }
        }
        if {$best >= $wanted - 2 || $stage == $::eco_pad_stages - 1} {
            eco_resize $pads $best_size
            lappend sizes $best_size
            break
        }
        eco_resize $pads $slowest_size
        lappend sizes $slowest_size
    }
    set delay [eco_chain_delay $chain]
    puts [format "ECO pad, %s: %d stages of %d pads (%s), %.1f ps for %.1f wanted" \
        $label [llength $chain] [llength $groups] [join $sizes ", "] $delay $wanted]
    return $delay
}

# ======================================================================
# Crossing offset by lane
# ======================================================================

# Lane of a register clock pin: the lane of the clk_core gate above it,
# or "" for a register outside the lanes' clk_core gates
proc eco_gate_lane {pin_name} {
    set iterm [eco_pin_iterm $pin_name]
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq ""} { return "" }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set name [string map {\\ ""} [$driver getName]]
            return [expr {[regexp {g_lane\[(\d+)\]\.u_core_gate} $name -> lane] ? $lane : ""}]
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# Register clock arrivals in ps, as the crossing report takes them
# (midway between early and late)
proc eco_arrivals {} {
    set arrival {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            dict for {scene seconds} $corners {
                dict set arrival [get_full_name $pin] [list $clock [expr {$seconds * 1e12}]]
            }
        }
    }
    return $arrival
}

# Offsets, divided clock's arrival minus clk_core's, at the register
# pairs of the worst setup and hold path to every endpoint between
# clk_core and a divided clock: a dict from the clk_core register's lane
# to a list of {offset divided-clock clk_core-clock-pin}
proc eco_lane_offsets {arrival} {
    set offsets {}
    set lanes {}
    foreach {from to} {clk_core clk_div2 clk_core clk_div4 clk_div2 clk_core clk_div4 clk_core} {
        foreach side {max min} {
            foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                    -group_path_count 200000 -endpoint_path_count 1 -slack_max 1e9] {
                if {![$path is_check]} continue
                regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {} launch
                foreach term {CLK rclk wclk} {
                    if {[dict exists $arrival $launch/$term]} break
                }
                set launch $launch/$term
                set capture_path [$path target_clk_path]
                if {$capture_path eq "NULL" || ![dict exists $arrival $launch]} continue
                set capture [get_full_name [$capture_path pin]]
                if {![dict exists $arrival $capture]} continue
                set core [expr {$from eq "clk_core" ? $launch : $capture}]
                set divided [expr {$from eq "clk_core" ? $capture : $launch}]
                if {![dict exists $lanes $core]} { dict set lanes $core [eco_gate_lane $core] }
                dict lappend offsets [dict get $lanes $core] [list \
                    [expr {[lindex [dict get $arrival $divided] 1] - [lindex [dict get $arrival $core] 1]}] \
                    [expr {$from eq "clk_core" ? $to : $from}] $core $divided]
            }
        }
    }
    return $offsets
}

# ======================================================================
# Early leaves
# ======================================================================

# A clock's spread is mended by padding its early leaves: each leaf
# whose earliest register arrives more than eco_leaf_spread_ps before
# the clock's latest gets pads ahead of its driver, as many ps as bring
# that register level with the mark, without taking the leaf's latest
# past the clock's latest. 60 ps leaves 20 to the 80 ps target for the
# new wires. ring_clk meets no other clock at a crossing pair, and the
# slow pass pads it so (route-20's split database: 95.4 ps of spread
# after the branch groups). The trim pass pads every clock's leaves so
# on the final wires: route-20's split database had clk_div4's ungated
# branch over the north band from 345.8 to 447.9 ps on its own, its
# latest leaves at the end of a 40 um branch net with 234 ps of slew.
# A leaf register at a crossing pair keeps the pair within
# eco_crossing_target_ps after the pad, taking pairs as
# eco_lane_offsets gives them, with shifts (a dict from a clk_core
# clock pin to its pad) already wanted for the clk_core side; a port
# register keeps within eco_port_offset_ps of its clock's mean. Macro
# clock pins are left alone: they count in no domain's skew, and their
# inputs need 50 ps of hold.
set eco_leaf_spread_ps 60
# The trim pass brings ring_clk's leaves within 20 ps of its latest, so
# that its port registers lie near its mean: on route-20's trim pass
# database the ring node's input registers, ring_clk's latest, were
# +73.6 to +76.2 ps from its mean, against 25 ps.
set eco_ring_spread_ps 20
# The smallest pad gives about 17 ps at SS, so a leaf that wants under
# 12 ps is left as it is rather than taken past the mark.
set eco_leaf_pad_least_ps 12

proc eco_balance_leaves {clock arrival offsets shifts spread} {
    set leaves {}
    set total 0.0
    set count 0
    dict for {pin entry} $arrival {
        lassign $entry name value
        if {$name ne $clock || ![string match */CLK $pin]} continue
        dict lappend leaves [[[eco_pin_iterm $pin] getNet] getName] [list $pin $value]
        set total [expr {$total + $value}]
        incr count
    }
    if {!$count} {
        utl::error FLW 53 "no $clock register clock pins among the arrivals"
    }
    set mean [expr {$total / $count}]
    # Room of each register at its crossing pairs and ports
    set room {}
    dict for {lane entries} $offsets {
        foreach entry $entries {
            lassign $entry offset other core divided
            if {$other ne $clock && $clock ne "clk_core"} continue
            set core_shift [expr {[dict exists $shifts $core] ? [dict get $shifts $core] : 0.0}]
            set offset [expr {$offset - $core_shift}]
            if {$clock eq "clk_core"} {
                set pin $core
                set free [expr {$offset + $::eco_crossing_target_ps}]
            } else {
                set pin $divided
                set free [expr {$::eco_crossing_target_ps - $offset}]
            }
            if {![dict exists $room $pin] || [dict get $room $pin] > $free} { dict set room $pin $free }
        }
    }
    foreach {side ports} {input {pma_* ring_in_*} output {mac_* ring_out_*}} {
        foreach pin [port_register_pins $side $ports $arrival] {
            if {[lindex [dict get $arrival $pin] 0] ne $clock} continue
            set free [expr {$mean + $::eco_port_offset_ps - [lindex [dict get $arrival $pin] 1]}]
            if {![dict exists $room $pin] || [dict get $room $pin] > $free} { dict set room $pin $free }
        }
    }
    set values [lmap item [concat {*}[dict values $leaves]] { lindex $item 1 }]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set mark [expr {$latest - $spread}]
    set block [ord::get_db_block]
    set padded 0
    set held 0
    set expected $latest
    dict for {name items} $leaves {
        set least [tcl::mathfunc::min {*}[lmap item $items { lindex $item 1 }]]
        set most [tcl::mathfunc::max {*}[lmap item $items { lindex $item 1 }]]
        set wanted [expr {min($mark - $least, $latest - $most)}]
        foreach item $items {
            set pin [lindex $item 0]
            if {[dict exists $room $pin]} { set wanted [expr {min($wanted, [dict get $room $pin])}] }
        }
        set driver [net_driver [$block findNet $name]]
        if {$least < $mark && $wanted < $mark - $least} { incr held }
        if {$wanted < $::eco_leaf_pad_least_ps || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            set expected [expr {min($expected, $least)}]
            continue
        }
        set delay [eco_pad "${clock}_[string map {\\ "" . _ [ _ ] _} $name]" [list [$driver findITerm A]] 1 $wanted]
        set expected [expr {min($expected, $least + $delay)}]
        incr padded
    }
    puts [format "ECO %s leaves: %.1f to %.1f ps, %d leaves padded, %d held back by a crossing pair or port, %.1f to %.1f ps expected" \
        $clock $earliest $latest $padded $held $expected $latest]
}

# ======================================================================
# Sequence
# ======================================================================

# Everything is measured on the extracted wires before the first change:
# the means of the clocks and the offsets at the crossing pairs. The
# divided clocks are then padded below their root gates to their target,
# which moves the offsets of their pairs by the pads' delay, and each
# lane's clk_core gates are padded so that the lane's worst offset comes
# to the target without its least going below minus the target. The
# means that these pads give are checked against the windows.
proc eco_clock_tree {} {
    set block [ord::get_db_block]
    report_clock_means "Clock arrival at SS on the extracted wires before the ECO"
    set arrival [eco_arrivals]
    set means {}
    set counts {}
    dict for {pin entry} $arrival {
        lassign $entry clock value
        dict set means $clock [expr {([dict exists $means $clock] ? [dict get $means $clock] : 0.0) + $value}]
        dict incr counts $clock
    }
    dict for {clock total} $means {
        dict set means $clock [expr {$total / [dict get $counts $clock]}]
    }
    set offsets [eco_lane_offsets $arrival]
    eco_balance_leaves ring_clk $arrival {} {} $::eco_leaf_spread_ps
    set lane_pins {}
    dict for {pin entry} $arrival {
        if {[lindex $entry 0] eq "clk_core"} { dict incr lane_pins [eco_gate_lane $pin] }
    }

    set shift {}
    foreach {clock root_cell} $::clock_roots {
        if {![dict exists $::eco_clock_targets_ps $clock]} continue
        set loads [eco_loads [clock_root_net $root_cell]]
        dict set shift $clock [eco_pad $clock $loads 0 [expr {[dict get $::eco_clock_targets_ps $clock] - [dict get $means $clock]}]]
    }

    set core_shift 0.0
    foreach lane [lsort [dict keys $offsets]] {
        set values [lmap entry [dict get $offsets $lane] {
            lassign $entry offset clock core
            expr {$offset + ([dict exists $shift $clock] ? [dict get $shift $clock] : 0.0)}
        }]
        set worst [tcl::mathfunc::max {*}$values]
        set least [tcl::mathfunc::min {*}$values]
        set label [expr {$lane eq "" ? "outside the lanes" : "lane $lane"}]
        if {$lane eq ""} {
            puts [format "ECO crossing offsets, %s: %d pairs, %.1f to %.1f ps after the divided pads" $label [llength $values] $least $worst]
            continue
        }
        set wanted [expr {min($worst - $::eco_crossing_target_ps, $least + $::eco_crossing_target_ps)}]
        set gates {}
        foreach inst [$block getInsts] {
            if {[string match *g_lane?${lane}?.u_core_gate.u_cell [string map {\\ ""} [$inst getName]]]} {
                lappend gates $inst
            }
        }
        set delay [eco_pad "lane_${lane}_core" [lmap gate $gates { $gate findITerm CLK }] 1 $wanted]
        puts [format "ECO crossing offsets, %s: %d pairs, %.1f to %.1f ps after the divided pads, %.1f to %.1f expected" \
            $label [llength $values] $least $worst [expr {$least - $delay}] [expr {$worst - $delay}]]
        set core_shift [expr {$core_shift + $delay * [dict get $lane_pins $lane]}]
    }
    dict set shift clk_core [expr {$core_shift / [dict get $counts clk_core]}]

    dict for {clock window} $::clock_windows_ps {
        lassign $window low high
        set mean [expr {[dict get $means $clock] + ([dict exists $shift $clock] ? [dict get $shift $clock] : 0.0)}]
        puts [format "ECO expected mean arrival of %s: %.1f ps (%.1f + %.1f), window %d to %d ps" \
            $clock $mean [dict get $means $clock] [expr {$mean - [dict get $means $clock]}] $low $high]
        if {$mean < $low || $mean > $high} {
            utl::error FLW 49 [format "%s would arrive at %.1f ps after the clock ECO, outside its window of %d to %d ps" $clock $mean $low $high]
        }
    }
}

# ======================================================================
# Trim pass
# ======================================================================

# The trim pass at SS comes after the hold passes at FF and mends, on
# the extracted wires of the database that sign-off will read, what the
# earlier passes cannot see or do not touch. Route-11's final database
# had three such clock misses (clock report and crossing report):
#  - lane 5's status counters (bad_header_count, bip_error_count) sit
#    about 150 um from lane 5's clk_div4 tree, and the branch net that
#    feeds their split leaf reached the leaf drivers with 273 ps of slew
#    and 82 ps of wire delay at SS, so that these registers arrived at
#    430 to 441 ps, clk_div4's spread 86.9 ps against 80;
#  - u_clock_reset.div4_level_q, a clk_core register outside the lanes'
#    gates that launches to the clk_div2 registers of every lane, had
#    +83.7 ps of offset at its pairs, since the slow pass pads clk_core
#    by lane only;
#  - the mac_strobe register arrived 28.3 ps before clk_core's mean,
#    against the plan's 25 ps for port registers.

# A clock buffer or gate input in the trees below the clock roots that
# lies over eco_repeater_far_um from its driver and has over 150 ps of
# slew at SS gets a repeater, midway between the
# driver and the centroid of such inputs on its net; the nearer inputs
# stay on the driver. Route-12's first
# trim pass put a repeater ahead of every input over 100 ps: on lane
# 5's clk_div4 branch that took four near leaves with the two far ones,
# moved the near leaves 35 um further from their driver and made them
# later, and hold at FF fell to -38.7 ps on 185 endpoints. It also took
# the scan_clk net ahead of the clock multiplexer, which no functional
# clock uses, and two branch nets of 120 to 130 ps with no input over
# 90 um from its driver. On route-21's slow database clk_div4's branch
# net clknet_4_3__leaf_clk_div4_root_regs reached its three far leaf
# buffers, 40.2 to 49.4 um from its driver, with 235.5 to 239.0 ps of
# slew and 103 to 105 ps after its driver's input; the leaves below
# them held clk_div4's latest registers (leaf means 473.3 to 476.9 ps,
# where no leaf below another level-4 net came over 442.0 ps), and at
# 50 um the net had no repeater. 40 um takes those three and leaves
# its near inputs on the driver. ring_clk's tree
# gets no repeater here. The trim pass of bf52935 chose its repeaters
# after its pads and added none, and ring_clk met its bounds (40.3 ps
# at SS, 37.1 ps at FF); on the same shift database, chosen before the
# pads as now, the rule takes three of the seven inputs of ring_clk's
# branch net clknet_1_0_0, the branch where a regrouping had raised
# ring_clk's spread from 65.8 to 133.0 ps (eb384d9).
set eco_repeater_slew_ps 150
set eco_repeater_far_um 40

# Port registers of clk_core are brought to within this many ps of its
# mean when they arrive earlier: 5 ps inside the plan's 25 ps.
set eco_port_offset_ps 20

# clk_core registers in the lanes are padded for their crossing pairs
# only up to this many ps above the earliest clk_core register, and no
# input port register past the port bound. On route-20's trim pass
# database the registers' two-stage pads, judged by their own delay
# without the new wires, gave up to 14 ps more than wanted, and 75 ps
# left clk_core at 89.8 ps of spread. 65 left it at 81.8 ps on the trim
# pass of bf52935 (earliest 323.2 ps, latest 405.0 ps); 60 leaves 20 ps
# to the 80 ps target for that error.
set eco_core_spread_ps 60
# The leaves outside the lanes are raised toward the lane registers'
# wanted arrivals less this many ps
set eco_core_floor_ps 75

# Nets of the trees below the clock roots and ring_clk's
# (eco_tree_roots, or the roots given as clock and cell), through clock
# buffers and gates
proc eco_tree_nets {{roots ""}} {
    if {$roots eq ""} { set roots $::eco_tree_roots }
    set nets {}
    set queue [lmap {clock cell} $roots { clock_root_net $cell }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [eco_loads $net] {
            set output [eco_tree_output $iterm]
            if {$output eq ""} continue
            set below [[[$iterm getInst] findITerm $output] getNet]
            if {$below ne "NULL"} { lappend queue $below }
        }
    }
    return [dict values $nets]
}

# The nets that get a repeater and their far inputs, as a list of net,
# driver, far inputs, worst slew and count of loads
proc eco_clock_repeater_plan {} {
    set far_dbu [expr {$::eco_repeater_far_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set candidates {}
    foreach net [eco_tree_nets $::clock_roots] {
        set far {}
        set worst 0
        foreach load [eco_tree_loads $net] {
            lassign $load iterm distance slew
            if {$distance > $far_dbu && $slew > $::eco_repeater_slew_ps} {
                lappend far $iterm
                set worst [expr {max($worst, $slew)}]
            }
        }
        if {[llength $far]} { lappend candidates $net [net_driver $net] $far $worst [llength [eco_loads $net]] }
    }
    return $candidates
}

# Register clock pins below the far inputs of a repeater plan
proc eco_clock_repeater_pins {candidates} {
    set pins {}
    foreach {net driver far worst loads} $candidates {
        foreach iterm $far {
            set below [[$iterm getInst] findITerm [eco_tree_output $iterm]]
            if {$below eq "NULL" || [$below getNet] eq "NULL"} continue
            lappend pins {*}[eco_subtree_pins [$below getNet]]
        }
    }
    return $pins
}

proc eco_clock_repeaters {candidates} {
    set master [[ord::get_db] findMaster $::clock_root_buffer]
    set added 0
    foreach {net driver far worst loads} $candidates {
        lassign [$driver getLocation] dx dy
        set xs {}
        set ys {}
        foreach iterm $far {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set x [expr {($dx + $cx) / 2}]
        set y [expr {($dy + $cy) / 2}]
        eco_buffer_loads $master "[$driver getName]_eco_repeater" $net $far $x $y
        incr added
        puts [format "ECO clock repeater on %s: %d of %d loads, worst slew %.1f ps, %.1f um from the driver" \
            [$net getName] [llength $far] $loads $worst [eco_um [expr {abs($cx - $dx) + abs($cy - $dy)}]]]
    }
    puts "ECO clock repeaters: $added"
}

# Everything is measured on the extracted wires first; the pads and the
# repeaters then go in together.
proc eco_trim_clocks {} {
    report_clock_means "Clock arrival at SS on the extracted wires before the trim"
    set arrival [eco_arrivals]
    # Registers below the far inputs that get a repeater (at the end of
    # this pass) are left out of every measure here: the repeater brings
    # them earlier by an amount that only its route shows, and the pads
    # would otherwise chase their present arrival (the crossing pads and
    # the leaf pads toward the latest register).
    set repeaters [eco_clock_repeater_plan]
    set set_aside 0
    foreach pin [eco_clock_repeater_pins $repeaters] {
        if {[dict exists $arrival $pin]} {
            dict unset arrival $pin
            incr set_aside
        }
    }
    puts "ECO trim, [expr {[llength $repeaters] / 5}] nets to get a repeater, $set_aside register clock pins below their far inputs left out of the pads' measures"
    set total 0.0
    set count 0
    dict for {pin entry} $arrival {
        if {[lindex $entry 0] eq "clk_core"} {
            set total [expr {$total + [lindex $entry 1]}]
            incr count
        }
    }
    set core_mean [expr {$total / $count}]
    set offsets [eco_lane_offsets $arrival]

    # Wanted pad of each clk_core register: its crossing pairs' worst
    # offset brought to the target, as long as its least stays above
    # minus the target; the lanes were padded as wholes by the slow pass,
    # and a lane register is padded here only within clk_core's spread
    set wanted {}
    foreach lane [lsort [dict keys $offsets]] {
        set by_pin {}
        foreach entry [dict get $offsets $lane] {
            lassign $entry offset clock core
            dict lappend by_pin $core $offset
        }
        set all [lmap entry [dict get $offsets $lane] { lindex $entry 0 }]
        set label [expr {$lane eq "" ? "outside the lanes" : "lane $lane"}]
        puts [format "ECO trim, crossing offsets %s: %d pairs, %.1f to %.1f ps" $label [llength $all] \
            [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
        dict for {core values} $by_pin {
            set pad [expr {min([tcl::mathfunc::max {*}$values] - $::eco_crossing_target_ps, \
                [tcl::mathfunc::min {*}$values] + $::eco_crossing_target_ps)}]
            if {$pad >= 3} { dict set wanted $core $pad }
        }
    }
    # Early port registers of clk_core; late ones are counted, since a
    # pad cannot bring them forward
    foreach {side ports} {input {pma_data[*] pma_valid[*]} output {mac_strobe}} {
        set late {}
        foreach pin [port_register_pins $side $ports $arrival] {
            set offset [expr {[lindex [dict get $arrival $pin] 1] - $core_mean}]
            if {$offset < -$::eco_port_offset_ps} {
                set pad [expr {-$::eco_port_offset_ps - $offset}]
                if {![dict exists $wanted $pin] || [dict get $wanted $pin] < $pad} { dict set wanted $pin $pad }
                puts [format "ECO trim, %s port register %s: %.1f ps from clk_core's mean" $side $pin $offset]
            } elseif {$offset > $::eco_port_offset_ps} {
                lappend late $offset
            }
        }
        if {[llength $late]} {
            puts [format "ECO trim, %d %s port registers from %.1f to %.1f ps after clk_core's mean, not mended" \
                [llength $late] $side [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
        }
    }
    # clk_core's leaves outside the lanes are padded up to the higher of
    # two marks, eco_leaf_spread_ps under clk_core's latest register and
    # eco_core_floor_ps under the latest arrival that the lane registers'
    # crossing pads want, each within the crossing room of its registers
    # and the port bound of its port registers, so that clk_core's floor
    # rises. A register in a lane is then padded only as
    # far as clk_core's spread allows: its arrival after the pad stays
    # within eco_core_spread_ps of the earliest clk_core register after
    # this pass's pads. On route-20's shift database lane 2's clk_core
    # registers (about 358 ps) met the lane reset register (468 ps) at up
    # to 110.9 ps, while six clk_core registers of u_clock_reset on the
    # ungated clk_core_root_regs branch arrived at 300.6 to 301.3 ps.
    set core_lane {}
    set core_values {}
    dict for {pin entry} $arrival {
        if {[lindex $entry 0] ne "clk_core" || ![string match */CLK $pin]} continue
        dict set core_lane $pin [eco_gate_lane $pin]
        lappend core_values [lindex $entry 1]
    }
    set core_latest [tcl::mathfunc::max {*}$core_values]
    set core_mean [expr {[tcl::mathop::+ {*}$core_values] / [llength $core_values]}]
    # The lane registers' wanted arrivals set how high the floor must come
    set lane_top $core_latest
    dict for {pin pad} $wanted {
        if {[dict get $core_lane $pin] ne ""} {
            set lane_top [expr {max($lane_top, [lindex [dict get $arrival $pin] 1] + $pad)}]
        }
    }
    set core_mark [expr {max($core_latest - $::eco_leaf_spread_ps, $lane_top - $::eco_core_floor_ps)}]
    set core_top [expr {max($core_latest, $lane_top)}]
    set port_pins {}
    foreach {side ports} {input {pma_data[*] pma_valid[*]} output {mac_strobe}} {
        foreach pin [port_register_pins $side $ports $arrival] { dict set port_pins $pin 1 }
    }
    set least_offset {}
    dict for {lane entries} $offsets {
        foreach entry $entries {
            lassign $entry offset clock core divided
            set shift [expr {[dict exists $wanted $core] ? [dict get $wanted $core] : 0.0}]
            set value [expr {$offset - $shift}]
            if {![dict exists $least_offset $core] || [dict get $least_offset $core] > $value} { dict set least_offset $core $value }
        }
    }
    set outside_leaves {}
    dict for {pin lane} $core_lane {
        if {$lane ne ""} continue
        dict lappend outside_leaves [[[eco_pin_iterm $pin] getNet] getName] $pin
    }
    set leaf_pads {}
    dict for {name pins} $outside_leaves {
        set values [lmap pin $pins { lindex [dict get $arrival $pin] 1 }]
        set pad [expr {min($core_mark - [tcl::mathfunc::min {*}$values], $core_top - [tcl::mathfunc::max {*}$values])}]
        foreach pin $pins {
            if {[dict exists $least_offset $pin]} { set pad [expr {min($pad, [dict get $least_offset $pin] + $::eco_crossing_target_ps)}] }
            if {[dict exists $port_pins $pin]} {
                set own [expr {[dict exists $wanted $pin] ? [dict get $wanted $pin] : 0.0}]
                set pad [expr {min($pad, $core_mean + $::eco_port_offset_ps - [lindex [dict get $arrival $pin] 1] - $own)}]
            }
        }
        if {$pad >= $::eco_leaf_pad_least_ps} { dict set leaf_pads $name $pad }
    }
    set core_floor 1e9
    dict for {pin lane} $core_lane {
        set value [lindex [dict get $arrival $pin] 1]
        if {[dict exists $wanted $pin]} {
            if {$lane ne ""} continue
            set value [expr {$value + [dict get $wanted $pin]}]
        }
        set leaf [[[eco_pin_iterm $pin] getNet] getName]
        if {[dict exists $leaf_pads $leaf]} { set value [expr {$value + [dict get $leaf_pads $leaf]}] }
        set core_floor [expr {min($core_floor, $value)}]
    }
    set capped 0
    dict for {pin pad} $wanted {
        if {[dict get $core_lane $pin] eq ""} continue
        set room [expr {$core_floor + $::eco_core_spread_ps - [lindex [dict get $arrival $pin] 1]}]
        if {[dict exists $port_pins $pin]} {
            set room [expr {min($room, $core_mean + $::eco_port_offset_ps - [lindex [dict get $arrival $pin] 1])}]
        }
        if {$room < $pad} {
            incr capped
            if {$room < 3} { dict unset wanted $pin } else { dict set wanted $pin $room }
        }
    }
    puts [format "ECO trim, clk_core floor %.1f ps after %d outside leaves padded toward %.1f ps; %d lane registers held to %.0f ps above it" \
        $core_floor [dict size $leaf_pads] $core_mark $capped $::eco_core_spread_ps]
    # Early leaves of the divided clocks and ring_clk, measured before
    # any pad of this pass goes in
    set leaf_clocks {clk_div2 clk_div4 ring_clk}
    set spreads {}
    foreach clock $leaf_clocks {
        set values {}
        dict for {pin entry} $arrival {
            if {[lindex $entry 0] eq $clock} { lappend values [lindex $entry 1] }
        }
        dict set spreads $clock [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    }
    dict for {pin pad} $wanted {
        eco_pad "trim_[string map {/ _} $pin]" [list [eco_pin_iterm $pin]] 1 $pad
    }
    puts "ECO trim, clk_core registers padded: [dict size $wanted]"
    set block [ord::get_db_block]
    dict for {name pad} $leaf_pads {
        set driver [net_driver [$block findNet $name]]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        eco_pad "clk_core_[string map {\\ "" . _ [ _ ] _} $name]" [list [$driver findITerm A]] 1 $pad
    }
    foreach clock $leaf_clocks {
        set spread [expr {$clock eq "ring_clk" ? $::eco_ring_spread_ps : $::eco_leaf_spread_ps}]
        if {[dict get $spreads $clock] > $spread} {
            eco_balance_leaves $clock $arrival $offsets $wanted $spread
        }
    }
    eco_clock_repeaters $repeaters
}
