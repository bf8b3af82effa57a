# ------------------------------------------------------------------
# spare_check.tcl  Spare islands of one level's layout
# ------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare_check: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc optional {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

proc give_up {text} {
    puts "spare_check: FAIL, $text"
    exit 1
}

set layout       [setting SPARE_LAYOUT]
set mix          [setting SPARE_MIX]
set reach        [setting SPARE_REACH_LIMIT]
set tie_cell     [setting SPARE_TIE]
set share_min    [setting SPARE_SHARE_MIN]
set share_max    [setting SPARE_SHARE_MAX]
set scan_clock   [setting SCAN_CLOCK]
set scan_enable  [setting SCAN_ENABLE]
set ring_clock   [optional RING_CLOCK]
set map          [optional SPARE_MAP]
set bad_case     [optional SPARE_BAD]
if {![file exists $layout]} {
    give_up "no layout $layout"
}
if {$map ne "" && ![file exists $map]} {
    give_up "no map of used spares $map"
}
if {[llength $mix] % 2} {
    give_up "SPARE_MIX does not come in pairs of cell and count"
}

# ==================================================================
# Design
# ==================================================================

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
foreach lib [setting SLOW_LIBS] {
    read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$layout holds no design"
}
set units [expr {double([$block getDbUnitsPerMicron])}]

set faults {}
proc fault {group text} {
    lappend ::faults [list $group $text]
}

# ==================================================================
# Connectivity
# ==================================================================

proc passes_through {inst} {
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {$cell eq "NULL"} {
        return 0
    }
    expr {[$cell is_buffer] || [$cell is_inverter]}
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Pins and output ports that a net reaches, behind buffers and
# inverters
proc readers {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found "port:[$bterm getName]"
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set inst [$iterm getInst]
        if {![passes_through $inst]} {
            lappend found $iterm
            continue
        }
        foreach output [signal_pins $inst out] {
            if {[$output getNet] ne "NULL"} {
                lappend found {*}[readers [$output getNet]]
            }
        }
    }
    return $found
}

# What drives a net, back through buffers and inverters: an input
# port (port:NAME), a pin, or nothing
proc source_of {net} {
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] in {INPUT INOUT}} {
                return "port:[$bterm getName]"
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "" || ![passes_through [$driver getInst]]} {
            return $driver
        }
        set inputs [signal_pins [$driver getInst] in]
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
}

proc describe {source} {
    if {$source eq ""} {
        return "nothing"
    }
    if {[string match port:* $source]} {
        return "port [string range $source 5 end]"
    }
    return [pin_name $source]
}

# A chain goes on at a flop's SI, a block's scan_in pin or a scan_out
# port
proc on_chain {reader} {
    if {[string match port:* $reader]} {
        return [regexp {^port:scan_out\[\d+\]$} $reader]
    }
    set inst [$reader getInst]
    set pin  [[$reader getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return [regexp {^scan_in\[\d+\]$} $pin]
    }
    expr {[[$inst getMaster] isSequential] && $pin eq "SI"}
}

proc chain_source {source} {
    if {$source eq ""} {
        return 0
    }
    if {[string match port:* $source]} {
        return [regexp {^port:scan_in\[\d+\]$} $source]
    }
    set inst [$source getInst]
    if {[[$inst getMaster] isBlock]} {
        return [regexp {^scan_out\[\d+\]$} [[$source getMTerm] getName]]
    }
    [$inst getMaster] isSequential
}

# ==================================================================
# Bad cases
# ==================================================================

# The database is changed in memory and never written, so the layout
# on disk stays as the flow left it. The flow holds spares and tie nets
# from repair, so each is released before it is changed.
proc first_logic_net {block} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"
            || [[$inst getMaster] isSequential] || [passes_through $inst]} {
            continue
        }
        foreach output [signal_pins $inst out] {
            set net [$output getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} {
                return [list $net [lindex [signal_pins $inst in] 0]]
            }
        }
    }
    give_up "bad case: no logic net found"
}

