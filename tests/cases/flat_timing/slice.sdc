# ------------------------------------------------------------------
# slice.sdc  Core clock and ports of the bad case
# ------------------------------------------------------------------

create_clock -name clk -period 1111 [get_ports clk]
set_input_delay  0 -clock clk [get_ports din]
set_output_delay 0 -clock clk [get_ports dout]
