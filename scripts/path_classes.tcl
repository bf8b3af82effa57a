# ------------------------------------------------------------------
# path_classes.tcl  Failing endpoints of one level by path class
# ------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "path_classes: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "path_classes: FAIL, $text"
    exit 1
}

set level [setting CLASS_LEVEL]
set mode  [setting CLASS_MODE]
set in    [setting CLASS_IN]
set out   [setting CLASS_OUT]
set hold_target [setting CLASS_HOLD_TARGET_PS]
if {$level ni {bank top flat}} {
    give_up "CLASS_LEVEL is $level, not bank, top or flat"
}

# ==================================================================
# Design
# ==================================================================

set netlists [dict create bank {bank} top {top} flat {bank top}]
foreach name [dict get $netlists $level] {
    foreach file [list $in/$name.v $in/$name.spef] {
        if {![file exists $file]} {
            give_up "no $file"
        }
    }
}

set bank_cell [setting BANK_CELL]
set slow_libs [concat [setting SLOW_LIBS] [setting MACRO_LIBS]]
set fast_libs [concat [setting FAST_LIBS] [setting MACRO_LIBS]]
if {$level eq "top"} {
    lappend slow_libs [setting BANK_SLOW_LIB]
    lappend fast_libs [setting BANK_FAST_LIB]
}
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
foreach name [dict get $netlists $level] {
    read_verilog $in/$name.v
}
link_design [expr {$level eq "bank" ? $bank_cell : [setting DESIGN]}]

set banks [lsort [lmap inst [get_cells *] {
    expr {[get_property $inst ref_name] eq $bank_cell ? [get_full_name $inst] : [continue]}
}]]

# Parasitics come before the constraints, which set the port budgets
# at the mean clock arrival that they give.
if {$level eq "bank"} {
    read_spef $in/bank.spef
} else {
    read_spef $in/top.spef
}
if {$level eq "flat"} {
    foreach bank $banks {
        read_spef -path $bank $in/bank.spef
    }
}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting LEVEL_SDC]
set_propagated_clock [all_clocks]

