# ----------------------------------------------------------------------
# crossing_cut.sdc : crossing exceptions the crossing report must refuse
# ----------------------------------------------------------------------

# Read after func.sdc by make crossing-report-test

# Cut one direction
set_false_path -from [get_clocks clk_core] -to [get_clocks clk_div2]

# Make two synchronous clocks asynchronous
set_clock_groups -asynchronous -group [get_clocks clk_div2] -group [get_clocks clk_div4]
