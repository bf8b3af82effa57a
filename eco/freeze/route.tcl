# ------------------------------------------------------------------
# route.tcl  Incremental route of the nets that the ECO touched
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement clocked routed route_violations}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports [setting SCAN_ENABLE]] -to [get_clocks [setting RING_CLOCK]]

set block   [ord::get_db_block]
set reports [setting LEVEL_DIR]

set list    [open $reports/eco_1_spares.nets]
set changed [split [string trim [read $list]] \n]
close $list
set list    [open $reports/eco_1_spares.cut]
set cut     [split [string trim [read $list]] \n]
close $list

# ==================================================================
# Global route
# ==================================================================

# Only the touched nets get new guides, on the lower layers alone, so
# that the masks above stay as they were. A net that lost a pin loses
# its wires, which would otherwise still reach that pin. A net that
# only gained pins keeps them, and the router adds the branches. Each
# pin of a touched net is joined again, so that the router sees the
# net as changed.
set_routing_layers -signal [setting ECO_ROUTE_LAYERS] -clock [setting CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting ECO_ROUTE_LAYERS] [setting ROUTE_ADJUSTMENT]
global_route -start_incremental
foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco route: net $name is not in the database"
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL" && $name in $cut} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $inst_held
    }
    $net setDoNotTouch $held
}
global_route -end_incremental

# ==================================================================
# Detailed route
# ==================================================================

# Every other net is held as a special net while the router runs, so
# that its wires stand as they are and are neither moved nor routed
# anew. The touched nets keep to the lower layers.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $changed || [$net getWire] eq "NULL"} {
        continue
    }
    $net setSpecial
    lappend held $net
}
puts "eco route: [llength $held] nets held"
lassign [split [setting ECO_ROUTE_LAYERS] -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports/eco_2_route.drc.rpt -verbose 1
foreach net $held {
    $net clearSpecial
}

check_macros eco_2_route
check_supplies eco_2_route 1
save_stage eco_2_route

extract_parasitics -for_timing -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
check_constraints eco_2_route
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/eco_2_route.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/eco_2_route.hold.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 \
    -through [get_nets $changed] > $reports/eco_2_route.touched_hold.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 \
    -through [get_nets $changed] > $reports/eco_2_route.touched_setup.rpt

# The spares drive wires that the base never planned, so the stage
# stops on any slew, capacitance or fanout over its limit.
set limits $reports/eco_2_route.limits.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
set file [open $limits]
set text [read $file]
close $file
if {[string first VIOLATED $text] >= 0} {
    puts $text
    error "eco route: a limit is broken, see $limits"
}

write_figures eco_2_route [list nets_touched [llength $changed]]
