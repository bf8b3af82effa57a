# ------------------------------------------------------------------
# floorplan.tcl  Slice die, rows, tracks and mesh track reservation
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

read_views
read_verilog [setting INPUT]
link_design [setting DESIGN]
read_constraints
check_constraints floorplan

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# ==================================================================
# Die
# ==================================================================

set banks [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq [setting BANK_CELL] ? $inst : [continue]}
}]
if {[llength $banks] != 4} {
    error "floorplan: expected four [setting BANK_CELL], found [llength $banks]"
}
set master      [[lindex $banks 0] getMaster]
set bank_width  [expr {double([$master getWidth]) / $units}]
set bank_height [expr {double([$master getHeight]) / $units}]

foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite [setting SITE]]] ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]

# Two bank columns around the spine and two bank rows around the
# channel. The spine is rounded up to whole sites and the channel down
# to whole rows, so that it stays within its limit. A margin of whole
# rows round the core keeps the outer rails and their vias on the die.
set spine   [expr {ceil([setting SPINE_WIDTH] / $site_width) * $site_width}]
set margin  [expr {round([setting CORE_MARGIN] / $row_height) * $row_height}]
set width   [expr {2 * $bank_width + $spine}]
set height  [expr {floor((2 * $bank_height + [setting CHANNEL_HEIGHT]) / $row_height) * $row_height}]
set channel [expr {$height - 2 * $bank_height}]
puts [format "floorplan: bank %.3f x %.3f um, spine %.3f um, channel %.3f um, margin %.3f um" \
    $bank_width $bank_height $spine $channel $margin]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    $width $height [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]

initialize_floorplan -site [setting SITE] \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source [file join [setting PLATFORM_DIR] openRoad make_tracks.tcl]
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]

# ==================================================================
# Mesh tracks
# ==================================================================

# Every third M7 track belongs to the chip's mesh wires. Each gets a
# routing blockage along its centre line over the whole die, so the
# router leaves it free and the DEF lists it under BLOCKAGES. The
# blockage is half a wire wide: that closes the track and leaves its
# neighbours more than the minimum spacing, which the grid generator
# wants before it puts a strap there.
set layer  [$tech findLayer [setting MESH_LAYER]]
set stride [setting MESH_TRACK_STRIDE]
set half   [expr {[$layer getWidth] / 4}]
set top    [[$block getDieArea] yMax]
set tracks [[$block findTrackGrid $layer] getGridX]
set index  0
foreach x $tracks {
    if {$index % $stride == 0} {
        odb::dbObstruction_create $block $layer [expr {$x - $half}] 0 [expr {$x + $half}] $top
    }
    incr index
}
puts "floorplan: [llength [$block getObstructions]] of [llength $tracks] [setting MESH_LAYER] tracks kept for the mesh"

save_stage 2_floorplan
write_figures 2_floorplan
