# ----------------------------------------------------------------------
# check_floorplan.tcl : placed pcs_rx against its floorplan targets
# ----------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
read_views
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# An item passes (1), fails (0) or, for the wire items on a database
# that has no wires yet or the utilization of a routed one, is not
# checked (none)
set results_list {}
proc item {name passed detail} {
    lappend ::results_list [list $name $passed $detail]
}

proc um {dbu} { expr {$dbu / 1000.0} }

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
set keepout_dbu [lmap value [list 0 0 $keepout_size $keepout_size] { expr {round($value * 1000)} }]

proc overlaps {box area} {
    lassign $area x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

# ======================================================================
# Signal wires
# ======================================================================

# Every shape of the routed wires of all nets but the supplies, with a
# via counted on both of its layers. The layer rule is fixed at M7 here
# and not taken from the settings, which are checked on their own.
set signal_top [[$tech findLayer M7] getRoutingLevel]
set wired_nets 0
set wire_shapes 0
set high_count 0
set high_wires {}
set keepout_count 0
set keepout_wires {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes 0
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            incr shapes
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
                set what "via [$via getName]"
            } else {
                set layers [list [$shape getTechLayer]]
                set what "wire on [[lindex $layers 0] getName]"
            }
            set level [tcl::mathfunc::max {*}[lmap layer $layers { $layer getRoutingLevel }]]
            if {$level > $signal_top} {
                incr high_count
                if {[llength $high_wires] < 4} { lappend high_wires "[$net getName] $what" }
            }
            if {[overlaps $shape $keepout_dbu]} {
                incr keepout_count
                if {[llength $keepout_wires] < 4} { lappend keepout_wires "[$net getName] $what level $level" }
            }
        }
    }
    if {$shapes} {
        incr wired_nets
        incr wire_shapes $shapes
    }
}

# Without wires the wire items are not checked, unless the database is
# meant to be routed (FLOW_ROUTED=1), where that is a failure
set routed [expr {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED) eq "1"}]
set no_wires [expr {$wired_nets == 0}]
set no_wires_status [expr {$routed ? 0 : "none"}]
set no_wires_detail [expr {$routed ? "no wires in a database that should be routed" : "no wires yet"}]

# ======================================================================
# Outline and utilization
# ======================================================================

set ratio [expr {$width / $height}]
item "outline about twice as wide as tall" [expr {$ratio >= 1.8 && $ratio <= 2.2}] \
    [format "%.3f x %.3f um, ratio %.2f" $width $height $ratio]

set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
}
set percent [expr {100.0 * $used / $core_area}]

# The target is the starting utilization. The tree and the repairs add
# cells after placement, so a routed database only reports its figure.
set utilization_status [expr {$routed ? "none" : abs($percent - 100 * $utilization) <= 1.0}]
item "utilization near [expr {round($utilization * 100)}]% at placement" $utilization_status \
    [format "%.2f%% of %.1f um2 (cells, taps and macros)%s" $percent $core_area [expr {$routed ? ", judged on the placed database" : ""}]]

# ======================================================================
# Keep-out
# ======================================================================

set intruders {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_dbu]} { lappend intruders [$inst getName] }
}
item "no cell in the keep-out" [expr {![llength $intruders]}] "[llength $intruders] cells [lrange $intruders 0 4]"

set rows {}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout_dbu]} { lappend rows [$row getName] }
}
item "no row in the keep-out" [expr {![llength $rows]}] "[llength $rows] rows"

# Routed wires are taken shape by shape, because a net whose extent
# spans the corner need not enter it
set wires {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[overlaps $shape $keepout_dbu]} { lappend wires "[$net getName] [[$shape getTechLayer] getName]" }
        }
    }
}
set wire_count [expr {[llength $wires] + $keepout_count}]
item "no wire or strap in the keep-out" [expr {!$wire_count}] "$wire_count shapes [join [lrange [concat $wires $keepout_wires] 0 2] {; }]"

if {$no_wires} {
    item "no signal wire on M1 to M7 in the keep-out" $no_wires_status $no_wires_detail
} else {
    item "no signal wire on M1 to M7 in the keep-out" [expr {!$keepout_count}] \
        "$keepout_count of $wire_shapes shapes on $wired_nets nets [join $keepout_wires {; }]"
}

