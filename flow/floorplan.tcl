# ----------------------------------------------------------------------
# floorplan.tcl : scan flops, outline, macros, keep-out, pins and taps
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

read_views
suppress_message PPL 70
read_verilog $results/synth.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# ======================================================================
# Scan flops
# ======================================================================

# Every DFFHQN becomes the SDFH of the same drive and threshold flavour,
# with its name and its D, CLK and QN nets. SE goes to scan_en. Until the
# chains are stitched, SI goes to a scan_in port: the flops are split
# into 16 runs in name order, so each port serves one part of the
# hierarchy. Flops with an asynchronous reset have no scan twin and stay.
set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops [list [$inst getName] $inst]
    }
}
set flops [lsort -index 0 $flops]
set flop_count [llength $flops]

set index 0
foreach entry $flops {
    lassign $entry name inst
    set chain [expr {$index * 16 / $flop_count}]
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set master_name [string map {DFFHQN SDFH} [[$inst getMaster] getName]]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 10 "no scan flop $master_name for $name"
    }
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_in
    incr index
}
puts "scan flops: $flop_count"

# ======================================================================
# Outline
# ======================================================================

# Each tie cell is copied for every load further on, so it counts once
# for each load here.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] in [list $tie_high $tie_low]} {
        set loads 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        set cell_area [expr {$cell_area + $loads * $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps are estimated before the rows exist. The tap cell serves the
# wells of the rows above and below it, so the taps stand every two tap
# distances in every other row. Every row segment gets two endcaps, and
# the lane columns cut the lower rows into nine segments.
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / 1e6}]
set area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {sqrt($area / $aspect_ratio)}]
set width [expr {$height * $aspect_ratio}]
set rows [expr {$height / $row_height}]
set macro_rows [expr {2 * 28.0 / $row_height}]
set taps [expr {$rows * $width / (4.0 * $tap_distance) + 2 * ($rows + 8 * $macro_rows)}]
set area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]

# Width on the site and M5 grids (0.432 um), height on the row and M4
# grids (2.16 um)
set height [expr {sqrt($area / $aspect_ratio)}]
set height [expr {round($height / 2.16) * 2.16}]
set width [expr {round($area / $height / 0.432) * 0.432}]
puts [format "cells %.1f um2, macros %.1f um2, about %d taps, sized outline %.3f x %.3f um" \
    $cell_area $macro_area [expr {round($taps)}] $width $height]

# The outline was frozen with the RTL. A sized outline up to a site and
# a row larger still fits it, and a smaller one fits it at a lower
# utilization, which the floorplan check holds within a point of the
# target.
set frozen_width  272.160
set frozen_height 136.080
if {$width - $frozen_width > 0.432 + 1e-6 || $height - $frozen_height > 2.16 + 1e-6} {
    utl::error FLW 44 "sized outline $width x $height um is off the frozen $frozen_width x $frozen_height um"
}
set width  $frozen_width
set height $frozen_height
puts [format "outline %.3f x %.3f um" $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site_name
source $platform/openRoad/make_tracks.tcl

# ======================================================================
# Macros
# ======================================================================

# Lane i keeps its even and odd macros in the column west of its
# channel, stacked from the south edge. The columns keep their width and
# share out the outline east of the keep-out.
set column_pitch [expr {($width - $keepout_size) / 8.0}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_name} continue
    set path [split [$inst getName] .]
    set wrapper [lindex $path end-1]
    set owner [join [lrange $path 0 end-2] .]
    if {![regexp {(\d+)\D*$} $owner -> lane] || ![regexp {even|odd} $wrapper parity]} {
        utl::error FLW 11 "cannot tell the lane and parity of macro [$inst getName]"
    }
    dict lappend macros $lane $parity [$inst getName]
}
if {[lsort -integer [dict keys $macros]] ne {0 1 2 3 4 5 6 7}} {
    utl::error FLW 12 "expected the macros of lanes 0 to 7, found [dict keys $macros]"
}

