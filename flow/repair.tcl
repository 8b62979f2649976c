# ----------------------------------------------------------------------
# repair.tcl : setup repair at the slow corner after placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage $results/dplace.odb
read_constraints $func_sdc
set_dont_use $dont_use
estimate_parasitics -placement

# ======================================================================
# Setup repair
# ======================================================================

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
global_connect

detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# ======================================================================
# Reports and checkpoint
# ======================================================================

estimate_parasitics -placement
report_clocks_slack "Setup at SS after repair"
save_stage repair