# Tie cells and open outputs have no parasitics and count for nothing
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name] || [string match {*/[HL]} $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [$pin net] eq "NULL"} {
        continue
    }
    if {[llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    give_up "[llength $unannotated] loaded nets have no parasitics, at [join [lrange $unannotated 0 4] {, }]"
}

# ==================================================================
# Classes
# ==================================================================

# Rules are tried in the order below and the first that matches takes
# the endpoint. Port and boundary rules come first, so that a path
# that leaves its level is never counted as the logic of either side.
# Names are matched within their level, after the bank instance's
# prefix in the flat slice.
set labels {
    a            "SRAM read to compare, ECC, way select"
    b            "Replacement macro"
    c            "Write-back and update"
    d            "Other bank register to register"
    e            "Queue macros"
    f            "Arbiter with aging"
    g            "Crossbar"
    h            "Merges and response steering"
    i            "Other top logic"
    j            "Bank to top across the pins"
    k            "Top to bank across the pins"
    l.local      "Local inputs to registers"
    l.remote     "Remote inputs to registers"
    l.ring       "Ring inputs to registers"
    l.test       "Test inputs to registers"
    l.reset      "Reset inputs to registers"
    m.local      "Registers to local outputs"
    m.remote     "Registers to remote outputs"
    m.ring       "Registers to ring outputs"
    m.test       "Registers to test outputs"
    unclassified "No rule"
}

set bank_logic  {^(u_(input|issue|read|decide|response_local|response_remote|victim|init|inject)\.|bank_id_q|bank_rst_n|spare_[0-9]+_)}
set bank_update {^u_decide\.decided_(entries|recent|recent_write|set|macro_write)(\[|\$)}
set arbiter     {^u_xbar\.((staged|wait_left|aged|credits|credit_return)\[|g_output\[[0-9]+\]\.u_arbiter\.)}
set crossbar    {^u_xbar\.}
set merges      {^u_(local|remote|snoop)_merge\.}
set top_logic   {^(g_queue\[[0-9]+\]\.u_queue\.|u_regs\.|u_ring_node\.|u_core_reset/|u_ring_reset/|spare_[0-9]+_)}

proc port_group {name} {
    switch -regexp -- $name {
        {^(rst_n|ring_rst_n)$}                        { return reset }
        {^(scan_in|scan_out)\[|^(scan_en|test_mode)$} { return test }
        {^(lreq|levict|lrsp)_}                        { return local }
        {^(rreq|revict|rrsp|snp)_}                    { return remote }
        {^ring_}                                      { return ring }
    }
    return ""
}

# {side name cell} of a path's start or end pin: side is port, bank or
# top, name the port or instance within its level, cell the master
proc place_of {pin} {
    if {[$pin is_top_level_port]} {
        return [list port [get_full_name $pin] ""]
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {$::level eq "bank"} {
        return [list bank $name $cell]
    }
    foreach bank $::banks {
        if {[string first $bank/ $name] == 0} {
            return [list bank [string range $name [string length $bank/] end] $cell]
        }
    }
    if {$cell eq $::bank_cell} {
        return [list pins $name $cell]
    }
    return [list top $name $cell]
}

proc class_of {start end} {
    lassign [place_of $start] from from_name from_cell
    lassign [place_of $end]   to   to_name   to_cell

    # Ports: at the bank alone they are the boundary
    if {$from eq "port"} {
        if {$::level eq "bank"} {
            return k
        }
        set group [port_group $from_name]
        return [expr {$group eq "" ? "unclassified" : "l.$group"}]
    }
    if {$to eq "port"} {
        if {$::level eq "bank"} {
            return j
        }
        set group [port_group $to_name]
        return [expr {$group in {local remote ring test} ? "m.$group" : "unclassified"}]
    }

    # Banks' pins: a timing view's pin at the top alone, a change of
    # side in the flat slice
    if {$from eq "pins" || ($from eq "bank" && $to eq "top")} {
        return j
    }
    if {$to eq "pins" || ($from eq "top" && $to eq "bank")} {
        return k
    }

    if {$from eq "bank" && $to eq "bank"} {
        if {$from_cell eq "fakeram_256x128"} {
            return a
        }
        if {"fakeram7_256x32" in [list $from_cell $to_cell]} {
            return b
        }
        if {$to_cell eq "fakeram_256x128" || [regexp $::bank_update $to_name]} {
            return c
        }
        if {[regexp $::bank_logic $from_name] && [regexp $::bank_logic $to_name]} {
            return d
        }
        return unclassified
    }

    if {"fakeregfile_64x64" in [list $from_cell $to_cell]} {
        return e
    }
    foreach {rule class} [list $::arbiter f $::crossbar g $::merges h] {
        if {[regexp $rule $from_name] || [regexp $rule $to_name]} {
            return $class
        }
    }
    if {[regexp $::top_logic $from_name] && [regexp $::top_logic $to_name]} {
        return i
    }
    return unclassified
}

# ==================================================================
# Composition of one path
# ==================================================================

# The path is read from the timer's full report, one pin a line, with
# each driver's fanout. Drivers carry five figures (fanout, load, slew,
# delay, arrival) and loads three, so a driver's delay is a cell's and
# a load's the wire's into it. Every line must be known, and the parts
# must add up to the arrival, or the script stops.
proc vt_of {cell} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $cell -> vt]} {
        return $vt
    }
    if {[string match fake* $cell]} {
        return M
    }
    if {$cell eq $::bank_cell} {
        return B
    }
    return ?
}

set capture_lines {
    "clock uncertainty" "clock reconvergence pessimism" "library setup time" "library hold time"
    "data required time" "data arrival time" "output external delay" max_delay min_delay
    "clock gating setup time" "clock gating hold time" "time borrowed from endpoint"
}

proc composition {delay corner start end} {
    set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
    with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -from $from -to $end -format full \
            -fields {fanout capacitance slew input_pins nets} -digits 2 -no_line_splits
    }
    set figures [dict create launch "" capture "" crpr 0.0 external 0.0 cells 0.0 wires 0.0 stages 0 \
        macro "" vts {} fanout 0 origin "" arrival "" slack ""]
    set part launch
    set number {-?[0-9]+\.[0-9]+}
    foreach line [split $text \n] {
        set line [string trimright $line]

        # Headings and the clock edges
        if {$line eq "" || [regexp {^-+$} $line]
            || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene): } $line]
            || [regexp {^Fanout +Cap +Slew +Delay +Time +Description$} $line]
            || [regexp {^\s+\((rising|falling|input|output|positive|negative|clock|internal)[^)]*\)$} $line]
            || [regexp "^\\s+$number\\s+$number\\s+clock \\S+ \\((rise|fall) edge\\)$" $line]} {
            continue
        }

        # Clock latency of the launch and of the capture
        if {[regexp "^\\s+($number)\\s+$number\\s+clock (network delay \\((propagated|ideal)\\)|source latency)$" $line -> value]} {
            set key [expr {$part eq "launch" ? "launch" : "capture"}]
            set sum [dict get $figures $key]
            dict set figures $key [expr {($sum eq "" ? 0.0 : $sum) + $value}]
            continue
        }

        if {$part eq "launch"} {
            if {[regexp "^\\s+($number)\\s+($number)\\s+(\\^|v) input external delay$" $line -> value time]} {
                if {[dict get $figures origin] eq ""} {
                    dict set figures origin [expr {$time - $value}]
                }
                dict set figures external [expr {[dict get $figures external] + $value}]
            } elseif {[regexp {^\s+\S+ \(net\)$} $line]} {
                continue
            } elseif {[regexp "^\\s+($number)\\s+data arrival time$" $line -> value]} {
                dict set figures arrival $value
                set part capture
            } elseif {[regexp {^\s+((?:-?[0-9.]+\s+)+)(\^|v)\s+(\S+)\s+\((\S+)\)$} $line -> values edge pin cell]} {
                set values [regexp -all -inline {\S+} $values]
                set value [lindex $values end-1]
                if {[dict get $figures origin] eq ""} {
                    dict set figures origin [expr {[lindex $values end] - $value}]
                }
                if {[llength $values] == 3} {
                    dict set figures wires [expr {[dict get $figures wires] + $value}]
                } elseif {[llength $values] == 5} {
                    if {[lindex $values 0] > [dict get $figures fanout]} {
                        dict set figures fanout [lindex $values 0]
                    }
                    if {$cell eq "in"} {
                        dict set figures external [expr {[dict get $figures external] + $value}]
                    } else {
                        if {[dict get $figures stages] == 0 && [string match fake* $cell]} {
                            dict set figures macro $value
                        }
                        dict set figures cells [expr {[dict get $figures cells] + $value}]
                        dict incr figures stages
                        dict lappend figures vts [vt_of $cell]
                    }
                } else {
                    give_up "cannot read '$line' in the path to [get_full_name $end]"
                }
            } else {
                give_up "cannot read '$line' in the path to [get_full_name $end]"
            }
            continue
        }

        if {[regexp "^\\s+($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> value]} {
            dict set figures slack $value
        } elseif {[regexp "^\\s+($number)\\s+$number\\s+clock reconvergence pessimism$" $line -> value]} {
            dict set figures crpr $value
        } elseif {![regexp "^\\s+(?:$number\\s+)?$number\\s+(.+)$" $line -> what]
                  || !([regexp {^(\^|v) \S+( \(\S+\))?$} $what] || $what in $::capture_lines)} {
            give_up "cannot read '$line' in the path to [get_full_name $end]"
        }
    }
    if {[dict get $figures arrival] eq "" || [dict get $figures slack] eq ""} {
        give_up "no path from [get_full_name $from] to [get_full_name $end] at $corner"
    }
    set sum [expr {[dict get $figures origin] + [dict get $figures external] + [dict get $figures cells] \
        + [dict get $figures wires]}]
    if {abs($sum - [dict get $figures arrival]) > 0.01 * ([dict get $figures stages] * 2 + 4)} {
        give_up [format "the parts of the path to %s add up to %.2f ps, not its arrival %.2f ps" \
            [get_full_name $end] $sum [dict get $figures arrival]]
    }
    return $figures
}

