# ------------------------------------------------------------------
# slice.sdc  Core clock and ports of the bad case
# ------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_input_delay  0 -clock clk [get_ports lreq_valid]
set_output_delay 0 -clock clk [get_ports lrsp_valid]
