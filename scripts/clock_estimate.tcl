# ----------------------------------------------------------------------
# clock_estimate.tcl : clock wire estimate against extracted arrival
# ----------------------------------------------------------------------

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common.tcl
source $project_dir/flow/clocks.tcl
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
open_stage $::env(FLOW_ODB) $corner
set ::clock_tree_built 1
read_constraints $func_sdc

# Models are set_wire_rc words, separated by semicolons, in the units of
# setRC.tcl (kohm and fF per um)
set models [list "-layer $clock_rc_layer"]
if {[info exists ::env(FLOW_CLOCK_MODELS)]} {
    set models [lmap model [split $::env(FLOW_CLOCK_MODELS) ";"] { string trim $model }]
}
set spef $::env(FLOW_SPEF)
set prefix $results/clock_estimate_[string tolower $corner]
if {[info exists ::env(FLOW_CLOCK_TABLE)]} { set prefix $::env(FLOW_CLOCK_TABLE) }
set clocks {clk_core clk_div2 clk_div4}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# ======================================================================
# Routed layers
# ======================================================================

# Wire length in um on each layer, from the router's own wire
proc layer_lengths {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last ""
            set layer [[$decoder getLayer] getName]
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $step
            }
            set last $point
        }
    }
    return [dict map {layer length} [lsort -stride 2 -index 0 $lengths] { format %.1f [expr {$length / double($::microns)}] }]
}

proc layer_text {lengths} {
    join [lmap {layer length} $lengths { format %s:%s $layer $length }] " "
}

proc net_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    if {![llength $xs]} { return {0 0} }
    list [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $::microns}] \
        [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::microns}]
}

if {![llength [layer_lengths [clock_root_net u_clock_reset.u_div4_root_gate.u_cell]]]} {
    utl::error FLW 60 "$::env(FLOW_ODB) has no routed clock wires"
}

# ======================================================================
# Tree from every register up
# ======================================================================

# The clock input that carries the tree through a cell, none at the
# root gates and multiplexers where the walk stops
proc tree_input {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} { return [$inst findITerm A] }
    if {[string match ICG* $master] && [$inst getName] ni $::root_gates} { return [$inst findITerm CLK] }
    return ""
}

set macros [::clock_arrival::macros]
set registers {}
set tree_pins {}
set nets {}
foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $macros} continue
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set chain {}
    set net $leaf
    set level 0
    while {1} {
        set name [$net getName]
        if {![dict exists $nets $name]} {
            dict set nets $name level $level
            dict set nets $name object $net
        }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set input [tree_input $driver]
        if {$input eq ""} break
        set label [$driver getName]/[[$input getMTerm] getName]
        lappend chain $label
        set stage_pin [sta::find_pin $label]
        if {$stage_pin eq "" || $stage_pin eq "NULL"} {
            utl::error FLW 65 "the timer has no pin $label"
        }
        dict set tree_pins $label $stage_pin
        set net [$input getNet]
        incr level
    }
    dict set registers [sta::get_full_name $pin] [list $pin $leaf $chain]
}
puts "register clock pins: [dict size $registers], tree nets: [dict size $nets], buffer inputs: [dict size $tree_pins]"

dict for {name info} $nets {
    set net [dict get $info object]
    set driver [net_driver $net]
    set span [net_span $net]
    set sinks 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr sinks } }
    dict set nets $name driver [expr {$driver eq "" ? "-" : [[$driver getMaster] getName]}]
    dict set nets $name driver_name [expr {$driver eq "" ? "" : [$driver getName]}]
    dict set nets $name fanout $sinks
    dict set nets $name span $span
    dict set nets $name layers [layer_lengths $net]
}

# ======================================================================
# Arrival and slew under each wire model
# ======================================================================

# Arrival midway between early and late, as the clock report takes it,
# and the worst slew, both in ps
proc measure {} {
    set found {}
    set seen {}
    set arrivals [::clock_arrival::latencies $::macros]
    dict for {label info} $::registers {
        lassign $info pin leaf chain
        set clock ""
        set arrival ""
        foreach candidate $::clocks {
            if {[dict exists $arrivals $candidate $pin]} {
                set clock $candidate
                set arrival [expr {[lindex [dict values [dict get $arrivals $candidate $pin]] 0] * 1e12}]
            }
        }
        if {$clock eq ""} continue
        set stages {}
        foreach stage $chain {
            if {![dict exists $seen $stage]} {
                dict set seen $stage [::clock_arrival::at_vertex [lindex [[dict get $::tree_pins $stage] vertices] 0] rise]
            }
            set at [dict get $seen $stage]
            if {![dict exists $at $clock]} {
                utl::error FLW 61 "no $clock arrival at $stage, above $label"
            }
            lappend stages [format %.2f [expr {[lindex [dict values [dict get $at $clock]] 0] * 1e12}]]
        }
        dict set found $label [list $clock [format %.2f $arrival] [format %.2f [get_property $pin slew_max]] $stages]
    }
    return $found
}

