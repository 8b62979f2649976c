# ----------------------------------------------------------------------
# cts.tcl : clock trees to the insertion targets, then SS repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
open_stage $results/scan.odb
read_constraints $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# ======================================================================
# Macro clock pins
# ======================================================================

# The tree builder puts macros on a tree of their own, clocked well
# before the flops beside them. Their clock pins are taken off before
# the tree and joined to the register tree of their lane afterwards.
set macro_clocks {}
set macro_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {wclk rclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}

# ======================================================================
# Clock roots
# ======================================================================

# The divided root gates sit beside the clk_core multiplexer, and every
# cell ahead of a tree is sized up and made SLVT: the multiplexers, the
# root gates and the lane clock gates.
set core_mux [$block findInst [lindex $clock_roots 1]]
lassign [$core_mux getLocation] root_x root_y
set offset 2160
foreach cell $root_gates {
    set gate [$block findInst $cell]
    swap_size $gate $clock_root_gate_size
    $gate setLocation [expr {$root_x + $offset}] $root_y
    incr offset 2160
}
# Placement leaves the lane gates beside their enables at the middle of
# the die, up to 90 um from their registers, so each whole lane hangs
# on a long tree of its own below the gate. Each lane's three gates go
# side by side at the centre of the lane's registers instead: the trunks
# to them are then built alike, and only short trees lie below them.
for {set lane 0} {$lane < 8} {incr lane} {
    set gates {}
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach clock {core div2 div4} {
        set gate [$block findInst "u_clock_reset.g_lane\\\[$lane\\\].u_${clock}_gate.u_cell"]
        if {$gate eq "NULL"} {
            utl::error FLW 47 "no $clock clock gate for lane $lane"
        }
        lappend gates $gate
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr sinks
        }
    }
    set x [expr {$sum_x / $sinks}]
    set y [expr {$sum_y / $sinks}]
    foreach gate $gates {
        $gate setLocation $x $y
        incr x 2160
    }
    puts [format "lane %d clock gates at (%.1f, %.1f) um, %d registers" $lane [expr {$sum_x / $sinks / 1e3}] [expr {$y / 1e3}] $sinks]
}

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICGx1_* $master] && [$inst getName] ni $root_gates} {
        swap_size $inst $clock_gate_size
    } elseif {[string match AO22x2_* $master] && [string match *_mux.u_cell [$inst getName]]} {
        swap_size $inst AO22x2
    }
}
detailed_placement

# ======================================================================
# Tree
# ======================================================================

# Clock wires are estimated on M5, whose resistance is a third of the
# platform's default for clocks.
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels -apply_ndr none -repair_clock_nets
detailed_placement

# ======================================================================
# Divided roots
# ======================================================================

# The root gates take clk_core from the root of its tree, ahead of the
# clk_core leaves. The divided trees then match the clk_core tree with
# one gate of delay added.
set core_root [clock_root_net u_clock_reset.u_core_mux.u_cell]
foreach name $root_gates {
    set iterm [[$block findInst $name] findITerm CLK]
    $iterm disconnect
    $iterm connect $core_root
}

# ======================================================================
# Registers on branch nets
# ======================================================================

# The tree builder hangs a few registers on branch nets above the
# leaves, where they are clocked one or two buffers early. Each goes to
# the nearest leaf below its net.
set moved 0
foreach net [$block getNets] {
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" && [is_register $inst]} {
            lappend registers $iterm
        } elseif {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
            incr buffers
        }
    }
    if {!$buffers || ![llength $registers]} continue
    set leaves [lsearch -all -inline -not -exact [leaf_nets $net] $net]
    foreach iterm $registers {
        set box [$iterm getBBox]
        set best ""
        set best_distance 1e18
        foreach leaf $leaves {
            lassign [[net_driver $leaf] getLocation] x y
            set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} continue
        $iterm disconnect
        $iterm connect $best
        incr moved
    }
}
puts "Registers moved from branch nets to leaves: $moved"

# ======================================================================
# Macros on the register tree
# ======================================================================

# Each macro takes both clock pins, 50 fF, from a buffer of its own,
# the size of the nearest register leaf's buffer, so that the registers
# of that leaf are not slowed by it. The buffer is fed one level above
# the leaf's branch. Fed from the branch itself, the macros were clocked
# about 20 ps after their lane's registers in route-6, and their 50 ps
# input hold took 2,093 of the 6,433 FF hold buffers. Their outputs had
# over 200 ps of hold slack and their inputs over 700 ps of setup slack.
set macro_buffers 0
foreach {iterm net} $macro_clocks {
    set inst [$iterm getInst]
    if {[dict exists $macro_nets [$inst getName]]} {
        $iterm connect [dict get $macro_nets [$inst getName]]
        continue
    }
    set leaf [nearest_leaf $net $iterm]
    set driver [net_driver $leaf]
    set branch ""
    if {$driver ne ""} {
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { set branch [$input getNet] }
        }
    }
    if {$branch eq "" || $branch eq "NULL"} {
        $iterm connect $leaf
        dict set macro_nets [$inst getName] $leaf
        continue
    }
    set upper [net_driver $branch]
    if {$upper ne "" && [string match BUF* [[$upper getMaster] getName]]} {
        set branch [[$upper findITerm A] getNet]
    }
    set name [$inst getName]
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_macro_$tag]
    set output [odb::dbNet_create $block clknet_macro_$tag]
    $output setSigType CLOCK
    foreach pin [$buffer getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$pin isInputSignal]} { $pin connect $branch } else { $pin connect $output }
    }
    set box [$iterm getBBox]
    $buffer setLocation [expr {[[$inst getBBox] xMax] + round($macro_halo_x * 1000)}] [$box yMin]
    $buffer setPlacementStatus PLACED
    $iterm connect $output
    dict set macro_nets $name $output
    incr macro_buffers
}
puts "Macro clock buffers: $macro_buffers"

# ======================================================================
# Leaf width
# ======================================================================

split_wide_leaves $clock_leaf_limit_um
detailed_placement
global_connect

write_db $results/cts_tree.odb

# ======================================================================
# Insertion delay
# ======================================================================

set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
report_clock_means "Clock arrival at SS after the tree"

# Each root is lengthened by buffers until the mean arrival of its
# registers reaches the target, so that the ports meet the wrappers and
# the MAC on their own latency.
foreach {clock root_cell} $clock_roots {
    pad_root $clock $root_cell [dict get $clock_targets_ps $clock]
}
detailed_placement
global_connect
report_clock_means "Clock arrival at SS after padding"

# ======================================================================
# Timing repair at SS
# ======================================================================

set_propagated_clock [all_clocks]
read_constraints $func_sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
global_connect
detailed_placement
check_placement -verbose

# ======================================================================
# Reports and checkpoint
# ======================================================================

estimate_parasitics -placement
report_clock_means "Clock arrival at SS after repair"
report_clocks_slack "Setup at SS after the tree"
report_clocks_slack "Hold at SS after the tree" min
save_stage cts
