# ----------------------------------------------------------------------
# common.tcl : procedures shared by the OpenROAD stages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] units.tcl]
set_thread_count $threads

# ======================================================================
# Views
# ======================================================================

# Kit Liberty comes first, so that the SDC units are its ps and fF and
# not the macro view's ns and pF.
proc read_views {{corner SS}} {
    suppress_message STA 1212
    read_lef $::tech_lef
    foreach lef $::cell_lefs {
        read_lef $lef
    }
    read_lef $::macro_lef
    foreach lib [corner_libs $corner $::repair_vts] {
        read_liberty $lib
    }
    read_liberty $::macro_lib
}

proc open_stage {odb {corner SS}} {
    read_views $corner
    read_db $odb
    source $::platform/setRC.tcl
}

proc save_stage {name} {
    write_db $::results/$name.odb
}

# ======================================================================
# Constraints
# ======================================================================

# A name in the SDC that matches nothing only warns in OpenSTA, so the
# warnings are caught and turned into an error.
proc read_constraints {sdc} {
    utl::teeStringBegin
    read_sdc $sdc
    set said [utl::teeStringEnd]
    set missing [regexp -all -inline -line {^.*(?:not found|matched no|no objects|no valid objects).*$} $said]
    if {[llength $missing]} {
        utl::error FLW 1 "$sdc names objects that do not exist:\n[join $missing \n]"
    }
}

# Unconstrained endpoints, unclocked registers, combinational loops and
# broken generated clocks stop the flow. Scan inputs of flops are left
# out, because they are timed in shift mode. Inputs and outputs without
# a delay are left to the sign-off check, which knows the exceptions.
proc check_constraints {} {
    set problems {}
    foreach {kind flags} {
        "register without a clock"  {0 0 0 1 0 0 0}
        "unconstrained endpoint"    {0 0 0 0 1 0 0}
        "combinational loop"        {0 0 0 0 0 1 0}
        "generated clock"           {0 0 0 0 0 0 1}
    } {
        foreach finding [sta::check_timing_cmd {*}$flags] {
            foreach label [lrange $finding 1 end] {
                if {[regexp {/SI$} $label]} continue
                lappend problems "$kind: $label"
            }
        }
    }
    if {[llength $problems]} {
        puts [join [lrange $problems 0 49] \n]
        utl::error FLW 2 "[llength $problems] constraint problems, the first are listed above"
    }
    puts "constraints: no unconstrained endpoint, unclocked register or loop"
}

# ======================================================================
# Reports
# ======================================================================

# Worst slack, total negative slack and failing endpoints of each clock's
# path group, and of the paths that set_max_delay bounds
proc report_clocks_slack {title {side max}} {
    puts "\n$title"
    puts [format "  %-10s %10s %12s %10s" group "WNS (ps)" "TNS (ps)" failing]
    set groups [lmap clock [all_clocks] { get_name $clock }]
    if {$side eq "max"} { lappend groups "path delay" }
    foreach group $groups {
        set worst ""
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
                incr failing
            }
        }
        set label [expr {$group eq "path delay" ? "bounded" : $group}]
        if {$worst eq ""} {
            puts [format "  %-10s %10s" $label "no paths"]
        } else {
            puts [format "  %-10s %10.1f %12.1f %10d" $label $worst $total $failing]
        }
    }
}

# ======================================================================
# Routing
# ======================================================================

# Plain fill only: decap cells placed after routing can break spacing
# to the wires above them.
proc place_fill {} {
    set cells [lmap vt $::repair_vts { format FILLERxp5_ASAP7_75t_%s [vt_tag $vt] }]
    foreach vt $::repair_vts {
        lappend cells FILLER_ASAP7_75t_[vt_tag $vt]
    }
    filler_placement $cells
    global_connect
    check_placement -verbose
}

# Markers in a router report, none when the router wrote no report
proc router_violations {report} {
    if {![file exists $report]} { return 0 }
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}