if {$bad_case ne ""} {
    lassign $bad_case bad_kind bad_target
    switch -- $bad_kind {
        tie {
            set inst [$block findInst $bad_target]
            if {$inst eq "NULL"} {
                give_up "bad case: no instance $bad_target"
            }
            lassign [first_logic_net $block] net
            set pin [lindex [signal_pins $inst in] 0]
            $inst setDoNotTouch 0
            [$pin getNet] setDoNotTouch 0
            $pin disconnect
            $pin connect $net
            puts "bad case: [pin_name $pin] moved to [$net getName]"
        }
        load {
            set inst [$block findInst $bad_target]
            if {$inst eq "NULL"} {
                give_up "bad case: no instance $bad_target"
            }
            lassign [first_logic_net $block] net load
            if {$load eq ""} {
                give_up "bad case: no logic input to load $bad_target with"
            }
            set output [lindex [signal_pins $inst out] 0]
            set net [odb::dbNet_create $block spare_check_load]
            $inst setDoNotTouch 0
            $output disconnect
            $output connect $net
            $load disconnect
            $load connect $net
            puts "bad case: [pin_name $output] drives [pin_name $load]"
        }
        island {
            set deleted 0
            foreach inst [$block getInsts] {
                if {[string match "spare_${bad_target}_*" [$inst getName]]} {
                    $inst setDoNotTouch 0
                    foreach iterm [$inst getITerms] {
                        if {[$iterm getNet] ne "NULL"} {
                            [$iterm getNet] setDoNotTouch 0
                        }
                    }
                    odb::dbInst_destroy $inst
                    incr deleted
                }
            }
            if {!$deleted} {
                give_up "bad case: island $bad_target has no cells"
            }
            puts "bad case: $deleted cells of island $bad_target deleted"
        }
        default {
            give_up "SPARE_BAD is '$bad_case', not tie, load or island with a target"
        }
    }
}

# ==================================================================
# Spares and logic
# ==================================================================

set expected {}
foreach {cell count} $mix {
    dict set expected [regsub {_ASAP7_75t_R$} $cell ""] [list $cell $count]
}

set islands {}
set logic {}
set spare_count 0
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [$inst getMaster]
    if {![string match spare_* $name]} {
        if {![$master isBlock] && [$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
            lappend logic $inst
        }
        continue
    }
    incr spare_count
    if {![regexp {^spare_(\d\d)_(\w+)_(\d+)$} $name -> island kind index]} {
        fault name "$name is not named spare_ISLAND_KIND_INDEX"
        continue
    }
    dict lappend islands $island $inst
    if {$kind eq "tie"} {
        set cell $tie_cell
    } elseif {[dict exists $expected $kind]} {
        set cell [lindex [dict get $expected $kind] 0]
    } else {
        continue
    }
    # Spare flops stay free for the tree builder, so repair may size
    # them. Any drive of the scan flop serves.
    set have [$master getName]
    if {[$master isSequential]} {
        set have [regsub {x\d+_} $have "x_"]
        set cell [regsub {x\d+_} $cell "x_"]
    }
    if {$have ne $cell} {
        fault cell "$name is [$master getName], not $cell"
    }
}
if {![dict size $islands]} {
    give_up "[file tail $layout] holds no spare islands"
}
set islands [dict create {*}[lsort -stride 2 -index 0 $islands]]

# Used spares of the metal-only ECO
set used {}
if {$map ne ""} {
    set handle [open $map]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        set name [lindex [regexp -inline {\S+} $line] 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fault map "$name is in the map but not in the layout"
        } elseif {![regexp {^spare_\d\d_\w+_\d+$} $name]} {
            fault map "$name is in the map but is not a spare"
        } else {
            dict set used $name 1
        }
    }
    close $handle
}

# ==================================================================
# Islands
# ==================================================================

# Tie nets by the island of the tie cell that drives them
set tie_nets {}
dict for {island cells} $islands {
    foreach inst $cells {
        if {![string match spare_${island}_tie_* [$inst getName]]} {
            continue
        }
        foreach output [signal_pins $inst out] {
            if {[$output getNet] ne "NULL"} {
                dict set tie_nets [[$output getNet] getName] [list $island [$inst getName]]
            }
        }
    }
}