# The chip routes its own straps over the monitor on M8 and M9, so only
# M1 to M7 are blocked there
set blocked {}
set high_blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [lindex $keepout_dbu 2] && [$box yMax] >= [lindex $keepout_dbu 3]} {
        lappend blocked [$layer getName]
    }
    if {[$layer getRoutingLevel] > $signal_top && [overlaps $box $keepout_dbu]} {
        lappend high_blocked [$layer getName]
    }
}
set missing {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= 1 && $level <= $signal_top && [$layer getName] ni $blocked} {
        lappend missing [$layer getName]
    }
}
item "routing blocked in the keep-out on M1 to M7" [expr {![llength $missing]}] "open on: $missing"
item "M8 and M9 left open over the keep-out" [expr {![llength $high_blocked]}] "blocked on: [lsort -unique $high_blocked]"

set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [lindex $keepout_dbu 2] && [$box yMax] >= [lindex $keepout_dbu 3]} {
        set placement_blocked 1
    }
}
item "placement blocked in the keep-out" $placement_blocked ""

# ======================================================================
# Macros
# ======================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
item "16 macros" [expr {[llength $macros] == 16}] "[llength $macros] found"

set column_pitch [expr {($width - $keepout_size) / 8.0}]
set site_dbu [expr {round($site_width * 1000)}]
set grid_dbu [expr {round($macro_y_grid * 1000)}]
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MY"} { lappend faults "$name orientation [$inst getOrient]" }
    if {[$box yMin] % $grid_dbu} { lappend faults "$name y [um [$box yMin]] off the [um $grid_dbu] um grid" }
    if {([$box xMin] - [$core xMin]) % $site_dbu} { lappend faults "$name x [um [$box xMin]] off the site grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    # Signal pins face east, into the lane's channel
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMax] != [$box xMax]} {
            lappend faults "$name pin [[$iterm getMTerm] getName] not on the east edge"
            break
        }
    }
    # Lane i in column i, even below odd
    set path [split $name .]
    if {[regexp {(\d+)\D*$} [join [lrange $path 0 end-2] .] -> lane] && [regexp {even|odd} [lindex $path end-1] parity]} {
        set left [expr {$keepout_size + $lane * $column_pitch}]
        set x [um [$box xMin]]
        if {$x < $left - 0.001 || $x > $left + $site_width} { lappend faults "$name at x $x, not in lane $lane's column at $left um" }
        set expected [expr {$parity eq "even" ? 0.0 : 28.032}]
        if {abs([um [$box yMin]] - $expected) > 0.001} { lappend faults "$name at y [um [$box yMin]], not $expected" }
    } else {
        lappend faults "$name has no lane and parity in its name"
    }
}
item "macros mirrored, on grid, in their lane columns, legal" [expr {![llength $faults]}] [join [lrange $faults 0 5] "; "]

# ======================================================================
# Pins
# ======================================================================

proc edge_of {box} {
    global die
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}

proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return "" }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return $box }
    }
    return ""
}

set lines {}
set file [open $pin_order]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} { lappend lines $line }
}
close $file

