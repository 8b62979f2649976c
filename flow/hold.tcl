# ----------------------------------------------------------------------
# hold.tcl : hold repair for one mode at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set corner $::env(FLOW_CORNER)
set mode   $::env(FLOW_MODE)
open_stage $results/$::env(FLOW_FROM).odb $corner
set ::clock_tree_built 1
read_constraints $project_dir/constraints/$mode.sdc
set_dont_use $dont_use
set_wire_rc -clock -layer $clock_rc_layer
estimate_parasitics -placement
puts "Hold pass: $mode mode at $corner"

# ======================================================================
# Repair
# ======================================================================

# Only one corner is loaded, so the divided clocks keep their own
# latency to the divider here. Setup is repaired at SS in the functional
# mode, and only checked otherwise.
report_clocks_slack "Hold at $corner in $mode before repair" min
if {$corner eq "SS" && $mode eq "func"} {
    repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
}
set margin [expr {$mode eq "shift" && $corner eq "SS" ? $shift_hold_margin_ps : $hold_margin_ps}]
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin $margin -setup_margin $setup_margin_ps

# A pass that adds far more buffers than its expected count has met a
# cause that buffers should not mend, so the run stops for it to be found
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
set limit [dict get $hold_buffer_limits $mode,$corner]
puts "Hold buffers added in $mode mode at $corner: $added (limit $limit)"
if {$added > $limit} {
    utl::error FLW 46 "$added hold buffers in $mode mode at $corner, over the limit of $limit"
}
global_connect
pad_channel_ends [ord::get_db_block]
detailed_placement
check_placement -verbose

# ======================================================================
# Reports and checkpoint
# ======================================================================

estimate_parasitics -placement
report_clocks_slack "Setup at $corner in $mode after repair"
report_clocks_slack "Hold at $corner in $mode after repair" min
save_stage $::env(FLOW_TO)
