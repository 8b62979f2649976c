# ----------------------------------------------------------------------
# units.tcl : cell units, lane columns and lane fences
# ----------------------------------------------------------------------

# ======================================================================
# Units by name
# ======================================================================

# Synthesis keeps the RTL names of registers only. Every other cell takes
# the unit that most of its named neighbours have, over a few rounds of
# the nets, and cells that no net ties to a unit stay unnamed.
proc unit_of {name} {
    foreach {pattern unit} {
        {^g_lane\\?\[([0-9])}       lane
        {^g_slot}                     slots
        {^u_lane_crossbar}            crossbar
        {^u_descrambler_history}      crossbar
        {^u_deskew_control}           deskew_control
        {^u_lane_enable_control}      deskew_control
        {^u_register_ring}            register_ring
        {^u_clock_reset}              clock_reset
        {^(mac_|ring_out|scan_out)}   outputs
    } {
        if {[regexp $pattern $name -> lane]} {
            return [expr {$unit eq "lane" ? "lane$lane" : $unit}]
        }
    }
    return ""
}

# Logic cells, tie cells among them. Taps and fill are left out.
proc logic_cell {inst} {
    set type [[$inst getMaster] getType]
    expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}}
}

# Unit of every logic cell by name, then by vote. Clock drivers form
# a unit of their own and cast no vote.
proc assign_units {block} {
    set unit [dict create]
    set cells {}
    foreach inst [$block getInsts] {
        if {![logic_cell $inst]} continue
        lappend cells $inst
        set name [$inst getName]
        set found [unit_of $name]
        if {$found eq ""} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set found clock; break }
            }
        }
        if {$found ne ""} { dict set unit $name $found }
    }

    for {set round 0} {$round < 4} {incr round} {
        set added {}
        foreach inst $cells {
            set name [$inst getName]
            if {[dict exists $unit $name]} continue
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set other_name [[$other getInst] getName]
                    if {[dict exists $unit $other_name] && [dict get $unit $other_name] ne "clock"} {
                        dict incr votes [dict get $unit $other_name]
                    }
                }
            }
            if {[dict size $votes]} {
                lappend added $name [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            }
        }
        if {![llength $added]} break
        dict for {name found} $added { dict set unit $name $found }
    }
    return $unit
}

# ======================================================================
# Lane columns
# ======================================================================

# Lane fences are held to this density once the lane has grown by the
# repairs, the tree and hold buffers
set lane_density  0.50
# The lanes grew from 790 to 803 um2 at placement to 900 to 943 um2
# in the final database of release 1.0 (lane 5 by 1.177)
set lane_growth   1.18

# Column of each lane in dbu, from its macro's x to the next lane's
proc lane_columns {block column_pitch} {
    set die [$block getDieArea]
    set site [expr {round($::site_width * 1000)}]
    set columns {}
    for {set lane 0} {$lane <= 8} {incr lane} {
        set left [expr {$::keepout_size + $lane * $column_pitch}]
        lappend edges [expr {$lane == 8 ? [$die xMax] : int(ceil(round($left * 1000) / double($site))) * $site}]
    }
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend columns [lrange $edges $lane [expr {$lane + 1}]]
    }
    return $columns
}

# ======================================================================
# Lane fences
# ======================================================================

# Cells of a unit placed or not, in a list per lane
proc lane_cells {block units} {
    set lanes [dict create]
    dict for {name found} $units {
        if {[regexp {^lane(\d)$} $found -> lane]} {
            dict lappend lanes $lane [$block findInst $name]
        }
    }
    return $lanes
}

# Row area inside a box, in um2
proc row_area {block x0 y0 x1 y1} {
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
        set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
        if {$dx > 0 && $dy > 0} { set area [expr {$area + $dx * $dy / 1e6}] }
    }
    return $area
}

proc cells_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
    return $area
}

