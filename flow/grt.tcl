# ----------------------------------------------------------------------
# grt.tcl : global route and congestion report
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
open_stage $results/hold.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $dont_use

# ======================================================================
# Pins clear of the supply grid
# ======================================================================

# Pins are placed at the floorplan, before the power grid exists. In
# route-3 the router could not reach pins that lay on an M5 track at a
# supply strap (north and south edges) or on an M4 track beside the via
# stacks that feed the straps (west and east edges), and those gave most
# of its lasting violations.
set pin_clearance 96

# Supply shapes on a layer: wires, and the vias that reach it
proc supply_boxes {layer_name} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {$layer_name ni $layers} continue
                } elseif {[[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc box_clear {box boxes clearance} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$a0 - $x1 < $clearance && $x0 - $a1 < $clearance && $b0 - $y1 < $clearance && $y0 - $b1 < $clearance} {
            return 0
        }
    }
    return 1
}

# Pins of each line of the pin order, in order along their edge. Words
# of a line that are no port (edge, region) are passed over.
proc pin_order_lines {} {
    set block [ord::get_db_block]
    set lines {}
    set file [open $::pin_order]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set names {}
        foreach word [lrange $line 1 end] {
            if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base low high]} {
                for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$base\[$bit\]" }
            } elseif {[$block findBTerm $word] ne "NULL"} {
                lappend names $word
            }
        }
        lappend lines [list [lindex $line 0] $names]
    }
    return $lines
}

# Tracks for pins in order along an edge, two apart, each within its
# own bounds and at most 30 tracks from its own, clear of the grid and
# of the die corners, with
# the least total movement (dynamic programming over the candidate
# tracks of each pin). Empty when they do not fit.
proc assign_tracks {pins near clearance across pitch first length} {
    # Tracks at least 192 nm from the die corners: a pin moved into the
    # corner of route-4's first try could not be reached at all
    set lowest [expr {int(ceil((192 - $first) / double($pitch)))}]
    set highest [expr {int(floor(($length - 192 - $first) / double($pitch)))}]
    set previous {}
    set layers {}
    foreach pin $pins {
        lassign $pin name track shape low high
        lassign $shape x0 y0 x1 y1
        set candidates {}
        for {set c [expr {max($low, $lowest, $track - 30)}]} {$c <= min($high, $highest, $track + 30)} {incr c} {
            set shift [expr {($c - $track) * $pitch}]
            set moved_shape [expr {$across ? [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1] : [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]}]
            if {![box_clear $moved_shape $near $clearance]} continue
            # Least cost of the pins before, with this pin here
            set best ""
            set from ""
            if {![llength $previous]} {
                set best 0
            } else {
                foreach {q cost} $previous {
                    if {$q > $c - 2} break
                    if {$best eq "" || $cost < $best} { set best $cost; set from $q }
                }
            }
            if {$best eq ""} continue
            lappend candidates $c [expr {$best + abs($c - $track)}] $from
        }
        if {![llength $candidates]} { return "" }
        lappend layers $candidates
        set previous {}
        foreach {c cost from} $candidates { lappend previous $c $cost }
    }
    # Back from the cheapest place of the last pin
    set best ""
    foreach {c cost from} [lindex $layers end] {
        if {$best eq "" || $cost < $best} { set best $cost; set at $c }
    }
    set chosen [list $at]
    for {set i [expr {[llength $layers] - 1}]} {$i > 0} {incr i -1} {
        foreach {c cost from} [lindex $layers $i] {
            if {$c == $at} { set at $from; break }
        }
        set chosen [linsert $chosen 0 $at]
    }
    return $chosen
}

