# ------------------------------------------------------------------
# fill.tcl  Filler cells in every gap of the rows
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] route_check.tcl]
run_checks {placement timed power_grid routed}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]

# Plain fillers only: the decap cells carry M1 shapes that would meet
# the routed pin stubs.
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

set violations [router_violations [setting LEVEL_DIR]/13_fill.check.rpt]
if {$violations} {
    error "fill: $violations router rule violations after the fillers went in"
}

check_supplies fill 1
save_stage 13_fill

# Fillers join no signal net, so the routed stage's parasitics still hold.
read_spef [file rootname [setting INPUT]].spef
write_figures 13_fill [list router_violations $violations]
