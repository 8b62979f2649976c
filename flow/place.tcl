# ----------------------------------------------------------------------
# place.tcl : routability-driven global placement and legalization
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage $results/pdn.odb
read_constraints $func_sdc
check_constraints
set_dont_use $dont_use

# ======================================================================
# Global placement
# ======================================================================

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
# The pins are placed with the floorplan, so placement takes them into
# account. With -skip_io the placer had run neither timing- nor
# routability-driven (no such step in route-8's log, and no cell
# inflated), so the crossbar's nets above lanes 3 to 5 were never
# weighed against the routing they need (route-8's detailed route).
# Routability-driven placement now inflates the cells where its global
# route overflows. Timing-driven placement stays off, as it in effect
# was in every run so far (setup met at global route, route-8 +43.7 ps),
# since its repair passes took over 20 minutes in run route-9.
# The placer's own global route sees the capacity that global route
# will have (the adjustments of grt.tcl). Without them it found little
# overflow and inflated 0.2% of the cell area, and the hottest 20 um
# square above lanes 4 and 5 kept 89% of its M2 to M5 tracks in demand;
# with them that square fell to 81% (run route-9, on detailed placement).
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$max_signal_layer 0.10
global_placement -routability_driven -density $place_density

# Global placement lets a few cells drift over the keep-out, which has no
# rows. They are legalized here, so that the placed database is legal.
# The lane fences steer global placement only. Kept for the legalizer,
# they fail check_placement, which tests each cell one row above where
# it lies (the bottom row of the core is removed): every cell that the
# legalizer put in a fence's top row failed (DPL-0008), and with that row
# blocked the legalizer still filled it. Without them the legalizer
# moved no cell more than 17.8 um.
remove_fences [ord::get_db_block]
detailed_placement
check_placement -verbose

# ======================================================================
# Reports and checkpoint
# ======================================================================

# Slack is reported from detailed placement on, because the scan nets
# are not buffered before repair_design.
save_stage place