set macro_master [$db findMaster $macro_name]
set macro_height [expr {[$macro_master getHeight] / 1e3}]
set site_grid [expr {round($site_width * 1000)}]
dict for {lane pair} $macros {
    if {[lsort [dict keys $pair]] ne {even odd}} {
        utl::error FLW 13 "lane $lane has macros [dict keys $pair]"
    }
    set left [expr {$keepout_size + $lane * $column_pitch}]
    set x [expr {int(ceil(round($left * 1000) / double($site_grid))) * $site_grid / 1000.0}]
    set y 0.0
    foreach parity {even odd} {
        place_macro -macro_name [dict get $pair $parity] -location [list $x $y] -orientation MY -exact
        set y [expr {ceil(($y + $macro_height) / $macro_y_grid - 1e-6) * $macro_y_grid}]
    }
}

set macro_top [expr {$y}]

# A tie cell for every load, placed beside it
repair_tie_fanout -separation 1.0 $tie_high/H
repair_tie_fanout -separation 1.0 $tie_low/L

# Macros must lie in the core, on the site grid in x and the M4 track
# grid in y, and apart from each other.
set core [$block getCoreArea]
set placed_macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] ""]
foreach inst $placed_macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        utl::error FLW 14 "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_grid || [$box yMin] % round($macro_y_grid * 1000)} {
        utl::error FLW 15 "macro $name is off grid at [$box xMin] [$box yMin]"
    }
    foreach other $placed_macros {
        set far [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
            utl::error FLW 16 "macro $name overlaps [$other getName]"
        }
    }
    $inst setPlacementStatus FIRM
}

# ======================================================================
# Keep-out
# ======================================================================

# The chip's process and thermal monitor sits at the south-west corner:
# no cells, and no wires or straps on M1 to M7. M8 and M9 stay free for
# the chip's own straps.
set keepout [list 0 0 $keepout_size $keepout_size]
create_blockage -region $keepout
set tech [$db getTech]
set keepout_dbu [lmap value $keepout { expr {round($value * 1000)} }]
set top_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $top_level} {
        odb::dbObstruction_create $block $layer {*}$keepout_dbu
    }
}

# ======================================================================
# Rows and taps
# ======================================================================

# Rows are cut round the macros with a halo wide enough for pin access,
# and out of the keep-out. Every row segment then gets its endcaps and
# taps, a tap every tap distance.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
# Rows beside the keep-out start a little above it, because the straps
# that feed their rails stop short of its edge. The bottom row goes too,
# since its outer rail lies on the die edge, where pdngen puts no via.
set row_floor [expr {round(($keepout_size + $keepout_margin) * 1000)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0} {
        odb::dbRow_destroy $row
    } elseif {[$box yMin] < $row_floor && [$box xMin] < [lindex $keepout_dbu 2]} {
        set origin [$row getOrigin]
        set sites [expr {([$box xMax] - [lindex $keepout_dbu 2]) / [$row getSpacing]}]
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            set x [expr {[$box xMax] - $sites * $spacing}]
            odb::dbRow_create $block $name $site $x [lindex $origin 1] $orient HORIZONTAL $sites $spacing
        }
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ======================================================================
# Lane fences
# ======================================================================

# Without a region the placer pulled the lanes out of their columns (in
# release 1.0 only 18 to 94% of a lane's flops lay in its own column).
# Each lane is fenced in its column up to a height above the macros that
# holds its grown area at the lane density, and keeps the crossbar out
# of the channels. The type makes no difference to either placer here:
# with INCLUSIVE and EXCLUSIVE fences alike, global placement filled the
# fences with dummy cells for the rest of the design and left the same
# 544 cells of no group inside them, most of them tie cells at the macro
# pins, and the legalizer failed on the same 464 of them (DPL-0036).
# The fences are EXCLUSIVE, which is how both placers treat them.
create_lane_fences $block [assign_units $block] $column_pitch $macro_top
create_ring_fence $block $row_floor

# ======================================================================
# Pins
# ======================================================================

# Regions on the edges, in um of the reference floorplan
set scale_x [expr {$width / $reference_width}]
set scale_y [expr {$height / $reference_height}]
set regions [dict create \
    ring      {25.0 30.0} \
    ring_data {30.0 56.0} \
    scan_data {60.0 100.0} \
    test      {100.0 110.0}]
for {set lane 0} {$lane < 8} {incr lane} {
    set left [expr {$keepout_size + $lane * $column_pitch + $column_width}]
    dict set regions "channel $lane" [list [expr {$left / $scale_x}] [expr {($left + $column_pitch - $column_width) / $scale_x}]]
}
for {set slot 0} {$slot < 16} {incr slot} {
    dict set regions "slot $slot" [list [expr {$slot * $reference_width / 16}] [expr {($slot + 1) * $reference_width / 16}]]
}

proc expand_pins {words} {
    set names {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend names "$base\[$bit\]"
            }
        } else {
            lappend names $word
        }
    }
    return $names
}

