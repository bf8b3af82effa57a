# ------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location, scan_en tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]

set db    [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The port behind a clock pin, through buffers, inverters and gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# ==================================================================
# Scan flops
# ==================================================================

set clock [setting SCAN_CLOCK]
set flops {}
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {[string match ICG* $name]} {
        continue
    }
    if {![string match SDFH* $name]} {
        lappend faults "[$inst getName] ($name) is no rising-edge scan flop"
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source ne $clock} {
        lappend faults "[$inst getName] is clocked from '$source', not $clock"
        continue
    }
    lappend flops $inst
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "scan stitch: [llength $faults] flops cannot join a $clock chain"
}

# ==================================================================
# Chain order
# ==================================================================

# Each chain takes a band of the bank with an equal share of the
# flops, and runs through it in an even number of lanes, east and
# back west, so that it starts and ends near the pins on the west
# edge.
set chains [setting SCAN_CHAINS]
set units  [$block getDbUnitsPerMicron]
set lane_height [expr {8 * $units}]

set by_height [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[lreverse [centre $inst]] }]]
set per_chain [expr {int(ceil(double([llength $by_height]) / $chains))}]

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $by_height [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set bottom [lindex $band 0 1]
    set top    [lindex $band end 1]
    set lanes  [expr {max(2, 2 * int(round(($top - $bottom) / (2.0 * $lane_height))))}]
    set lane_step [expr {max(1, ($top - $bottom + 1)) / double($lanes)}]
    set keyed {}
    foreach entry $band {
        lassign $entry inst y x
        set lane [expr {min($lanes - 1, int(($y - $bottom) / $lane_step))}]
        set along [expr {$lane % 2 ? -$x : $x}]
        lappend keyed [list $inst $lane $along]
    }
    set sorted [lsort -integer -index 2 $keyed]
    lappend order [lmap entry [lsort -integer -index 1 $sorted] { lindex $entry 0 }]
}

# ==================================================================
# Stitching
# ==================================================================

# scan_in[i] feeds the first flop's SI, each QN the next SI, and the
# last QN drives scan_out[i] through a buffer in place of the tie
# cell of the RTL.
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The constant that the RTL drives onto a scan output: a tie cell,
# perhaps behind buffers that other ports share
proc remove_constant {inst} {
    set name [[$inst getMaster] getName]
    if {[string match TIE* $name]} {
        odb::dbInst_destroy $inst
        return
    }
    if {![string match BUF* $name]} {
        error "scan stitch: a scan output is driven by [$inst getName] ($name), not by a constant"
    }
    set input [[$inst findITerm A] getNet]
    set output [output_iterm $inst]
    $output disconnect
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    set readers [lmap iterm [$input getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {![llength $readers] && ![llength [$input getBTerms]]} {
        foreach iterm [$input getITerms] {
            remove_constant [$iterm getInst]
        }
        odb::dbNet_destroy $input
    }
}

set chain 0
foreach flops_of_chain $order {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops_of_chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set out_net [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            remove_constant [$iterm getInst]
        }
    }
    set last [lindex $flops_of_chain end]
    set buffer [odb::dbInst_create $block [$db findMaster [setting SCAN_ENABLE_BUFFER]] "scan_out_buffer_$chain"]
    $buffer setLocation {*}[centre $last]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [output_iterm $buffer] connect $out_net
    puts "scan stitch: chain $chain holds [llength $flops_of_chain] flops"
    incr chain
}

# ==================================================================
# scan_en tree
# ==================================================================

# Every load of scan_en (flops and clock gates) is taken off the
# buffers and inverter pairs that placement put in, then fed by a tree
# of its own: groups of at most 24 loads split at the median along the
# longer side, a buffer at the centre of each group, and the buffers
# grouped alike up to the port.
set enable_net [port_net $block [setting SCAN_ENABLE]]

proc tree_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
        set inverter [expr {$cell ne "NULL" && [$cell is_inverter]}]
        if {!$inverter && ($cell eq "NULL" || ![$cell is_buffer])} {
            if {$inverted} {
                error "scan stitch: [$inst getName] reads [setting SCAN_ENABLE] inverted"
            }
            lappend loads $iterm
            continue
        }
        set out [output_iterm $inst]
        set below [$out getNet]
        lappend loads {*}[tree_loads $below [expr {$inverted ^ $inverter}]]
        $iterm disconnect
        $out disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $below
    }
    return $loads
}

proc split_groups {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]
}

set loads [tree_loads $enable_net]
set points [lmap iterm $loads { list $iterm {*}[centre [$iterm getInst]] }]
set buffer_master [$db findMaster [setting SCAN_ENABLE_BUFFER]]
set level 0
set count 0
while {[llength $points] > 24} {
    set parents {}
    foreach group [split_groups $points 24] {
        set xs [lmap point $group { lindex $point 1 }]
        set ys [lmap point $group { lindex $point 2 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set name "scan_en_tree_${level}_$count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block $name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [output_iterm $buffer] connect $net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend parents [list [$buffer findITerm A] $x $y]
        incr count
    }
    set points $parents
    incr level
}
foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $enable_net
}
global_connect
puts "scan stitch: scan_en drives [llength $loads] loads through $count buffers in $level levels"

check_supplies scan_stitch
check_constraints scan_stitch
estimate_parasitics -placement
save_stage 6_scan_stitch
write_figures 6_scan_stitch
