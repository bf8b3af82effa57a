# ------------------------------------------------------------------
# handoff_lef.tcl  Slice abstract read and placed as a macro
# ------------------------------------------------------------------

# Reads CHECK_LEF after the technology LEF, as a chip would, and holds
# it to the slice's final DEF (CHECK_DEF): outline, every signal pin
# on an edge, supply pins at the bump sites, every layer closed up to
# M9 but for the reserved M7 tracks, which must be open and the only
# open ones. The abstract is then placed in a scratch design and its
# supply pins joined. Exits 1 on the first fault.

proc give_up {text} {
    puts "handoff_lef: FAIL, $text"
    exit 1
}

foreach name {CHECK_LEF CHECK_DEF TECH_LEF DESIGN MESH_LAYER MESH_TRACK_STRIDE BUMP_PITCH BUMP_PAD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
foreach name {CHECK_LEF CHECK_DEF} {
    if {![file exists $::env($name)]} {
        give_up "no $::env($name)"
    }
}

# ==================================================================
# Reading
# ==================================================================

read_lef $::env(TECH_LEF)
if {[catch {read_lef $::env(CHECK_LEF)} message]} {
    give_up "[file tail $::env(CHECK_LEF)] does not read: $message"
}
set db     [ord::get_db]
set tech   [$db getTech]
set units  [$tech getDbUnitsPerMicron]
set master [$db findMaster $::env(DESIGN)]
if {$master eq "NULL"} {
    give_up "[file tail $::env(CHECK_LEF)] holds no macro $::env(DESIGN)"
}
if {![$master isBlock]} {
    give_up "$::env(DESIGN) is not CLASS BLOCK"
}

set file [open $::env(CHECK_DEF)]
set def  [read $file]
close $file
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $def -> width height]} {
    give_up "no DIEAREA from the origin in [file tail $::env(CHECK_DEF)]"
}
if {![regexp {\nPINS (\d+) ;} $def -> def_pins]} {
    give_up "no PINS section in [file tail $::env(CHECK_DEF)]"
}
set layer [$tech findLayer $::env(MESH_LAYER)]
if {![regexp "TRACKS X (\\d+) DO (\\d+) STEP (\\d+) LAYER $::env(MESH_LAYER) ;" $def -> first count step]} {
    give_up "no $::env(MESH_LAYER) tracks in [file tail $::env(CHECK_DEF)]"
}
unset def

if {[$master getWidth] != $width || [$master getHeight] != $height} {
    give_up "the abstract is [$master getWidth] x [$master getHeight], the die $width x $height"
}
puts [format "handoff_lef: outline %.3f x %.3f um, as the final DEF" \
    [expr {double($width) / $units}] [expr {double($height) / $units}]]

# ==================================================================
# Signal pins
# ==================================================================

# Each pin touches an edge on a layer that runs across that edge.
set signals 0
set sides {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr signals
    set boxes 0
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            incr boxes
            set name [[$box getTechLayer] getName]
            set direction [[$box getTechLayer] getDirection]
            if {[$box yMin] == 0} {
                set side south
            } elseif {[$box yMax] == $height} {
                set side north
            } elseif {[$box xMin] == 0} {
                set side west
            } elseif {[$box xMax] == $width} {
                set side east
            } else {
                give_up "pin [$term getName] on $name lies inside the outline"
            }
            set across [expr {$side in {south north} ? "VERTICAL" : "HORIZONTAL"}]
            if {$direction ne $across} {
                give_up "pin [$term getName] on the $side edge is on $name, which runs $direction"
            }
            dict incr sides "$side $name"
        }
    }
    if {!$boxes} {
        give_up "pin [$term getName] has no shape"
    }
}
if {$signals != $def_pins - 2} {
    give_up "$signals signal pins in the abstract, [expr {$def_pins - 2}] in the DEF"
}
foreach key [lsort [dict keys $sides]] {
    puts [format "handoff_lef: %-6s %-3s %4d pins" {*}$key [dict get $sides $key]]
}

# ==================================================================
# Supply pins
# ==================================================================

