# ----------------------------------------------------------------------
# views.tcl : hand-off views and their checks
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set step   $::env(VIEWS_STEP)
set odb    [file normalize $::env(VIEWS_ODB)]
set views  [file normalize $::env(VIEWS_DIR)]
set work   [file normalize $::env(VIEWS_WORK)]
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "SS"}]
file mkdir $views $work

proc um {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# Taps, endcaps, fill and decap have no function and no Liberty view
proc is_physical {master} {
    regexp {^(CORE_WELLTAP|CORE_SPACER|ENDCAP)} [$master getType]
}

proc is_routed {block} {
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}

# Runs a command and fails on any message that matches the pattern
proc run_quiet {pattern command} {
    utl::teeStringBegin
    uplevel 1 $command
    set said [utl::teeStringEnd]
    set found [regexp -all -inline -line $pattern $said]
    if {[llength $found]} {
        utl::error FLW 70 "[lindex $command 0] reported:\n[join [lrange $found 0 19] \n]"
    }
}

# A SPEF from another database names nets or instance pins that do not
# exist. Inner nodes of bus port nets (mac_data[3]:1) are reported by
# the reader as missing pins, so they are not counted.
set spef_mismatch {^.*(?:net \S+ not found|pin \S+:[^0-9\s]\S* not found).*$}

# ======================================================================
# Abstract
# ======================================================================

# The floorplan obstructs every layer over the keep-out, M8 and M9
# included. Those two are the chip's over the whole block, so their
# obstructions are dropped here, in this session only, before the
# abstract is written. The supply pins are the M7 straps from pdn.tcl.
#
# write_abstract_lef covers the whole outline on every layer it finds
# in use, the keep-out square included. Its obstructions are cut to the
# outline and the square is cut out of them afterwards, because the chip
# places its process and thermal monitor in that square.
proc box_minus {box hole} {
    lassign $box x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        return [list $box]
    }
    set parts {}
    if {$y1 < $hy1} { lappend parts [list $x1 $y1 $x2 $hy1] }
    if {$hy2 < $y2} { lappend parts [list $x1 $hy2 $x2 $y2] }
    set low [expr {max($y1, $hy1)}]
    set high [expr {min($y2, $hy2)}]
    if {$x1 < $hx1} { lappend parts [list $x1 $low $hx1 $high] }
    if {$hx2 < $x2} { lappend parts [list $hx2 $low $x2 $high] }
    return $parts
}

proc overlaps {box hole} {
    lassign $hole x1 y1 x2 y2
    expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}
}

set keepout_box [list 0.0 0.0 $keepout_size $keepout_size]

if {$step eq "lef"} {
    open_stage $odb
    set block [ord::get_db_block]
    set top_level [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
    foreach obstruction [$block getObstructions] {
        set layer [[$obstruction getBBox] getTechLayer]
        if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
            odb::dbObstruction_destroy $obstruction
        }
    }
    set written $work/${design}_bloated.lef
    write_abstract_lef -bloat_occupied_layers $written

    # Obstructions clipped to the outline, less the keep-out
    set die [$block getDieArea]
    set outline [list 0.0 0.0 [um [$die xMax]] [um [$die yMax]]]
    set file [open $written]
    set lines [split [read $file] \n]
    close $file
    set text {}
    set in_obs 0
    set rects 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
            lassign $outline ox1 oy1 ox2 oy2
            set box [list [expr {max($x1, $ox1)}] [expr {max($y1, $oy1)}] [expr {min($x2, $ox2)}] [expr {min($y2, $oy2)}]]
            foreach part [box_minus $box $keepout_box] {
                lappend text [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$part]
                incr rects
            }
            continue
        } elseif {$in_obs && ![regexp {^\s*LAYER\s+\S+\s*;\s*$} $line]} {
            utl::error FLW 76 "unexpected obstruction statement in $written: $line"
        }
        lappend text $line
    }
    set file [open $views/$design.lef w]
    puts -nonewline $file [join $text \n]
    close $file
    puts "abstract: $rects obstruction rectangles, the $keepout_size um keep-out square left out"
}

# ======================================================================
# Netlists
# ======================================================================

# pcs_rx.v holds the logic alone, for simulation and timing. The
# physical netlist adds taps, endcaps and fill, and the VDD and VSS
# connections of every instance, for LVS and power.
if {$step eq "netlist"} {
    open_stage $odb
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[is_physical $master]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_physical.v
}

# ======================================================================
# Parasitics
# ======================================================================

