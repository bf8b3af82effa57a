# ------------------------------------------------------------------
# global_route.tcl  Global route and repair on its wires
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {placement timed power_grid}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]

# ==================================================================
# Route
# ==================================================================

# The route must end without overflow: a route that needs more tracks
# than the layers hold stops the stage.
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]
global_route -congestion_report_file [setting LEVEL_DIR]/11_global_route.congestion.rpt -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/11_global_route.setup_before.rpt

# ==================================================================
# Repair on the routes
# ==================================================================

global_route -start_incremental
repair_design -max_utilization [expr {100 * [setting MAX_UTILIZATION]}]
repair_timing -setup -setup_margin [setting SETUP_MARGIN] \
    -max_utilization [expr {100 * [setting MAX_UTILIZATION]}]
if {[setting HOLD_TO_MARGIN]} {
    repair_hold [setting HOLD_MARGIN] {} {}
} else {
    repair_timing -hold -hold_margin [setting HOLD_MARGIN] \
        -max_utilization [expr {100 * [setting MAX_UTILIZATION]}]
}
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

# ==================================================================
# Antennas
# ==================================================================

# The check runs where the technology LEF gives antenna rules. The
# ASAP7 LEF gives none, and the layout tool treats a check without
# rules as a fault of the check, so the figure then reads none. The
# platform has no diode cell, so repair uses metal bridges alone.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
set antennas none
if {$antenna_layers} {
    set antennas [check_antennas -report_file [setting LEVEL_DIR]/11_global_route.antenna.rpt]
    if {$antennas} {
        repair_antennas -jumper_only
        global_route -start_incremental
        detailed_placement
        global_route -end_incremental
        set antennas [check_antennas -report_file [setting LEVEL_DIR]/11_global_route.antenna.rpt]
    }
}

# ==================================================================
# Reports
# ==================================================================

report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/11_global_route.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/11_global_route.hold.rpt

check_supplies global_route 1
check_constraints global_route
save_stage 11_global_route
write_figures 11_global_route [list antennas $antennas]
