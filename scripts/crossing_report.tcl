# ----------------------------------------------------------------------
# crossing_report.tcl : synchronous clock crossings at one corner
# ----------------------------------------------------------------------

set started [clock seconds]
set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common.tcl
set corner $::env(FLOW_CORNER)
set name [expr {[info exists ::env(CROSSING_NAME)] ? $::env(CROSSING_NAME) : "crossing"}]
set stem $results/${name}_[string tolower $corner]
open_stage $::env(FLOW_ODB) $corner
set ::clock_tree_built 1

# CROSSING_SDC lists the constraint files in reading order, func.sdc
# alone by default.
set sdc_files [expr {[info exists ::env(CROSSING_SDC)] ? $::env(CROSSING_SDC) : $func_sdc}]
foreach sdc $sdc_files {
    read_constraints [file normalize $sdc]
}

# ======================================================================
# Extracted wires
# ======================================================================

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {!$routed} {
    utl::error FLW 71 "[file tail $::env(FLOW_ODB)] has no routed wires, so there is nothing to extract"
}

# As in the clock report, the extraction reaches the timer through a
# SPEF. CROSSING_SPEF reads one already written from this database.
if {[info exists ::env(CROSSING_SPEF)] && $::env(CROSSING_SPEF) ne ""} {
    set spef $::env(CROSSING_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $stem.spef
    write_spef $spef
}
read_spef $spef

# ======================================================================
# Registers and their clocks
# ======================================================================

set synchronous {clk_core clk_div2 clk_div4}
set lines {}
lappend lines [list corner $corner] [list database $::env(FLOW_ODB)] \
    [list constraints [join $sdc_files " "]] [list parasitics $spef]

# Arrival midway between early and late at each register clock pin, the
# measure of the clock report
set arrival {}
set register_clock {}
set registers {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict for {scene seconds} $corners {
            dict set arrival [get_full_name $pin] [expr {$seconds * 1e12}]
        }
        set instance [$pin instance]
        dict set register_clock [get_full_name $instance] $clock
        dict lappend registers $clock $instance
    }
}

foreach clock [concat $synchronous ring_clk] {
    set object [get_clocks -quiet $clock]
    if {$object eq ""} {
        lappend lines [list clock $clock missing - - -]
        continue
    }
    set count [expr {[dict exists $registers $clock] ? [llength [dict get $registers $clock]] : 0}]
    lappend lines [list clock $clock [format %.1f [get_property $object period]] \
        [expr {[$object is_generated] ? "generated" : "primary"}] \
        [expr {[$object is_propagated] ? "propagated" : "ideal"}] $count]
}

# Drivers that the SPEF leaves without parasitics, or with some, and
# how many of them are registers of the synchronous clocks. The report
# lists each driver with one leading space and the missing nodes below
# it with two, and only the drivers are counted.
set thin {}
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set said [utl::teeStringEnd]
set annotation {unannotated 0 unannotated_registers 0 partial 0 partial_registers 0}
set kind ""
foreach line [split $said \n] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line -> count partly]} {
        set kind [expr {$partly eq "" ? "unannotated" : "partial"}]
        dict set annotation $kind $count
        continue
    }
    set label [string trim $line]
    if {$kind eq "" || $label eq ""} continue
    dict set thin $label 1
    if {[string match "  *" $line]} continue
    regsub {/[^/]+$} $label {} instance_name
    if {[dict exists $register_clock $instance_name]
            && [dict get $register_clock $instance_name] in $synchronous} {
        dict incr annotation ${kind}_registers
    }
}
lappend lines [list annotation {*}[dict values $annotation]]

# ======================================================================
# Exceptions held by the timer
# ======================================================================

# The timer writes back what it holds, and each command is replayed into
# a recorder with its object queries evaluated in this session.
set held $stem.sdc
write_sdc -no_timestamp -digits 4 $held

proc side_clocks {objects} {
    set found {}
    foreach object $objects {
        switch [sta::object_type $object] {
            Clock    { lappend found [get_name $object]; continue }
            Pin      { set instance_name [get_full_name [$object instance]] }
            Instance { set instance_name [get_full_name $object] }
            default  continue
        }
        if {[dict exists $::register_clock $instance_name]} {
            lappend found [dict get $::register_clock $instance_name]
        }
    }
    lsort -unique $found
}

# A side that is not given reaches every clock
proc crosses {from_clocks to_clocks} {
    foreach from $from_clocks {
        foreach to $to_clocks {
            if {$from ne $to && $from in $::synchronous && $to in $::synchronous} { return 1 }
        }
    }
    return 0
}

# Case analysis and disabled arcs are judged by their effect, in the
# reachable endpoints below.
proc record_exception {command text args} {
    set text [regsub -all {\s+} "$command $text" " "]
    set touches -
    switch $command {
        set_clock_groups {
            set groups {}
            for {set index 0} {$index < [llength $args]} {incr index} {
                if {[lindex $args $index] eq "-group"} {
                    lappend groups [side_clocks [lindex $args [incr index]]]
                }
            }
            # A lone group is set apart from every other clock
            foreach from $::synchronous {
                foreach to $::synchronous {
                    if {$from eq $to} continue
                    set apart 0
                    set listed 0
                    foreach group $groups {
                        if {$from in $group && $to ni $group} { set apart 1 }
                        if {$from in $group || $to in $group} { incr listed }
                    }
                    if {$apart && ($listed > 1 || [llength $groups] == 1)} { set touches 1 }
                }
            }
        }
        set_false_path - set_multicycle_path - set_max_delay - set_min_delay {
            set from_clocks $::synchronous
            set to_clocks $::synchronous
            for {set index 0} {$index < [llength $args]} {incr index} {
                switch -glob -- [lindex $args $index] {
                    -from - -rise_from - -fall_from {
                        set from_clocks [side_clocks [lindex $args [incr index]]]
                    }
                    -to - -rise_to - -fall_to {
                        set to_clocks [side_clocks [lindex $args [incr index]]]
                    }
                    -through - -rise_through - -fall_through - -comment {
                        incr index
                    }
                }
            }
            set touches [crosses $from_clocks $to_clocks]
        }
    }
    lappend ::lines [list exception $touches $text]
}