# Used only where sign-off has not extracted the same database. ASAP7
# has one set of extraction rules, so every corner gets the same SPEF.
if {$step eq "spef"} {
    open_stage $odb $corner
    if {![is_routed [ord::get_db_block]]} {
        utl::error FLW 71 "$odb has no detailed routes to extract"
    }
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${design}_$corner.spef
}

# ======================================================================
# Constraints and arcs of the timing models
# ======================================================================

# The model and the flat timing that checks it read func.sdc without
# its input drivers and port budgets. write_timing_model counts a
# driver into every arc, about 25 ps on the clock port, and it sets its
# own port delays. The budgets also need delays with a reference pin,
# which OpenSTA cannot replace later.
proc boundary_free_sdc {} {
    set file [open $::func_sdc]
    set text [read $file]
    close $file
    foreach pattern {
        {^set_driving_cell .*$}
        {^set_(input|output)_delay .*$}
        {^set \S+ \[at_mean_arrival .*$}
    } {
        if {![regsub -all -line $pattern $text "" text]} {
            utl::error FLW 77 "$::func_sdc has no line like $pattern"
        }
    }
    return $text
}

proc write_sdc_text {path header text} {
    set file [open $path w]
    puts $file "# $header, written by flow/views.tcl\n"
    puts -nonewline $file $text
    close $file
}

# Arcs relate only to clock pins of the model. write_timing_model takes
# the pins of each clock, and for clk_div2 and clk_div4 those are the
# root gate outputs, which are no ports, so the mac_ slots got no arc.
# The model SDC therefore puts both divided clocks on the clk_core port,
# with their period and the 500 ps high phase, and each propagates
# through the clock mux and its own root gate alone. Its latency to the
# slot registers is then the whole path from the clk_core pin, which is
# what OpenSTA gives the generated clock, and the arc lands on clk_core.
proc divided_on_port {text} {
    if {![regexp -line {^create_clock -name clk_core -period (\S+) } $text -> period]} {
        utl::error FLW 78 "no clk_core clock in $::func_sdc"
    }
    set gates {}
    foreach {line name edges root} [regexp -all -inline -line \
            {^create_generated_clock -name (\S+) -source \[get_ports clk_core\] -master_clock clk_core -edges \{1 2 (\d+)\} \$(\S+)$} $text] {
        set divided [expr {($edges - 1) * $period / 2}]
        set high [expr {$period / 2}]
        set text [string map [list $line "create_clock -name $name -period $divided -waveform {0 $high} -add \[get_ports clk_core\]"] $text]
        dict set gates $name $root
    }
    if {[lsort [dict keys $gates]] ne {clk_div2 clk_div4}} {
        utl::error FLW 79 "expected the generated clocks clk_div2 and clk_div4, found [dict keys $gates]"
    }

    # Each clock stops where the others' trees begin
    set core_net [clock_root_net [dict get $::clock_roots clk_core]]
    set gate_cells [lrange [dict values $::clock_roots] 1 end]
    set core_loads {}
    foreach iterm [$core_net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $gate_cells} continue
        lappend core_loads [$iterm getName]
    }
    append text "\n# Divided clocks on the clk_core port, each on its own tree\n"
    append text "set_sense -type clock -stop_propagation -clocks {clk_div2 clk_div4} \[get_pins {$core_loads}\]\n"
    foreach {name other} {clk_div2 clk_div4 clk_div4 clk_div2} {
        set cell [dict get $::clock_roots $name]
        append text "set_sense -type clock -stop_propagation -clocks {clk_core $other} \[get_pins {$cell/GCLK}\]\n"
    }
    return $text
}

proc read_corner_spef {} {
    set spef $::views/${::design}_$::corner.spef
    run_quiet $::spef_mismatch [list read_spef $spef]
    puts "parasitics: $spef"
}

# Ports of each clock in the flat block, from the table of port
# groups. In the models the mac_ slots are timed from the clk_core pin.
source [file join [file dirname [info script]] port_groups.tcl]

