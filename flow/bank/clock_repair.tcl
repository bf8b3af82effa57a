# ------------------------------------------------------------------
# clock_repair.tcl  Setup and hold repair behind the clock tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {placement timed power_grid}

# The port budgets count from the mean clock arrival at the registers,
# so the constraints are read again with the tree in place.
set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement

# ==================================================================
# Repair
# ==================================================================

repair_design -max_utilization [expr {100 * [setting MAX_UTILIZATION]}]
repair_timing -setup -setup_margin [setting SETUP_MARGIN] \
    -max_utilization [expr {100 * [setting MAX_UTILIZATION]}]

# Hold is padded past zero at both corners. Flat timing at the top
# reads a bank's hold paths a few picoseconds worse than the bank's
# own run, and the SRAM inputs ask 50 ps at every corner. With
# HOLD_TO_MARGIN, as every grade sets it, the repair goes to the margin
# alone and the hold stage mends the rest on the routed bank; without
# it the repair pads ends that already meet the margin.
if {[setting HOLD_TO_MARGIN]} {
    repair_hold [setting HOLD_MARGIN] {} {}
} else {
    repair_timing -hold -hold_margin [setting HOLD_MARGIN] \
        -max_utilization [expr {100 * [setting MAX_UTILIZATION]}]
}

global_connect
detailed_placement
check_placement -verbose

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/10_clock_repair.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/10_clock_repair.hold.rpt
report_clock_skew -corner slow > [setting LEVEL_DIR]/10_clock_repair.skew.rpt
report_clock_skew -corner fast >> [setting LEVEL_DIR]/10_clock_repair.skew.rpt

check_supplies clock_repair 1
check_constraints clock_repair
save_stage 10_clock_repair
write_figures 10_clock_repair
