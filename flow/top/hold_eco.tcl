# ------------------------------------------------------------------
# hold_eco.tcl  Last hold misses of the routed top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement clocked routed route_violations}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports [setting SCAN_ENABLE]] -to [get_clocks [setting RING_CLOCK]]
set reports [setting LEVEL_DIR]

repair_routed_hold [setting HOLD_ECO_MARGIN] [setting HOLD_CELLS] [get_cells {input* output*}] \
    [file join [setting PLATFORM_DIR] rcx_patterns.rules] [setting SIGNAL_LAYERS]

check_macros hold_eco
check_supplies hold_eco 1
save_stage 10_1_hold_eco

# ==================================================================
# Reports
# ==================================================================

extract_parasitics -for_timing -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
check_constraints hold_eco
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/10_1_hold_eco.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/10_1_hold_eco.hold.rpt
write_figures 10_1_hold_eco