# ==================================================================
# Endpoints
# ==================================================================

# Every constrained endpoint once, at its worst path: for each class
# {ends below total worst start end}, where below and total count the
# endpoints under LIMIT, and for each interface port group and way its
# worst slack
proc collect {delay corner limit} {
    # An endpoint in two path groups keeps its worse path
    set worst_ends {}
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 10000000 \
                          -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set end [get_property $path_end endpoint]
        set end_name [get_full_name $end]
        if {![dict exists $worst_ends $end_name] || $slack < [lindex [dict get $worst_ends $end_name] 0]} {
            dict set worst_ends $end_name [list $slack [get_property $path_end startpoint] $end]
        }
    }

    set classes {}
    set ports {}
    foreach {end_name figures} $worst_ends {
        lassign $figures slack start end
        set class [class_of $start $end]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0 0.0 $slack $start $end]
        }
        lassign [dict get $classes $class] ends below total worst worst_start worst_end
        incr ends
        if {$slack < $limit} {
            incr below
            set total [expr {$total + $slack}]
        }
        if {$slack < $worst} {
            lassign [list $slack $start $end] worst worst_start worst_end
        }
        dict set classes $class [list $ends $below $total $worst $worst_start $worst_end]

        if {[string match {[lm].*} $class]} {
            set port [expr {[string index $class 0] eq "l" ? $start : $end}]
            set interface [lindex [split $class .] 1]
            if {$interface ni {reset test}} {
                regexp {^([a-z]+)} [get_full_name $port] -> interface
            }
            set key [list $interface [expr {[string index $class 0] eq "l" ? "in" : "out"}]]
            if {![dict exists $ports $key] || $slack < [dict get $ports $key]} {
                dict set ports $key $slack
            }
        }
    }
    return [list $classes $ports]
}

