# ------------------------------------------------------------------
# bad_bank.sdc  Clock-path slew limit of the bad clock tree
# ------------------------------------------------------------------

create_clock -name clk -period 1000 [get_ports clk]
set_max_transition -clock_path 20 [get_clocks clk]
