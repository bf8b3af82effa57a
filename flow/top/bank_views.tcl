# ------------------------------------------------------------------
# bank_views.tcl  Early bank abstract and timing view for the top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]

# One corner a session, so the view gets that corner's clock-to-output
set corner [setting VIEW_CORNER]
set libs   [dict get [list slow [setting BANK_SLOW_LIBS] fast [setting BANK_FAST_LIBS] \
    typical [setting BANK_TYPICAL_LIBS]] $corner]

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting BANK_MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat $libs [setting BANK_MACRO_LIBS]] {
    read_liberty $lib
}
read_db [setting INPUT]

# The bank's own constraints in functional mode, without the drivers
# on its inputs: a driver on the clock port would count into every arc
# of the view.
set ::env(SIGNOFF_MODE) func
set views  [setting VIEW_DIR]
file mkdir $views
set source [open [setting BANK_SDC]]
set text   [read $source]
close $source
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set copy [open $views/wdir_bank.$corner.sdc w]
puts $copy $text
close $copy
read_sdc $views/wdir_bank.$corner.sdc
source [file join [setting PLATFORM_DIR] setRC.tcl]

estimate_parasitics -placement

write_timing_model -library_name wdir_bank_$corner -cell_name [setting BANK_CELL] \
    $views/wdir_bank.$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/wdir_bank.lef

    # The top places one abstract in all four orientations, which its
    # LEF must allow.
    set file [open $views/wdir_bank.lef]
    set lef  [read $file]
    close $file
    if {![regsub {(\n\s*CLASS BLOCK ;)} $lef "\\1\n  SYMMETRY X Y ;" lef]} {
        error "bank views: no CLASS BLOCK in the abstract"
    }
    set file [open $views/wdir_bank.lef w]
    puts -nonewline $file $lef
    close $file
}
