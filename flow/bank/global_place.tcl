# ------------------------------------------------------------------
# global_place.tcl  First global placement of the bank
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]
check_macros global_place

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]

check_supplies global_place
check_constraints global_place
estimate_parasitics -placement
save_stage 5_global_place
write_figures 5_global_place
