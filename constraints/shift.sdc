# ----------------------------------------------------------------------
# shift.sdc : pcs_rx scan shift mode constraints
# ----------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the kit's Liberty.

# ======================================================================
# Clocks
# ======================================================================

create_clock -name scan_clk -period 10000 [get_ports scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Shift mode: every root takes scan_clk and every scan flop shifts
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ======================================================================
# Margins
# ======================================================================

set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# 5% OCV on cells and nets. The macro has only a typical view, so its
# cells take 10%.
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ======================================================================
# Port budgets
# ======================================================================

# Every port that still switches is timed on scan_clk. The functional
# clock inputs only reach the clock multiplexers, which test_mode turns
# away from them.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

set held [get_ports {scan_clk clk_core ring_clk test_mode scan_en}]
set timed_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $held $port] < 0} {
        lappend timed_inputs $port
    }
}
set_input_delay  {*}$scan_outside -max 4000 $timed_inputs
set_input_delay  {*}$scan_outside -min 0    $timed_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]
