# ------------------------------------------------------------------
# hold_eco.tcl  Last hold misses of the routed bank
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] route_check.tcl]
run_checks {placement timed power_grid routed}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]

repair_routed_hold [setting HOLD_ECO_MARGIN] {} {} \
    [file join [setting PLATFORM_DIR] rcx_patterns.rules] [setting SIGNAL_LAYERS]

set violations [router_violations [setting LEVEL_DIR]/12_1_hold_eco.check.rpt]
check_supplies hold_eco 1
save_stage 12_1_hold_eco

# ==================================================================
# Reports
# ==================================================================

extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef [setting LEVEL_DIR]/12_1_hold_eco.spef
read_spef [setting LEVEL_DIR]/12_1_hold_eco.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/12_1_hold_eco.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/12_1_hold_eco.hold.rpt
check_constraints hold_eco
write_figures 12_1_hold_eco [list router_violations $violations]