# Worst arcs of every port against its clock from zero port delays,
# in ps: setup and hold of inputs as a model gives them, and clock to
# output. Every port must have its arcs, and only from its own clock.
# Clock to output is the data arrival from the launching edge at 0,
# not the period less the slack, because the required time of an
# output on a generated clock holds that clock's source latency.
proc port_arcs {groups {scene ""}} {
    set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set arcs {}
    set problems {}
    foreach {clock direction patterns} $groups {
        set ports [get_ports $patterns]
        set period [get_property [get_clocks $clock] period]
        if {$direction eq "output"} {
            set_output_delay 0 -clock $clock $ports
            set found {}
            foreach path [find_timing_paths -to $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9 {*}$scenes] {
                set port [get_full_name [get_property $path endpoint]]
                set launch [get_name [get_property $path startpoint_clock]]
                if {$launch ne $clock} {
                    lappend problems "$port: launched by $launch, not $clock"
                    continue
                }
                set arrivals [lmap point [get_property $path points] { get_property $point arrival }]
                dict set arcs "$port output" [tcl::mathfunc::max {*}$arrivals]
                dict set found $port 1
            }
            foreach port $ports {
                if {![dict exists $found [get_full_name $port]]} { lappend problems "[get_full_name $port]: no path from $clock" }
            }
            continue
        }
        set_input_delay 0 -clock $clock $ports
        foreach object $ports {
            set port [get_full_name $object]
            foreach {side kind} {max setup min hold} {
                set worst ""
                foreach path [find_timing_paths -from $object -path_delay $side -slack_max 1e9 {*}$scenes] {
                    set capture [get_name [get_property $path endpoint_clock]]
                    if {$capture ne $clock} {
                        lappend problems "$port: $kind at $capture, not $clock"
                        continue
                    }
                    set slack [get_property $path slack]
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
                if {$worst eq ""} {
                    lappend problems "$port: no $kind path to $clock"
                    continue
                }
                dict set arcs "$port $kind" [expr {$side eq "max" ? $period - $worst : -$worst}]
            }
        }
    }
    return [list $arcs $problems]
}

# ======================================================================
# Timing model
# ======================================================================

# One corner per session, because with several loaded the fast view
# takes the slow corner's clock-to-output
if {$step eq "liberty"} {
    open_stage $odb $corner
    set ::clock_tree_built 1
    set model_sdc $work/func_model_$corner.sdc
    write_sdc_text $model_sdc "func.sdc without drivers or budgets, divided clocks on clk_core" [divided_on_port [boundary_free_sdc]]
    read_constraints $model_sdc

    # The SPEF goes in after the loads of the SDC. Trials on an unrouted
    # database take estimated wires instead.
    if {$::env(VIEWS_PARASITICS) eq "spef"} {
        read_corner_spef
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        puts "parasitics: estimate from global routes, no SPEF"
    } else {
        set_wire_rc -clock -layer $clock_rc_layer
        estimate_parasitics -placement
        puts "parasitics: placement estimate, no SPEF"
    }
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
}

# ======================================================================
# Flat timing for the model check
# ======================================================================

# The block at one corner with its own generated clocks, without the
# derates and uncertainties that write_timing_model leaves out too
if {$step eq "flat"} {
    open_stage $odb $corner
    set ::clock_tree_built 1
    set text [boundary_free_sdc]
    if {![regsub -all -line {^set_timing_derate .*$} $text "" text]} {
        utl::error FLW 80 "$func_sdc has no set_timing_derate"
    }
    append text "\nset_clock_uncertainty 0 \[all_clocks\]\n"
    set flat_sdc $work/func_flat_$corner.sdc
    write_sdc_text $flat_sdc "func.sdc without drivers, budgets, derates or uncertainty" $text
    read_constraints $flat_sdc
    if {$::env(VIEWS_PARASITICS) eq "spef"} {
        read_corner_spef
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
    } else {
        set_wire_rc -clock -layer $clock_rc_layer
        estimate_parasitics -placement
    }
    lassign [port_arcs $port_groups] arcs problems
    if {[llength $problems]} {
        puts [join [lrange $problems 0 49] \n]
        utl::error FLW 81 "[llength $problems] ports without their arcs in the flat block"
    }
    set file [open $work/flat_$corner.arcs w]
    dict for {key value} $arcs {
        puts $file [format "%s %.2f" $key $value]
    }
    close $file
    puts "flat: [dict size $arcs] arcs at $corner in $work/flat_$corner.arcs"
}

# ======================================================================
# Chip feed points
# ======================================================================

# The chip's M8 straps repeat the M7 grid turned by 90 degrees: pairs of
# the M7 width and spacing at the M7 pitch, VSS first, the first VSS
# centred 2.0 um above the south edge. A feed point is the centre of
# each crossing with an M7 strap of the same net.
if {$step eq "feed_points"} {
    open_stage $odb
    set block [ord::get_db_block]
    set height [um [[$block getDieArea] yMax]]
    set m8_offset 2.0
    set lines {}
    foreach net {VSS VDD} position {0 1} {
        set rows {}
        set y [expr {$m8_offset + $position * ($m7_width + $m7_spacing)}]
        while {$y + $m7_width / 2 <= $height} {
            lappend rows $y
            set y [expr {$y + $m7_pitch}]
        }
        set points {}
        foreach bpin [[$block findBTerm $net] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "M7"} continue
                set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
                foreach y $rows {
                    if {$y >= [um [$box yMin]] && $y <= [um [$box yMax]]} {
                        lappend points [list $x $y]
                    }
                }
            }
        }
        set points [lsort -real -index 0 [lsort -real -index 1 $points]]
        puts "$net: [llength $points] feed points on [llength $rows] M8 straps"
        lappend lines "sources.$net = \["
        for {set first 0} {$first < [llength $points]} {incr first 4} {
            set row {}
            foreach point [lrange $points $first [expr {$first + 3}]] {
                lappend row [format {["M7", %7.3f, %7.3f]} {*}$point]
            }
            lappend lines "    [join $row {, }],"
        }
        lappend lines "\]"
    }
    set file [open $work/feed_points.toml w]
    puts $file [join $lines \n]
    close $file
}

