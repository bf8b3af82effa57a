# ------------------------------------------------------------------
# top.sdc  Clock of the crossing check's bad case
# ------------------------------------------------------------------

create_clock -name clk -period 120 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