set results_by_source {}
foreach model $models {
    set_wire_rc -clock {*}$model
    estimate_parasitics -placement
    dict set results_by_source "estimate $model" [measure]
    puts "measured: estimate with set_wire_rc -clock $model"
}

# The unannotated drivers are listed, so that a tree net missing from
# the SPEF stops the comparison instead of being timed on no wire.
read_spef $spef
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::teeStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
    utl::error FLW 62 "no annotation summary after reading $spef"
}
set unannotated {}
foreach line [lrange [split [string range $annotation [string first Found $annotation] end] \n] 1 end] {
    set word [string map {\\ ""} [string trim $line]]
    if {$word eq ""} continue
    regsub {/[^/]+$} $word {} inst
    dict set unannotated $inst 1
}
set missing {}
dict for {name info} $nets {
    if {[dict exists $unannotated [string map {\\ ""} [dict get $info driver_name]]]} { lappend missing $name }
}
if {[llength $missing]} {
    utl::error FLW 63 "[llength $missing] clock tree nets are not in $spef, the first: [lrange $missing 0 4]"
}
puts "unannotated drivers: $unannotated_count, none on the clock trees"
dict set results_by_source extracted [measure]
puts "measured: extracted wires from [file tail $spef]"

# ======================================================================
# Leaf drivers of other sizes
# ======================================================================

# Every leaf driver is given each listed size in turn, on the same
# extracted wires, for the worst slew of each leaf. The database is not
# saved, so the swap stays in this session.
set leaf_slews {}
set leaf_sizes [expr {[info exists ::env(FLOW_LEAF_SIZES)] ? $::env(FLOW_LEAF_SIZES) : ""}]
set leaf_drivers {}
dict for {name info} $nets {
    if {[dict get $info level] == 0 && [string match BUF* [dict get $info driver]]} {
        dict set leaf_drivers $name [dict get $info driver_name]
    }
}
foreach size $leaf_sizes {
    dict for {name driver} $leaf_drivers {
        set inst [$block findInst $driver]
        set master [[$inst getMaster] getName]
        regsub {^BUF[A-Za-z0-9]+_} $master "${size}_" master
        replace_cell [sta::find_instance $driver] [lindex [get_lib_cells */$master] 0]
    }
    dict for {label values} [measure] {
        set leaf [[lindex [dict get $registers $label] 1] getName]
        if {![dict exists $leaf_drivers $leaf]} continue
        set slew [lindex $values 2]
        if {![dict exists $leaf_slews $leaf $size] || $slew > [dict get $leaf_slews $leaf $size]} {
            dict set leaf_slews $leaf $size $slew
        }
    }
    puts "measured: extracted wires, leaf drivers $size"
}
if {[llength $leaf_sizes]} {
    set file [open ${prefix}_leaves.csv w]
    puts $file "# written by scripts/clock_estimate.tcl from [file tail $::env(FLOW_ODB)] at $corner"
    puts $file [join [concat {leaf fanout width_um height_um hpwl_um layers} [lmap size $leaf_sizes { format slew_%s $size }]] ,]
    dict for {leaf sizes} $leaf_slews {
        lassign [dict get $nets $leaf span] width height
        set row [list $leaf [dict get $nets $leaf fanout] [format %.1f $width] [format %.1f $height] \
            [format %.1f [expr {$width + $height}]] [layer_text [dict get $nets $leaf layers]]]
        foreach size $leaf_sizes { lappend row [dict get $sizes $size] }
        puts $file [join $row ,]
    }
    close $file
}

# ======================================================================
# Tables
# ======================================================================

