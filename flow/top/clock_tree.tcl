# ------------------------------------------------------------------
# clock_tree.tcl  Top clock trees, timing and hold repair
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] bank_clock.tcl]
run_checks {timed power_grid placement clocked}

open_stage [setting INPUT]
check_macros clock_tree

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The platform's clock wire is a mean over all layers, while the tree
# routes on the upper layers, whose resistance is less than half of it.
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement

# ==================================================================
# Queue macro clock pins
# ==================================================================

# The tree builder would put the queue macros on a tree of their own
# beside the banks, far from the registers that they exchange data
# with. Their clock pins leave the net for the build and are hung on
# the register tree afterwards.
set queue_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting QUEUE_CELL]} continue
    foreach pin [setting QUEUE_CLOCK_PINS] {
        set iterm [$inst findITerm $pin]
        lappend queue_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# ==================================================================
# Trees
# ==================================================================

# One tree from each clock port. The skew limit keeps the builder from
# trading skew for slack, since the port registers must stay within
# 30 ps of the mean arrival. The banks are sinks that carry their own
# insertion delay from their timing views.
build_clock_tree [setting CLOCK_ROOT_BUFFER] [setting CLOCK_BUFFERS] \
    [setting CLOCK_MAX_SKEW] [setting CLOCK_MAX_SLEW]

# ==================================================================
# Queue macros on the register tree
# ==================================================================

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Leaf buffers drive register clock pins. Each queue macro gets a
# buffer of its own beside the leaf buffer nearest its clock pins, fed
# from the same net, so the macro sees the clock with the registers of
# that leaf.
proc leaf_buffers {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
                set out [output_of $inst]
                if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
                set drives_flops 0
                foreach load [[$out getNet] getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[$master isSequential] && ![string match ICG* [$master getName]]} { set drives_flops 1 }
                }
                if {$drives_flops} { lappend leaves $inst }
                lappend next [$out getNet]
            }
        }
        set nets $next
    }
    return $leaves
}

