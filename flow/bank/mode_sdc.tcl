# ------------------------------------------------------------------
# mode_sdc.tcl  Bank constraints of one mode, written resolved
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]

read_views
read_db [setting INPUT]

# The bank has one extraction, which serves both corners
set spef_path [file rootname [setting INPUT]].spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef_path
}

# ==================================================================
# Constraints
# ==================================================================

# Read on the routed bank with its tree and parasitics, each port
# budget becomes a plain delay from the register nearest the mean
# clock arrival (-reference_pin), and the file no longer needs the
# procedures that found it.
set mode [setting VIEW_MODE]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting LEVEL_SDC]
set_propagated_clock [all_clocks]

set sdc_path [setting VIEW_DIR]/[setting DESIGN].$mode.sdc
write_sdc -digits 4 $sdc_path

# The writer names the SS library of each port's driver, which the
# fast corner does not load, so the driver is left to be found by its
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
