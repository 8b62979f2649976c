# ----------------------------------------------------------------------
# eco.tcl : timing repair on the routed database at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set corner $::env(FLOW_CORNER)
open_stage $results/$::env(FLOW_FROM).odb $corner
set ::clock_tree_built 1
read_constraints $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# Routed wires come from the extraction stage, with the platform's rules
# as sign-off extracts them. Nets that the ECO adds are estimated from
# their global route.
read_spef $results/$::env(FLOW_FROM)_[string tolower $corner].spef
puts "ECO pass at $corner"
report_clocks_slack "Setup at $corner before the ECO"
report_clocks_slack "Hold at $corner before the ECO" min

# ======================================================================
# Repair
# ======================================================================

# Cells are recorded first, so that only nets whose pins were added,
# moved or resized are routed again.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental
if {$corner eq "SS"} {
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $setup_margin_ps

# Cells that the repair left alone are locked while the new and resized
# ones are legalized. In route-3's FF pass, legalizing 34 hold buffers
# among free cells moved neighbours by 1,377 um in all and gave 9,103
# nets to route again.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO touched [dict size $touched] nets"
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# ======================================================================
# Route and fill
# ======================================================================

if {[dict size $touched]} {
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
    # As many passes as the route stage allows, since violations that it
    # left are worked on again
    # The router can stop with DRT-1231 on a pin of an untouched net whose
    # access a new neighbour took (route-3's FF pass). That net's wires
    # are then removed too and the route is tried again, up to five times.
    for {set attempt 1} {1} {incr attempt} {
        # The error names only its code, so the router's messages are
        # kept in a file of their own, from which the pin is read
        set router_log $results/eco_[string tolower $corner]_route_$attempt.log
        utl::teeFileBegin $router_log
        set failed [catch {
            detailed_route -output_drc $results/eco_[string tolower $corner]_violations.rpt \
                -droute_end_iter 20 -verbose 1
        } message]
        utl::teeFileEnd
        if {!$failed} break
        set file [open $router_log]
        set text [read $file]
        close $file
        if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
            error $message
        }
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
        set net [[$inst findITerm $term_name] getNet]
        puts "ECO route: $pin_name has no access point, rerouting [$net getName]"
        global_route -start_incremental
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        global_route -end_incremental
    }
}
place_fill

# ======================================================================
# Reports and checkpoint
# ======================================================================

set violations [expr {[dict size $touched] ? [router_violations $results/eco_[string tolower $corner]_violations.rpt] : 0}]
puts "ECO route: $violations violations"
save_stage $::env(FLOW_TO)
write_def $results/$::env(FLOW_TO).def
write_verilog $results/$::env(FLOW_TO).v
