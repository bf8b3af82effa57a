# ------------------------------------------------------------------
# handoff_route.tcl  Mesh wires routed across the slice abstract
# ------------------------------------------------------------------

proc give_up {text} {
    puts "handoff_route: FAIL, $text"
    exit 1
}

foreach name {ROUTE_LEF ROUTE_OUT TECH_LEF PLATFORM_DIR DESIGN MESH_LAYER MESH_TRACK_STRIDE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
if {![file exists $::env(ROUTE_LEF)]} {
    give_up "no $::env(ROUTE_LEF)"
}
set abstract [file tail $::env(ROUTE_LEF)]
file mkdir $::env(ROUTE_OUT)

# ==================================================================
# Reading
# ==================================================================

read_lef $::env(TECH_LEF)
if {[catch {read_lef $::env(ROUTE_LEF)} message]} {
    give_up "$abstract does not read: $message"
}
set db     [ord::get_db]
set tech   [$db getTech]
set units  [$tech getDbUnitsPerMicron]
set master [$db findMaster $::env(DESIGN)]
if {$master eq "NULL" || ![$master isBlock]} {
    give_up "$abstract holds no block $::env(DESIGN)"
}
set layer [$tech findLayer $::env(MESH_LAYER)]
if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
    give_up "$::env(MESH_LAYER) is no vertical routing layer"
}

proc um {value} {
    format %.3f [expr {double($value) / $::units}]
}

# ==================================================================
# Scratch chip
# ==================================================================

# The slice sits on whole M7 pitches from the die's corner, so that the
# platform's track offsets put its own tracks on the chip's.
set width  [$master getWidth]
set height [$master getHeight]
set wire   [$layer getWidth]
set pitch  [$layer getPitchX]
set side   [expr {80 * $pitch}]
set ends   [expr {10 * $units}]

set chip  [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip route_chip]
$block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $side}] [expr {$height + 2 * $ends}]]
set die   [$block getDieArea]
source [file join $::env(PLATFORM_DIR) openRoad make_tracks.tcl]

set inst [odb::dbInst_create $block $master u_slice]
$inst setOrigin $side $ends
$inst setOrient R0
$inst setPlacementStatus FIRM
set slice [$inst getBBox]
puts "handoff_route: $abstract, outline [um $width] x [um $height] um, placed at\
    ([um $side], [um $ends]) um on a [um [$die dx]] x [um [$die dy]] um die"

# ==================================================================
# Open tracks
# ==================================================================

# A track over the slice is open where no M7 shape of the abstract,
# obstruction or pin, comes within a wire's half width and the minimum
# spacing of its centre line.
set blockers {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
        lappend blockers [list [$box xMin] [$box xMax]]
    }
}
foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
                lappend blockers [list [$box xMin] [$box xMax]]
            }
        }
    }
}
if {![llength $blockers]} {
    give_up "$abstract has no $::env(MESH_LAYER) obstruction"
}

set clearance [expr {$wire / 2 + [$layer getSpacing]}]
set tracks    {}
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x - $wire / 2 >= [$slice xMin] && $x + $wire / 2 <= [$slice xMax]} {
        lappend tracks [expr {$x - [$slice xMin]}]
    }
}
set open     {}
set reserved {}
set index    0
foreach x $tracks {
    if {$index % $::env(MESH_TRACK_STRIDE) == 0} {
        lappend reserved $x
    }
    incr index
    set free 1
    foreach blocker $blockers {
        lassign $blocker left right
        if {$right > $x - $clearance && $left < $x + $clearance} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend open $x
    }
}
puts "handoff_route: [llength $open] of [llength $tracks] $::env(MESH_LAYER) tracks over the slice open,\
    [llength $reserved] reserved, one in $::env(MESH_TRACK_STRIDE) from x = [um [lindex $reserved 0]] um"

set closed {}
foreach x $reserved {
    if {$x ni $open} {
        lappend closed [um $x]
    }
}
if {[llength $closed]} {
    puts "handoff_route: [llength $closed] reserved tracks closed in the abstract, at x = [join [lrange $closed 0 4] {, }] um"
}

# ==================================================================
# Mesh nets
# ==================================================================

# One net on each reserved track, as the chip draws them, with a pin
# on the die's south and north edges at the track's x
set pin_length [expr {4 * $pitch}]

proc add_pin {net name x y} {
    global layer wire pin_length
    set port [odb::dbBTerm_create $net $name]
    $port setSigType SIGNAL
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $layer [expr {$x - $wire / 2}] $y [expr {$x + $wire / 2}] [expr {$y + $pin_length}]
    $pin setPlacementStatus FIRM
}

