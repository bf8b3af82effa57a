# ------------------------------------------------------------------
# check_floorplan.tcl  Bank layout against floorplan and scan targets
# ------------------------------------------------------------------

# Reads CHECK_LAYOUT (a database of the flow, or a DEF, whose core is
# then the box round its rows) with the views of the level, and prints
# one line for each fault; exits 1 if there is any. CHECK_STAGE is
# floorplan (the starting utilization) or placed (cells, keep-outs and
# scan chains).

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL setup: $name is not set"
        exit 1
    }
    return $::env($name)
}

# ==================================================================
# Targets
# ==================================================================

set target_utilization 0.54
set utilization_slack  0.01
set top_layer          M6
set pin_edge           west
set pin_layers         {M4 M6}
set chains             4
set chain_clock        clk
set min_row            14.0
set tap_reach          30.0

# North to south on the pin edge, in the order of the data flow
set pin_order {
    requests  {in_valid in_side in_port in_data*}
    credits   {credit_local credit_remote}
    responses {rsp_*}
    snoop     {snp_* ack_*}
    control   {bank_id* reinit init_busy lost_present err_* inject_* rst_n clk scan_* test_mode}
}

# ==================================================================
# Design
# ==================================================================

set stage [setting CHECK_STAGE]
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
    read_liberty $lib
}
set layout [setting CHECK_LAYOUT]
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set faults {}

proc fault {group text} {
    lappend ::faults "FAIL $group: $text"
}

proc um {value} {
    expr {$value / $::units}
}

proc box_of {object} {
    list [[$object getBBox] xMin] [[$object getBBox] yMin] [[$object getBBox] xMax] [[$object getBBox] yMax]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc grow {box by} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $by}] [expr {$y0 - $by}] [expr {$x1 + $by}] [expr {$y1 + $by}]
}

set macros {}
set cells  {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ==================================================================
# Settings of the flow
# ==================================================================

if {abs([setting UTILIZATION] - $target_utilization) > 1e-6} {
    fault settings "UTILIZATION is [setting UTILIZATION], the target is $target_utilization"
}
foreach name {SIGNAL_LAYERS CLOCK_LAYERS} {
    if {[lindex [split [setting $name] -] end] ne $top_layer} {
        fault settings "$name [setting $name] does not end at $top_layer"
    }
}
if {[setting SCAN_CHAINS] != $chains} {
    fault settings "SCAN_CHAINS is [setting SCAN_CHAINS], the target is $chains"
}
if {[setting SCAN_CLOCK] ne $chain_clock} {
    fault settings "SCAN_CLOCK is [setting SCAN_CLOCK], the target is $chain_clock"
}
foreach layer [setting PIN_LAYERS] {
    if {$layer ni $pin_layers} {
        fault settings "pin layer $layer is not one of $pin_layers"
    }
}
set halo [expr {[setting MACRO_HALO] * $units}]
if {$halo <= 0} {
    fault settings "MACRO_HALO leaves no keep-out round the macros"
}

# ==================================================================
# Utilization
# ==================================================================

set macro_area 0.0
set cell_area  0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.3f (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
    $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
if {$stage eq "floorplan" && abs($utilization - $target_utilization) > $utilization_slack} {
    fault utilization [format "%.3f at the floorplan, the target is %.2f" $utilization $target_utilization]
}
if {$stage eq "placed" && $utilization > [setting MAX_UTILIZATION]} {
    fault utilization [format "%.3f placed, over the limit of %s" $utilization [setting MAX_UTILIZATION]]
}
if {$stage eq "placed" && $utilization < $target_utilization - $utilization_slack} {
    fault utilization [format "%.3f placed, under the %.2f of the floorplan" $utilization $target_utilization]
}

# ==================================================================
# Macros
# ==================================================================

# The side of a macro's box that holds its signal pins
proc pin_side {inst} {
    lassign [box_of $inst] x0 y0 x1 y1
    set sides {west 0 east 0 south 0 north 0}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            continue
        }
        set nearest [lindex [lsort -real -index 1 [list \
            [list west [expr {$x - $x0}]] [list east [expr {$x1 - $x}]] \
            [list south [expr {$y - $y0}]] [list north [expr {$y1 - $y}]]]] 0 0]
        dict incr sides $nearest
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $sides] 0
}

