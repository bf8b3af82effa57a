# ------------------------------------------------------------------
# views.tcl  Bank abstract and timing view of one corner
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output and hide hold misses at the top.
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

# Functional mode with the tree built, from the copy of the bank's
# constraints that leaves out the drivers on the inputs: a driver on
# the clock port would count into every arc of the view.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [setting VIEW_SDC]
set_propagated_clock [all_clocks]
read_spef [file rootname [setting INPUT]].spef

# ==================================================================
# Views
# ==================================================================

set views [setting VIEW_DIR]
write_timing_model -library_name [setting DESIGN]_$corner -cell_name [setting DESIGN] \
    $views/[setting DESIGN].$corner.lib

# The top places one abstract in all four orientations, which the LEF
# must allow.
if {$corner eq "slow"} {
    set lef_path $views/[setting DESIGN].lef
    write_abstract_lef -bloat_occupied_layers $lef_path
    set file [open $lef_path]
    set lef  [read $file]
    close $file
    if {![regsub {(\n\s*CLASS BLOCK ;)} $lef "\\1\n  SYMMETRY X Y ;" lef]} {
        error "views: no CLASS BLOCK in the abstract"
    }
    set file [open $lef_path w]
    puts -nonewline $file $lef
    close $file
}
