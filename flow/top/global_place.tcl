# ------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of the top cells
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]
check_macros global_place

# ==================================================================
# Channels
# ==================================================================

# The crossbar feeds bank pins on both sides of the crossing, and the
# placer spills it into the channels, whose horizontal tracks the
# grid's via stacks thin out. A blockage over the west channel's mouth
# and over the east channel, whose logic is only the test ports'
# buffers, keeps it in the spine during global placement; the ring's
# logic stays in the west channel beyond the mouth. The blockages go
# again before the database is saved, since the channels' taps lie
# under them and detailed placement would fail them.
lassign [setting CHANNEL_BLOCKAGES] west_depth east_depth
set channel_blockages {}
if {$west_depth > 0 || $east_depth > 0} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne [setting BANK_CELL]} continue
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    if {[llength $xs] != 4 || [llength $ys] != 4} {
        error "global_place: banks do not stand in two columns and two rows"
    }
    lassign [lmap value $xs { expr {double($value) / $units} }] west_x0 spine_x0 spine_x1 east_x1
    lassign [lmap value [lrange $ys 1 2] { expr {double($value) / $units} }] channel_y0 channel_y1
    if {$west_depth > 0} {
        set x0 [expr {max($west_x0, $spine_x0 - $west_depth)}]
        lappend channel_blockages [create_blockage -region [list $x0 $channel_y0 $spine_x0 $channel_y1]]
    }
    if {$east_depth > 0} {
        set x1 [expr {min($east_x1, $spine_x1 + $east_depth)}]
        lappend channel_blockages [create_blockage -region [list $spine_x1 $channel_y0 $x1 $channel_y1]]
    }
    puts [format "global_place: channels blocked %s um from the spine (x %.3f to %.3f), y %.3f to %.3f um" \
        [setting CHANNEL_BLOCKAGES] $spine_x0 $spine_x1 $channel_y0 $channel_y1]
}

global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY]
foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

# Cells are not on their rails until detailed placement, so the grid
# is checked here as at the floorplan.
check_supplies global_place
check_constraints global_place
estimate_parasitics -placement
save_stage 6_global_place
write_figures 6_global_place
