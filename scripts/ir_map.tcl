# ------------------------------------------------------------------
# ir_map.tcl  Static drop of one level at 1.25 times peak power
# ------------------------------------------------------------------

# Reads IR_LAYOUT and gives every instance 1.25 times its power in the
# peak workload: IR_POWER is the table of the sign-off power check
# (instance, cell, internal, switching, leakage and total watts), the
# SRAMs add the estimates of IR_LIMITS, and at the top each bank adds
# the bank's own total (IR_BLOCK_POWER). Each supply net is fed at its
# pins: the bank's grid pins, or the top's bumps. The voltage of every
# instance pin goes to IR_OUT/LEVEL_NET.csv for the maps.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ir_map: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "ir_map: FAIL, $text"
    exit 1
}

set scale 1.25

set level  [setting IR_LEVEL]
set layout [setting IR_LAYOUT]
set table  [setting IR_POWER]
set out    [setting IR_OUT]
set supply [setting IR_SUPPLY_V]
foreach file [list $layout $table [setting IR_LIMITS]] {
    if {![file exists $file]} {
        give_up "no $file"
    }
}
file mkdir $out

# ==================================================================
# Layout
# ==================================================================

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The ASAP7 LEF states no resistance. These sheet (ohm a square) and
# cut (ohm a cut) figures are the ones that sign-off judges the grid
# with, the layers above M7 taken as M7.
set resistances {
    M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401  Pad 0.401
    V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3    V9 6.3
}
foreach {name ohms} $resistances {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        give_up "the technology has no layer $name"
    }
    $layer setResistance $ohms
}

# ==================================================================
# Power
# ==================================================================

set power {}
set handle [open $table]
set lines [split [string trim [read $handle]] \n]
close $handle
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    give_up "$table does not start with the power check's header"
}
set number 1
foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] || [lindex $fields 5] < 0} {
        give_up "cannot read line $number of $table: '$line'"
    }
    dict set power [lindex $fields 0] [lindex $fields 5]
}

# SRAM estimates at full rate, in mW, from the level's limits
set macro_mw {}
set handle [open [setting IR_LIMITS]]
set section ""
foreach line [split [read $handle] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {[regexp {^\[(.+)\]$} $line -> section] || $line eq "" || $section ne "power.macro_mw"} {
        continue
    }
    if {![regexp {^(\w+)\s*=\s*([0-9.eE+-]+)$} $line -> name milliwatts]} {
        give_up "cannot read '$line' under power.macro_mw in [setting IR_LIMITS]"
    }
    dict set macro_mw $name $milliwatts
}
close $handle

# The estimates stand for 900 MHz; a faster grade scales them by its
# clock rate.
set macro_rate [setting IR_MACRO_RATE]
dict for {name milliwatts} $macro_mw {
    dict set macro_mw $name [expr {$macro_rate * $milliwatts}]
}

set block_watts 0.0
if {[info exists ::env(IR_BLOCK_POWER)] && $::env(IR_BLOCK_POWER) ne ""} {
    if {![file exists $::env(IR_BLOCK_POWER)]} {
        give_up "no $::env(IR_BLOCK_POWER); the bank was not solved"
    }
    set handle [open $::env(IR_BLOCK_POWER)]
    if {![regexp {power_w\s+([0-9.eE+-]+)} [read $handle] -> block_watts]} {
        give_up "no power_w in $::env(IR_BLOCK_POWER)"
    }
    close $handle
}

set total 0.0
set missing {}
set used {}
set blocks {}
foreach inst [$block getInsts] {
    set name   [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    set watts  0.0
    if {[dict exists $power $name]} {
        set watts [dict get $power $name]
        dict set used $name 1
    } elseif {![$inst isPhysicalOnly] && ![$master isBlock]
              && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        lappend missing $name
        continue
    }
    if {[dict exists $macro_mw [$master getName]]} {
        set watts [expr {$watts + [dict get $macro_mw [$master getName]] / 1000.0}]
    } elseif {[$master isBlock]} {
        if {$block_watts <= 0} {
            give_up "[$inst getName] is a [$master getName], and IR_BLOCK_POWER gives no power for it"
        }
        set watts [expr {$watts + $block_watts}]
        lappend blocks $inst
    }
    set watts [expr {$scale * $watts}]
    set total [expr {$total + $watts}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
}
if {[llength $missing]} {
    puts [join [lrange $missing 0 9] \n]
    give_up "[llength $missing] instances of [file tail $layout] are not in $table"
}
set unused [expr {[dict size $power] - [dict size $used]}]
if {$unused} {
    give_up "$unused instances of $table are not in [file tail $layout]"
}
puts [format "ir_map: %s draws %.2f mW at %.2f times the workload, SRAM estimates times %.3f" \
    $level [expr {1000 * $total}] $scale $macro_rate]

# ==================================================================
# Drop
# ==================================================================

set summary [open $out/$level.summary w]
puts $summary "power_w [expr {$total / $scale}]"
foreach net {VDD VSS} voltage [list $supply 0] {
    set port [$block findBTerm $net]
    if {$port eq "NULL" || ![llength [$port getBPins]]} {
        give_up "$net has no pins to feed it"
    }
    puts $summary "pins $net [llength [$port getBPins]]"
    set_pdnsim_net_voltage -net $net -voltage $voltage
    with_output_to_variable text {
        analyze_power_grid -net $net -voltage_file $out/${level}_$net.csv
    }
    puts $text
    if {![regexp {Worstcase IR drop:\s*([-0-9.eE+]+)} $text -> drop]} {
        give_up "no drop reported for $net"
    }
    puts $summary "drop $net $drop"
}

# Where each bank instance stands, for the maps
foreach inst $blocks {
    set box [$inst getBBox]
    set units [$block getDbUnitsPerMicron]
    puts $summary [format "instance %s %s %.4f %.4f %.4f %.4f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
puts $summary [format "die %.4f %.4f" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}]]
close $summary
puts "ir_map: $level solved"
exit 0
