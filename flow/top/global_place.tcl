# ------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of the top cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]
check_macros global_place

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]

# Cells are not on their rails until detailed placement, so the grid
# is checked here as at the floorplan.
check_supplies global_place
check_constraints global_place
estimate_parasitics -placement
save_stage 6_global_place
write_figures 6_global_place