set centre {}
foreach x $reserved {
    set name mesh_[expr {$x / $pitch}]
    set net  [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    dict set centre $name [expr {[$slice xMin] + $x}]
    add_pin $net ${name}_south [dict get $centre $name] 0
    add_pin $net ${name}_north [dict get $centre $name] [expr {[$die yMax] - $pin_length}]
}

set missing {}
foreach x $open {
    if {$x ni $reserved} {
        lappend missing [um $x]
    }
}
puts "handoff_route: [llength [$block getNets]] nets made, [expr {[llength $open] - [llength $missing]}] of\
    [llength $open] open tracks with a net"

# ==================================================================
# Route
# ==================================================================

# The detailed router may use M7 alone. The global router refuses a
# range without a horizontal layer (GRT-0228), so it gets the layer
# above as well, which the abstract closes over the slice. It is let
# through with overflow, so that a net on a closed track reaches the
# detailed router and shows up in its violations.
set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
set_routing_layers -signal $::env(MESH_LAYER)-[$above getName]

set start [clock seconds]
if {[catch {global_route -allow_congestion -verbose} message]} {
    give_up "global route stopped: $message"
}
puts "handoff_route: global route in [expr {[clock seconds] - $start}] s"

# The router writes its report during the route as well, so one left
# from an earlier run must go first.
set report [file join $::env(ROUTE_OUT) route.drc]
file delete $report
set start [clock seconds]
if {[catch {detailed_route -bottom_routing_layer $::env(MESH_LAYER) -top_routing_layer $::env(MESH_LAYER) \
        -output_drc $report -verbose 1} message]} {
    give_up "detailed route stopped: $message"
}
puts "handoff_route: detailed route in [expr {[clock seconds] - $start}] s"
write_def [file join $::env(ROUTE_OUT) route_chip.def]

# ==================================================================
# Wiring
# ==================================================================

# Each net's wiring as {layer xmin ymin xmax ymax group} pieces, the
# boxes of one via in one group
proc wiring {net} {
    set pieces {}
    set shape [odb::new_dbShape]
    set items [odb::new_dbWireShapeItr]
    set wire  [$net getWire]
    set group 0
    if {$wire ne "NULL"} {
        $items begin $wire
        while {[$items next $shape]} {
            incr group
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    lappend pieces [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $group]
                }
            } else {
                lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $group]
            }
        }
    }
    return $pieces
}

# Whether the net's pins lie on one piece of joined metal. Pieces
# join where they overlap on one layer or belong to one via.
proc touches {piece others} {
    lassign $piece layer xmin ymin xmax ymax group
    foreach other $others {
        lassign $other on left bottom right top party
        if {($on eq $layer || $party eq $group) && $left <= $xmax && $right >= $xmin && $bottom <= $ymax && $top >= $ymin} {
            return 1
        }
    }
    return 0
}

proc joined {net pieces} {
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend pieces [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin$port]
            }
        }
    }
    set reached [lrange $pieces end end]
    set left    [lrange $pieces 0 end-1]
    set grown   1
    while {$grown} {
        set grown 0
        set rest  {}
        foreach piece $left {
            if {[touches $piece $reached]} {
                lappend reached $piece
                set grown 1
            } else {
                lappend rest $piece
            }
        }
        set left $rest
    }
    foreach piece $left {
        if {[string match pin* [lindex $piece end]]} {
            return 0
        }
    }
    return 1
}

# Over the slice a net may hold only M7 wire of the default width on
# its own track's centre line, which must cover the slice's height.
set routed   0
set straight 0
set unrouted {}
set strayed  {}
foreach net [$block getNets] {
    set x      [dict get $centre [$net getName]]
    set pieces [wiring $net]
    if {[llength $pieces] && [joined $net $pieces]} {
        incr routed
    } else {
        lappend unrouted [$net getName]
    }

    set spans {}
    set fault ""
    foreach piece $pieces {
        lassign $piece on xmin ymin xmax ymax
        if {$xmax <= [$slice xMin] || $xmin >= [$slice xMax] || $ymax <= [$slice yMin] || $ymin >= [$slice yMax]} {
            continue
        }
        if {$on ne $layer} {
            set fault "[$on getName] over the slice"
            break
        }
        if {$xmin != $x - $wire / 2 || $xmax != $x + $wire / 2} {
            set fault "$::env(MESH_LAYER) from x = [um [expr {$xmin - [$slice xMin]}]] to\
                [um [expr {$xmax - [$slice xMin]}]] um"
            break
        }
        lappend spans [list [expr {max($ymin, [$slice yMin])}] [expr {min($ymax, [$slice yMax])}]]
    }
    if {$fault eq ""} {
        set reach [$slice yMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span bottom top
            if {$bottom > $reach} break
            set reach [expr {max($reach, $top)}]
        }
        if {$reach < [$slice yMax]} {
            set fault "its track is covered only to y = [um [expr {$reach - [$slice yMin]}]] um"
        }
    }
    if {$fault eq ""} {
        incr straight
    } else {
        lappend strayed "[$net getName] at x = [um [expr {$x - [$slice xMin]}]] um: $fault"
    }
}
puts "handoff_route: $routed of [llength [$block getNets]] nets routed"
puts "handoff_route: $straight nets cross the slice straight on their own track, [llength $strayed] leave it"
foreach line [lrange $strayed 0 9] {
    puts "handoff_route:   $line"
}

# ==================================================================
# Violations
# ==================================================================

# The detailed router's report of what is left: one entry a violation,
# each with its sources and box. A line of any other form fails.
if {![file exists $report]} {
    give_up "the detailed router wrote no violation report"
}
set file [open $report]
set violations 0
set unread {}
while {[gets $file line] >= 0} {
    if {[regexp {^violation type: } $line]} {
        incr violations
    } elseif {![regexp {^\s*$|^\s+srcs: |^\s+bbox = } $line]} {
        lappend unread $line
    }
}
close $file
if {[llength $unread]} {
    give_up "[llength $unread] lines of [file tail $report] not understood, the first: [lindex $unread 0]"
}
puts "handoff_route: $violations violations in the detailed router's report"

# ==================================================================
# Verdict
# ==================================================================

set faults {}
if {[llength $missing]} {
    lappend faults "[llength $missing] open tracks without a net, at x = [join [lrange $missing 0 4] {, }] um"
}
if {[llength $unrouted]} {
    lappend faults "[llength $unrouted] nets not routed ([join [lrange $unrouted 0 4] {, }])"
}
if {[llength $strayed]} {
    lappend faults "[llength $strayed] nets leave their track over the slice"
}
if {$violations} {
    lappend faults "$violations router violations"
}
if {[llength $faults]} {
    give_up [join $faults {; }]
}
puts "handoff_route: PASS, $abstract"
exit 0