# The pins of an edge keep their order along it. The pins of a line stay
# within their region, half a pin step beyond the line's outer pins.
proc clear_pins_of_grid {clearance} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set moved 0
    foreach edge {north south west east} {
        set across [expr {$edge in {north south}}]
        set layer_name [expr {$across ? $::pin_layer_north_south : $::pin_layer_west_east}]
        set grid [$block findTrackGrid [$tech findLayer $layer_name]]
        set tracks [expr {$across ? [$grid getGridX] : [$grid getGridY]}]
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        set near {}
        foreach box [supply_boxes $layer_name] {
            lassign $box x0 y0 x1 y1
            if {$x0 < 2000 || $y0 < 2000 || $x1 > [$die xMax] - 2000 || $y1 > [$die yMax] - 2000} {
                lappend near $box
            }
        }
        # Pins of this edge with their tracks, shapes and the bounds of
        # their line's region
        set pins {}
        foreach line [pin_order_lines] {
            lassign $line line_edge names
            if {$line_edge ne $edge || ![llength $names]} continue
            set line_pins {}
            foreach name $names {
                set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
                set centre [expr {$across ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                lappend line_pins [list $name [expr {round(($centre - $first) / double($pitch))}] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
            set low [lindex $line_pins 0 1]
            set high [lindex $line_pins end 1]
            set half [expr {[llength $line_pins] > 1 ? int(($high - $low) / double([llength $line_pins] - 1) / 2) : 20}]
            foreach pin $line_pins {
                lappend pins [concat $pin [expr {$low - $half}] [expr {$high + $half}]]
            }
        }
        set pins [lsort -integer -index 1 $pins]
        set length [expr {$across ? [$die xMax] : [$die yMax]}]
        set chosen [assign_tracks $pins $near $clearance $across $pitch $first $length]
        if {$chosen eq ""} {
            utl::error FLW 60 "no clear tracks for the pins of the $edge edge"
        }
        foreach pin $pins found $chosen {
            lassign $pin name track
            if {$found == $track} continue
            set position [expr {($first + $found * $pitch) / 1000.0}]
            switch $edge {
                north { set location [list $position [expr {[$die yMax] / 1000.0}]] }
                south { set location [list $position 0] }
                west  { set location [list 0 $position] }
                east  { set location [list [expr {[$die xMax] / 1000.0}] $position] }
            }
            set size [expr {$across ? [list 0.024 0.288] : [list 0.288 0.024]}]
            place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
            incr moved
            puts "pin $name moved [expr {($found - $track) * $pitch / 1000.0}] um along the $edge edge"
        }
    }
    puts "Pins moved clear of the supply grid: $moved"
}
clear_pins_of_grid $pin_clearance

# ======================================================================
# Global route
# ======================================================================

# Clock nets stay on M4 and above, where the tree was estimated. A
# quarter of M2 and M3 is held back for pin access in the detailed
# router, as in the platform's own setup, and a tenth of the upper
# layers. With a quarter on every layer route-7 overflowed by 348 on M4
# and M6 while M5 and M7 were 29% and 7% used. With 0.15 on M4 to M7
# the same database overflowed by 16.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_signal_layer 0.10
# The congestion passes are capped, so that a floorplan that does not
# route is seen in minutes. The overflow that is left stays in the log
# and the report, and is judged before detailed routing.
global_route -congestion_iterations 15 -allow_congestion \
    -congestion_report_file $results/grt_congestion.rpt -verbose

# ======================================================================
# Reports and checkpoint
# ======================================================================

estimate_parasitics -global_routing
puts "\nGlobal route"
report_clocks_slack "Setup at SS after global route"
report_clocks_slack "Hold at SS after global route" min

# ======================================================================
# Hold repair on the routed estimate
# ======================================================================

# The routes read clk_core hold up to 12 ps worse than the placement
# estimate in route-7, so hold is repaired at SS on them, and the
# buffers are routed into the existing guides.
global_route -start_incremental
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps
puts "Hold buffers added after global route: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"
pad_channel_ends [ord::get_db_block]
detailed_placement
global_route -end_incremental -congestion_report_file $results/grt_congestion_repair.rpt
estimate_parasitics -global_routing
report_clocks_slack "Setup at SS after hold repair"
report_clocks_slack "Hold at SS after hold repair" min
save_stage grt
