# ------------------------------------------------------------------
# power_grid.tcl  Slice power mesh from the bumps to the bank grids
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid}

open_stage [setting INPUT]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ==================================================================
# Core grid
# ==================================================================

define_pdn_grid -name core -voltage_domains Core

# Rails and lower straps of the spine and the channels
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504

# M7 straps take the two free tracks of a mesh group, VSS on the first
# and VDD on the second, so they never touch a reserved track. The pair
# repeats after a whole number of groups. Offsets count from the core.
set layer  [$tech findLayer [setting MESH_LAYER]]
set stride [setting MESH_TRACK_STRIDE]
set tracks [[$block findTrackGrid $layer] getGridX]
set core_x [[$block getCoreArea] xMin]
set index  0
foreach x $tracks {
    if {$index % $stride == 1 && $x >= $core_x} break
    incr index
}
set pitch  [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $units}]
set first  [expr {double($x - $core_x) / $units}]
set wire   [expr {double([$layer getWidth]) / $units}]
add_pdn_stripe -grid core -layer [setting MESH_LAYER] -width $wire -spacing [expr {$pitch - $wire}] \
    -pitch [expr {[setting M7_STRAP_GROUPS] * $stride * $pitch}] -offset $first -snap_to_grid

# Upper mesh, which the bumps feed
add_pdn_stripe -grid core -layer M8 -width [setting MESH_WIDTH] -pitch [setting MESH_PITCH] \
    -offset [setting MESH_OFFSET]
add_pdn_stripe -grid core -layer M9 -width [setting MESH_WIDTH] -pitch [setting MESH_PITCH] \
    -offset [setting MESH_OFFSET]

# Cut pitches that keep V6 and V8 arrays within the deck's spacing.
# The M7 straps end at the edge of the outermost M8 straps, where a V7
# array as tall as the M8 strap would leave its last cut without M7
# enclosure, so the array stops short of the strap's edges.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -max_rows [setting M8_VIA_ROWS]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ==================================================================
# Macro grids
# ==================================================================

# A bank's grid ends in M6 straps, which are its supply pins; the M7
# straps crossing the bank take vias down to them. The core grid's M5
# and M6 straps keep a halo off the banks, since a strap along a bank's
# pin edge leaves the router no way into the pins.
define_pdn_grid -name banks -macro -cells [setting BANK_CELL] -halo [expr {[setting MACRO_HALO] / 2}] \
    -voltage_domains Core
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078

# A queue macro has its supply rails on M4, so M5 straps over it join
# them to the M6 straps of the core grid. Its halo stays inside the
# row keep-out, or the last rail beside it gets no via.
define_pdn_grid -name queues -macro -cells [setting QUEUE_CELL] \
    -halo [expr {[setting MACRO_HALO] / 2}] -voltage_domains Core
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}

pdngen -dont_add_pins

# No strap or via of the grid may touch a reserved mesh track.
set reserved [lmap obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    expr {[$box getTechLayer] eq $layer ? $box : [continue]}
}]
foreach name {VDD VSS} {
    foreach special [[$block findNet $name] getSWires] {
        foreach wire [$special getWires] {
            if {[$wire isVia]} {
                set via [$wire getBlockVia]
                if {$via eq "NULL"} { set via [$wire getTechVia] }
                if {$layer ni [list [$via getBottomLayer] [$via getTopLayer]]} continue
            } elseif {[$wire getTechLayer] ne $layer} {
                continue
            }
            foreach blockage $reserved {
                if {[$wire xMax] > [$blockage xMin] && [$wire xMin] < [$blockage xMax]} {
                    error "power grid: $name metal at ([expr {double([$wire xMin]) / $units}],\
                        [expr {double([$wire yMin]) / $units}]) touches a reserved [setting MESH_LAYER] track"
                }
            }
        }
    }
}

# ==================================================================
# Bumps
# ==================================================================

# As many bumps on the bump pitch as the die holds with their pads,
# centred on it, VDD and VSS alternating like a checkerboard. Each
# bump is one supply pin whose shapes are the M9 straps of its net
# under the pad, so the grid is fed over the pad footprint alone.
set die      [$block getDieArea]
set pitch    [expr {round([setting BUMP_PITCH] * $units)}]
set pad      [expr {round([setting BUMP_PAD] * $units)}]
set columns  [expr {([$die dx] - $pad) / $pitch + 1}]
set rows     [expr {([$die dy] - $pad) / $pitch + 1}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
puts "power grid: $columns x $rows bumps"
set top_layer [$tech findLayer M9]
foreach name {VDD VSS} kind {POWER GROUND} {
    set net  [$block findNet $name]
    set port [odb::dbBTerm_create $net $name]
    $port setIoType INOUT
    $port setSigType $kind
    set straps($name) {}
    foreach special [$net getSWires] {
        foreach wire [$special getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $top_layer} {
                lappend straps($name) $wire
            }
        }
    }
}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round($centre_x + ($column - ($columns - 1) / 2.0) * $pitch)}]
        set y [expr {round($centre_y + ($row - ($rows - 1) / 2.0) * $pitch)}]
        set name   [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set left   [expr {$x - $pad / 2}]
        set right  [expr {$x + $pad / 2}]
        set pin    [odb::dbBPin_create [$block findBTerm $name]]
        set shapes 0
        foreach wire $straps($name) {
            if {[$wire xMax] <= $left || [$wire xMin] >= $right} continue
            odb::dbBox_create $pin $top_layer [expr {max($left, [$wire xMin])}] [expr {$y - $pad / 2}] \
                [expr {min($right, [$wire xMax])}] [expr {$y + $pad / 2}]
            incr shapes
        }
        if {!$shapes} {
            error "power grid: no $name strap under the bump at ([expr {$x / $units}], [expr {$y / $units}])"
        }
        $pin setPlacementStatus FIRM
    }
}

check_supplies power_grid
save_stage 4_power_grid
write_figures 4_power_grid