# The strip of core in front of a pin side, 5 um deep
proc front_of {inst side} {
    lassign [box_of $inst] x0 y0 x1 y1
    set depth [expr {5 * $::units}]
    switch $side {
        west  { list [expr {$x0 - $depth}] $y0 $x0 $y1 }
        east  { list $x1 $y0 [expr {$x1 + $depth}] $y1 }
        south { list $x0 [expr {$y0 - $depth}] $x1 $y0 }
        north { list $x0 $y1 $x1 [expr {$y1 + $depth}] }
    }
}

set entries {}
set replacements {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq [setting ENTRY_MACRO]} {
        lappend entries $inst
    } elseif {$master eq [setting REPLACEMENT_MACRO]} {
        lappend replacements $inst
    } else {
        fault macros "[$inst getName] is a $master, which the bank plan has no place for"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault macros "[$inst getName] is not fixed"
    }
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fault macros "[$inst getName] lies outside the core"
    }
}
set entry_count [setting ENTRY_MACRO_COUNT]
if {[llength $entries] != $entry_count || [llength $replacements] != 1} {
    fault macros "found [llength $entries] [setting ENTRY_MACRO] and [llength $replacements] [setting REPLACEMENT_MACRO], the plan has $entry_count and 1"
}

# One row along the south edge: MY R0, MY R0 and so on, each pair
# facing its own column of logic and back to back with the next
set row [lsort -integer -index 1 [lmap inst $entries { list $inst [[$inst getBBox] xMin] }]]
set row [lmap entry $row { lindex $entry 0 }]
set row_top [$core yMin]
set index 0
foreach inst $row {
    set expected [lindex {MY R0} [expr {$index % 2}]]
    set side     [lindex {east west} [expr {$index % 2}]]
    incr index
    set name [$inst getName]
    if {[[$inst getBBox] yMin] != [$core yMin]} {
        fault macros "$name does not stand on the south edge of the core"
    }
    if {[$inst getOrient] ne $expected} {
        fault macros "$name is placed [$inst getOrient], its place in the row wants $expected"
    }
    if {[pin_side $inst] ne $side} {
        fault macros "$name has its pins on the [pin_side $inst] side, its pair wants $side"
    }
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
foreach {left right} $row {
    if {$right eq ""} {
        break
    }
    set column [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$column - 2 * [um $halo] < $min_row} {
        fault macros [format "the column between %s and %s leaves rows of %.1f um" \
            [$left getName] [$right getName] [expr {$column - 2 * [um $halo]}]]
    }
}
foreach left [lrange $row 1 end-1] right [lrange $row 2 end] {
    if {[lsearch $row $left] % 2 == 0 || $right eq ""} {
        continue
    }
    set back [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    if {$back < 0 || $back > 1.0} {
        fault macros [format "%s and %s stand %.1f um apart, not back to back" [$left getName] [$right getName] $back]
    }
}

# Replacement macro in the band over the row
foreach inst $replacements {
    if {[[$inst getBBox] yMin] < $row_top} {
        fault macros "[$inst getName] is not in the band over the SRAM row"
    }
}

# Every pin side faces logic: core in front of it, no macro there
foreach inst $macros {
    set side  [pin_side $inst]
    set front [front_of $inst $side]
    lassign $front x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
        fault macros "[$inst getName] has its pins on the $side side, against the core edge"
        continue
    }
    foreach other $macros {
        if {$other ne $inst && [overlap $front [box_of $other]]} {
            fault macros "[$inst getName] has its pins on the $side side, facing [$other getName]"
        }
    }
}

# ==================================================================
# Keep-outs and taps
# ==================================================================

set keep_outs [concat {*}[lmap inst $macros { list [$inst getName] [grow [box_of $inst] [expr {$halo - 1}]] }]]
foreach placement_row [$block getRows] {
    set box [box_of $placement_row]
    foreach {name keep_out} $keep_outs {
        if {[overlap $box $keep_out]} {
            fault keep-out "row [$placement_row getName] enters the keep-out of $name"
        }
    }
}
if {$stage eq "placed"} {
    set inside 0
    foreach inst $cells {
        set box [box_of $inst]
        foreach {name keep_out} $keep_outs {
            if {[overlap $box $keep_out]} {
                incr inside
                if {$inside <= 10} {
                    fault keep-out "[$inst getName] lies in the keep-out of $name"
                }
            }
        }
    }
    if {$inside > 10} {
        fault keep-out "[expr {$inside - 10}] more cells lie in keep-outs"
    }
}

# No row too short for a tap
set short 0
foreach placement_row [$block getRows] {
    lassign [box_of $placement_row] x0 y0 x1
    if {[um [expr {$x1 - $x0}]] < $min_row} {
        incr short
        if {$short <= 10} {
            fault taps [format "row %s is %.1f um long, under %.0f" [$placement_row getName] [um [expr {$x1 - $x0}]] $min_row]
        }
    }
}
if {$short > 10} {
    fault taps "[expr {$short - 10}] more rows are too short"
}

# Every stretch of row within reach of a tap of its own row or of the
# rows next to it
set taps_by_row {}
foreach inst $cells {
    if {[[$inst getMaster] getName] eq [setting TAP_CELL]} {
        lassign [box_of $inst] x0 y0
        dict lappend taps_by_row $y0 [um $x0]
    }
}
set height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set far 0
foreach placement_row [$block getRows] {
    lassign [box_of $placement_row] x0 y0 x1
    set near {}
    foreach dy {-1 0 1} {
        set key [expr {$y0 + round($dy * $height * $units)}]
        if {[dict exists $taps_by_row $key]} {
            lappend near {*}[dict get $taps_by_row $key]
        }
    }
    set left [um $x0]
    set right [um $x1]
    if {![llength $near]} {
        incr far
        if {$far <= 10} {
            fault taps "row [$placement_row getName] has no tap"
        }
        continue
    }
    set sorted [lsort -real $near]
    set worst [expr {max([lindex $sorted 0] - $left, $right - [lindex $sorted end])}]
    foreach a [lrange $sorted 0 end-1] b [lrange $sorted 1 end] {
        set worst [expr {max($worst, ($b - $a) / 2.0)}]
    }
    if {$worst > $tap_reach} {
        incr far
        if {$far <= 10} {
            fault taps [format "row %s has a stretch %.1f um from the nearest tap" [$placement_row getName] $worst]
        }
    }
}
if {$far > 10} {
    fault taps "[expr {$far - 10}] more rows reach too far from a tap"
}

# ==================================================================
# Pins
# ==================================================================

set die_mid [expr {([$die yMin] + [$die yMax]) / 2}]
set group_y {}
set grouped {}
foreach {group patterns} $pin_order {
    set ys {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $grouped} {
            continue
        }
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set hit 1
            }
        }
        if {!$hit} {
            continue
        }
        lappend grouped $name
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            fault pins "$name is not placed"
            continue
        }
        foreach box [[lindex $pins 0] getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni $pin_layers} {
                fault pins "$name is on $layer, not on $pin_layers"
            }
            if {[$box xMin] != [$die xMin]} {
                fault pins "$name is not on the $pin_edge edge"
            }
            if {[$box yMin] < $die_mid} {
                fault pins "$name lies in the south half of the $pin_edge edge"
            }
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    if {![llength $ys]} {
        fault pins "no port of the group $group"
        continue
    }
    lappend group_y $group [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $grouped} {
        fault pins "[$bterm getName] belongs to no group of the plan"
    }
}
set previous ""
foreach {group y} $group_y {
    if {$previous ne "" && $y >= $previous_y} {
        fault pins "$group lies north of $previous, against the data flow"
    }
    set previous $group
    set previous_y $y
}

