# ------------------------------------------------------------------
# views.tcl  Slice abstract and timing view of one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]

# One corner a session, as for the bank: with several loaded, every
# view would get the slow corner's clock-to-output.
set corner [setting VIEW_CORNER]
set libs   [dict get [list slow [setting SLOW_LIBS] typical [setting TYPICAL_LIBS] \
    fast [setting FAST_LIBS]] $corner]

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat $libs [setting MACRO_LIBS]] {
    read_liberty $lib
}
read_db [setting INPUT]

# ==================================================================
# Constraints
# ==================================================================

# Functional mode with the tree built, from the copy of the slice's
# constraints without the drivers on the inputs
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [setting VIEW_SDC]
set_propagated_clock [all_clocks]
read_spef [setting VIEW_SPEF]

# ==================================================================
# Timing view
# ==================================================================

set views  [setting VIEW_DIR]
set design [setting DESIGN]
write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