# One port a bump, with the nets alternating, on the bump pitch
# centred on the die
set pitch    [expr {round($::env(BUMP_PITCH) * $units)}]
set pad      [expr {round($::env(BUMP_PAD) * $units)}]
set columns  [expr {($width - $pad) / $pitch + 1}]
set rows     [expr {($height - $pad) / $pitch + 1}]
set sites    {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {round($width / 2.0 + ($column - ($columns - 1) / 2.0) * $pitch)}]
        set y [expr {round($height / 2.0 + ($row - ($rows - 1) / 2.0) * $pitch)}]
        dict set sites "$x $y" [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    }
}
set found {}
foreach {name kind} {VDD POWER VSS GROUND} {
    set term [$master findMTerm $name]
    if {$term eq "NULL" || [$term getSigType] ne $kind} {
        give_up "no $kind pin $name"
    }
    foreach pin [$term getMPins] {
        set box [$pin getBBox]
        set site ""
        dict for {centre net} $sites {
            lassign $centre x y
            if {abs([$box xCenter] - $x) <= $pad / 2 && abs([$box yCenter] - $y) <= $pad / 2} {
                set site $centre
            }
        }
        if {$site eq "" || [dict get $sites $site] ne $name} {
            give_up "a $name port at ([$box xCenter], [$box yCenter]) is not on a $name bump site"
        }
        foreach shape [$pin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M9"} {
                give_up "a $name port has a shape on [[$shape getTechLayer] getName]"
            }
        }
        dict lappend found $site $name
    }
}
if {[dict size $found] != [dict size $sites]} {
    give_up "[dict size $found] of the [dict size $sites] bump sites have a supply port"
}
puts "handoff_lef: [dict size $found] supply ports on M9, one at each bump site of the ${columns} x $rows array"

# ==================================================================
# Obstructions
# ==================================================================

# Every routing layer is closed over the whole outline, except the
# mesh layer, whose obstructions must leave exactly the reserved
# tracks open: a track is open where no obstruction comes within a
# wire's half width and the minimum spacing of its centre line.
set strips {}
set closed {}
foreach box [$master getObstructions] {
    set obstruction [$box getTechLayer]
    if {[$obstruction getType] ne "ROUTING"} continue
    if {$obstruction eq $layer} {
        if {[$box getDesignRuleWidth] > [$layer getWidth]} {
            give_up "an $::env(MESH_LAYER) obstruction has a design rule width of [$box getDesignRuleWidth]"
        }
        lappend strips [list [$box xMin] [$box xMax]]
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend closed [$obstruction getName]
    }
}
foreach routing [$tech getLayers] {
    if {[$routing getType] ne "ROUTING" || $routing eq $layer || [$routing getName] eq "Pad"} continue
    if {[$routing getName] ni $closed} {
        give_up "[$routing getName] is not closed over the outline"
    }
}

set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set open {}
set wrong {}
for {set index 0} {$index < $count} {incr index} {
    set x [expr {$first + $index * $step}]
    set free 1
    foreach strip $strips {
        lassign $strip left right
        if {$right > $x - $clearance && $left < $x + $clearance} {
            set free 0
            break
        }
    }
    if {$free} {
        lappend open $index
    }
    if {$free != ($index % $::env(MESH_TRACK_STRIDE) == 0)} {
        lappend wrong [format %.3f [expr {double($x) / $units}]]
    }
}
if {[llength $wrong]} {
    give_up "[llength $wrong] $::env(MESH_LAYER) tracks open or closed against the reservation, at x =\
        [join [lrange $wrong 0 4] {, }] um"
}
puts [format "handoff_lef: %d of %d %s tracks open, one in %d from x = %.3f um; %s closed" \
    [llength $open] $count $::env(MESH_LAYER) $::env(MESH_TRACK_STRIDE) [expr {double($first) / $units}] \
    [join [lsort -dictionary $closed] " "]]

# ==================================================================
# Scratch design
# ==================================================================

# The slice placed as a fixed macro on a die twice its size, with its
# supply pins joined to chip nets
set chip  [odb::dbChip_create $db]
set block [odb::dbBlock_create $chip handoff_chip]
$block setDieArea [odb::new_Rect 0 0 [expr {2 * $width}] [expr {2 * $height}]]
set inst  [odb::dbInst_create $block $master u_slice]
$inst setOrigin [expr {$width / 2}] [expr {$height / 2}]
$inst setOrient R0
$inst setPlacementStatus FIRM
foreach {name kind} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $kind
    add_global_connection -net $name -pin_pattern "^$name\$" -[string tolower $kind]
}
global_connect
foreach name {VDD VSS} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        give_up "the placed slice's $name pin joins no net"
    }
}
set box [$inst getBBox]
if {[$box dx] != $width || [$box dy] != $height} {
    give_up "the placed slice measures [$box dx] x [$box dy]"
}
puts [format "handoff_lef: placed as u_slice at (%.3f, %.3f) um in a scratch design, VDD and VSS joined" \
    [expr {$width / 2.0 / $units}] [expr {$height / 2.0 / $units}]]
puts "handoff_lef: PASS, [file tail $::env(CHECK_LEF)]"
exit 0