set sources [dict keys $results_by_source]
set file [open ${prefix}_pins.csv w]
puts $file "# written by scripts/clock_estimate.tcl from [file tail $::env(FLOW_ODB)] at $corner"
set header {pin clock leaf_net driver fanout width_um height_um hpwl_um leaf_layers parent_net parent_layers depth}
for {set index 0} {$index < [llength $sources]} {incr index} {
    lappend header arrival_$index slew_$index leaf_input_$index trunk_$index
}
puts $file [join $header ,]
dict for {label info} $registers {
    lassign $info pin leaf chain
    set leaf_name [$leaf getName]
    set parent_name [expr {[llength $chain] ? [[[sta::sta_to_db_pin [dict get $tree_pins [lindex $chain 0]]] getNet] getName] : "-"}]
    set parent_layers [expr {$parent_name eq "-" ? "" : [layer_text [dict get $nets $parent_name layers]]}]
    lassign [dict get $nets $leaf_name span] width height
    set row [list $label "" $leaf_name [dict get $nets $leaf_name driver] [dict get $nets $leaf_name fanout] \
        [format %.1f $width] [format %.1f $height] [format %.1f [expr {$width + $height}]] \
        [layer_text [dict get $nets $leaf_name layers]] $parent_name $parent_layers [llength $chain]]
    set complete 1
    foreach source $sources {
        if {![dict exists $results_by_source $source $label]} { set complete 0; break }
        lassign [dict get $results_by_source $source $label] clock arrival slew stages
        lset row 1 $clock
        lappend row $arrival $slew [lindex $stages 0] [lindex $stages end]
    }
    if {$complete} { puts $file [join [lmap field $row { string map {, ;} $field }] ,] }
}
close $file

# Stage arrivals per pin, from the leaf driver's input up to the top of the tree
set file [open ${prefix}_stages.csv w]
puts $file "# written by scripts/clock_estimate.tcl from [file tail $::env(FLOW_ODB)] at $corner"
set header {stage above net level driver fanout width_um height_um layers}
for {set index 0} {$index < [llength $sources]} {incr index} { lappend header arrival_$index }
puts $file [join $header ,]
set first [lindex $sources 0]
set listed {}
dict for {label info} $registers {
    lassign $info pin leaf chain
    if {![dict exists $results_by_source $first $label]} continue
    set position -1
    foreach stage $chain {
        incr position
        if {[dict exists $listed $stage]} continue
        dict set listed $stage 1
        set net [[[sta::sta_to_db_pin [dict get $tree_pins $stage]] getNet] getName]
        lassign [dict get $nets $net span] width height
        set above [expr {$position + 1 < [llength $chain] ? [lindex $chain [expr {$position + 1}]] : "-"}]
        set row [list $stage $above $net [dict get $nets $net level] [dict get $nets $net driver] [dict get $nets $net fanout] \
            [format %.1f $width] [format %.1f $height] [layer_text [dict get $nets $net layers]]]
        foreach source $sources {
            lappend row [lindex [lindex [dict get $results_by_source $source $label] 3] $position]
        }
        puts $file [join $row ,]
    }
}
close $file

# ======================================================================
# Agreement
# ======================================================================

# Every model against the extracted wires, per clock: the mean and
# spread of arrival, and the estimate's error at each pin
set extracted [dict get $results_by_source extracted]
puts "\nClock estimate against extracted wires at $corner, [file tail $::env(FLOW_ODB)] (ps)"
puts [format "  %-44s %-9s %6s %8s %8s %8s %8s %8s %8s" model clock pins "mean" "ext mean" spread "ext spr" "err mean" "err max"]
foreach source $sources {
    if {$source eq "extracted"} continue
    foreach clock $clocks {
        set estimate {}
        set actual {}
        set errors {}
        dict for {label values} [dict get $results_by_source $source] {
            if {[lindex $values 0] ne $clock || ![dict exists $extracted $label]} continue
            lappend estimate [lindex $values 1]
            lappend actual [lindex [dict get $extracted $label] 1]
            lappend errors [expr {[lindex $values 1] - [lindex [dict get $extracted $label] 1]}]
        }
        if {![llength $errors]} {
            utl::error FLW 64 "no $clock register pins measured under $source"
        }
        set count [llength $errors]
        set worst [tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]]
        puts [format "  %-44s %-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" [string range [string map {"estimate " ""} $source] 0 43] $clock $count \
            [expr {[tcl::mathop::+ {*}$estimate] / $count}] [expr {[tcl::mathop::+ {*}$actual] / $count}] \
            [expr {[tcl::mathfunc::max {*}$estimate] - [tcl::mathfunc::min {*}$estimate]}] \
            [expr {[tcl::mathfunc::max {*}$actual] - [tcl::mathfunc::min {*}$actual]}] \
            [expr {[tcl::mathop::+ {*}$errors] / $count}] $worst]
    }
}
set index 0
foreach source $sources {
    puts "  column $index: $source"
    incr index
}
puts "tables: ${prefix}_pins.csv ${prefix}_stages.csv"
