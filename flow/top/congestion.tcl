# ------------------------------------------------------------------
# congestion.tcl  Global route and vertical track use along the spine
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement}

open_stage [setting INPUT]

# A placed top is routed here. A database that carries the flow's own
# global route keeps it.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
        set routed 1
        break
    }
}
if {!$routed} {
    global_route -verbose -allow_congestion
}
estimate_parasitics -global_routing

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set units   [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set core    [$block getCoreArea]
set reports [setting REPORT_DIR]
file mkdir $reports

# ==================================================================
# Spine
# ==================================================================

set west {}
set east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting BANK_CELL]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} { lappend west [$box xMax] } else { lappend east [$box xMin] }
}
set left  [tcl::mathfunc::max {*}$west]
set right [tcl::mathfunc::min {*}$east]

# Guides of every signal net on the vertical layers, by layer
set layers [setting CONGESTION_LAYERS]
foreach name $layers { set guides($name) {} }
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        set name [[$guide getLayer] getName]
        if {$name ni $layers} continue
        set box [$guide getBox]
        if {[$box xMax] <= $left || [$box xMin] >= $right} continue
        lappend guides($name) [list [$box yMin] [$box yMax] [$net getId]]
    }
}

# ==================================================================
# Crossings
# ==================================================================

# At each cut across the spine, the nets that cross it on a layer
# against the tracks there that no blockage or supply strap takes. A
# net counts once however many of its guides meet the cut.
proc free_tracks {layer y left right} {
    set block [ord::get_db_block]
    set taken {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [$box yMin] <= $y && [$box yMax] >= $y} {
            lappend taken [list [$box xMin] [$box xMax]]
        }
    }
    foreach name {VDD VSS} {
        foreach special [[$block findNet $name] getSWires] {
            foreach wire [$special getWires] {
                if {![$wire isVia] && [$wire getTechLayer] eq $layer && [$wire yMin] <= $y && [$wire yMax] >= $y} {
                    lappend taken [list [$wire xMin] [$wire xMax]]
                }
            }
        }
    }
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set free 0
    foreach x [[$block findTrackGrid $layer] getGridX] {
        if {$x < $left || $x > $right} continue
        set open 1
        foreach span $taken {
            if {$x + $half > [lindex $span 0] && $x - $half < [lindex $span 1]} { set open 0; break }
        }
        incr free $open
    }
    return $free
}

set step [expr {round([setting CONGESTION_STEP] * $units)}]
set lines {}
lappend lines [format "Spine %.3f to %.3f um, cuts every %g um" \
    [expr {double($left) / $units}] [expr {double($right) / $units}] [setting CONGESTION_STEP]]
lappend lines [format "%-6s %9s %8s %8s %8s" layer y_um nets tracks use_pct]
foreach name $layers {
    set layer [$tech findLayer $name]
    set worst {0 0 0 0}
    for {set y [expr {[$die yMin] + $step / 2}]} {$y < [$die yMax]} {incr y $step} {
        set crossing {}
        foreach span $guides($name) {
            if {[lindex $span 0] < $y && [lindex $span 1] > $y} { dict set crossing [lindex $span 2] 1 }
        }
        set wires [dict size $crossing]
        set tracks [free_tracks $layer $y $left $right]
        set use [expr {$tracks ? 100.0 * $wires / $tracks : 0}]
        if {$use > [lindex $worst 3]} { set worst [list $y $wires $tracks $use] }
    }
    lassign $worst y wires tracks use
    lappend lines [format "%-6s %9.1f %8d %8d %8.1f" $name [expr {double($y) / $units}] $wires $tracks $use]
}

lappend lines [format "Setup slack on global routes, slow corner: %.1f ps" [worst_slack -max -corner slow]]

set file [open $reports/[setting REPORT_NAME] w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
