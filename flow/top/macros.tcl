# ------------------------------------------------------------------
# macros.tcl  Bank and queue macro placement, keep-outs and taps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_x1 [expr {double([$core xMax]) / $units}]
set core_y1 [expr {double([$core yMax]) / $units}]

# ==================================================================
# Banks
# ==================================================================

# One abstract in four orientations puts every bank's pins on the
# spine and its SRAM row on the die edge.
set bank_places {
    u_bank0  MY    west  south
    u_bank1  R0    east  south
    u_bank2  R180  west  north
    u_bank3  MX    east  north
}
foreach {name orient column row} $bank_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne [setting BANK_CELL]} {
        error "macros: no [setting BANK_CELL] named $name"
    }
    set master      [$inst getMaster]
    set bank_width  [expr {double([$master getWidth]) / $units}]
    set bank_height [expr {double([$master getHeight]) / $units}]
    set x [expr {$column eq "west"  ? $core_x0 : $core_x1 - $bank_width}]
    set y [expr {$row    eq "south" ? $core_y0 : $core_y1 - $bank_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}

# ==================================================================
# Tracks at the bank pins
# ==================================================================

# The bank's pins lie on its own M4 and M6 tracks. The north banks are
# mirrored about the x axis, which brings their pins onto other offsets
# than those of the south banks, and no bank position puts M4 and M6
# on the tracks together. The router reaches a block's pin only along
# a track, so each horizontal layer that carries bank pins gets its
# tracks in two parts, split at the middle of the channel and each on
# the offset of its own banks' pins. One track is lost at the split.
set die   [$block getDieArea]
set split 0
set north_banks {}
set south_banks {}
foreach {name orient column row} $bank_places {
    set box [[$block findInst $name] getBBox]
    if {$row eq "south"} {
        lappend south_banks $name
        set split [expr {max($split, [$box yMax])}]
    } else {
        lappend north_banks $name
    }
}
set north_edge [[[$block findInst [lindex $north_banks 0]] getBBox] yMin]
set split [expr {($split + $north_edge) / 2}]

# Offset of a bank's pins on a layer, in die coordinates
proc pin_offsets {inst layer step} {
    set master [$inst getMaster]
    set box    [$inst getBBox]
    set flip   [expr {[$inst getOrient] in {MX R180}}]
    set offsets {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[$shape getTechLayer] ne $layer} continue
                set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
                set y [expr {$flip ? [$box yMax] - $centre : [$box yMin] + $centre}]
                lappend offsets [expr {$y % $step}]
            }
        }
    }
    lsort -unique -integer $offsets
}

set tech [ord::get_db_tech]
set bank_master [[$block findInst [lindex $south_banks 0]] getMaster]
set pin_layers {}
foreach mterm [$bank_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            set layer [$shape getTechLayer]
            if {[$layer getDirection] eq "HORIZONTAL" && $layer ni $pin_layers} { lappend pin_layers $layer }
        }
    }
}
foreach layer $pin_layers {
    set grid [$block findTrackGrid $layer]
    set columns {}
    for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
        lappend columns [$grid getGridPatternX $index]
    }
    lassign [$grid getGridPatternY 0] origin count step
    odb::dbTrackGrid_destroy $grid
    set grid [odb::dbTrackGrid_create $block $layer]
    foreach pattern $columns {
        $grid addGridPatternX {*}$pattern
    }
    foreach part {south north} low [list [$die yMin] [expr {$split + $step / 2}]] \
        high [list [expr {$split - $step / 2}] [$die yMax]] {
        set offsets {}
        foreach name [set ${part}_banks] {
            lappend offsets {*}[pin_offsets [$block findInst $name] $layer $step]
        }
        set offsets [lsort -unique -integer $offsets]
        if {[llength $offsets] != 1} {
            error "macros: the $part banks' [$layer getName] pins lie on [llength $offsets] track offsets"
        }
        set first [expr {$low + ([lindex $offsets 0] - $low % $step + $step) % $step}]
        $grid addGridPatternY $first [expr {($high - $first) / $step + 1}] $step
    }
    puts [format "macros: %s tracks split at y %.3f um" [$layer getName] [expr {double($split) / $units}]]
}

# ==================================================================
# Queue macros
# ==================================================================

# A queue macro is known by the port whose words it stores: the first
# macro reached from that port's data through the logic.
proc queue_of {port} {
    set front [list [[ord::get_db_block] findNet $port]]
    set seen  {}
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            foreach term [$net getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                if {[[$inst getMaster] getName] eq [setting QUEUE_CELL]} {
                    return $inst
                }
                if {[$inst getName] in $seen || [[$inst getMaster] isBlock]} continue
                lappend seen [$inst getName]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    error "macros: no [setting QUEUE_CELL] behind $port"
}

# Each side's two queues stand in one column at its own end of the
# spine, against the west bank, pins facing the logic in the rest of
# the spine. Between the stack and the die edge lie the port registers.
set spine_left [expr {$core_x0 + $bank_width}]
set queue_places {
    lreq_data[0]    south  0
    levict_data[0]  south  1
    rreq_data[0]    north  0
    revict_data[0]  north  1
}
foreach {port end slot} $queue_places {
    set inst   [queue_of $port]
    set master [$inst getMaster]
    set queue_height [expr {double([$master getHeight]) / $units}]
    set offset [expr {[setting QUEUE_EDGE_GAP] + $slot * ($queue_height + [setting QUEUE_GAP])}]
    if {$end eq "south"} {
        place_macro -macro_name [$inst getName] -location [list $spine_left [expr {$core_y0 + $offset}]] \
            -orientation MY
    } else {
        set y [expr {$core_y1 - $offset - $queue_height}]
        place_macro -macro_name [$inst getName] -location [list $spine_left $y] -orientation R180
    }
    puts "macros: [$inst getName] holds $port"

    # The stack must leave the bank pins beside it free.
    set box [$inst getBBox]
    foreach bank [list [$block findInst u_bank0] [$block findInst u_bank2]] {
        foreach term [$bank getITerms] {
            if {![$term isInputSignal] && ![$term isOutputSignal]} continue
            set pin [$term getBBox]
            if {[$pin yMax] > [$box yMin] && [$pin yMin] < [$box yMax]} {
                error "macros: [$inst getName] faces the pin [$bank getName]/[[$term getMTerm] getName]"
            }
        }
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
check_macros macros

# ==================================================================
# Taps
# ==================================================================

# The rows stop at the keep-out round each macro.
tapcell -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
    -distance [setting TAP_DISTANCE] \
    -halo_width_x [setting MACRO_HALO] -halo_width_y [setting MACRO_HALO]

save_stage 3_macros
write_figures 3_macros
