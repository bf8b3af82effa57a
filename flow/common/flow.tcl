# ------------------------------------------------------------------
# flow.tcl  Procedures shared by the layout stages of every level
# ------------------------------------------------------------------

# A setting of the level, exported by make
proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set; run the stage through make"
    }
    return $::env($name)
}

# Commands of the layout tool beyond OpenROAD's
source [setting LAYOUT_HOOKS]

# ==================================================================
# Loading a stage
# ==================================================================

# Technology, cells and macros with the slow and fast corners. The
# first Liberty file read sets the units, so the cells (ps, fF) come
# before the macros (ns, pF).
proc read_views {} {
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [setting FAST_LIBS] [setting MACRO_LIBS]] {
        read_liberty -corner fast $lib
    }
}

# The previous stage's database with the level's constraints
proc open_stage {checkpoint} {
    read_views
    read_db $checkpoint
    read_constraints
    set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
}

proc read_constraints {} {
    read_sdc [setting LEVEL_SDC]
    source [file join [setting PLATFORM_DIR] setRC.tcl]
    set_dont_use [setting PNR_DONT_USE]
}

proc save_stage {name} {
    set folder [setting LEVEL_DIR]
    write_db  $folder/$name.odb
    write_def $folder/$name.def
}

# ==================================================================
# Checks that stop the flow
# ==================================================================

# Every data pin and output is timed. A constraint that matches nothing
# already stops the run when the SDC is read.
proc check_constraints {stage} {
    set clean [with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
    }]
    if {!$clean} {
        puts $text
        error "$stage: the constraints leave paths untimed"
    }
}

# Macros are fixed, inside the core, on the manufacturing grid, in an
# orientation that their LEF allows, and clear of each other.
proc check_macros {stage} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set grid  [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    set boxes {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $edges x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$grid > 0 && ($x % $grid || $y % $grid)} {
            lappend faults "$name is off the manufacturing grid"
        }
        set orient [$inst getOrient]
        if {$orient ni [allowed_orients $master]} {
            lappend faults "$name is placed $orient, which its symmetry does not allow"
        }
        foreach {other oedges} $boxes {
            lassign $oedges a0 b0 a1 b1
            if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $edges
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "$stage: illegal macro placement"
    }
}

proc allowed_orients {master} {
    set allowed {R0}
    if {[$master getSymmetryX]} { lappend allowed MX }
    if {[$master getSymmetryY]} { lappend allowed MY }
    if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
    if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
    return $allowed
}

# Every supply pin of every instance is on its net, and each net's
# grid is one piece that reaches the macros. Cells count only once
# they are legal; before that the grid is checked as at the floorplan.
proc check_supplies {stage {cells_placed 0}} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "$stage: [llength $faults] supply pins are unconnected"
    }
    set scope [expr {$cells_placed ? {} : {-floorplanning}}]
    foreach net [setting SUPPLY_NETS] {
        set report [setting LEVEL_DIR]/$stage.$net.grid.rpt
        if {[catch {check_power_grid -net $net {*}$scope -error_file $report} message]} {
            error "$stage: the $net grid is broken: $message"
        }
    }
}

# ==================================================================
# Figures for the run table
# ==================================================================

# One "name value" line each in LEVEL_DIR/STAGE.figures, also
# returned as a dictionary. Cells and their area leave out taps and
# end caps.
proc write_figures {stage {more {}}} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set cells 0
    set slvt 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
    set figures [list \
        stage        $stage \
        cells        $cells \
        slvt_pct     [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
        cell_area    [format %.1f $cell_area] \
        macro_area   [format %.1f $macro_area] \
        core_um      [format "%.2fx%.2f" [expr {double([$core dx]) / $units}] [expr {double([$core dy]) / $units}]] \
        utilization  [format %.3f [expr {($cell_area + $macro_area) / $core_area}]] \
        setup_wns    [format %.1f [worst_slack -max -corner slow]] \
        setup_tns    [format %.1f [total_negative_slack -max -corner slow]] \
        hold_slow    [format %.1f [worst_slack -min -corner slow]] \
        hold_fast    [format %.1f [worst_slack -min -corner fast]]]
    lappend figures {*}$more
    set file [open [setting LEVEL_DIR]/$stage.figures w]
    foreach {name value} $figures {
        puts $file [format "%-12s %s" $name $value]
    }
    close $file
    puts [join [lmap {name value} $figures {format "%-12s %s" $name $value}] \n]
    return $figures
}
