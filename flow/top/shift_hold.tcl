# ------------------------------------------------------------------
# shift_hold.tcl  Hold repair in scan shift mode, on global routes
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement clocked}

# The flow's own mode times the functional clocks with scan_en free,
# which covers every shift path but the resets: their ports have no
# hold check in functional mode, while shift mode times them through
# the test-mode bypass from the tester. This stage reads the shift
# constraints and repairs hold there.
set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]
estimate_parasitics -global_routing
set reports [setting LEVEL_DIR]

report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/9_1_shift_hold.before.rpt
set before [worst_slack -min]

global_route -start_incremental
repair_hold [setting HOLD_MARGIN] [setting HOLD_CELLS] [get_cells {input* output*}]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/9_1_shift_hold.hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 >> $reports/9_1_shift_hold.hold.rpt

check_macros shift_hold
check_supplies shift_hold 1
check_constraints shift_hold
save_stage 9_1_shift_hold
write_figures 9_1_shift_hold [list shift_hold_before [format %.1f $before]]
