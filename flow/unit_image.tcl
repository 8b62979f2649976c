# ----------------------------------------------------------------------
# unit_image.tcl : cell outlines by unit for the layout picture
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage $::env(FLOW_ODB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set unit [assign_units $block]
set cells [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[logic_cell $inst] ? $inst : ""} }] ""]

# ======================================================================
# Outlines
# ======================================================================

set out [open $::env(FLOW_IMAGE_CSV) w]
set die [$block getDieArea]
puts $out [format "die,,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getMaxDensity] > 0 || [$box yMin] > 0} continue
    puts $out [format "keepout,,%.3f,%.3f,%.3f,%.3f" [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
        set found ""
    } elseif {[logic_cell $inst]} {
        set kind cell
        set found [expr {[dict exists $unit [$inst getName]] ? [dict get $unit [$inst getName]] : "other"}]
    } else {
        continue
    }
    puts $out [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $kind $found [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
        [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
}
close $out
puts "Cells by unit: [llength $cells] cells, [dict size $unit] given a unit"
