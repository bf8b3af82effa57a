# ------------------------------------------------------------------
# mode_sdc.tcl  Slice constraints of one mode, written resolved
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]

read_views
read_db [setting INPUT]

set views  [setting VIEW_DIR]
set design [setting DESIGN]
foreach corner {slow fast} {
    read_spef -corner $corner $views/$design.$corner.spef
}

# ==================================================================
# Constraints
# ==================================================================

# The port budgets count from the mean clock arrival at the port
# registers. Read on the extracted top with its tree, each becomes a
# plain delay from the register nearest that mean (-reference_pin),
# so the written file stands without the procedures that found it.
set mode [setting VIEW_MODE]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting LEVEL_SDC]
set_propagated_clock [all_clocks]

set sdc_path $views/$design.$mode.sdc
write_sdc -digits 4 $sdc_path

# The writer names the SS library of each port's driver, which the
# other corners do not load, so the driver is left to be found by its
# cell name.
set file [open $sdc_path]
set sdc  [read $file]
close $file
set drivers [regsub -all -line {^(set_driving_cell) -library \S+} $sdc {\1} sdc]
if {!$drivers} {
    error "mode_sdc: no set_driving_cell in the written $mode constraints"
}
set file [open $sdc_path w]
puts -nonewline $file $sdc
close $file
puts "mode_sdc: $mode constraints with $drivers port drivers in [file tail $sdc_path]"
