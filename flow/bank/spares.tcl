# ------------------------------------------------------------------
# spares.tcl  Spare cell islands of the bank
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
run_checks timed

open_stage [setting INPUT]

set block [ord::get_db_block]
set logic [lmap inst [$block getInsts] { expr {[spare_is_logic $inst] ? $inst : [continue]} }]

set sites [spare_sites $logic [setting SPARE_PITCH] [setting SPARE_REACH] [setting SPARE_MIN_CELLS]]

set clocks [dict create]
for {set island 0} {$island < [llength $sites]} {incr island} {
    dict set clocks $island [setting SCAN_CLOCK]
}
set count [place_spare_islands $sites [setting SPARE_MIX] [setting SPARE_TIE] [setting SPARE_CELLS_PER_TIE] \
    [setting SPARE_ROW_WIDTH] $clocks [setting SCAN_ENABLE]]
puts "spares: [llength $sites] islands, $count cells beside [llength $logic] logic cells"

check_supplies spares
check_constraints spares
estimate_parasitics -placement
save_stage 5_1_spares
write_figures 5_1_spares [list spare_islands [llength $sites] spare_cells $count]
