# ------------------------------------------------------------------
# cell_classes.tcl  Final cells of one level by class
# ------------------------------------------------------------------

# The class comes from the name that the flow's repair and clock tree
# steps give an instance, else from its master. Power is the sign-off
# power check's for each instance, at the peak workload.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "cell_classes: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "cell_classes: FAIL, $text"
    exit 1
}

set level  [setting CELL_LEVEL]
set layout [setting CELL_LAYOUT]
set table  [setting CELL_POWER]
set out    [setting CELL_OUT]
foreach file [list $layout $table] {
    if {![file exists $file]} {
        give_up "no $file"
    }
}

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$layout holds no design"
}

# ==================================================================
# Power of each instance
# ==================================================================

set handle [open $table]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    give_up "$table does not start with the power check's header"
}
set power {}
foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        give_up "cannot read '$line' in $table"
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
}

# ==================================================================
# Classes
# ==================================================================

# Name prefixes of the flow: port buffers, repair, clock tree and the
# scan enable trees that the scan stitch builds
set classes {
    logic     "Logic"
    registers "Registers without scan"
    scan      "Scan flops"
    gates     "Clock gates"
    clock     "Clock tree buffers"
    hold      "Hold buffers"
    ports     "Port buffers"
    repair    "Setup and slew repair buffers"
    enable    "Scan enable buffers"
    tie       "Tie cells"
    taps      "Taps and end caps"
    fill      "Fill"
    decaps    "Decaps"
    macros    "Macros"
}
set prefixes {
    hold               hold
    clkbuf             clock
    clkload            clock
    queue_clock_buffer clock
    input              ports
    output             ports
    scan_out_buffer    ports
    rebuffer           repair
    load_slew          repair
    wire               repair
    split              repair
    max_length         repair
    scan_en_tree       enable
    scan_en_buffer     enable
}

proc class_of {inst} {
    set master [$inst getMaster]
    set cell [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        return macros
    }
    if {$type eq "CORE_SPACER" || [string match FILLER* $cell]} {
        return fill
    }
    if {[string match DECAP* $cell]} {
        return decaps
    }
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $cell]} {
        return taps
    }
    if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match TIE* $cell]} {
        return tie
    }
    if {[string match ICG* $cell]} {
        return gates
    }
    foreach {prefix class} $::prefixes {
        if {[regexp "^${prefix}(_|\[0-9\])" [$inst getName]]} {
            return $class
        }
    }
    if {[string match SDF* $cell]} {
        return scan
    }
    if {[$master isSequential]} {
        return registers
    }
    return logic
}

set counts {}
set areas {}
set watts {}
set slvt {}
set missing {}
set used 0
foreach {class label} $classes {
    dict set counts $class 0
    dict set areas $class 0.0
    dict set watts $class 0.0
    dict set slvt $class 0
}
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set class [class_of $inst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        dict incr slvt $class
    }
    if {[dict exists $power $name]} {
        dict set watts $class [expr {[dict get $watts $class] + [dict get $power $name]}]
        incr used
    } elseif {$class ni {fill taps decaps}} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    puts [join [lrange $missing 0 9] \n]
    give_up "[llength $missing] instances of [file tail $layout] are not in $table"
}
if {$used != [dict size $power]} {
    give_up "[expr {[dict size $power] - $used}] instances of $table are not in [file tail $layout]"
}

# ==================================================================
# Table
# ==================================================================

# Placed cells are those that the sign-off counts: every standard cell
# but taps, fill and decaps.
set unplaced {taps fill decaps macros}
set placed 0
set placed_slvt 0
foreach {class label} $classes {
    if {$class ni $unplaced} {
        incr placed [dict get $counts $class]
        incr placed_slvt [dict get $slvt $class]
    }
}
if {$placed == 0 || [dict get $counts logic] == 0} {
    give_up "[file tail $layout] holds no placed logic"
}

set rule "[string repeat = 30] ======== ======== =========== ==========="
set text "$rule\n"
append text [format "%-30s %8s %8s %11s %11s\n" Class Cells Share "Area (um2)" "Power (mW)"]
append text "$rule\n"
set total_area 0.0
set total_watts 0.0
foreach {class label} $classes {
    set count [dict get $counts $class]
    if {$count == 0 && $class in {registers decaps fill macros}} {
        continue
    }
    if {$class eq "taps"} {
        append text [format "%-30s %8s %8s %11.1f %11.3f\n" "Placed cells" [regsub -all {(\d)(?=(\d{3})+$)} $placed {\1,}] \
            "100.0%" $total_area [expr {1000 * $total_watts}]]
    }
    set share [expr {$class in $unplaced ? "" : [format "%.1f%%" [expr {100.0 * $count / $placed}]]}]
    # A macro's own table entry leaves out the estimate that sign-off adds
    set milliwatts ""
    if {$class ne "macros"} {
        set milliwatts [format %.3f [expr {1000 * [dict get $watts $class]}]]
    }
    append text [format "%-30s %8s %8s %11.1f %11s\n" $label [regsub -all {(\d)(?=(\d{3})+$)} $count {\1,}] $share \
        [dict get $areas $class] $milliwatts]
    if {$class ni $unplaced} {
        set total_area [expr {$total_area + [dict get $areas $class]}]
        set total_watts [expr {$total_watts + [dict get $watts $class]}]
    }
}
append text "$rule\n"
append text [format "\nSLVT cells are %.1f%% of the logic cells (%d of %d) and %.1f%% of the placed cells (%d of %d).\n" \
    [expr {100.0 * [dict get $slvt logic] / [dict get $counts logic]}] [dict get $slvt logic] [dict get $counts logic] \
    [expr {100.0 * $placed_slvt / $placed}] $placed_slvt $placed]

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle $text
close $handle
puts -nonewline $text
puts "cell_classes: written, $placed placed cells of $level in [file tail $layout] to [file tail $out]"
exit 0