puts [format "%-6s %9s %9s %6s %5s %5s" island "x um" "y um" cells used left]
set centres {}
set last [scan [lindex [dict keys $islands] end] %d]
for {set number 0} {$number <= $last} {incr number} {
    set island [format %02d $number]
    if {![dict exists $islands $island]} {
        fault mix "island $island has no cells, and islands run to [format %02d $last]"
        continue
    }
    set cells [dict get $islands $island]

    set sx 0.0
    set sy 0.0
    set kinds {}
    set used_here 0
    foreach inst $cells {
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        regexp {^spare_\d\d_(\w+)_\d+$} [$inst getName] -> kind
        dict incr kinds $kind
        if {[dict exists $used [$inst getName]]} {
            incr used_here
        }
    }
    set cx [expr {$sx / [llength $cells]}]
    set cy [expr {$sy / [llength $cells]}]
    dict set centres $island [list $cx $cy]
    puts [format "%-6s %9.1f %9.1f %6d %5d %5d" $island [expr {$cx / $units}] [expr {$cy / $units}] \
        [llength $cells] $used_here [expr {[llength $cells] - $used_here}]]

    dict for {kind entry} $expected {
        set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
        if {$count != [lindex $entry 1]} {
            fault mix "island $island has $count $kind, the mix has [lindex $entry 1]"
        }
    }
    dict for {kind count} $kinds {
        if {$kind ne "tie" && ![dict exists $expected $kind]} {
            fault mix "island $island has $count $kind, which the mix does not hold"
        }
    }
    if {![dict exists $kinds tie]} {
        fault mix "island $island has no tie cell"
    }
}

# ==================================================================
# Pins of each spare
# ==================================================================

set island_clocks {}
dict for {island cells} $islands {
    foreach inst $cells {
        set name [$inst getName]
        set free [expr {![dict exists $used $name]}]
        if {[string match spare_${island}_tie_* $name]} {
            continue
        }
        set master [$inst getMaster]

        if {![$master isSequential]} {
            if {$free} {
                foreach pin [signal_pins $inst in] {
                    set net [$pin getNet]
                    if {$net eq "NULL"} {
                        fault tie "input [pin_name $pin] is open"
                    } elseif {![dict exists $tie_nets [$net getName]] || [lindex [dict get $tie_nets [$net getName]] 0] ne $island} {
                        fault tie "input [pin_name $pin] is on [$net getName], not a tie net of island $island"
                    }
                }
                foreach pin [signal_pins $inst out] {
                    set net [$pin getNet]
                    if {$net eq "NULL"} {
                        continue
                    }
                    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                    if {$loads > 0} {
                        set first [lindex [lsearch -all -inline -not [$net getITerms] $pin] 0]
                        fault load "output [pin_name $pin] drives [expr {$loads == 1 ? "1 load" : "$loads loads"}] on [$net getName] ([expr {$first eq "" ? "a port" : [pin_name $first]}])"
                    }
                }
            }
            continue
        }

        # Spare flops
        foreach pin [signal_pins $inst in] {
            set pin_label [[$pin getMTerm] getName]
            set net [$pin getNet]
            if {$net eq "NULL"} {
                fault [expr {$pin_label eq "D" ? "tie" : "chain"}] "input [pin_name $pin] is open"
                continue
            }
            switch -- $pin_label {
                D {
                    if {$free && (![dict exists $tie_nets [$net getName]]
                                  || [lindex [dict get $tie_nets [$net getName]] 0] ne $island)} {
                        fault tie "input [pin_name $pin] is on [$net getName], not a tie net of island $island"
                    }
                }
                CLK {
                    set source [source_of $net]
                    if {[regexp {^port:(.+)$} $source -> port] && $port in [list $scan_clock $ring_clock]} {
                        dict lappend island_clocks $island $port
                    } else {
                        fault clock "[pin_name $pin] is driven by [describe $source], not the $scan_clock tree"
                    }
                }
                SE {
                    set source [source_of $net]
                    if {$source ne "port:$scan_enable"} {
                        fault enable "[pin_name $pin] is driven by [describe $source], not the $scan_enable tree"
                    }
                }
                SI {
                    set source [source_of $net]
                    if {$source ne "" && ![string match port:* $source] && [$source getInst] eq $inst} {
                        fault chain "[pin_name $pin] reads the flop's own output"
                    } elseif {![chain_source $source]} {
                        fault chain "[pin_name $pin] is driven by [describe $source], not a scan chain"
                    }
                }
                default {
                    fault chain "[pin_name $pin] is an input that the check does not know"
                }
            }
        }
        foreach pin [signal_pins $inst out] {
            set net [$pin getNet]
            if {$net eq "NULL"} {
                if {$free} {
                    fault chain "output [pin_name $pin] is open, so the flop is on no chain"
                }
                continue
            }
            set readers [readers $net]
            if {$free && ![llength $readers]} {
                fault chain "output [pin_name $pin] reaches no scan chain"
            }
            foreach reader $readers {
                if {[string match port:* $reader]} {
                    set label [describe $reader]
                } else {
                    set label [pin_name $reader]
                    if {[$reader getInst] eq $inst} {
                        fault chain "output [pin_name $pin] loops back to $label"
                        continue
                    }
                }
                if {$free && ![on_chain $reader]} {
                    fault load "output [pin_name $pin] drives $label, which is not on a scan chain"
                }
            }
        }
    }
}

