# ------------------------------------------------------------------
# route.tcl  ECO repair and incremental route
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement clocked routed route_violations}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports [setting SCAN_ENABLE]] -to [get_clocks [setting RING_CLOCK]]

set block   [ord::get_db_block]
set reports [setting LEVEL_DIR]
set list    [open $reports/eco_1_cells.nets]
set changed [split [string trim [read $list]] \n]
close $list

# ==================================================================
# Changed nets opened for the router
# ==================================================================

# Each changed net loses its old wires, and each of its pins is
# connected again inside the incremental window, so that the global
# router routes it anew and leaves every other net on its guides.
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]
global_route -start_incremental
set nets {}
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend nets $net
}
global_route -end_incremental
estimate_parasitics -global_routing

report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/eco_2_route.setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/eco_2_route.hold_before.rpt
set setup_before [worst_slack -max]
set hold_before  [worst_slack -min]

# ==================================================================
# Repair of what changed
# ==================================================================

# Every start cell and every unchanged net is held, so that repair can
# only size the ECO's own cells and buffer the changed nets. Start
# cells are locked through repair and legalization, which otherwise
# shift neighbours of a new buffer by a few sites.
set start_cells [$block getInsts]
set start_status {}
foreach inst $start_cells {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set list [open $reports/eco_1_cells.cells]
set eco_cells {}
foreach name [split [string trim [read $list]] \n] {
    dict set eco_cells $name 1
}
close $list
set held_cells {}
foreach inst $start_cells {
    if {![dict exists $eco_cells [$inst getName]]} {
        lappend held_cells $inst
    }
}
set open_nets {}
foreach net $nets {
    dict set open_nets [$net getName] 1
}
set held_nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND} && ($type ne "SIGNAL" || ![dict exists $open_nets [$net getName]])} {
        lappend held_nets $net
    }
}
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

foreach inst $start_cells {
    if {![dict exists $eco_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_edges_by_limits
repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_hold [setting ECO_HOLD_MARGIN] [setting HOLD_CELLS] {}
global_connect
detailed_placement
foreach inst $start_cells {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
check_placement -verbose
global_route -end_incremental
foreach inst $held_cells {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
estimate_parasitics -global_routing

set added [expr {[llength [$block getInsts]] - [llength $start_cells]}]
puts "eco route: repair added $added cells"

# ==================================================================
# Detailed route
# ==================================================================

lassign [split [setting SIGNAL_LAYERS] -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/eco_2_route.drc.rpt -verbose 1

check_macros eco_2_route
check_supplies eco_2_route 1
save_stage eco_2_route

# ==================================================================
# Reports
# ==================================================================

extract_parasitics -for_timing -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
check_constraints eco_2_route
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/eco_2_route.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/eco_2_route.hold.rpt
write_figures eco_2_route [list setup_before [format %.1f $setup_before] hold_before [format %.1f $hold_before] \
    repair_cells $added]
