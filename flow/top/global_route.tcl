# ------------------------------------------------------------------
# global_route.tcl  Top global route, repair on routes, antennas
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement clocked}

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

# Signals stop at M7, where the mesh tracks are blocked from the
# floorplan on, and M8 and M9 stay with the supply. A route that ends
# with overflow stops the stage.
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]
global_route -congestion_report_file $reports/9_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/9_global_route.setup_before.rpt

# ==================================================================
# Repair on the routes
# ==================================================================

# Slew and load are repaired by the limits of the Liberty views and the
# constraints alone, and hold to the margin as in the clock tree stage.
global_route -start_incremental
repair_edges_by_limits
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_hold [setting HOLD_MARGIN] [setting HOLD_CELLS] [get_cells {input* output*}]
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ==================================================================
# Antennas
# ==================================================================

# The ASAP7 technology LEF states no antenna rule, and the check then
# has nothing to count. It runs wherever a layer has one.
set ruled 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr ruled
    }
}
set antennas none
if {$ruled} {
    set antennas [check_antennas -report_file $reports/9_global_route.antenna.rpt]
}

# ==================================================================
# Reports
# ==================================================================

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/9_global_route.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/9_global_route.hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 >> $reports/9_global_route.hold.rpt

check_macros global_route
check_supplies global_route 1
check_constraints global_route
save_stage 9_global_route
write_figures 9_global_route [list antennas $antennas]
