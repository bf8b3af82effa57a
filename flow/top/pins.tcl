# ------------------------------------------------------------------
# pins.tcl  Slice port placement by edge and interface
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid}

open_stage [setting INPUT]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ==================================================================
# Spine and channel
# ==================================================================

set west  {}
set east  {}
set south {}
set north {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne [setting BANK_CELL]} continue
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} { lappend west [$box xMax] } else { lappend east [$box xMin] }
    if {[$box yMin] == [$core yMin]} { lappend south [$box yMax] } else { lappend north [$box yMin] }
}
set spine_left     [tcl::mathfunc::max {*}$west]
set spine_right    [tcl::mathfunc::min {*}$east]
set channel_bottom [tcl::mathfunc::max {*}$south]
set channel_top    [tcl::mathfunc::min {*}$north]

# Each edge keeps a margin from the bank corners for the turns into
# the spine or the channel.
set margin  [expr {round([setting PIN_MARGIN] * $units)}]
set spine   [list [expr {$spine_left + $margin}] [expr {$spine_right - $margin}]]
set channel [list [expr {$channel_bottom + $margin}] [expr {$channel_top - $margin}]]

# ==================================================================
# Edges
# ==================================================================

# Local ports, clock and reset at the south end of the spine, remote
# ports and snoop at the north end, the ring through the west channel
# and the test ports through the east channel
set edges [list \
    bottom $spine   {lreq_* levict_* lrsp_* clk rst_n} \
    top    $spine   {rreq_* revict_* rrsp_* snp_*} \
    left   $channel {ring_*} \
    right  $channel {scan_en test_mode scan_in* scan_out*}]

set edge_of {}
foreach {edge span patterns} $edges {
    set ports [get_ports $patterns]
    set region [format "%s:%.3f-%.3f" $edge {*}[lmap value $span { expr {double($value) / $units} }]]
    set_io_pin_constraint -region $region -pin_names $ports
    foreach port $ports {
        dict set edge_of [get_full_name $port] [list $edge $span]
    }
}

# A grade that stands in for an earlier release takes every signal pin
# from that release's pin table, on its layer and at its place.
set reference [setting PIN_REFERENCE]
if {$reference eq "none"} {
    place_pins -hor_layers [setting PIN_LAYERS_H] -ver_layers [setting PIN_LAYERS_V]
} else {
    set handle [open $reference]
    set placed {}
    foreach line [split [read $handle] \n] {
        if {![regexp {^shape\s+(\S+)\s+\d+\s+(\S+)\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line \
                -> name layer x0 y0 x1 y1] || $name in {VDD VSS}} {
            continue
        }
        if {[dict exists $placed $name]} {
            error "pins: $name has more than one shape in $reference"
        }
        set port [$block findBTerm $name]
        if {$port eq "NULL"} {
            error "pins: $reference names $name, which the top does not have"
        }
        set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] {*}$rect
        $pin setPlacementStatus PLACED
        dict set placed $name $rect
    }
    close $handle

    # Each pin must stand exactly where the table has it
    foreach port [$block getBTerms] {
        if {[$port getSigType] in {POWER GROUND}} continue
        set name [$port getName]
        if {![dict exists $placed $name]} {
            error "pins: $name is not in $reference"
        }
        set box [$port getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne [dict get $placed $name]} {
            error "pins: $name stands at [$box xMin] [$box yMin] [$box xMax] [$box yMax], not at [dict get $placed $name]"
        }
    }
    puts "pins: [dict size $placed] pins placed from $reference"
}

# ==================================================================
# Checks
# ==================================================================

# Every signal port stands on its own edge, within its stretch, and
# clear of the reserved mesh tracks.
set mesh [[ord::get_db_tech] findLayer [setting MESH_LAYER]]
set reserved [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    expr {[$box getTechLayer] eq $mesh ? $box : [continue]}
}]
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {![dict exists $edge_of $name]} {
        error "pins: $name has no edge"
    }
    lassign [dict get $edge_of $name] edge span
    lassign $span low high
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set on_edge [dict get [list \
        bottom [expr {[$box yMin] == [$die yMin] && $x >= $low && $x <= $high}] \
        top    [expr {[$box yMax] == [$die yMax] && $x >= $low && $x <= $high}] \
        left   [expr {[$box xMin] == [$die xMin] && $y >= $low && $y <= $high}] \
        right  [expr {[$box xMax] == [$die xMax] && $y >= $low && $y <= $high}]] $edge]
    if {!$on_edge} {
        error "pins: $name at ([expr {double($x) / $units}], [expr {double($y) / $units}]) is off its stretch of the $edge edge"
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            if {[$shape getTechLayer] ne $mesh} continue
            foreach blockage $reserved {
                if {[$shape xMax] > [$blockage xMin] && [$shape xMin] < [$blockage xMax]} {
                    error "pins: $name lies on a reserved [setting MESH_LAYER] track"
                }
            }
        }
    }
}

save_stage 5_pins
write_figures 5_pins
