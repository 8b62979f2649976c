# ----------------------------------------------------------------------
# check_floorplan_bad.tcl : placed copy with lane 1 in lane 4's column
# ----------------------------------------------------------------------

source [file join [file dirname [file dirname [file normalize [info script]]]] flow common.tcl]
read_views
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# Every own cell of lane 1 moves three column pitches east. Overlaps are
# left as they fall, since the floorplan check does not judge them.
set column_pitch [expr {([[$block getDieArea] dx] / 1000.0 - $keepout_size) / 8.0}]
set shift [expr {round(3 * $column_pitch * 1000)}]
set lanes [lane_cells $block [assign_units $block]]
foreach inst [dict get $lanes 1] {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
}
puts "lane 1: [llength [dict get $lanes 1]] cells moved [expr {$shift / 1000.0}] um east"
write_db $::env(FLOW_BAD_ODB)
