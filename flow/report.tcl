# ----------------------------------------------------------------------
# report.tcl : timing, cells and threshold mix of one stage at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
set stage  $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
open_stage $results/$stage.odb $corner
read_constraints $func_sdc
estimate_parasitics -placement

set report $results/${stage}_[string tolower $corner].rpt
utl::teeFileBegin $report
puts "$stage at $corner"

# ======================================================================
# Cells
# ======================================================================

set cells 0
set flavours [dict create L 0 R 0 SL 0]
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
puts [format "cells %d, area %.1f um2, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells $area \
    [expr {100.0 * [dict get $flavours L] / $cells}] \
    [expr {100.0 * [dict get $flavours R] / $cells}] \
    [expr {100.0 * [dict get $flavours SL] / $cells}]]

# ======================================================================
# Timing
# ======================================================================

report_clocks_slack "Setup at $corner" max
report_clocks_slack "Hold at $corner" min

puts "\nWorst setup path of each clock at $corner"
foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -format full -digits 1 -fields {fanout}
}
utl::teeFileEnd
