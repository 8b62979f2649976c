# ----------------------------------------------------------------------
# clocks.tcl : clock tree settings and procedures
# ----------------------------------------------------------------------

# ======================================================================
# Settings
# ======================================================================

# Route-4's extracted clock arrivals agreed best with an M4 estimate
# (means within 8 ps), M5 read its branch nets short by 6 to 10 ps
set clock_rc_layer         M4
# Clock cells are SLVT, because the insertion targets leave no room for
# the LVT tree. They are under 2% of the cells.
set clock_vt               SL
set clock_root_buffer      BUFx16f_ASAP7_75t_$clock_vt
set clock_buffers          [list BUFx8_ASAP7_75t_$clock_vt BUFx12_ASAP7_75t_$clock_vt BUFx16f_ASAP7_75t_$clock_vt]
set clock_pad_buffer       BUFx4_ASAP7_75t_$clock_vt
set clock_pad_sizes        {BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx16f}
set clock_cluster_size     40
set clock_cluster_diameter 40
set clock_leaf_limit_um     50
# Widest leaf, half perimeter in um, that keeps 50 ps of clock slew at TT
# on route-4's extracted wires for 40 registers on each driver
set clock_leaf_span_um     [dict create BUFx8 20 BUFx12 30 BUFx16f 50]
set clock_root_gate_size   ICGx5
set clock_gate_size        ICGx3
set hold_margin_ps         5
# Shift runs at 100 MHz, so its hold repair at SS can take a wider
# margin against the routed wires. At FF the same margin put a hold
# buffer on nearly every scan path in route-6 (14,759 buffers), so FF
# keeps the common margin. The ECO's margin covers the difference
# between its extraction and sign-off's on the wires it reroutes, where
# route-4 ended 5.0 ps short at FF.
set shift_hold_margin_ps   20
set eco_hold_margin_ps     10

# Expected hold buffers a pass. In route-6 functional FF took 6,433:
# 2,093 on macro inputs, 1,911 on clk_div2 to clk_div4 paths in the lane
# pairing, 1,380 on clk_core to divided-clock paths and 1,011 on scan
# inputs, which are timed in this mode too.
# Shift at SS took 478 buffers in route-8 and 1,103 in route-9's second
# placement (358 endpoints, the worst -308 ps on the ring handshake's
# synchronizer inputs, whose ring_clk tree arrives about 110 ps before
# the divided clocks' under scan_clk): a known cause, not a runaway.
set hold_buffer_limits [dict create func,FF 7500 func,SS 500 shift,SS 1500 shift,FF 1000]

# Slew margin of the ECO's electrical repair, percent of the limit
set eco_slew_margin_pct 20

# Insertion windows of the mean arrival at SS, 350 and 420 ps each within
# 25 ps. The tree's targets are read on the placement estimate, which
# reads long: on route-17's routed wires the means were 304.1, 370.4 and
# 410.0 ps for targets of 360 and 415 ps. The ECO's slow pass pads the
# divided clocks up to their window and clk_core's lanes to the crossing
# target, which brings clk_core's mean into its window (eco_clocks.tcl).
set clock_windows_ps [dict create clk_core {325 375} clk_div2 {395 445} clk_div4 {395 445}]
set clock_targets_ps [dict create clk_core 360 clk_div2 415 clk_div4 415]
set clock_roots [list \
    clk_core u_clock_reset.u_core_mux.u_cell \
    clk_div2 u_clock_reset.u_div2_root_gate.u_cell \
    clk_div4 u_clock_reset.u_div4_root_gate.u_cell]

# Gates that make the divided clocks from the clk_core root
set root_gates [lrange [dict values $clock_roots] 1 end]

# ======================================================================
# Tree structure
# ======================================================================

proc clock_root_net {cell} {
    foreach iterm [[[ord::get_db_block] findInst $cell] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    utl::error FLW 42 "clock root $cell has no output"
}

proc is_register {inst} {
    regexp {^(SDFH|DFF|ASYNC)} [[$inst getMaster] getName]
}

# Nets below a clock net, through buffers, that clock registers
proc leaf_nets {net} {
    set leaves {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set is_leaf 0
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
                set below [[$inst findITerm Y] getNet]
                if {$below ne "NULL"} { lappend queue $below }
            } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                set is_leaf 1
            }
        }
        if {$is_leaf} { lappend leaves $current }
    }
    return $leaves
}