# ======================================================================
# Checks of the abstract and netlists
# ======================================================================

# The abstract is read back against the database: outline, every port
# with its direction, supply pins on M7 alone and nothing above M7.
if {$step eq "check_layout"} {
    open_stage $odb
    set block [ord::get_db_block]
    set problems {}
    read_lef -library $views/$design.lef
    set abstract [[ord::get_db] findMaster $design]
    if {$abstract eq "NULL"} {
        utl::error FLW 73 "$views/$design.lef holds no macro $design"
    }
    set die [$block getDieArea]
    if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
        lappend problems "outline [um [$abstract getWidth]] x [um [$abstract getHeight]], die [um [$die dx]] x [um [$die dy]]"
    }
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set pin [$abstract findMTerm $name]
        if {$pin eq "NULL"} {
            lappend problems "port $name is missing"
            continue
        }
        if {[$pin getIoType] ne [$bterm getIoType] || [$pin getSigType] ne [$bterm getSigType]} {
            lappend problems "port $name is [$pin getIoType] [$pin getSigType], the block's [$bterm getIoType] [$bterm getSigType]"
        }
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
            continue
        }
        set straps 0
        foreach port [$pin getMPins] {
            foreach box [$port getGeometry] {
                if {[[$box getTechLayer] getName] ne "M7"} {
                    lappend problems "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
                incr straps
            }
        }
        set expected [llength [$bterm getBPins]]
        if {$straps != $expected} {
            lappend problems "supply pin $name has $straps shapes, the block $expected"
        }
        puts "abstract: $name on $straps M7 straps"
    }
    if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
        lappend problems "[llength [$abstract getMTerms]] pins, the block has [llength [$block getBTerms]] ports"
    }
    set top_level [[[ord::get_db_tech] findLayer $max_signal_layer] getRoutingLevel]
    foreach box [$abstract getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
            lappend problems "obstruction on [$layer getName]"
        }
    }
    puts "abstract: $signal_pins signal pins, [llength [$abstract getObstructions]] obstructions"

    # Pin shapes as the layout has them
    set moved 0
    foreach bterm [$block getBTerms] {
        set pin [$abstract findMTerm [$bterm getName]]
        if {$pin eq "NULL"} continue
        set layout {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend layout [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set shapes {}
        foreach port [$pin getMPins] {
            foreach box [$port getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $shapes] ne [lsort $layout]} {
            if {$moved < 20} {
                lappend problems "pin [$bterm getName] has shapes [lsort $shapes], the layout [lsort $layout]"
            }
            incr moved
        }
    }
    if {$moved} {
        lappend problems "$moved pins differ from the layout"
    }
    puts "abstract: pin shapes checked against the layout, $moved differ"

    # Keep-out square, free in the abstract on every layer and free of
    # cells, supply straps and pins in the layout
    set hole [lmap value $keepout_box { expr {round($value * [$block getDbUnitsPerMicron])} }]
    set covered {}
    set obstructed {}
    foreach box [$abstract getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict set obstructed $layer 1
        if {[overlaps $box $hole]} { dict set covered $layer 1 }
    }
    foreach pin [$abstract getMTerms] {
        foreach port [$pin getMPins] {
            foreach box [$port getGeometry] {
                if {[overlaps $box $hole]} { lappend problems "abstract pin [$pin getName] lies in the keep-out" }
            }
        }
    }
    if {[dict size $covered]} {
        lappend problems "the abstract obstructs the keep-out on [join [dict keys $covered] {, }]"
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[overlaps [$inst getBBox] $hole]} { incr intruders }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps $box $hole]} { incr intruders }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps $box $hole]} { incr intruders }
            }
        }
    }
    if {$intruders} {
        lappend problems "$intruders cells, strap shapes or pins of the layout lie in the keep-out"
    }
    puts "keep-out: [format %.1f $keepout_size] um square, obstructed in the abstract on [dict size $covered] of [dict size $obstructed] layers, $intruders layout shapes in it"

    # Instances by master in each netlist against the database
    set logic {}
    set all {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        dict incr all $master
        if {![is_physical [$inst getMaster]]} { dict incr logic $master }
    }
    foreach {netlist expected} [list $views/$design.v $logic $views/${design}_physical.v $all] {
        set file [open $netlist]
        set text [read $file]
        close $file
        set found {}
        foreach {line master} [regexp -all -inline -line {^ (\S+) (?:\\\S+ |\S+) ?\(} $text] {
            dict incr found $master
        }
        set total 0
        dict for {master count} $expected {
            set seen [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
            if {$seen != $count} {
                lappend problems "[file tail $netlist] has $seen $master, the database $count"
            }
            incr total $count
        }
        foreach master [dict keys $found] {
            if {![dict exists $expected $master]} {
                lappend problems "[file tail $netlist] has [dict get $found $master] $master, which it should not"
            }
        }
        set supplies [regexp -all -line {^ inout (VDD|VSS);} $text]
        if {($netlist eq "$views/$design.v") == ($supplies != 0)} {
            lappend problems "[file tail $netlist] declares $supplies supply ports"
        }
        puts "netlist: [file tail $netlist] $total instances, $supplies supply ports"
    }

    if {[llength $problems]} {
        puts [join $problems \n]
        utl::error FLW 74 "[llength $problems] problems in the abstract or the netlists"
    }
    puts "abstract and netlists agree with $odb"
}

# The SPEF of each corner must name only nets of the database
if {$step eq "check_spef"} {
    open_stage $odb $corner
    set ::clock_tree_built 1
    read_constraints $func_sdc
    run_quiet $spef_mismatch [list read_spef $views/${design}_$corner.spef]
    puts "parasitics: ${design}_$corner.spef matches the database"
}

# ======================================================================
# Check of the timing models
# ======================================================================

# Ports that have no arc in a functional model. Scan ports are static
# in the functional mode. write_timing_model gives a clock port its
# clock tree paths only when one clock is defined on it, and the model
# SDC puts three on clk_core.
set unmodelled {clk_core scan_in scan_out scan_en test_mode scan_clk VDD VSS}

# Largest difference between a model's arc and flat timing of the block
set arc_tolerance_ps 5.0

# Every model has the pins of the abstract, and every other port needs an
# arc in every model. The three models are then loaded as corners of one
# session and timed through a top that wires out every port, and each
# port's worst arcs must agree with those of the flat block at the same
# corner.
if {$step eq "check_liberty"} {
    set corners {SS TT FF}
    set problems {}
    read_lef $tech_lef
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    set abstract_pins [lsort [lmap pin [$master getMTerms] { $pin getName }]]
    foreach name $corners {
        set lib $views/${design}_$name.lib
        set file [open $lib]
        set pin ""
        set arcs {}
        while {[gets $file line] >= 0} {
            if {[regexp {^\s*bus\(} $line]} {
                set pin ""
            } elseif {[regexp {^\s*pin\("(.+)"\) \{} $line -> pin]} {
                dict set arcs $pin 0
            } elseif {$pin ne "" && [regexp {^\s*timing_type :} $line]} {
                dict incr arcs $pin
            }
        }
        close $file
        set bare 0
        dict for {pin count} $arcs {
            regsub {\[[0-9]+\]$} $pin "" port
            if {$port ni $unmodelled && !$count} {
                lappend problems "$name model: $pin has no arc"
            }
            if {!$count} { incr bare }
        }
        if {[lsort [dict keys $arcs]] ne $abstract_pins} {
            lappend problems "$name model: its pins differ from those of the abstract"
        }
        puts "liberty: ${design}_$name.lib has [dict size $arcs] pins, $bare without an arc"
    }

    # Flat arcs of each corner
    set flat {}
    foreach name $corners {
        set file [open $work/flat_$name.arcs]
        foreach line [split [string trim [read $file]] \n] {
            if {![regexp {^(\S+) (setup|hold|output) (-?[0-9.]+)$} $line -> port kind value]} {
                utl::error FLW 82 "unreadable line in $work/flat_$name.arcs: $line"
            }
            dict set flat $name "$port $kind" $value
        }
        close $file
    }

    define_corners {*}$corners
    foreach name $corners {
        read_liberty -corner $name $views/${design}_$name.lib
    }

    # A top with every port of the block on a port of its own
    set buses {}
    set bits {}
    foreach pin [$master getMTerms] {
        if {[$pin getSigType] in {POWER GROUND}} continue
        set name [$pin getName]
        set bit ""
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        dict set buses $name [string tolower [$pin getIoType]]
        if {$bit ne ""} { dict lappend bits $name $bit }
    }
    set top $work/check_top.v
    set file [open $top w]
    puts $file "// Top for the timing model check, written by flow/views.tcl"
    puts $file "module check_top ([join [dict keys $buses] {, }]);"
    set connections {}
    dict for {name direction} $buses {
        set width ""
        if {[dict exists $bits $name]} {
            set indices [dict get $bits $name]
            set width "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $file "    $direction $width$name;"
        lappend connections ".$name\($name\)"
    }
    puts $file "    $design u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $top
    link_design check_top

    # The arcs count from the clock pins with the tree inside the block,
    # which an ideal clock would take off again
    create_clock -name clk_core -period 1000 [get_ports clk_core]
    create_clock -name ring_clk -period 5000 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    set_load 5 [all_outputs]
    set model_clocks [string map {clk_div4 clk_core} $port_groups]

    # Worst difference of each group of arcs, model less flat
    set groups {
        "pma_ setup"     {pma_* setup}
        "pma_ hold"      {pma_* hold}
        "mac_ slots"     {mac_[dcv]* output}
        "mac_strobe"     {mac_strobe output}
        "ring_ setup"    {ring_in_* setup}
        "ring_ hold"     {ring_in_* hold}
        "ring_ outputs"  {ring_out_* output}
    }
    set worst_over_all 0.0
    foreach name $corners {
        lassign [port_arcs $model_clocks $name] model found
        foreach problem $found { lappend problems "$name model: $problem" }
        puts "\n$name: model against flat timing (ps)"
        puts [format "  %-14s %6s %9s %9s %9s  %s" arcs count "flat max" "model max" "worst diff" port]
        dict for {label rule} $groups {
            lassign $rule pattern kind
            set count 0
            set worst 0.0
            set worst_key ""
            set flat_max ""
            set model_max ""
            dict for {key value} [dict get $flat $name] {
                lassign $key port side
                if {$side ne $kind || ![string match $pattern $port]} continue
                incr count
                if {$flat_max eq "" || $value > $flat_max} { set flat_max $value }
                if {![dict exists $model $key]} {
                    lappend problems "$name model: no $kind arc for $port"
                    continue
                }
                set modelled [dict get $model $key]
                set difference [expr {$modelled - $value}]
                if {$model_max eq "" || $modelled > $model_max} { set model_max $modelled }
                if {$worst_key eq "" || abs($difference) > abs($worst)} {
                    set worst $difference
                    set worst_key $port
                }
                if {abs($difference) > $arc_tolerance_ps} {
                    lappend problems [format "%s model: %s %s %.1f ps, flat %.1f ps" $name $port $kind $modelled $value]
                }
            }
            if {!$count} {
                lappend problems "$name flat timing has no $label arcs"
                continue
            }
            if {$model_max eq ""} {
                puts [format "  %-14s %6d %9.1f %9s" $label $count $flat_max -]
                continue
            }
            set worst_over_all [expr {max($worst_over_all, abs($worst))}]
            puts [format "  %-14s %6d %9.1f %9.1f %+9.1f  %s" $label $count $flat_max $model_max $worst $worst_key]
        }
        dict for {key value} $model {
            if {![dict exists $flat $name $key]} {
                lappend problems "$name model: arc $key has no flat counterpart"
            }
        }
    }

    if {[llength $problems]} {
        puts [join [lrange $problems 0 49] \n]
        utl::error FLW 75 "[llength $problems] problems in the timing models"
    }
    puts [format "timing models: every modelled port has its arcs, within %.1f ps of flat timing (worst %.1f ps)" $arc_tolerance_ps $worst_over_all]
}