set hung {}
foreach entry $queue_pins {
    lassign $entry iterm net
    set macro [$iterm getInst]
    if {[dict exists $hung [$macro getName]]} {
        $iterm connect [dict get $hung [$macro getName]]
        continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf [leaf_buffers $net] {
        lassign [$leaf getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "clock tree: no leaf buffer of [$net getName] for [$macro getName]"
    }
    set feed [[$nearest findITerm A] getNet]
    set index [dict size $hung]
    set buffer [odb::dbInst_create $block [$db findMaster [setting QUEUE_CLOCK_BUFFER]] queue_clock_buffer_$index]
    set leaf_net [odb::dbNet_create $block queue_clock_$index]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [output_of $buffer] connect $leaf_net
    $iterm connect $leaf_net
    $buffer setLocation [expr {($x + [lindex [$nearest getLocation] 0]) / 2}] [expr {($y + [lindex [$nearest getLocation] 1]) / 2}]
    $buffer setPlacementStatus PLACED
    dict set hung [$macro getName] $leaf_net
    puts [format "clock tree: %s hangs beside %s, %.1f um away" [$macro getName] [$nearest getName] \
        [expr {double($best) / $units}]]
}
global_connect
detailed_placement

# ==================================================================
# Timing with the built tree
# ==================================================================

# Port budgets now count from the registers' mean clock arrival, which
# the constraints read from the tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]

# The flow's own mode leaves scan_en free, so that shift paths get hold
# repair, and times it as a clk input. Into the ring_clk registers it
# then falls under the crossing bound, counted from the clk tree's mean
# arrival. Both sign-off modes hold scan_en by case analysis, so that
# bound has no path there, and setup repair leaves it out.
set_false_path -setup -from [get_ports [setting SCAN_ENABLE]] -to [get_clocks [setting RING_CLOCK]]
estimate_parasitics -placement

# ==================================================================
# Banks' clock arrival
# ==================================================================

# The tree builder balances a bank's clk pin by the max_clock_tree_path
# of the view read first, the slow one: the latest of the bank's
# registers with the late derate in, about 30 ps over the mean latency
# of its registers at SS. It times the tree at that corner alone. So
# the banks' registers clocked before the top's, by 30 ps at SS and 15
# at FF on the estimates here, and by 42 and 20 once routed (plan,
# section 14). A delay cell on each bank's clk pin, sized by the bank's
# own mean latency, brings the two means together: one cell while the
# banks' registers clock more than half a cell's delay early at FF.
set balance_report [setting LEVEL_DIR]/8_clock_tree.banks.rpt
set gaps [bank_clock_gaps]
set report [list [format_bank_clock_gaps $gaps "Built tree, before the delay cells"]]
set added {}
for {set round 1} {$round <= [setting BANK_CLOCK_ROUNDS]} {incr round} {
    set more 0
    foreach bank [bank_instances] {
        if {[dict get $gaps fast $bank gap] <= [setting BANK_CLOCK_STEP] / 2.0} continue
        set cell [insert_buffer -buffer_cell [setting BANK_CLOCK_CELL] -load_pins [get_pins $bank/clk] \
            -buffer_name ${bank}_clock_delay -net_name ${bank}_clock_delay]
        set_dont_touch $cell
        dict lappend added $bank [get_full_name $cell]
        incr more
    }
    if {!$more} break
    detailed_placement
    estimate_parasitics -placement
    set gaps [bank_clock_gaps]
    lappend report [format_bank_clock_gaps $gaps "After round $round of delay cells"]
}
dict for {bank cells} $added {
    puts "bank clock: $bank clk behind [llength $cells] [setting BANK_CLOCK_CELL]: [join $cells {, }]"
    lappend report "$bank: [join $cells {, }]"
}
set channel [open $balance_report w]
puts $channel [join $report \n\n]
close $channel
puts [join $report \n\n]
set bank_gap_slow [format %.1f [mean_bank_gap $gaps slow]]
set bank_gap_fast [format %.1f [mean_bank_gap $gaps fast]]
if {abs($bank_gap_fast) > [setting BANK_CLOCK_STEP]} {
    error "bank clock: the banks' registers clock $bank_gap_fast ps before the top's at FF after\
        [setting BANK_CLOCK_ROUNDS] rounds"
}

repair_design
repair_timing -setup -setup_margin [setting SETUP_MARGIN]

# Hold is repaired to the margin and no further, with delay cells. The
# port buffers keep their size: sized up into a weak delay cell, a port
# buffer's delay follows a wire that the estimates overstate, and one
# port path read 14 ps better on global routes than at sign-off.
repair_hold [setting HOLD_MARGIN] [setting HOLD_CELLS] [get_cells {input* output*}]
detailed_placement
check_placement -verbose

check_macros clock_tree
check_supplies clock_tree 1
check_constraints clock_tree

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
set reports [setting LEVEL_DIR]
report_clock_skew -setup -corner slow > $reports/8_clock_tree.skew.rpt
report_clock_skew -hold -corner fast >> $reports/8_clock_tree.skew.rpt
report_clock_latency -corner slow >> $reports/8_clock_tree.skew.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/8_clock_tree.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/8_clock_tree.hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 >> $reports/8_clock_tree.hold.rpt
save_stage 8_clock_tree
set gaps [bank_clock_gaps]
set channel [open $balance_report a]
puts $channel \n[format_bank_clock_gaps $gaps "End of the stage, after repair"]
close $channel
write_figures 8_clock_tree [list bank_gap_ss [format %.1f [mean_bank_gap $gaps slow]] \
    bank_gap_ff [format %.1f [mean_bank_gap $gaps fast]] \
    bank_delays [tcl::mathop::+ 0 {*}[lmap {bank cells} $added { llength $cells }]]]
