# ------------------------------------------------------------------
# repair.tcl  Port buffers, electrical and setup repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]
estimate_parasitics -placement

# Every switching port gets its own buffer, so that the top's wire
# loads no inner cell.
buffer_ports

repair_design -max_utilization [expr {100 * [setting MAX_UTILIZATION]}]
repair_timing -setup -setup_margin [setting SETUP_MARGIN]

# Hold waits for the clock tree, so it is reported here, not repaired.
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > [setting LEVEL_DIR]/7_repair.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 \
    > [setting LEVEL_DIR]/7_repair.hold.rpt

check_supplies repair
check_constraints repair
save_stage 7_repair
write_figures 7_repair