# ==================================================================
# Report
# ==================================================================

set channel [open $out w]
proc say {text} {
    puts $text
    puts $::channel $text
}

set period [get_property [get_clocks clk] period]
say [format "level %s, mode %s, clk period %.1f ps, netlists and parasitics from %s" $level $mode $period $in]
set unclassified {}
set interfaces {}
foreach {check delay corner limit} [list setup max slow 0 hold min fast $hold_target] {
    lassign [collect $delay $corner $limit] found ports
    if {![dict size $found]} {
        give_up "$mode has no $check path at $corner"
    }
    set worst ""
    set below 0
    set total 0.0
    dict for {class figures} $found {
        incr below [lindex $figures 1]
        set total [expr {$total + [lindex $figures 2]}]
        if {$worst eq "" || [lindex $figures 3] < $worst} {
            set worst [lindex $figures 3]
        }
    }
    dict for {key slack} $ports {
        dict set interfaces $key $check $slack
    }

    say ""
    say [format "%s at %s: worst %.2f ps, %d endpoints below %s ps, total %.1f ps" \
        $check [expr {$corner eq "slow" ? "SS" : "FF"}] $worst $below $limit $total]
    say [format "%-13s %-33s %6s %6s %9s %9s %8s %8s %8s %6s %6s %8s %8s  %s" class name ends below "worst ps" \
        "macro ps" "cells ps" "wires ps" "ext ps" stages fanout "skew ps" "crpr ps" "cells by Vt"]
    foreach {class label} $labels {
        if {![dict exists $found $class]} {
            continue
        }
        lassign [dict get $found $class] ends below total worst start end
        set parts [composition $delay $corner $start $end]
        if {abs([dict get $parts slack] - $worst) > 0.05} {
            give_up [format "the path to %s reads %.2f ps, not the %.2f ps that the search found" \
                [get_full_name $end] [dict get $parts slack] $worst]
        }
        set skew -
        if {[dict get $parts capture] ne "" && [dict get $parts launch] ne ""} {
            set skew [format %.2f [expr {[dict get $parts capture] - [dict get $parts launch]}]]
        }
        set macro -
        if {[dict get $parts macro] ne ""} {
            set macro [format %.2f [dict get $parts macro]]
        }
        set vts [dict get $parts vts]
        set mix [join [lmap vt {L R SL M B ?} {
            set n [llength [lsearch -all -exact $vts $vt]]
            expr {$n ? "$vt $n" : [continue]}
        }] ", "]
        say [format "%-13s %-33s %6d %6d %9.2f %9s %8.2f %8.2f %8.2f %6d %6d %8s %8.2f  %s" $class $label $ends \
            $below $worst $macro [dict get $parts cells] [dict get $parts wires] [dict get $parts external] \
            [dict get $parts stages] [dict get $parts fanout] $skew [dict get $parts crpr] $mix]
        say [format "%-13s from %s" "" [get_full_name $start]]
        say [format "%-13s to   %s" "" [get_full_name $end]]
        say [format "%-13s Vt   %s" "" [join $vts " "]]
        if {$class eq "unclassified"} {
            lappend unclassified "$ends $check"
        }
    }
}

if {[dict size $interfaces]} {
    say ""
    say [format "%-10s %-4s %12s %12s" interface way "setup SS ps" "hold FF ps"]
    foreach key [lsort [dict keys $interfaces]] {
        set figures [dict get $interfaces $key]
        set slacks {}
        foreach check {setup hold} {
            if {[dict exists $figures $check]} {
                lappend slacks [format %.2f [dict get $figures $check]]
            } else {
                lappend slacks -
            }
        }
        say [format "%-10s %-4s %12s %12s" {*}$key {*}$slacks]
    }
}
close $channel

if {[llength $unclassified]} {
    puts "path_classes: FAIL, [join $unclassified { and }] endpoints of $level $mode match no class rule"
    exit 1
}
puts "path_classes: written $out"
exit 0
