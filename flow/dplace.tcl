# ----------------------------------------------------------------------
# dplace.tcl : electrical repair and detailed placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage $results/place.odb
read_constraints $func_sdc
set_dont_use $dont_use
estimate_parasitics -placement

# ======================================================================
# Electrical repair
# ======================================================================

# scan_en is a constant in both modes, so its net would never be
# buffered. Its case analysis is lifted for the repair, which then builds
# the tree that shift and capture need.
unset_case_analysis [get_ports scan_en]

# Every output gets a buffer at its pin, so that the wire from the
# output register's inverter to the edge lies inside the block and its
# resistance is timed there. Without it the models took that wire as a
# plain load on the port (up to 55.7 fF on ring_out_frame, views-2) and
# gave 20 output arcs up to 19.4 ps early; 1,160 of the 1,194 outputs
# were driven from more than 20 um away (route-8's tree database).
# The scan outputs are left to the scan stage, which replaces their
# tie cells, and a port held by a tie cell does not switch.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary]
set core [$block getCoreArea]
set buffered 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [string match scan_out* [$bterm getName]]} continue
    set port_net [$bterm getNet]
    set drivers [lsearch -all -inline -not [lmap iterm [$port_net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : ""} }] ""]
    if {[llength $drivers] != 1} {
        utl::error FLW 47 "output [$bterm getName] has [llength $drivers] drivers"
    }
    if {[string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} continue
    set inner [odb::dbNet_create $block "output_buffer_net_$buffered"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $buffer_master "output_buffer_$buffered"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 1000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffered
}
puts "Output buffers placed at their pins: $buffered"
# The wires are estimated again for the changed nets
estimate_parasitics -placement
repair_design
global_connect

# ======================================================================
# Detailed placement
# ======================================================================

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ======================================================================
# Reports and checkpoint
# ======================================================================

estimate_parasitics -placement
report_clocks_slack "Setup at SS after detailed placement"
save_stage dplace
