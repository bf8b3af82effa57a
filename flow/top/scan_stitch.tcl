# ------------------------------------------------------------------
# scan_stitch.tcl  Top scan chains by location, scan_en tree
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc liberty_kind {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
        return other
    }
    if {[$cell is_buffer]} {
        return buffer
    }
    if {[$cell is_inverter]} {
        return inverter
    }
    return other
}

# The port that a clock pin hangs from, through buffers, inverters and
# clock gates
proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[liberty_kind $inst] ne "other"} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# ==================================================================
# Scan flops by clock
# ==================================================================

set chains_of [setting SCAN_CHAINS]
set flops_of {}
foreach clock [dict keys $chains_of] {
    dict set flops_of $clock {}
}
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    if {![string match SDFH* [$master getName]]} {
        lappend faults "[$inst getName] ([$master getName]) is no rising-edge scan flop"
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops_of $clock]} {
        lappend faults "[$inst getName] is clocked from '$clock', which has no chain"
        continue
    }
    dict lappend flops_of $clock $inst
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "scan stitch: [llength $faults] flops cannot join a chain"
}

# ==================================================================
# Synchronizers
# ==================================================================

# A synchronizer's first stage must feed its second stage alone. It
# therefore stands right before its own second stage in the chain, so
# it never ends a chain and its QN reaches no other flop's SI. The
# second stage is the flop whose D the first stage's QN reaches
# through the reset gate.
proc next_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    set found {}
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                    continue
                }
                set out [output_of $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
        set nets $next
    }
    return [lsort -unique $found]
}

set second_of {}
foreach pattern [setting SYNC_FIRST_STAGES] {
    set matched 0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        set second [next_stage $inst]
        if {[llength $second] != 1} {
            error "scan stitch: synchronizer stage [$inst getName] feeds [llength $second] flops"
        }
        dict set second_of $inst [lindex $second 0]
        incr matched
    }
    if {!$matched} {
        error "scan stitch: no synchronizer stage matches $pattern"
    }
}

# ==================================================================
# Chain order
# ==================================================================

# The flops of a clock are cut into bands of equal count from south to
# north, one a chain. A chain crosses its band in lanes, east and back
# west, so that the order follows the placement.
set lane_height [expr {round([setting SCAN_LANE_HEIGHT] * $units)}]

proc lanes_of {flops lane_height} {
    set keyed [lmap inst $flops { list $inst {*}[centre $inst] }]
    set keyed [lsort -integer -index 2 $keyed]
    set bottom [lindex $keyed 0 2]
    set top    [lindex $keyed end 2]
    set lanes  [expr {max(2, 2 * int(round(($top - $bottom) / (2.0 * $lane_height))))}]
    set step   [expr {max(1, $top - $bottom + 1) / double($lanes)}]
    set ordered {}
    foreach entry $keyed {
        lassign $entry inst x y
        set lane [expr {min($lanes - 1, int(($y - $bottom) / $step))}]
        lappend ordered [list $inst $lane [expr {$lane % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]
    lmap entry $ordered { lindex $entry 0 }
}

set order {}
dict for {clock chains} $chains_of {
    set flops [dict get $flops_of $clock]
    set firsts [lmap inst $flops { expr {[dict exists $second_of $inst] ? $inst : [continue]} }]
    set rest [lmap inst $flops { expr {[dict exists $second_of $inst] ? [continue] : $inst} }]
    set by_height [lsort -integer -index 1 [lmap inst $rest { list $inst [lindex [centre $inst] 1] }]]
    set share [expr {int(ceil(double([llength $by_height]) / [llength $chains]))}]
    set index 0
    foreach chain $chains {
        set band [lmap entry [lrange $by_height [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
            lindex $entry 0
        }]
        set sequence {}
        foreach inst [lanes_of $band $lane_height] {
            foreach first $firsts {
                if {[dict get $second_of $first] eq $inst} { lappend sequence $first }
            }
            lappend sequence $inst
        }
        dict set order $chain $sequence
        incr index
    }
}

set placed 0
dict for {chain sequence} $order {
    incr placed [llength $sequence]
}
set total 0
dict for {clock flops} $flops_of {
    incr total [llength $flops]
}
if {$placed != $total} {
    error "scan stitch: $placed of $total flops are in a chain"
}

# ==================================================================
# Stitching
# ==================================================================

proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# The RTL ties each top chain's scan output low through a buffer. The
# port keeps its net, and the buffer goes. The tie cell goes only once
# nothing else reads it, since it also feeds other pins.
proc release_constant {net} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[string match TIE* $cell]} {
        if {[llength [$net getITerms]] > 1} {
            error "scan stitch: [$net getName] shares its tie cell with other pins"
        }
        odb::dbInst_destroy $inst
        return
    }
    if {[liberty_kind $inst] ne "buffer"} {
        error "scan stitch: [$net getName] is driven by [$inst getName] ($cell), not by a constant"
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    set readers [lmap iterm [$input getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    if {![llength $readers] && ![llength [$input getBTerms]]} {
        release_constant $input
        odb::dbNet_destroy $input
    }
}

set output_buffer [$db findMaster [setting SCAN_OUTPUT_BUFFER]]
dict for {chain sequence} $order {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $sequence {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set out_net [port_net $block "scan_out\[$chain\]"]
    release_constant $out_net
    set last [lindex $sequence end]
    set buffer [odb::dbInst_create $block $output_buffer "scan_out_buffer_$chain"]
    $buffer setLocation {*}[centre $last]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [output_of $buffer] connect $out_net
    puts "scan stitch: chain $chain holds [llength $sequence] flops"
}

# ==================================================================
# scan_en tree
# ==================================================================

# The loads of scan_en are the flops' SE, the clock gates' SE and the
# banks' scan_en pins. Placement's buffers and inverter pairs on the
# net are taken out, and a tree of its own is built: groups of at most
# SCAN_ENABLE_FANOUT loads split at the median of the longer side, a
# buffer at the centre of each group, and the buffers grouped alike up
# to the port.
proc enable_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set kind [liberty_kind $inst]
        if {[[$inst getMaster] isBlock] || $kind eq "other"} {
            if {$inverted} {
                error "scan stitch: [$inst getName] reads [setting SCAN_ENABLE] inverted"
            }
            lappend loads $iterm
            continue
        }
        set out [output_of $inst]
        set below [$out getNet]
        lappend loads {*}[enable_loads $below [expr {$inverted ^ ($kind eq "inverter")}]]
        $iterm disconnect
        $out disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $below
    }
    return $loads
}

proc iterm_place {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    centre $inst
}

proc split_groups {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]
}

set enable_net [port_net $block [setting SCAN_ENABLE]]
set loads [enable_loads $enable_net]
set points [lmap iterm $loads { list $iterm {*}[iterm_place $iterm] }]
set fanout [setting SCAN_ENABLE_FANOUT]
set enable_buffer [$db findMaster [setting SCAN_ENABLE_BUFFER]]
set level 0
set count 0
while {[llength $points] > $fanout} {
    set parents {}
    foreach group [split_groups $points $fanout] {
        set xs [lmap point $group { lindex $point 1 }]
        set ys [lmap point $group { lindex $point 2 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer [odb::dbInst_create $block $enable_buffer "scan_en_buffer_${level}_$count"]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$count"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [output_of $buffer] connect $net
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
save_stage 6_2_scan_stitch
write_figures 6_2_scan_stitch
