# ------------------------------------------------------------------
# floorplan_targets.tcl  Partitions, channels and mesh tracks
# ------------------------------------------------------------------

# TARGET_LEVEL bank reads the bank's floorplan database (TARGET_LAYOUT)
# for its starting utilization and outline. TARGET_LEVEL top reads the
# placed slice for the bank instances, the channels between them and
# the reserved M7 tracks. Prints one line for each fault and exits 1 if
# there is any.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "floorplan_targets: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

# ==================================================================
# Targets
# ==================================================================

set target_utilization 0.54
set utilization_slack  0.01
set max_channel        12.0
set mesh_layer         M7
set mesh_stride        3
set bank_count         4

# ==================================================================
# Design
# ==================================================================

set level  [setting TARGET_LEVEL]
set layout [setting TARGET_LAYOUT]
if {$level ni {bank top}} {
    puts "floorplan_targets: FAIL, TARGET_LEVEL is $level, not bank or top"
    exit 1
}
if {![file exists $layout]} {
    puts "floorplan_targets: FAIL, no layout $layout"
    exit 1
}
read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set faults {}

proc fault {group text} {
    lappend ::faults "FAIL $group: $text"
}

proc um {value} {
    expr {$value / $::units}
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The extent of a shape across the mesh tracks
proc across {xmin ymin xmax ymax} {
    global vertical
    expr {$vertical ? [list $xmin $xmax] : [list $ymin $ymax]}
}

# Marks the tracks whose wire would touch the span from low to high
proc close_tracks {low high} {
    global closed first step half count
    set from [expr {max(0, int(ceil(double($low - $half - $first) / $step)))}]
    set to   [expr {min($count - 1, int(floor(double($high + $half - $first) / $step)))}]
    for {set index $from} {$index <= $to} {incr index} {
        set track [expr {$first + $index * $step}]
        if {$track + $half > $low && $track - $half < $high} {
            lset closed $index 1
        }
    }
}

# ==================================================================
# Bank: starting utilization and outline
# ==================================================================

if {$level eq "bank"} {
    set core [$block getCoreArea]
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    if {$core_area <= 0} {
        fault utilization "[file tail $layout] has no core"
        set core_area 1.0
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    puts [format "bank utilization %.3f (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
        $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]
    if {abs($utilization - $target_utilization) > $utilization_slack} {
        fault utilization [format "%.3f at the floorplan, the target is %.2f" $utilization $target_utilization]
    }

    foreach {name polygon} [list die [$block getDieAreaPolygon] core [$block getCoreAreaPolygon]] {
        set corners [llength [lsort -unique [$polygon getPoints]]]
        if {![$polygon isRect]} {
            fault outline "the $name is a polygon of $corners corners, not a rectangle"
        }
    }
    set die [$block getDieArea]
    puts [format "bank outline %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
}

# ==================================================================
# Top: bank instances
# ==================================================================

if {$level eq "top"} {
    set bank_cell [setting BANK_CELL]
    set banks {}
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $bank_cell} {
            lappend banks $inst
        } elseif {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $banks] != $bank_count} {
        fault partitions "found [llength $banks] $bank_cell, the plan has $bank_count"
    }

    # Each instance is fixed and takes exactly its abstract's rectangle
    foreach inst $banks {
        set master [$inst getMaster]
        lassign [box_of $inst] x0 y0 x1 y1
        set turned [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
        set width  [expr {$turned ? [$master getHeight] : [$master getWidth]}]
        set height [expr {$turned ? [$master getWidth] : [$master getHeight]}]
        puts [format "%-8s %-5s at (%.3f, %.3f), %.3f x %.3f um" [$inst getName] [$inst getOrient] \
            [um $x0] [um $y0] [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            fault partitions "[$inst getName] is not fixed"
        }
        if {$x1 - $x0 != $width || $y1 - $y0 != $height} {
            fault partitions "[$inst getName] is not the rectangle of its abstract"
        }
        foreach obstruction [$master getObstructions] {
            if {[[$obstruction getTechLayer] getType] eq "OVERLAP"} {
                fault partitions "[$master getName] has an outline of its own (OVERLAP), not a rectangle"
                break
            }
        }
    }

    # Two columns and two rows of banks
    if {[llength $banks] == $bank_count} {
        set columns [lsort -unique -integer [lmap inst $banks { [$inst getBBox] xMin }]]
        set rows    [lsort -unique -integer [lmap inst $banks { [$inst getBBox] yMin }]]
        if {[llength $columns] != 2 || [llength $rows] != 2} {
            fault partitions "the banks stand in [llength $columns] columns and [llength $rows] rows, not 2 x 2"
        }
    }

    # ==============================================================
    # Channels
    # ==============================================================

    # The gap between two facing banks is a channel. One that holds no
    # macro is a plain channel, and the spine, which holds the queues,
    # is not.
    set pairs {}
    foreach first $banks {
        foreach second $banks {
            if {[$first getName] >= [$second getName]} {
                continue
            }
            lassign [box_of $first] a0 b0 a1 b1
            lassign [box_of $second] c0 d0 c1 d1
            if {$b0 < $d1 && $d0 < $b1} {
                set gap [list [expr {min($a1, $c1)}] [expr {max($b0, $d0)}] [expr {max($a0, $c0)}] [expr {min($b1, $d1)}]]
                set across x
            } elseif {$a0 < $c1 && $c0 < $a1} {
                set gap [list [expr {max($a0, $c0)}] [expr {min($b1, $d1)}] [expr {min($a1, $c1)}] [expr {max($b0, $d0)}]]
                set across y
            } else {
                continue
            }
            lassign $gap g0 h0 g1 h1
            set width [expr {$across eq "x" ? $g1 - $g0 : $h1 - $h0}]
            if {$width < 0} {
                fault channels "[$first getName] and [$second getName] overlap"
                continue
            }
            set inside {}
            foreach macro $macros {
                lassign [box_of $macro] m0 n0 m1 n1
                if {$m0 < $g1 && $g0 < $m1 && $n0 < $h1 && $h0 < $n1} {
                    lappend inside [$macro getName]
                }
            }
            set kind [expr {[llength $inside] ? "spine" : "plain"}]
            puts [format "channel  %s to %s: %.3f um, %s" [$first getName] [$second getName] [um $width] $kind]
            if {$kind eq "plain" && [um $width] > $max_channel + 1e-6} {
                fault channels [format "%s to %s is a plain channel %.3f um wide, over %.0f" \
                    [$first getName] [$second getName] [um $width] $max_channel]
            }
            lappend pairs $kind
        }
    }
    if {"plain" ni $pairs} {
        fault channels "no plain channel between the banks"
    }

    # ==============================================================
    # Reserved mesh tracks
    # ==============================================================

    # Every shape on the mesh layer (supply straps and vias, signal
    # wires, ports, and the pins and obstructions of every instance)
    # closes the tracks that its edges come within half a wire of.
    set layer [$tech findLayer $mesh_layer]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fault tracks "no $mesh_layer tracks"
        set tracks {}
    } elseif {[$layer getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set count [llength $tracks]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set half [expr {[$layer getWidth] / 2}]
    if {$count > 1} {
        set first [lindex $tracks 0]
        set step  [expr {[lindex $tracks 1] - $first}]
        foreach a [lrange $tracks 0 end-1] b [lrange $tracks 1 end] {
            if {$b - $a != $step} {
                fault tracks "$mesh_layer tracks are not evenly spaced"
                break
            }
        }
        set closed [lrepeat $count 0]

        set shapes 0
        foreach net [$block getNets] {
            foreach special [$net getSWires] {
                foreach box [$special getWires] {
                    set parts [expr {[$box isVia] ? [$box getViaBoxes] : [list $box]}]
                    foreach part $parts {
                        if {[$part getTechLayer] eq $layer} {
                            close_tracks {*}[across [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                            incr shapes
                        }
                    }
                }
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                set iterator [odb::dbWireShapeItr]
                set shape [odb::dbShape]
                $iterator begin $wire
                while {[$iterator next $shape]} {
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        if {$via eq "NULL"} {
                            set via [$shape getVia]
                        }
                        lassign [$shape getViaXY] x y
                        foreach box [$via getBoxes] {
                            if {[$box getTechLayer] eq $layer} {
                                close_tracks {*}[across [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                                incr shapes
                            }
                        }
                    } elseif {[$shape getTechLayer] eq $layer} {
                        close_tracks {*}[across [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                        incr shapes
                    }
                }
            }
        }
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $layer} {
                        close_tracks {*}[across [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        incr shapes
                    }
                }
            }
        }
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set boxes {}
            foreach obstruction [$master getObstructions] {
                if {[$obstruction getTechLayer] eq $layer} {
                    lappend boxes [$obstruction getBox]
                }
            }
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $layer} {
                            lappend boxes [$box getBox]
                        }
                    }
                }
            }
            if {![llength $boxes]} {
                continue
            }
            set transform [$inst getTransform]
            foreach rect $boxes {
                $transform apply $rect
                close_tracks {*}[across [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                incr shapes
            }
        }

        # A reserved track is also closed to the router: a blockage on
        # it runs the whole length of the die.
        set die [$block getDieArea]
        set length [expr {$vertical ? [$die dy] : [$die dx]}]
        set blocked [lrepeat $count 0]
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] ne $layer} {
                continue
            }
            lassign [across [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low high
            lassign [expr {$vertical ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}] along_low along_high
            if {$along_low > [expr {$vertical ? [$die yMin] : [$die xMin]}] || $along_high - $along_low < $length} {
                continue
            }
            set from [expr {max(0, int(ceil(double($low - $first) / $step)))}]
            set to   [expr {min($count - 1, int(floor(double($high - $first) / $step)))}]
            for {set index $from} {$index <= $to} {incr index} {
                lset blocked $index 1
            }
        }

        # One phase of every third track must be free and blocked
        set free_total [expr {$count - [tcl::mathop::+ {*}$closed]}]
        puts [format "%s tracks %d, free %d (%.1f%%), %d shapes on the layer" \
            $mesh_layer $count $free_total [expr {100.0 * $free_total / $count}] $shapes]
        set reserved ""
        for {set phase 0} {$phase < $mesh_stride} {incr phase} {
            set members 0
            set free 0
            set kept 0
            for {set index $phase} {$index < $count} {incr index $mesh_stride} {
                incr members
                if {![lindex $closed $index]} {
                    incr free
                    if {[lindex $blocked $index]} {
                        incr kept
                    }
                }
            }
            puts [format "%s tracks %d mod %d: %d of %d free, %d of them blocked to the router" \
                $mesh_layer $phase $mesh_stride $free $members $kept]
            if {$kept == $members && $reserved eq ""} {
                set reserved $phase
            }
        }
        if {$reserved eq ""} {
            fault tracks "no one $mesh_layer track in $mesh_stride is free and blocked over the whole die"
        }
    } else {
        fault tracks "the die has $count $mesh_layer tracks"
    }
}

# ==================================================================
# Verdict
# ==================================================================

if {[llength $faults]} {
    puts [join $faults \n]
    puts "floorplan_targets: FAIL, [llength $faults] faults in [file tail $layout]"
    exit 1
}
puts "floorplan_targets: PASS, [file tail $layout] meets the $level targets"
exit 0
