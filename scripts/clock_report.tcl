# ----------------------------------------------------------------------
# clock_report.tcl : insertion, skew and crossing slack at one corner
# ----------------------------------------------------------------------

set project_dir [file dirname [file dirname [file normalize [info script]]]]
source $project_dir/flow/common.tcl
source $project_dir/flow/clocks.tcl
source $project_dir/flow/port_groups.tcl
set corner $::env(FLOW_CORNER)
open_stage $::env(FLOW_ODB) $corner
set ::clock_tree_built 1
read_constraints $func_sdc

# Routed layouts are timed on their extracted wires, placed ones on the
# placement estimate.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    # The extracted wires reach the timer only through a SPEF: without it
    # route-4's final database read ring_clk's 952 pins within 0.2 ps, on
    # cell delays alone. This session saves no database, so the router's
    # patches that extraction drops are not lost.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $results/clock_report_[string tolower $corner].spef
    write_spef $spef
    read_spef $spef
    set source "extracted wires"
} else {
    set_wire_rc -clock -layer $clock_rc_layer
    estimate_parasitics -placement
    set source "placement estimate, clock wires on $clock_rc_layer"
}

set report $results/clock_report_[string tolower $corner].rpt
utl::teeFileBegin $report
puts "Clock report of [file tail $::env(FLOW_ODB)] at $corner ($source)"

# ======================================================================
# Insertion and skew in each domain
# ======================================================================

# Arrival is taken midway between early and late at every register
# clock pin, as sign-off takes it for the port budgets.
set arrival {}
# Macro clock pins are listed apart and do not count in a domain's skew.
set macros [::clock_arrival::macros]
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict for {name seconds} $corners {
            set pin_name [sta::get_full_name $pin]
            set ps [expr {$seconds * 1e12}]
            dict set arrival $pin_name $ps
            if {[[[$pin instance] cell] name] in $macros} {
                dict lappend macro_pins $clock $ps
            } else {
                dict lappend domain $clock $ps
            }
        }
    }
}

# Insertion windows apply to the SS means only
set skew_limit_ps 80
set failures {}
puts "\nInsertion delay and skew (ps)"
puts [format "  %-10s %7s %9s %9s %9s %9s %9s" clock pins mean least greatest skew window]
foreach clock {clk_core clk_div2 clk_div4 ring_clk} {
    set values [dict get $domain $clock]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set least [tcl::mathfunc::min {*}$values]
    set greatest [tcl::mathfunc::max {*}$values]
    set window "-"
    if {[dict exists $clock_windows_ps $clock]} {
        lassign [dict get $clock_windows_ps $clock] low high
        set window "$low-$high"
        if {$corner eq "SS" && ($mean < $low || $mean > $high)} {
            lappend failures [format "%s mean insertion %.1f ps outside %s ps" $clock $mean $window]
        }
    }
    if {$greatest - $least > $skew_limit_ps} {
        lappend failures [format "%s skew %.1f ps over %d ps" $clock [expr {$greatest - $least}] $skew_limit_ps]
    }
    dict set means $clock $mean
    puts [format "  %-10s %7d %9.1f %9.1f %9.1f %9.1f %9s" $clock [llength $values] $mean $least $greatest [expr {$greatest - $least}] $window]
}
dict for {clock values} $macro_pins {
    puts [format "  %-10s %7d macro clock pins from %.1f to %.1f, %.1f to %.1f from the register mean" $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::min {*}$values] - [dict get $means $clock]}] [expr {[tcl::mathfunc::max {*}$values] - [dict get $means $clock]}]]
}

# ======================================================================
# Port registers
# ======================================================================

# Registers that launch to or capture from a port, against their
# clock's mean
puts "\nPort registers against their clock's mean (ps)"
puts [format "  %-10s %-8s %7s %9s %9s" clock side pins earliest latest]
foreach {clock side ports} $port_groups {
    set offsets [lmap pin [port_register_pins $side $ports $arrival] {
        expr {[dict get $arrival $pin] - [dict get $means $clock]}
    }]
    if {![llength $offsets]} {
        puts [format "  %-10s %-8s %7s" $clock $side none]
        continue
    }
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest [tcl::mathfunc::max {*}$offsets]
    puts [format "  %-10s %-8s %7d %9.1f %9.1f" $clock $side [llength $offsets] $earliest $latest]
    if {max(-$earliest, $latest) > $port_limit_ps} {
        lappend failures [format "%s %s registers from %.1f to %.1f ps of the mean, over %d ps" $clock $side $earliest $latest $port_limit_ps]
    }
}

# ======================================================================
# Crossings
# ======================================================================

# For every pair of synchronous clocks and each direction: the worst
# setup and hold slack, and the clock skew (capture minus launch) over
# the register pairs of the worst paths to every endpoint.
puts "\nCrossings (ps)"
puts [format "  %-10s %-10s %9s %9s %7s %9s %9s" from to setup hold pairs "skew min" "skew max"]
foreach from {clk_core clk_div2 clk_div4} {
    foreach to {clk_core clk_div2 clk_div4} {
        if {$from eq $to} continue
        set slacks {}
        set skews {}
        foreach side {max min} {
            set worst ""
            foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
                    -group_path_count 50000 -endpoint_path_count 4 -unique_paths_to_endpoint -slack_max 1e9] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} { set worst $slack }
                if {$side eq "max"} {
                    set ends {}
                    foreach point {startpoint endpoint} {
                        regsub {/[^/]+$} [get_full_name [get_property $path $point]] {} cell
                        foreach pin {CLK wclk rclk} {
                            if {[dict exists $arrival $cell/$pin]} { lappend ends [dict get $arrival $cell/$pin]; break }
                        }
                    }
                    if {[llength $ends] == 2} {
                        lappend skews [expr {[lindex $ends 1] - [lindex $ends 0]}]
                    }
                }
            }
            lappend slacks [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
        }
        if {[llength $skews]} {
            set low [format %.1f [tcl::mathfunc::min {*}$skews]]
            set high [format %.1f [tcl::mathfunc::max {*}$skews]]
        } else {
            lassign {- -} low high
        }
        puts [format "  %-10s %-10s %9s %9s %7d %9s %9s" $from $to {*}$slacks [llength $skews] $low $high]
        if {![llength $skews] && [lindex $slacks 0] ne "-"} {
            lappend failures "$from to $to: paths without a measured register pair"
        } elseif {[llength $skews] && max(-$low, $high) > $skew_limit_ps} {
            lappend failures [format "%s to %s skew from %s to %s ps, over %d ps" $from $to $low $high $skew_limit_ps]
        }
    }
}

# ======================================================================
# Verdict
# ======================================================================

puts ""
foreach failure $failures {
    puts "  miss: $failure"
}
if {[llength $failures]} {
    puts "CLOCK REPORT FAIL at $corner: [llength $failures] misses"
} else {
    puts "CLOCK REPORT PASS at $corner"
}
utl::teeFileEnd
if {[llength $failures]} { exit 1 }
