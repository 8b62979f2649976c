# ----------------------------------------------------------------------
# drt.tcl : detailed route and fill
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
open_stage $results/grt.odb

# ======================================================================
# Detailed route
# ======================================================================

# The router is stopped after a fixed number of passes: in run route-1
# it held 229 to 300 violations from pass 8 to pass 24, each later pass
# taking longer, and the pass in progress after 2.5 hours never ended.
# Its report every four passes shows where the violations stay.
set end_iteration 20
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
detailed_route -output_drc $results/drt_violations.rpt -drc_report_iter_step 4 \
    -droute_end_iter $end_iteration -verbose 1

# ======================================================================
# Fill
# ======================================================================

place_fill

# ======================================================================
# Checkpoint
# ======================================================================

set violations [router_violations $results/drt_violations.rpt]
puts "Detailed route: $violations violations"
save_stage route
