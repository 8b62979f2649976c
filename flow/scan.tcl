# ----------------------------------------------------------------------
# scan.tcl : sixteen scan chains stitched by location
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage $results/repair.odb
read_constraints $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]
set db [ord::get_db]

# ======================================================================
# Chain members
# ======================================================================

set chain_count 16
set flops {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    utl::error FLW 30 "only $flop_count scan flops"
}

# ======================================================================
# Order
# ======================================================================

# scan_in and scan_out stand on the west and east edges in the same
# order, bit 0 lowest. The flops are cut into 16 bands of equal count by
# height, band c for chain c, so that every chain runs from west to east
# across its band. Within a band the flops of one clock domain follow
# each other, by columns of 3 um, up in one column and down in the next.
# A chain then crosses between domains only three times. Every hop that
# crosses is a hold path in the functional mode, where the divided clocks
# arrive later than clk_core, and a chain by location alone needed a
# hold buffer on a third of its hops.
proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    foreach {pattern domain} {*ring* 3 *div4* 2 *div2* 1} {
        if {[string match $pattern $name]} { return $domain }
    }
    return 0
}
set column_dbu 3000
set flops [lsort -integer -index 2 $flops]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
    set band [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length
    set keyed {}
    foreach entry $band {
        lassign $entry inst x y
        set column [expr {$x / $column_dbu}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list [clock_domain $inst] $column $along $x $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]]] {
        lappend order [lindex $entry 4]
    }

    # A chain that ended on a synchronizer's first stage would give that
    # flop a second load outside the synchronizer in every mode, so such a
    # flop trades places with the nearest flop before it.
    set last [expr {[llength $order] - 1}]
    for {set k $last} {$k > 0} {incr k -1} {
        if {![string match *stage1_q [[lindex $order $k] getName]]} break
    }
    if {$k != $last} {
        set held [lindex $order $k]
        set order [lreplace $order $k $k]
        lappend order $held
    }
    lappend chains $order
}

# ======================================================================
# Stitching
# ======================================================================

# Each chain takes its flops' SI in order: the first from a buffer on
# scan_in, each next one from the QN of the flop before it. The last QN
# drives scan_out through a buffer, in place of its tie cell. SDFHx1 has
# only QN, so every flop inverts and a chain of odd length delivers its
# input inverted.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary]

proc pin_point {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
}

proc place_near {inst point} {
    set core [[ord::get_db_block] getCoreArea]
    lassign $point x y
    set x [expr {min(max($x, [$core xMin] + 2000), [$core xMax] - 2000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set report [open $results/scan_chains.rpt w]
puts $report [format "%-6s %7s %9s %17s %17s %9s  %-60s %s" chain flops inverted "x (um)" "y (um)" "wire (um)" first last]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$input_buffer findITerm A] connect [$scan_in getNet]
    set head [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm Y] connect $head
    place_near $input_buffer [pin_point $scan_in]

    set driver $head
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $driver
        set qn [$inst findITerm QN]
        set driver [$qn getNet]
        if {$driver eq "NULL"} {
            set driver [odb::dbNet_create $block "[$inst getName]_scan_q"]
            $qn connect $driver
        }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {[[$tie getMaster] getName] ne $tie_low} {
            utl::error FLW 31 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$output_buffer findITerm A] connect $driver
    [$output_buffer findITerm Y] connect $out_net
    place_near $output_buffer [pin_point $scan_out]

    set length [llength $order]
    lappend lengths $length
    set xs {}
    set ys {}
    set wire 0
    foreach inst $order {
        lassign [$inst getLocation] x y
        if {[llength $xs]} {
            set wire [expr {$wire + abs($x - [lindex $xs end]) + abs($y - [lindex $ys end])}]
        }
        lappend xs $x
        lappend ys $y
    }
    set span_x [format "%.1f-%.1f" [expr {[tcl::mathfunc::min {*}$xs] / 1e3}] [expr {[tcl::mathfunc::max {*}$xs] / 1e3}]]
    set span_y [format "%.1f-%.1f" [expr {[tcl::mathfunc::min {*}$ys] / 1e3}] [expr {[tcl::mathfunc::max {*}$ys] / 1e3}]]
    puts $report [format "%-6d %7d %9s %17s %17s %9.0f  %-60s %s" $chain $length [expr {$length % 2 ? "yes" : "no"}] \
        $span_x $span_y [expr {$wire / 1e3}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# Every SI must now be on a chain net
set loose 0
foreach entry $flops {
    set net [[[lindex $entry 0] findITerm SI] getNet]
    if {$net eq "NULL" || [string match {scan_in\[*} [$net getName]]} { incr loose }
}
if {$loose} {
    utl::error FLW 32 "$loose scan flops are left off the chains"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
    utl::error FLW 33 "chains of $shortest to $longest flops are not balanced"
}
puts "scan chains: $chain_count, $flop_count flops, $shortest to $longest a chain"

# ======================================================================
# Buffering and legalization
# ======================================================================

# The chain nets are new, so they get their electrical repair here.
# scan_en and test_mode are freed from their case analysis, because a
# constant net is left unbuffered and route-4 had slews up to 1.86 ns at
# the clock gates' SE pins.
global_connect
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
global_connect
detailed_placement
check_placement -verbose

# ======================================================================
# Reports and checkpoint
# ======================================================================

save_stage scan
write_verilog $results/scan.v