# ==================================================================
# Routing layers
# ==================================================================

set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set grid_levels {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] ne "ROUTING"} {
                continue
            }
            set level [$layer getRoutingLevel]
            if {$level > $top_level} {
                fault layers "[$net getName] has grid metal on [$layer getName], over $top_layer"
            }
            dict set grid_levels [$net getName] $level 1
        }
    }
}
foreach net [expr {$stage eq "placed" ? [setting SUPPLY_NETS] : {}}] {
    if {![dict exists $grid_levels $net $top_level]} {
        fault layers "$net has no grid on $top_layer for the top to join"
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fault layers "[$bterm getName] has a pin on [$layer getName], over $top_layer"
            }
        }
    }
}

# ==================================================================
# Scan chains
# ==================================================================

proc lib_cell {inst} {
    sta::find_liberty_cell [[$inst getMaster] getName]
}

proc passes_through {inst} {
    set cell [lib_cell $inst]
    expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Readers of a net behind buffers and inverters: {iterm ...} and ports
proc readers {net} {
    set found {}
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[passes_through $inst]} {
            lassign [readers [[output_of $inst] getNet]] more more_ports
            lappend found {*}$more
            lappend ports {*}$more_ports
        } else {
            lappend found $iterm
        }
    }
    list $found $ports
}