# Each lane gets a fence over its column, from the south edge to a
# height above the macros at which its rows hold the lane's grown area
# at the lane density. The height is rounded up to whole row pairs.
proc create_lane_fences {block units column_pitch stack_top} {
    set rows [$block getRows]
    set row_dbu [[[lindex $rows 0] getSite] getHeight]
    set stack_top [expr {round($stack_top * 1000)}]
    set lanes [lane_cells $block $units]
    foreach column [lane_columns $block $column_pitch] lane {0 1 2 3 4 5 6 7} {
        lassign $column x0 x1
        set cells [dict get $lanes $lane]
        set area [cells_area $cells]
        set needed [expr {$area * $::lane_growth / $::lane_density}]
        set beside [row_area $block $x0 0 $x1 $stack_top]
        set rise [expr {max(0.0, ($needed - $beside) / (($x1 - $x0) / 1000.0))}]
        set top [expr {int(ceil(($stack_top + $rise * 1000) / (2.0 * $row_dbu))) * 2 * $row_dbu}]

        set region [odb::dbRegion_create $block "lane_$lane"]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region $x0 0 $x1 $top
        set group [odb::dbGroup_create $region "lane_$lane"]
        foreach inst $cells { $group addInst $inst }
        puts [format "lane %d fence %.3f %.3f %.3f %.3f um, %d cells %.1f um2, rows %.1f um2, %.0f%% at placement" \
            $lane [expr {$x0 / 1e3}] 0.0 [expr {$x1 / 1e3}] [expr {$top / 1e3}] [llength $cells] $area \
            [row_area $block $x0 0 $x1 $top] [expr {100 * $area / [row_area $block $x0 0 $x1 $top]}]]
    }
}

# The ring node's own fence over the strip west of lane 0, from the
# rows above the keep-out to the top of the lane fences. Without it the
# placer filled the strip with deskew control and crossbar cells, whose
# wires to the lanes crossed lane 0's macros: route-16's global route
# overflowed there, and clean-3's lane 0 channel was packed 3 to 4
# points above its neighbours' at placement. A fence that held the ring
# reset synchronizer alone (route-18) left ring_clk wider on the tree's
# estimate (96.5 ps, route-17 70.1 ps): the spread lies among the status
# snapshots in the north band, not in the strip.
proc create_ring_fence {block bottom} {
    set top 0
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] { set top [expr {max($top, [$box yMax])}] }
    }
    set region [odb::dbRegion_create $block ring_node]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region 0 $bottom [expr {round($::keepout_size * 1000)}] $top
    set group [odb::dbGroup_create $region ring_node]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match u_register_ring.u_node* [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "ring node fence 0.000 %.3f %.3f %.3f um, %d cells" [expr {$bottom / 1e3}] $::keepout_size [expr {$top / 1e3}] $count]
}

# Regions and groups of every fence
proc remove_fences {block} {
    foreach region [$block getRegions] {
        foreach group [$region getGroups] { odb::dbGroup_destroy $group }
        odb::dbRegion_destroy $region
    }
}

# ======================================================================
# Channel ends
# ======================================================================

# Global placement packs each lane's front end against its PMA pins, and
# hold repair adds to it. Clean-2's detailed route stalled at 483
# violations, 467 of them in the south 10 um of lane 0's channel, whose
# cells filled 83% of the rows at placement and 91% after hold repair,
# and whose west side the keep-out closes on every signal layer. The
# cells there, and in the pocket between the keep-out's north-east
# corner and lane 0's macro, keep a free site on each side at every
# legalization ahead of routing. Locked cells keep their place.
set channel_end_height  10.0
set keepout_corner_size 6.0
set channel_end_padding 1

proc channel_end_boxes {block} {
    set column_pitch [expr {([[$block getDieArea] xMax] / 1000.0 - $::keepout_size) / 8.0}]
    set height [expr {round($::channel_end_height * 1000)}]
    set boxes {}
    foreach column [lane_columns $block $column_pitch] {
        lappend boxes [list {*}$column 0 $height]
    }
    set corner [expr {round($::keepout_size * 1000)}]
    set size [expr {round($::keepout_corner_size * 1000)}]
    lappend boxes [list [expr {$corner - $size}] [expr {$corner + $size}] $corner [expr {$corner + $size}]]
    return $boxes
}

proc pad_channel_ends {block} {
    set boxes [channel_end_boxes $block]
    set counts [lrepeat [llength $boxes] 0]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![logic_cell $inst]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index 0
        foreach area $boxes {
            lassign $area x0 x1 y0 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                dpl::set_padding_inst $inst $::channel_end_padding $::channel_end_padding
                lset counts $index [expr {[lindex $counts $index] + 1}]
                break
            }
            incr index
        }
    }
    puts "Cells padded at the channel ends, lanes 0 to 7 and the keep-out corner: $counts"
}
