# ----------------------------------------------------------------------
# eco_route.tcl : detailed route and fill after an ECO repair
# ----------------------------------------------------------------------
#
# Reads the database that eco.tcl left with the wires of its touched
# nets removed. Nets named in the retry list ($FLOW_TO.retry, one per
# line) lose their wires too. When the router stops with DRT-1231 on a
# pin, that pin's net is added to the list and the script exits with
# status 3, so that eco_route.sh starts a new session.

source [file join [file dirname [info script]] common.tcl]
set corner $::env(FLOW_CORNER)
set to $::env(FLOW_TO)
open_stage $results/${to}_placed.odb $corner
set block [ord::get_db_block]

set retry_file $results/$to.retry
set retry {}
if {[file exists $retry_file]} {
    set file [open $retry_file]
    set retry [split [string trim [read $file]] \n]
    close $file
}
foreach name $retry {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 31 "retry list names net $name, which does not exist" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO route: [llength $retry] nets from the retry list"

# Every net without wires must have the guides of the global route,
# since the router would otherwise route it without them
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {![llength [$net getGuides]]} {
        utl::error FLW 32 "net [$net getName] has neither wires nor guides"
    }
    incr unrouted
}
puts "ECO route: $unrouted nets to route"

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
# The router's messages are kept in a file of their own, from which the
# pin of a DRT-1231 stop is read, since the error itself names only its
# code
set attempt [expr {[llength $retry] + 1}]
set router_log $results/${to}_route_$attempt.log
utl::teeFileBegin $router_log
set failed [catch {
    detailed_route -output_drc $results/${to}_violations.rpt -droute_end_iter 20 -verbose 1
} message]
utl::teeFileEnd
if {$failed} {
    set file [open $router_log]
    set text [read $file]
    close $file
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
        error $message
    }
    regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
    if {$inst eq "NULL"} { utl::error FLW 33 "no instance $inst_name for pin $pin_name" }
    set net [[$inst findITerm $term_name] getNet]
    if {[$net getName] in $retry} {
        utl::error FLW 34 "$pin_name has no access point although its net [$net getName] was routed anew"
    }
    puts "ECO route: $pin_name has no access point, its net [$net getName] goes to the retry list"
    set file [open $retry_file a]
    puts $file [$net getName]
    close $file
    exit 3
}
place_fill

# ======================================================================
# Reports and checkpoint
# ======================================================================

puts "ECO route: [router_violations $results/${to}_violations.rpt] violations"
save_stage $to
write_def $results/$to.def
write_verilog $results/$to.v
