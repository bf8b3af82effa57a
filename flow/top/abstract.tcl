# ------------------------------------------------------------------
# abstract.tcl  Slice abstract with the reserved M7 tracks open
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
read_db [setting INPUT]

# ==================================================================
# Obstruction strips
# ==================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# The abstract writer closes every layer in use over the whole die,
# M7 included. The M7 obstruction is redrawn below as strips between
# the reserved tracks, each track left open by one wire width and the
# minimum spacing on either side.
set layer     [$tech findLayer [setting MESH_LAYER]]
set stride    [setting MESH_TRACK_STRIDE]
set wire      [$layer getWidth]
set clearance [expr {$wire / 2 + [$layer getSpacing]}]
set reserved  {}
set index     0
foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$index % $stride == 0} {
        lappend reserved $x
    }
    incr index
}

set strips {}
set left [$die xMin]
foreach x $reserved {
    if {$x - $clearance > $left} {
        lappend strips [list $left [expr {$x - $clearance}]]
    }
    set left [expr {$x + $clearance}]
}
if {[$die xMax] > $left} {
    lappend strips [list $left [$die xMax]]
}

# Every M7 shape of the slice (wires, vias, straps, pins) must lie in
# a strip. A shape wider than the minimum must also keep the wide
# spacing from a wire on the open track, since the strips are drawn at
# the minimum width for the spacing rules.
proc strip_fault {strips xmin xmax} {
    global wire layer reserved
    set inside 0
    foreach strip $strips {
        lassign $strip left right
        if {$xmin >= $left && $xmax <= $right} {
            set inside 1
            break
        }
    }
    if {!$inside} {
        return "lies across an open track"
    }
    if {$xmax - $xmin <= $wire} {
        return ""
    }
    set needed [$layer getSpacing [expr {$xmax - $xmin}]]
    foreach x $reserved {
        set gap [expr {max($xmin - ($x + $wire / 2), ($x - $wire / 2) - $xmax)}]
        if {$gap < $needed} {
            return "is [expr {$xmax - $xmin}] wide and $gap from the open track at $x"
        }
    }
    return ""
}

# M7 extents in x of a via placed at X
proc via_extents {via x} {
    global layer
    set extents {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            lappend extents [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
        }
    }
    return $extents
}

proc judge {owner extents} {
    global strips faults shapes
    foreach extent $extents {
        incr shapes
        set fault [strip_fault $strips {*}$extent]
        if {$fault ne ""} {
            lappend faults "$owner: metal at x = [lindex $extent 0] $fault"
        }
    }
}

set faults {}
set shapes 0
set shape  [odb::new_dbShape]
set items  [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set routing [$net getWire]
    if {$routing ne "NULL"} {
        $items begin $routing
        while {[$items next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                judge [$net getName] [via_extents $via [lindex [$shape getViaXY] 0]]
            } elseif {[$shape getTechLayer] eq $layer} {
                judge [$net getName] [list [list [$shape xMin] [$shape xMax]]]
            }
        }
    }
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                judge [$net getName] [via_extents $via [lindex [$box getViaXY] 0]]
            } elseif {[$box getTechLayer] eq $layer} {
                judge [$net getName] [list [list [$box xMin] [$box xMax]]]
            }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                judge "pin [$port getName]" [list [list [$box xMin] [$box xMax]]]
            }
        }
    }
}

# The cells and the banks' abstracts end below M7, so they need no
# strips of their own.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer} { lappend faults "$name has [setting MESH_LAYER] obstructions" }
    }
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[$box getTechLayer] eq $layer} { lappend faults "$name has [setting MESH_LAYER] pin metal" }
            }
        }
    }
}
if {[llength $faults]} {
    puts [join [lrange [lsort -unique $faults] 0 19] \n]
    error "abstract: [llength $faults] [setting MESH_LAYER] shapes of the slice reach a reserved track"
}
puts "abstract: $shapes [setting MESH_LAYER] shapes inside [llength $strips] strips,\
    [llength $reserved] tracks open"

# ==================================================================
# Abstract
# ==================================================================

# Obstruction strips in place of the writer's whole-die M7 rectangle
set lef_path [setting VIEW_DIR]/[setting DESIGN].lef
write_abstract_lef -bloat_occupied_layers $lef_path
set file [open $lef_path]
set lef  [read $file]
close $file

set name    [$layer getName]
set rule    [format %.3f [expr {double($wire) / $units}]]
set bottom  [format %.3f [expr {double([$die yMin]) / $units}]]
set top     [format %.3f [expr {double([$die yMax]) / $units}]]
set drawn   "    LAYER $name DESIGNRULEWIDTH $rule ;\n"
foreach strip $strips {
    lassign $strip left right
    append drawn [format "     RECT  %.3f %s %.3f %s ;\n" [expr {double($left) / $units}] $bottom \
        [expr {double($right) / $units}] $top]
}
set pattern "\n    LAYER $name ;\n     RECT \[^\n\]*\n"
set obstruction [string first "\n  OBS\n" $lef]
if {$obstruction < 0 || [regexp -all -start $obstruction $pattern $lef] != 1} {
    error "abstract: the writer gave no single whole-die $name obstruction to redraw"
}
regsub -start $obstruction $pattern $lef "\n$drawn" lef
set file [open $lef_path w]
puts -nonewline $file $lef
close $file