set faults {}
set listed {}
foreach line $lines {
    set edge [lindex $line 0]
    set words [lrange $line 1 end]
    set region [lindex $words 0]
    if {$region eq "channel" || $region eq "slot"} {
        set region [lrange $words 0 1]
        set words [lrange $words 2 end]
    } else {
        set words [lrange $words 1 end]
        if {$region eq "centre" && [string is double -strict [lindex $words 0]]} {
            set words [lassign $words offset]
        }
    }
    set names {}
    foreach word $words {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$base\[$bit\]" }
        } else {
            lappend names $word
        }
    }
    set along {}
    foreach name $names {
        lappend listed $name
        set box [pin_box $name]
        if {$box eq ""} { lappend faults "$name is not placed"; continue }
        if {[edge_of $box] ne $edge} { lappend faults "$name on [edge_of $box], not $edge"; continue }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend faults "$name on $layer" }
        lappend along [expr {$edge in {north south} ? [um [expr {([$box xMin] + [$box xMax]) / 2}]] : [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    if {[llength $along] != [llength $names]} continue
    if {$along ne [lsort -real $along]} { lappend faults "$edge $region pins out of order" }
    lassign [list [tcl::mathfunc::min {*}$along] [tcl::mathfunc::max {*}$along]] low high
    switch -glob -- $region {
        "channel *" {
            set left [expr {$keepout_size + [lindex $region 1] * $column_pitch + $column_width}]
            set right [expr {$left + $column_pitch - $column_width}]
            if {$low < $left || $high > $right} { lappend faults "lane [lindex $region 1] pins span $low to $high um, outside its channel $left to $right" }
        }
        "slot *" {
            set left [expr {[lindex $region 1] * $width / 16.0}]
            set right [expr {$left + $width / 16.0}]
            if {$low < $left || $high > $right} { lappend faults "slot [lindex $region 1] pins span $low to $high um, outside $left to $right" }
        }
        centre {
            if {[string match "*centre" $line] || ![info exists offset]} { set offset 0 }
            set middle [expr {($edge in {north south} ? $width : $height) / 2.0}]
            if {$offset == 0 && (abs($low - $middle) > 0.5 || abs($high - $middle) > 0.5)} {
                lappend faults "[join $names] at $low um, not at the centre $middle um"
            }
            unset -nocomplain offset
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} { lappend faults "[$bterm getName] missing from the pin order" }
}
item "pins on their edges in the order of [file tail $pin_order]" [expr {![llength $faults]}] [join [lrange $faults 0 5] "; "]

# ======================================================================
# Lanes
# ======================================================================

# A lane's own cells are its registers and the cells that the units vote
# gives it. Only their x is judged, because the lane may spill north of
# its macros.
set units [assign_units $block]
set lanes [lane_cells $block $units]
set faults {}
set shares {}
foreach column [lane_columns $block $column_pitch] lane {0 1 2 3 4 5 6 7} {
    lassign $column x0 x1
    set cells [expr {[dict exists $lanes $lane] ? [dict get $lanes $lane] : {}}]
    set inside 0
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x >= $x0 && $x < $x1} { incr inside }
    }
    set share [expr {[llength $cells] ? 100.0 * $inside / [llength $cells] : 0.0}]
    lappend shares [format "%.1f" $share]
    if {$share < 90.0} { lappend faults [format "lane %d %.1f%% of %d" $lane $share [llength $cells]] }
}
item "lane cells at least 90% in their own columns" [expr {![llength $faults]}] \
    "[join $faults {; }][expr {[llength $faults] ? "; " : ""}]lanes 0 to 7: [join $shares {, }]%"

# The PMA pins of a lane lie in its channel at the south edge, and its
# front end sits beside the even macro. A register anywhere in that part
# of the channel lies within the channel width plus the macro height of
# every pin of its lane (Manhattan), so the limit is 22.66 + 28.0 um.
set macro_master [[ord::get_db] findMaster $macro_name]
set channel_width [expr {$column_pitch - [um [$macro_master getWidth]]}]
set port_limit [expr {$channel_width + [um [$macro_master getHeight]]}]

# Registers behind each PMA pin, through its input buffers and at most
# two gates (pma_valid meets the lock enable in an AND before its
# register)
proc port_registers {bterm} {
    set found {}
    set queue [list [$bterm getNet] 0]
    while {[llength $queue]} {
        set queue [lassign $queue net gates]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                continue
            }
            set depth [expr {[regexp {^(BUF|HB)} [$master getName]] ? $gates : $gates + 1}]
            if {[$master isBlock] || $depth > 2} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] $depth }
            }
        }
    }
    return [lsort -unique $found]
}

set faults {}
set worst {}
set port_count 0
for {set lane 0} {$lane < 8} {incr lane} {
    set names [list "pma_valid\[$lane\]"]
    for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} { lappend names "pma_data\[$bit\]" }
    set far 0
    set longest 0.0
    foreach name $names {
        set bterm [$block findBTerm $name]
        set box [pin_box $name]
        if {$bterm eq "NULL" || $box eq ""} { lappend faults "$name not placed"; continue }
        set registers [port_registers $bterm]
        if {![llength $registers]} { lappend faults "$name reaches no register"; continue }
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach inst $registers {
            set cell [$inst getBBox]
            set distance [um [expr {abs(([$cell xMin] + [$cell xMax]) / 2 - $pin_x) + abs(([$cell yMin] + [$cell yMax]) / 2 - $pin_y)}]]
            incr port_count
            set longest [expr {max($longest, $distance)}]
            if {$distance > $port_limit} { incr far }
        }
    }
    lappend worst [format "%.1f" $longest]
    if {$far} { lappend faults [format "lane %d %d registers over, up to %.1f um" $lane $far $longest] }
}
item [format "PMA input registers within %.2f um of their pins" $port_limit] [expr {![llength $faults] && $port_count > 0}] \
    "[join [lrange $faults 0 7] {; }][expr {[llength $faults] ? "; " : ""}]$port_count registers, farthest per lane [join $worst {, }] um"