# Another drive strength of the same cell, in the clock threshold flavour
proc swap_size {inst size} {
    set name [[$inst getMaster] getName]
    regsub {^[A-Za-z0-9]+x[0-9p]+(DC)?_} $name "${size}_" name
    regsub {_[A-Z]+$} $name "_$::clock_vt" name
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 41 "no cell $name for [$inst getName]"
    }
    $inst swapMaster $master
}

# Clock pins of the registers that take from or give to the given ports,
# each once; arrival is a dict keyed by the clock pins' names
proc port_register_pins {side ports arrival} {
    set pins {}
    set direction [expr {$side eq "input" ? "-from" : "-to"}]
    foreach path [find_timing_paths $direction [get_ports $ports] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
        set pin [get_full_name [get_property $path [expr {$side eq "input" ? "endpoint" : "startpoint"}]]]
        regsub {/[^/]+$} $pin {} name
        foreach term {CLK wclk rclk} {
            if {[dict exists $arrival $name/$term]} {
                dict set pins $name/$term 1
                break
            }
        }
    }
    return [dict keys $pins]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The leaf net below net whose driver is nearest to iterm
proc nearest_leaf {net iterm} {
    set box [$iterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach leaf [leaf_nets $net] {
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} { return $net }
    return $best
}

# ======================================================================
# Leaf width
# ======================================================================

# A leaf net whose registers' box has a half perimeter above limit_um is
# split along its longer side into groups of equal count, each getting a
# buffer of the leaf driver's cell at its centre, fed from the driver's
# input, so that every group stays at the same depth. The driver keeps
# the group nearest to it. In route-4 a BUFx16f leaf of 40 registers
# over 72 x 24 um had a clock slew of 187.6 ps at TT, on the resistive
# lower layers, and the greatest arrivals of clk_div4 were on such
# leaves.
proc split_wide_leaves {limit_um} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set limit [expr {round($limit_um * $micron)}]
    set added 0
    set split 0
    set upsized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set sinks {}
        set xs {}
        set ys {}
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[is_register [$iterm getInst]]} { incr registers }
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend sinks [list $iterm $x $y]
            lappend xs $x
            lappend ys $y
        }
        if {$registers == 0 || $registers != [llength $sinks]} continue
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set drive [lindex [split [[$driver getMaster] getName] _] 0]
        if {[dict exists $::clock_leaf_span_um $drive] && $width + $height > [dict get $::clock_leaf_span_um $drive] * $micron} {
            swap_size $driver BUFx16f
            incr upsized
        }
        if {$width + $height <= $limit} continue
        set longer [expr {max($width, $height)}]
        set shorter [expr {min($width, $height)}]
        set length [expr {max($limit - $shorter, $limit / 2)}]
        set groups [expr {min([llength $sinks], int(ceil(double($longer) / $length)))}]
        if {$groups < 2} continue

        # Groups of equal count along the longer side
        set axis [expr {$width >= $height ? 1 : 2}]
        set sinks [lsort -integer -index $axis $sinks]
        set size [expr {int(ceil(double([llength $sinks]) / $groups))}]
        set parts {}
        for {set i 0} {$i < [llength $sinks]} {incr i $size} {
            lappend parts [lrange $sinks $i [expr {$i + $size - 1}]]
        }
        lassign [$driver getLocation] dx dy
        set centres {}
        set keep 0
        set best 1e18
        foreach part $parts {
            set cx 0
            set cy 0
            foreach sink $part {
                incr cx [lindex $sink 1]
                incr cy [lindex $sink 2]
            }
            set cx [expr {$cx / [llength $part]}]
            set cy [expr {$cy / [llength $part]}]
            set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
            if {$distance < $best} {
                set best $distance
                set keep [llength $centres]
            }
            lappend centres [list $cx $cy]
        }

        # A buffer for every group but the driver's
        set input [[$driver findITerm A] getNet]
        set master [$driver getMaster]
        for {set index 0} {$index < [llength $parts]} {incr index} {
            if {$index == $keep} continue
            set inst [odb::dbInst_create $block $master "[$driver getName]_split$index"]
            set group_net [odb::dbNet_create $block "[$net getName]_split$index"]
            $group_net setSigType CLOCK
            lassign [lindex $centres $index] cx cy
            $inst setLocation [expr {$cx - [$master getWidth] / 2}] $cy
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $input
            [$inst findITerm Y] connect $group_net
            foreach sink [lindex $parts $index] {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $group_net
            }
            incr added
        }
        incr split
        puts [format "leaf split: %s, %d registers over %.1f x %.1f um, %d groups" \
            [$net getName] [llength $sinks] [expr {$width / 1000.0}] [expr {$height / 1000.0}] [llength $parts]]
    }
    puts "Leaf drivers sized up for their span: $upsized"
    puts "Leaves split: $split, buffers added: $added"
}