# Pins sit on the tracks of their layer, at least two tracks apart.
# Fixed pins (centre) go first and the regions then take the nearest
# free tracks to their even spacing.
set lines {}
set file [open $pin_order]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend lines $line
}
close $file
set lines [concat [lsearch -all -inline $lines "* centre *"] [lsearch -all -inline -not $lines "* centre *"]]

set placed {}
set occupied [dict create north {} south {} east {} west {}]
foreach line $lines {
    set edge [lindex $line 0]
    if {[lindex $line 1] eq "centre"} {
        set region centre
        set rest [lrange $line 2 end]
        set offset 0.0
        if {[string is double -strict [lindex $rest 0]]} {
            set rest [lassign $rest offset]
        }
    } else {
        set region [lrange $line 1 2]
        if {![dict exists $regions $region]} {
            set region [lindex $line 1]
            set rest [lrange $line 2 end]
        } else {
            set rest [lrange $line 3 end]
        }
        if {![dict exists $regions $region]} {
            utl::error FLW 20 "unknown pin region '$region' in $pin_order"
        }
    }
    set names [expand_pins $rest]
    set across [expr {$edge in {north south}}]
    set layer_name [expr {$across ? $pin_layer_north_south : $pin_layer_west_east}]
    set grid [$block findTrackGrid [$tech findLayer $layer_name]]
    set tracks [expr {$across ? [$grid getGridX] : [$grid getGridY]}]
    set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 1000.0}]
    set offset_track [expr {[lindex $tracks 0] / 1000.0}]
    set length [expr {$across ? $width : $height}]
    set scale [expr {$across ? $scale_x : $scale_y}]
    if {$region eq "centre"} {
        set count [llength $names]
        set middle [expr {$length / 2.0 + $offset * $scale}]
        set targets {}
        for {set k 0} {$k < $count} {incr k} {
            lappend targets [expr {$middle + ($k - ($count - 1) / 2.0) * 2 * $pitch}]
        }
    } else {
        lassign [dict get $regions $region] low high
        set low [expr {$low * $scale}]
        set high [expr {$high * $scale}]
        set step [expr {($high - $low) / [llength $names]}]
        set targets {}
        for {set k 0} {$k < [llength $names]} {incr k} {
            lappend targets [expr {$low + ($k + 0.5) * $step}]
        }
    }
    foreach name $names target $targets {
        if {[$block findBTerm $name] eq "NULL"} {
            utl::error FLW 21 "$pin_order names $name, which is no port of $design"
        }
        if {[dict exists $placed $name]} {
            utl::error FLW 22 "$name is placed twice in $pin_order"
        }
        set track [expr {round(($target - $offset_track) / $pitch)}]
        set taken [dict get $occupied $edge]
        for {set step 0} {$step < 1000} {incr step} {
            set found 0
            foreach candidate [list [expr {$track + $step}] [expr {$track - $step}]] {
                set free 1
                foreach other $taken {
                    if {abs($other - $candidate) < 2} { set free 0; break }
                }
                if {$free} { set track $candidate; set found 1; break }
            }
            if {$found} break
        }
        dict lappend occupied $edge $track
        set position [expr {$offset_track + $track * $pitch}]
        switch $edge {
            south { set location [list $position 0] }
            north { set location [list $position $height] }
            west  { set location [list 0 $position] }
            east  { set location [list $width $position] }
        }
        set size [expr {$across ? [list 0.024 0.288] : [list 0.288 0.024]}]
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
        dict set placed $name $edge
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        utl::error FLW 23 "port [$bterm getName] has no place in $pin_order"
    }
}

# ======================================================================
# Checks and checkpoint
# ======================================================================

set tap_total 0
set std_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "utilization %.2f%% (cells and taps %.1f um2, macros %.1f um2, core %.1f um2)" \
    [expr {100 * ($std_area + $macro_area) / $core_area}] $std_area $macro_area $core_area]

save_stage floorplan
