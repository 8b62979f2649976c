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
