# ------------------------------------------------------------------
# final.tcl  Final bank database, DEF, netlist and parasitics
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] route_check.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
run_checks {placement timed power_grid routed clocked}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]

# ==================================================================
# Names
# ==================================================================

# A Verilog reader refuses a wire and a cell of one name, which the
# scan_en tree's buffers and their nets share; such nets are renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
        error "final: net $name shares its name with an instance and cannot be renamed"
    }
    incr renamed
}
puts "final: $renamed nets renamed apart from instances"

# ==================================================================
# Hand-off files
# ==================================================================

set final [setting FINAL_DIR]
set design [setting DESIGN]
file mkdir $final
write_db  $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells [setting FILL_CELLS] $final/$design.v
save_stage 14_final

extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
write_spef $final/$design.spef
read_spef  $final/$design.spef

# ==================================================================
# Reports
# ==================================================================

set reports [setting LEVEL_DIR]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    > $reports/14_final.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    > $reports/14_final.hold.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -format full_clock_expanded \
    > $reports/14_final.hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_final.limits.rpt

set registers [register_clock_pins]
set figures {}
foreach corner {slow fast} {
    lassign [register_arrivals $registers $corner] earliest mean latest
    dict set figures latency_$corner [format %.1f $mean]
    dict set figures skew_$corner [format %.1f [expr {$latest - $earliest}]]
}
dict set figures clock_slew [format %.1f [clock_pin_slew $registers]]
dict set figures router_violations [router_violations $reports/14_final.check.rpt]

check_constraints final
write_figures 14_final $figures
