# ------------------------------------------------------------------
# detail_route.tcl  Top detailed route up to M7
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement clocked routed route_violations}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]

# Both sign-off modes hold scan_en, so its flow-only bound into the
# ring_clk registers is left out, as in the clock tree stage.
set_false_path -setup -from [get_ports [setting SCAN_ENABLE]] -to [get_clocks [setting RING_CLOCK]]
set reports [setting LEVEL_DIR]

# ==================================================================
# Route
# ==================================================================

# The router keeps to the signal layers of the global route. M8 and M9
# hold only the mesh, and the reserved M7 tracks stay blocked.
lassign [split [setting SIGNAL_LAYERS] -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/10_detail_route.drc.rpt -verbose 1

check_macros detail_route
check_supplies detail_route 1

# The database and DEF are written before extraction, which would drop
# the router's patches.
save_stage 10_detail_route

# ==================================================================
# Reports
# ==================================================================

extract_parasitics -for_timing -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
check_constraints detail_route
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/10_detail_route.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/10_detail_route.hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 >> $reports/10_detail_route.hold.rpt
write_figures 10_detail_route