# The port that drives a pin, back through buffers, inverters and
# clock gates
proc source_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set iterm $next
    }
    return ""
}

if {$stage eq "placed"} {
    set scan_flops {}
    foreach inst $cells {
        set master [$inst getMaster]
        if {![$master isSequential] || [string match ICG* [$master getName]]} {
            continue
        }
        if {[$inst findITerm SI] eq "NULL"} {
            fault scan "[$inst getName] ([$master getName]) is no scan flop"
            continue
        }
        dict set scan_flops [$inst getName] 0
    }

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set port [$block findBTerm "scan_in\[$chain\]"]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fault scan "scan_in\[$chain\] is missing or open"
            continue
        }
        set net [$port getNet]
        set length 0
        while 1 {
            lassign [readers $net] found ports
            set next {}
            foreach iterm $found {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] == 0} {
                if {"scan_out\[$chain\]" ni $ports} {
                    fault scan "chain $chain ends after $length flops without reaching scan_out\[$chain\]"
                }
                break
            }
            if {[llength $next] > 1} {
                fault scan "chain $chain forks after $length flops"
                break
            }
            set flop [lindex $next 0]
            set name [$flop getName]
            if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
                fault scan "chain $chain reaches $name twice or a flop of no chain"
                break
            }
            dict set scan_flops $name 1
            set clock [source_port [$flop findITerm CLK]]
            if {$clock ne $chain_clock} {
                fault scan "$name in chain $chain is clocked from '$clock', not $chain_clock"
            }
            if {[source_port [$flop findITerm SE]] ne [setting SCAN_ENABLE]} {
                fault scan "$name does not take [setting SCAN_ENABLE] at SE"
            }
            incr length
            set net [[output_of $flop] getNet]
        }
        lappend lengths $length
    }
    set missing [llength [lmap {name seen} $scan_flops { expr {$seen ? [continue] : $name} }]]
    if {$missing} {
        fault scan "$missing scan flops are in no chain"
    }
    puts "scan chains: $lengths"
    if {[llength $lengths] == $chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + [tcl::mathfunc::max {*}$lengths] / 50} {
        fault scan "chain lengths $lengths are not balanced"
    }

    # scan_en feeds only buffers at the port: a tree of its own
    set enable [$block findBTerm [setting SCAN_ENABLE]]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
        set direct [lmap iterm [[$enable getNet] getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        foreach iterm $direct {
            if {![passes_through [$iterm getInst]]} {
                fault scan "[setting SCAN_ENABLE] reaches [[$iterm getInst] getName] without a buffer tree"
                break
            }
        }
    }
}

# ==================================================================
# Verdict
# ==================================================================

if {[llength $faults]} {
    puts [join $faults \n]
    puts "check_floorplan: [llength $faults] faults in [file tail $layout]"
    exit 1
}
puts "check_floorplan: [file tail $layout] meets the $stage targets"
exit 0
