# ------------------------------------------------------------------
# spares.tcl  Spare cell islands of the top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
source [file join [file dirname [info script]] .. common spares.tcl]
run_checks timed

open_stage [setting INPUT]

set block [ord::get_db_block]
set logic [lmap inst [$block getInsts] { expr {[spare_is_logic $inst] ? $inst : [continue]} }]

# The top's logic lies along the spine and the channel, at the port
# registers and the queues, and beside the ring node, so the islands
# follow it there.
# No island stands where the spine crosses the channel, the most
# crowded spot of the top's routing, nor within SPARE_CROSSING_MARGIN
# of it. Islands on the four arms reach the cells there.
set units [$block getDbUnitsPerMicron]
set west  {}
set east  {}
set south {}
set north {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting BANK_CELL]} continue
    set box [$inst getBBox]
    lappend west [$box xMax]
    lappend east [$box xMin]
    lappend south [$box yMax]
    lappend north [$box yMin]
}
set margin [expr {int([setting SPARE_CROSSING_MARGIN] * $units)}]
set spine_west   [expr {[tcl::mathfunc::min {*}$west] - $margin}]
set spine_east   [expr {[tcl::mathfunc::max {*}$east] + $margin}]
set channel_low  [expr {[tcl::mathfunc::min {*}$south] - $margin}]
set channel_high [expr {[tcl::mathfunc::max {*}$north] + $margin}]
set crossing [list [list $spine_west $channel_low $spine_east $channel_high]]

set sites [spare_sites $logic [setting SPARE_PITCH] [setting SPARE_REACH] [setting SPARE_MIN_CELLS] $crossing]

# A channel that global placement kept empty gets its buffers later,
# from repair, so islands stand along its centre line from the
# crossing's margin to the blockage's end, less than twice the reach
# apart. A blockage that ends within the reach beyond the margin
# leaves its cells to the islands beside it.
lassign [setting CHANNEL_BLOCKAGES] west_depth east_depth
set core        [$block getCoreArea]
set channel_y   [expr {([tcl::mathfunc::min {*}$south] + [tcl::mathfunc::max {*}$north]) / 2}]
set island_step [expr {1.8 * [setting SPARE_REACH] * $units}]
foreach depth [list $west_depth $east_depth] edge [list [tcl::mathfunc::min {*}$west] [tcl::mathfunc::max {*}$east]] \
        side {-1 1} limit [list [$core xMin] [$core xMax]] {
    set depth [expr {int($depth * $units)}]
    if {$depth <= $margin + [setting SPARE_REACH] * $units} continue
    set start [expr {$edge + $side * $margin}]
    set end   [expr {$side > 0 ? min($edge + $depth, $limit) : max($edge - $depth, $limit)}]
    set count [expr {int(ceil(abs($end - $start) / $island_step))}]
    for {set island 0} {$island < $count} {incr island} {
        lappend sites [list [expr {round($start + $side * ($island + 0.5) * abs($end - $start) / $count)}] $channel_y]
    }
    puts [format "spares: %d islands along the channel %s of the spine" $count [expr {$side > 0 ? "east" : "west"}]]
}

# The island nearest the ring node holds ring_clk flops, for a fix in
# that domain. Every other island's flops are on clk.
set ring_x 0
set ring_y 0
set ring_cells 0
foreach inst $logic {
    if {![string match [setting SPARE_RING_LOGIC] [$inst getName]]} continue
    lassign [spare_centre $inst] x y
    incr ring_x $x
    incr ring_y $y
    incr ring_cells
}
if {!$ring_cells} {
    error "spares: no cell matches [setting SPARE_RING_LOGIC]"
}
set ring_x [expr {$ring_x / $ring_cells}]
set ring_y [expr {$ring_y / $ring_cells}]

set clocks [dict create]
set ring_island 0
set best {}
for {set island 0} {$island < [llength $sites]} {incr island} {
    lassign [lindex $sites $island] x y
    set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
    if {$best eq {} || $distance < $best} {
        set best $distance
        set ring_island $island
    }
    dict set clocks $island [setting SCAN_CLOCK]
}
dict set clocks $ring_island [setting RING_CLOCK]

set count [place_spare_islands $sites [setting SPARE_MIX] [setting SPARE_TIE] [setting SPARE_CELLS_PER_TIE] \
    [setting SPARE_ROW_WIDTH] $clocks [setting SCAN_ENABLE]]
puts [format "spares: %d islands, %d cells beside %d logic cells; island %02d holds the %s flops" \
    [llength $sites] $count [llength $logic] $ring_island [setting RING_CLOCK]]

check_supplies spares
check_constraints spares
estimate_parasitics -placement
save_stage 6_1_spares
write_figures 6_1_spares [list spare_islands [llength $sites] spare_cells $count]