# ======================================================================
# Layers
# ======================================================================

# The database keeps the layers that the last set_routing_layers gave,
# which must agree with the settings once placement has set them
set database_top [$block getMaxRoutingLayer]
set database_layers "none"
if {$database_top > 0} {
    set database_layers "[[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer $database_top] getName]"
}
item "signal routing set to M1 to M7" [expr {$max_signal_layer eq "M7" && ($database_top <= 0 || $database_top == $signal_top)}] \
    "settings give $min_signal_layer to $max_signal_layer, the database $database_layers"

set high {}
set strap_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {[$shape isVia]} continue
            if {max([$shape getDX], [$shape getDY]) > 1000} { dict set strap_layers [$layer getName] 1 }
            if {[$layer getName] in {M8 M9 Pad}} { lappend high "[$net getName] strap on [$layer getName]" }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9 Pad}} { lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
item "nothing on M8 or M9" [expr {![llength $high]}] [join [lrange $high 0 3] "; "]

# Route guides are all that a globally routed database holds, so a guide
# above M7 fails here too
if {$no_wires} {
    set guides 0
    set high_guides {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            incr guides
            if {[[$guide getLayer] getRoutingLevel] > $signal_top} { lappend high_guides "[$net getName] guide on [[$guide getLayer] getName]" }
        }
    }
    if {[llength $high_guides]} {
        item "no signal or clock wire or via on M8 or M9" 0 "no wires yet, [llength $high_guides] of $guides guides above M7 [join [lrange $high_guides 0 3] {; }]"
    } else {
        item "no signal or clock wire or via on M8 or M9" $no_wires_status "$no_wires_detail, $guides route guides, none above M7"
    }
} else {
    item "no signal or clock wire or via on M8 or M9" [expr {!$high_count}] \
        "$high_count of $wire_shapes shapes on $wired_nets nets [join $high_wires {; }]"
}

set grid_layers [lsort [dict keys $strap_layers]]
item "grid on M1, M2, M5, M6 and M7" [expr {$grid_layers eq {M1 M2 M5 M6 M7}}] "straps on $grid_layers"

set supply_pins {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { dict set supply_pins $name [[$box getTechLayer] getName] 1 }
    }
}
set supply_ok [expr {[dict exists $supply_pins VDD] && [dict exists $supply_pins VSS] && [dict keys [dict get $supply_pins VDD]] eq "M7" && [dict keys [dict get $supply_pins VSS]] eq "M7"}]
item "supply pins on M7 only" $supply_ok $supply_pins

# ======================================================================
# Scan flops
# ======================================================================

# Repair buffers scan_en, so its nets are followed through buffers
set enable_nets {}
set queue [list [$block findNet scan_en]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set buffer [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
        set below [[$buffer findITerm Y] getNet]
        if {$below ne "NULL" && ![dict exists $enable_nets [$below getName]]} { lappend queue $below }
    }
}

set plain {}
set scan 0
set loose {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFH} $master]} { lappend plain [$inst getName] }
    if {[regexp {^SDFH} $master]} {
        incr scan
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || ![dict exists $enable_nets [$enable getName]]} { lappend loose [$inst getName] }
    }
}
item "every flop without asynchronous reset is a scan flop on scan_en" [expr {![llength $plain] && ![llength $loose] && $scan > 0}] \
    "$scan scan flops, [llength $plain] plain [lrange $plain 0 2], [llength $loose] not on scan_en"

# ======================================================================
# Verdict
# ======================================================================

puts "\nFloorplan check of [file tail $::env(FLOW_ODB)]"
set failed 0
set unchecked 0
foreach entry $results_list {
    lassign $entry name passed detail
    if {$passed eq "none"} {
        set status none
        incr unchecked
    } elseif {$passed} {
        set status ok
    } else {
        set status FAIL
        incr failed
    }
    puts [format "  %-4s %-58s %s" $status $name $detail]
}
set total [llength $results_list]
set passed_count [expr {$total - $failed - $unchecked}]
set note [expr {$unchecked ? ", $unchecked not checked on this database" : ""}]
if {$failed} {
    puts "FLOORPLAN CHECK FAILED: $failed of $total items$note"
    exit 1
}
puts "FLOORPLAN CHECK PASSED: $passed_count of $total items$note"