# Every island's flops on one clock, and the ring clock on one island
# at the top
set ring_islands {}
dict for {island clocks} $island_clocks {
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] > 1} {
        fault clock "island $island has flops on [join $clocks { and }]"
    } elseif {$clocks eq $ring_clock} {
        lappend ring_islands $island
    }
}
if {$ring_clock ne "" && [llength $ring_islands] != 1} {
    fault clock "[llength $ring_islands] islands have $ring_clock flops, the level needs one"
}
set flop_count [llength [concat {*}[dict values $island_clocks]]]
set flop_clocks [lmap clock [lsort -unique [concat {*}[dict values $island_clocks]]] {
    format "%d on %s" [llength [lsearch -all [concat {*}[dict values $island_clocks]] $clock]] $clock
}]
set ring_text [expr {[llength $ring_islands] ? ", $ring_clock on island [join $ring_islands { and }]" : ""}]
puts "flops: $flop_count on a clock tree, [join $flop_clocks {, }]$ring_text"

# Tie nets feed only free spares of their island
dict for {net_name entry} $tie_nets {
    lassign $entry island tie
    if {[dict exists $used $tie]} {
        continue
    }
    foreach iterm [[$block findNet $net_name] getITerms] {
        set name [[$iterm getInst] getName]
        if {$name ne $tie && ![string match spare_${island}_* $name]} {
            fault tie "$net_name of $tie reaches [pin_name $iterm], which is no spare of island $island"
        }
    }
}

# ==================================================================
# Reach and share
# ==================================================================

set farthest 0.0
set farthest_cell ""
set far_cells 0
foreach inst $logic {
    lassign [centre $inst] x y
    set nearest ""
    set nearest_island ""
    dict for {island point} $centres {
        set distance [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1]) / $units}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_island $island
        }
    }
    if {$nearest > $reach} {
        incr far_cells
        fault reach [format "%s is %.1f um from island %s, the nearest" [$inst getName] $nearest $nearest_island]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_cell [format "%s, %.1f um from island %s" [$inst getName] $nearest $nearest_island]
    }
}
puts [format "farthest logic cell: %s (reach %s um)" $farthest_cell $reach]

set share [expr {100.0 * $spare_count / ([llength $logic] + $spare_count)}]
puts [format "share: %d of %d logic cells are spares, %.2f%% (%s to %s%%)" \
    $spare_count [expr {[llength $logic] + $spare_count}] $share $share_min $share_max]
if {$share < $share_min || $share > $share_max} {
    fault share [format "spares are %.2f%% of the logic, outside %s to %s%%" $share $share_min $share_max]
}

# ==================================================================
# Verdict
# ==================================================================

# At most ten lines of each group, then their number
set cap 10
set groups {}
foreach entry $faults {
    lassign $entry group text
    dict incr groups $group
    if {[dict get $groups $group] <= $cap} {
        puts "FAIL $group: $text"
    }
}
dict for {group count} $groups {
    if {$count > $cap} {
        puts "FAIL $group: [expr {$count - $cap}] more"
    }
}

set summary [format "%d islands, %d spares (%d used), share %.2f%%, farthest logic cell %.1f um" \
    [dict size $islands] $spare_count [dict size $used] $share $farthest]
if {[llength $faults]} {
    set counts [lmap {group count} $groups { string cat "$count $group" }]
    puts "spare_check: FAIL, $summary, faults: [join $counts {, }]"
    exit 1
}
puts "spare_check: PASS, $summary"
exit 0
