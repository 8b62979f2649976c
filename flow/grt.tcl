# ----------------------------------------------------------------------
# grt.tcl : global route and congestion report
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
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
# of its lasting violations. Each such pin moves to the nearest track of
# its edge that is clear of the grid and two tracks from the next pin.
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

proc clear_pins_of_grid {clearance} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set moved 0
    foreach layer_name [list $::pin_layer_north_south $::pin_layer_west_east] {
        set layer [$tech findLayer $layer_name]
        set grid [$block findTrackGrid $layer]
        set across [expr {$layer_name eq $::pin_layer_north_south}]
        set tracks [expr {$across ? [$grid getGridX] : [$grid getGridY]}]
        set first [lindex $tracks 0]
        set pitch [expr {[lindex $tracks 1] - $first}]
        # Supply shapes within 2 um of the die edge
        set near {}
        foreach box [supply_boxes $layer_name] {
            lassign $box x0 y0 x1 y1
            if {$x0 < 2000 || $y0 < 2000 || $x1 > [$die xMax] - 2000 || $y1 > [$die yMax] - 2000} {
                lappend near $box
            }
        }
        # Pins of this layer by edge, with their tracks
        set pins {}
        set taken [dict create north {} south {} west {} east {}]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne $layer_name} continue
                    if {[$box yMax] == [$die yMax]} {
                        set edge north
                    } elseif {[$box yMin] == [$die yMin]} {
                        set edge south
                    } elseif {[$box xMin] == [$die xMin]} {
                        set edge west
                    } else {
                        set edge east
                    }
                    set centre [expr {$across ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                    set track [expr {round(($centre - $first) / double($pitch))}]
                    set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    lappend pins [list [$bterm getName] $edge $track $shape]
                    dict lappend taken $edge $track
                }
            }
        }
        foreach pin $pins {
            lassign $pin name edge track shape
            if {[box_clear $shape $near $clearance]} continue
            lassign $shape x0 y0 x1 y1
            set others [lsearch -all -inline -not -exact [dict get $taken $edge] $track]
            set found ""
            for {set step 1} {$step < 200 && $found eq ""} {incr step} {
                foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
                    set shift [expr {($candidate - $track) * $pitch}]
                    set moved_shape [expr {$across ? [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1] : [list $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]}]
                    set free [box_clear $moved_shape $near $clearance]
                    foreach other $others {
                        if {abs($other - $candidate) < 2} { set free 0; break }
                    }
                    if {$free} { set found $candidate; break }
                }
            }
            if {$found eq ""} {
                utl::error FLW 60 "no free track for pin $name on the $edge edge"
            }
            set position [expr {($first + $found * $pitch) / 1000.0}]
            switch $edge {
                north { set location [list $position [expr {[$die yMax] / 1000.0}]] }
                south { set location [list $position 0] }
                west  { set location [list 0 $position] }
                east  { set location [list [expr {[$die xMax] / 1000.0}] $position] }
            }
            set size [expr {$across ? [list 0.024 0.288] : [list 0.288 0.024]}]
            place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
            dict set taken $edge [concat $others $found]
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
# quarter of each layer is held back for the detailed router, as in the
# platform's own setup.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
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
save_stage grt
