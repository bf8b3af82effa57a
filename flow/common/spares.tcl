# ------------------------------------------------------------------
# spares.tcl  Spare cell islands over a level's logic
# ------------------------------------------------------------------

# Sourced by each level's spares stage after global placement. An
# island is a small block of spare cells, named spare_ISLAND_KIND_N,
# whose inputs sit on tie cells of its own and whose outputs are open.
# Spare flops join the scan chains (scan stitch) and the clock tree
# (the tree builder) like every other flop, with D on the tie.

proc spare_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_is_logic {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}
          && ![string match spare_* [$inst getName]]}
}

# ==================================================================
# Island sites
# ==================================================================

proc spare_inside {point boxes} {
    lassign $point x y
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            return 1
        }
    }
    return 0
}

# The logic cell nearest the centre of POINTS and outside the keep-out
# boxes, so that an island never lands on a macro or in a crowded spot
proc spare_middle {points candidates keep_out} {
    set sx 0
    set sy 0
    foreach point $points {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
    }
    set cx [expr {$sx / [llength $points]}]
    set cy [expr {$sy / [llength $points]}]
    set best {}
    foreach point $candidates {
        if {[spare_inside $point $keep_out]} continue
        set distance [expr {hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy)}]
        if {$best eq {} || $distance < $best} {
            set best $distance
            set middle $point
        }
    }
    return $middle
}

# One island in the middle of the logic in each square of PITCH um
# that holds at least MIN_CELLS cells. Cells still farther than REACH
# um from every island then get islands of their own, in the middle
# of the far cells around the first of them, until none is left.
# Cells that global placement left over a macro are not counted, since
# legalization moves them out. No island stands in a KEEP_OUT box (in
# database units), though the cells there are covered.
proc spare_sites {cells pitch reach min_cells {keep_out {}}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set step  [expr {int($pitch * $units)}]

    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set squares [dict create]
    set points {}
    foreach inst $cells {
        lassign [spare_centre $inst] x y
        if {[spare_inside [list $x $y] $macros]} continue
        lappend points [list $x $y]
        dict lappend squares [list [expr {($x - [$core xMin]) / $step}] [expr {($y - [$core yMin]) / $step}]] [list $x $y]
    }
    set sites {}
    foreach key [lsort [dict keys $squares]] {
        set members [dict get $squares $key]
        set free [lmap point $members { expr {[spare_inside $point $keep_out] ? [continue] : $point} }]
        if {[llength $free] >= $min_cells} {
            lappend sites [spare_middle $members $free $keep_out]
        }
    }

    set limit [expr {double($reach) * $units}]
    while 1 {
        set far {}
        foreach point $points {
            lassign $point x y
            set near 0
            foreach site $sites {
                if {hypot($x - [lindex $site 0], $y - [lindex $site 1]) <= $limit} {
                    set near 1
                    break
                }
            }
            if {!$near} {
                lappend far $point
            }
        }
        if {![llength $far]} break
        lassign [lindex $far 0] fx fy
        set around {}
        foreach point $far {
            lassign $point x y
            if {hypot($x - $fx, $y - $fy) <= $limit / 2} {
                lappend around $point
            }
        }
        lappend sites [spare_middle $around $points $keep_out]
    }
    return $sites
}

# ==================================================================
# Islands
# ==================================================================

# Cells of an island stand in rows of about WIDTH um from the site's
# lower left corner, snapped to sites and rows, so that detailed
# placement moves them little. Each tie cell feeds the inputs of the
# cells that follow it in the row order.
proc place_spare_islands {sites mix tie cells_per_tie width clock_of_island scan_enable} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set row   [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set core  [$block getCoreArea]
    set row_width [expr {int($width * $units)}]
    set enable_net [[$block findBTerm $scan_enable] getNet]

    set island 0
    set count 0
    set tie_nets {}
    foreach site $sites {
        set label [format %02d $island]
        lassign $site x0 y0
        set x0 [expr {min($x0, [$core xMax] - 2 * $row_width)}]
        set y0 [expr {min($y0, [$core yMax] - 8 * $row_height)}]
        set x0 [expr {[$core xMin] + (($x0 - [$core xMin]) / $site_width) * $site_width}]
        set y0 [expr {[$core yMin] + (($y0 - [$core yMin]) / $row_height) * $row_height}]
        set x $x0
        set y $y0
        set fed $cells_per_tie
        set tie_net NULL
        set tie_index 0
        set clock_net [[$block findBTerm [dict get $clock_of_island $island]] getNet]

        foreach {master_name number} $mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no cell $master_name"
            }
            set kind [regsub {_ASAP7_75t_\w+$} $master_name ""]
            for {set index 0} {$index < $number} {incr index} {
                if {$fed >= $cells_per_tie} {
                    set tie_inst [odb::dbInst_create $block [$db findMaster $tie] spare_${label}_tie_$tie_index]
                    set tie_net [odb::dbNet_create $block spare_${label}_tie_$tie_index]
                    foreach iterm [$tie_inst getITerms] {
                        if {[$iterm isOutputSignal]} {
                            $iterm connect $tie_net
                        }
                    }
                    $tie_inst setLocation $x $y
                    $tie_inst setPlacementStatus PLACED
                    $tie_inst setDoNotTouch 1
                    lappend tie_nets $tie_net
                    set x [expr {$x + [[$tie_inst getMaster] getWidth]}]
                    set fed 0
                    incr tie_index
                    incr count
                }
                set inst [odb::dbInst_create $block $master spare_${label}_${kind}_$index]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                    set iterm [$inst findITerm [$mterm getName]]
                        switch -- [$mterm getName] {
                        CLK     { $iterm connect $clock_net }
                        SE      { $iterm connect $enable_net }
                        SI      { }
                        default { $iterm connect $tie_net }
                    }
                }

                # SI reads the flop's own output until the scan stitch
                # gives the flop its place in a chain.
                if {[$master isSequential]} {
                    set loop [odb::dbNet_create $block spare_${label}_${kind}_${index}_loop]
                    [$inst findITerm QN] connect $loop
                    [$inst findITerm SI] connect $loop
                }
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                # The tree builder stops on a flop that may not be
                # touched, so only the others are held from repair.
                if {![$master isSequential]} {
                    $inst setDoNotTouch 1
                }
                set x [expr {$x + [$master getWidth]}]
                if {$x - $x0 > $row_width} {
                    set x $x0
                    set y [expr {$y + $row_height}]
                }
                incr fed
                incr count
            }
        }
        puts [format "spares: island %s at %.1f %.1f um" $label [expr {double($x0) / $units}] [expr {double($y0) / $units}]]
        incr island
    }
    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    global_connect
    return $count
}