# ======================================================================
# Arrival
# ======================================================================

# Mean, least and greatest arrival in ps of each clock at its register
# clock pins, at the loaded corner, from the same measure as the port
# budgets. Macro clock pins are given apart.
proc clock_arrivals {} {
    set macros [::clock_arrival::macros]
    set found {}
    dict for {clock pins} [::clock_arrival::latencies] {
        dict for {pin corners} $pins {
            set cell [[[$pin instance] cell] name]
            set kind [expr {$cell in $macros ? "macro" : "register"}]
            dict for {corner seconds} $corners {
                dict lappend found [list $clock $kind] [expr {$seconds * 1e12}]
            }
        }
    }
    return $found
}

proc clock_mean_ps {clock} {
    set arrivals [clock_arrivals]
    set values [dict get $arrivals [list $clock register]]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc report_clock_means {title} {
    puts "\n$title"
    puts [format "  %-10s %-9s %7s %9s %9s %9s %9s" clock pins count "mean" least greatest spread]
    dict for {key values} [clock_arrivals] {
        lassign $key clock kind
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set least [tcl::mathfunc::min {*}$values]
        set greatest [tcl::mathfunc::max {*}$values]
        puts [format "  %-10s %-9s %7d %9.1f %9.1f %9.1f %9.1f" $clock $kind [llength $values] $mean $least $greatest [expr {$greatest - $least}]]
    }
}

# ======================================================================
# Padding
# ======================================================================

# Buffers go between the root cell and its tree until the mean arrival
# is within a few ps of the target. The divided root gates stay on the
# clk_core root, ahead of the padding.
proc pad_root {clock root_cell target} {
    set net [clock_root_net $root_cell]
    set root [[ord::get_db_block] findInst $root_cell]
    lassign [dict get $::clock_windows_ps $clock] low high
    for {set step 0} {$step < 12} {incr step} {
        set mean [clock_mean_ps $clock]
        puts [format "  %s: mean arrival %.1f ps, target %d ps" $clock $mean $target]
        if {$mean >= $target - 6 && $mean >= $low} break
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[$iterm getInst] getName] in $::root_gates} continue
            lappend loads $iterm
        }
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_pad_buffer] ${clock}_pad_$step]
        set padded [odb::dbNet_create $block ${clock}_pad_net_$step]
        $padded setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $padded
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $padded
        $buffer setLocation {*}[$root getLocation]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
    }
    # A pad buffer adds about 17 ps, so the last one is resized to the
    # drive that lands nearest the target.
    if {$step > 0 && $mean > $target + 6} {
        set best_size ""
        set best_error 1e9
        foreach size $::clock_pad_sizes {
            swap_size $buffer $size
            estimate_parasitics -placement
            set error [expr {abs([clock_mean_ps $clock] - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best_size $size
            }
        }
        swap_size $buffer $best_size
        estimate_parasitics -placement
        set mean [clock_mean_ps $clock]
        puts [format "  %s: last pad %s, mean arrival %.1f ps" $clock $best_size $mean]
    }
    if {$mean < $low || $mean > $high} {
        utl::error FLW 40 [format "%s arrives at %.1f ps, outside its window of %d to %d ps" $clock $mean $low $high]
    }
}
