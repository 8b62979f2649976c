# ----------------------------------------------------------------------
# port_groups.tcl : the registers that launch to or capture from a port,
# by clock, side and ports, and their limit against the clock's mean
# arrival (plan, section 5.4); read by the clock report, the ECO's
# port list and the views
# ----------------------------------------------------------------------

set port_limit_ps 25
set port_groups {
    clk_core input  {pma_data[*] pma_valid[*]}
    clk_core output {mac_strobe}
    clk_div4 output {mac_data[*] mac_control[*] mac_valid[*]}
    ring_clk input  {ring_in_data[*] ring_in_frame}
    ring_clk output {ring_out_data[*] ring_out_frame}
}
