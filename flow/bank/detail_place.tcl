# ------------------------------------------------------------------
# detail_place.tcl  Legal placement of the bank
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {placement timed power_grid}

open_stage [setting INPUT]

detailed_placement
optimize_mirroring
check_placement -verbose

check_macros detail_place
check_supplies detail_place 1
check_constraints detail_place

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/8_detail_place.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
    > [setting LEVEL_DIR]/8_detail_place.hold.rpt
save_stage 8_detail_place
write_verilog [setting LEVEL_DIR]/8_detail_place.v

# Crowding by a trial global route on a copy
lassign [trial_route [setting LEVEL_DIR]/8_detail_place.crowding.rpt] routable over_full crowded
set figures [write_figures 8_detail_place [list routable $routable over_full_pct $over_full crowded_tracks $crowded]]

# Vt mix of the specification
set slvt [dict get $figures slvt_pct]
if {$slvt > 100 * [setting MAX_SLVT_SHARE]} {
    error "detail_place: SLVT cells are $slvt% of all, over [expr {100 * [setting MAX_SLVT_SHARE]}]%"
}