set file [open $held]
set commands [string map [list "\\\n" " "] [read $file]]
close $file
set kinds {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
           set_case_analysis set_disable_timing set_logic_zero set_logic_one set_data_check}
foreach command [split $commands \n] {
    set command [string trim $command]
    set word [lindex [split $command] 0]
    if {$word ni $kinds} continue
    set rest [string range $command [string length $word] end]
    eval [list record_exception $word $rest] $rest
}

# ======================================================================
# Unconstrained endpoints
# ======================================================================

# Scan inputs are left out, as in the flow's constraint check, because
# scan_en holds them out of this mode.
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach label [lrange $finding 1 end] {
        if {[regexp {/SI$} $label]} continue
        regsub {/[^/]+$} $label {} instance_name
        if {[dict exists $register_clock $instance_name]
                && [dict get $register_clock $instance_name] in $synchronous} {
            lappend lines [list unconstrained [dict get $register_clock $instance_name] $label]
        }
    }
}

# ======================================================================
# Reachable endpoints
# ======================================================================

# Every data pin of a register on one clock that a register of another
# reaches through the netlist, constants and disabled arcs included, so
# that the timed endpoints can be checked against them. Scan inputs are
# left out for the reason above.
foreach from $synchronous {
    set outputs [get_pins -of_objects [dict get $registers $from] -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only -flat -trace_arcs all] {
        set label [get_full_name $pin]
        if {[dict exists $arrival $label] || [regexp {/(SI|SE)$} $label]} continue
        regsub {/[^/]+$} $label {} instance_name
        if {![dict exists $register_clock $instance_name]} continue
        set to [dict get $register_clock $instance_name]
        if {$to ne $from && $to in $synchronous} {
            dict set reachable $from $to $label 1
        }
    }
}

# ======================================================================
# Directions
# ======================================================================

# Worst slack and endpoints of each direction, and the skew, capture
# minus launch, at the register pairs of up to four paths to every
# endpoint, on setup and hold paths
set path_limit 200000
foreach from $synchronous {
    foreach to $synchronous {
        if {$from eq $to} continue
        set pairs {}
        set bounded 0
        set thin_paths 0
        set fields {}
        foreach side {max min} {
            set worst ""
            set ends {}
            set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                -group_path_count $path_limit -endpoint_path_count 4 -unique_paths_to_endpoint -slack_max 1e9]
            if {[llength $paths] >= $path_limit} {
                lappend lines [list truncated $from $to $side [llength $paths]]
            }
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                set endpoint [get_full_name [get_property $path endpoint]]
                dict set ends $endpoint 1
                if {[$path is_path_delay]} { incr bounded }
                foreach pin [[$path path] pins] {
                    if {[dict exists $thin [get_full_name $pin]]} { incr thin_paths; break }
                }
                if {![$path is_check]} continue
                regsub {/[^/]+$} [get_full_name [get_property $path startpoint]] {} launch
                foreach pin {CLK rclk wclk} {
                    if {[dict exists $arrival $launch/$pin]} break
                }
                set launch $launch/$pin
                set capture_path [$path target_clk_path]
                if {$capture_path eq "NULL" || ![dict exists $arrival $launch]} continue
                set capture [get_full_name [$capture_path pin]]
                if {![dict exists $arrival $capture]} continue
                dict set pairs "$launch $capture" [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
            }
            set expected [expr {[dict exists $reachable $from $to] ? [dict get $reachable $from $to] : {}}]
            set missing {}
            foreach pin [dict keys $expected] {
                if {![dict exists $ends $pin]} { lappend missing $pin }
            }
            foreach pin [lrange [lsort $missing] 0 19] {
                lappend lines [list missing $from $to $side $pin]
            }
            set others {}
            foreach pin [dict keys $ends] {
                if {![dict exists $expected $pin]} { lappend others $pin }
            }
            foreach pin [lrange [lsort $others] 0 4] {
                lappend lines [list other $from $to $side $pin]
            }
            lappend fields [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [dict size $ends] \
                [dict size $expected] [llength $missing] [llength $others]
        }
        set skews [dict values $pairs]
        if {[llength $skews]} {
            set low [format %.1f [tcl::mathfunc::min {*}$skews]]
            set high [format %.1f [tcl::mathfunc::max {*}$skews]]
        } else {
            lassign {- -} low high
        }
        lappend lines [list direction $from $to {*}$fields $bounded $thin_paths [llength $skews] $low $high]
    }
}

# ======================================================================
# Results
# ======================================================================

lappend lines [list runtime [expr {[clock seconds] - $started}]] [list end]
set file [open $stem.txt w]
foreach line $lines {
    puts $file [join $line \t]
}
close $file
puts "Crossing results of [file tail $::env(FLOW_ODB)] at $corner in $stem.txt"
foreach line $lines {
    if {[lindex $line 0] in {clock exception unconstrained truncated direction runtime}} {
        puts [join $line "  "]
    }
}
