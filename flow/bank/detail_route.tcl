# ------------------------------------------------------------------
# detail_route.tcl  Detailed route of the bank on M2 to M6
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] route_check.tcl]
run_checks {placement timed power_grid routed}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]

# ==================================================================
# Route
# ==================================================================

lassign [split [setting SIGNAL_LAYERS] -] bottom top
detailed_route \
    -bottom_routing_layer $bottom \
    -top_routing_layer    $top \
    -output_drc [setting LEVEL_DIR]/12_detail_route.drc.rpt \
    -verbose 1

set violations [router_violations [setting LEVEL_DIR]/12_detail_route.check.rpt]
check_placement -verbose

# The database is written before extraction, which drops the router's
# patches.
check_supplies detail_route 1
save_stage 12_detail_route

# ==================================================================
# Timing on extracted wires
# ==================================================================

extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef [setting LEVEL_DIR]/12_detail_route.spef
read_spef [setting LEVEL_DIR]/12_detail_route.spef
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/12_detail_route.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/12_detail_route.hold.rpt
check_constraints detail_route
write_figures 12_detail_route [list router_violations $violations]
