# ------------------------------------------------------------------
# flat_timing.tcl  Slice timed flat with the banks' own netlists
# ------------------------------------------------------------------

# FLAT_STEP parasitics writes the netlist and the parasitics of one
# level's layout (FLAT_LAYOUT) into FLAT_OUT, extracted from the wires
# where the layout is routed and estimated from the placement where it
# is not. FLAT_STEP time then times the slice in mode FLAT_MODE with
# the four banks' netlists and parasitics under the top's, at both
# corners, reading them from FLAT_IN (by default FLAT_OUT). Only
# extracted parasitics on both levels can give PASS. Estimates end in
# ESTIMATE, with a non-zero status.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "flat_timing: FAIL, $text"
    exit 1
}

set step [setting FLAT_STEP]
set out  [setting FLAT_OUT]
file mkdir $out

# ==================================================================
# Parasitics of one level
# ==================================================================

if {$step eq "parasitics"} {
    set layout [setting FLAT_LAYOUT]
    set level  [setting FLAT_LEVEL]
    if {![file exists $layout]} {
        give_up "no layout $layout"
    }
    read_lef [setting TECH_LEF]
    foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
        read_lef $lef
    }
    foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
        read_liberty $lib
    }
    if {[file extension $layout] eq ".odb"} {
        read_db $layout
    } else {
        read_def $layout
    }
    set block [ord::get_db_block]

    # Routed when every signal net with two pins or more has wires
    set nets 0
    set wired 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        incr nets
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
    set routed [expr {$nets > 0 && $wired == $nets}]

    # A built tree leaves few registers on the clock port's own net
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        give_up "[file tail $layout] has no clk port"
    }
    set direct 0
    foreach iterm [[$port getNet] getITerms] {
        if {[$iterm isClocked]} {
            incr direct
        }
    }
    set tree [expr {$direct < 16}]

    if {$routed} {
        extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
        write_spef $out/$level.spef
    } else {
        source [file join [setting PLATFORM_DIR] setRC.tcl]
        estimate_parasitics -placement -spef_file $out/$level.spef
    }
    write_verilog $out/$level.v
    set channel [open $out/$level.info w]
    puts $channel "routed $routed"
    puts $channel "tree $tree"
    puts $channel "layout $layout"
    close $channel
    puts [format "flat_timing: %s %s, %d of %d nets wired, %s" $level [file tail $layout] $wired $nets \
        [expr {$tree ? "clock tree built" : "no clock tree"}]]
    exit 0
}

if {$step ne "time"} {
    give_up "FLAT_STEP is $step, not parasitics or time"
}

# ==================================================================
# Flat design
# ==================================================================

set mode [setting FLAT_MODE]
set bank_cell [setting BANK_CELL]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

set in $out
if {[info exists ::env(FLAT_IN)] && $::env(FLAT_IN) ne ""} {
    set in $::env(FLAT_IN)
}
set info {}
foreach level {bank top} {
    foreach file [list $in/$level.v $in/$level.spef $in/$level.info] {
        if {![file exists $file]} {
            give_up "no $file; the parasitics step did not run"
        }
    }
    set channel [open $in/$level.info]
    foreach line [split [string trim [read $channel]] \n] {
        if {![regexp {^(routed|tree|layout) (.+)$} $line -> key value]} {
            give_up "cannot read '$line' in $in/$level.info"
        }
        dict set info $level $key $value
    }
    close $channel
}
set extracted [expr {[dict get $info bank routed] && [dict get $info top routed]}]
set trees     [expr {[dict get $info bank tree] && [dict get $info top tree]}]

# The banks' timing views are left out, so that each bank links to its
# netlist.
define_corners slow fast
foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
    read_liberty -corner slow $lib
}
foreach lib [concat [setting FAST_LIBS] [setting MACRO_LIBS]] {
    read_liberty -corner fast $lib
}
read_verilog $in/bank.v
read_verilog $in/top.v
link_design [setting DESIGN]

set found [lmap inst [get_cells *] { expr {[get_property $inst ref_name] eq $bank_cell ? [get_full_name $inst] : [continue]} }]
if {[lsort $found] ne $banks} {
    give_up "the slice holds [llength $found] $bank_cell ([join $found {, }]), not $banks"
}

# ==================================================================
# Parasitics
# ==================================================================

read_spef $in/top.spef
foreach bank $banks {
    read_spef -path $bank $in/bank.spef
}
# A driver without parasitics counts only where its net has a load;
# tie cells and unused outputs do not.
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
puts "[llength $unannotated] loaded nets without parasitics"
if {$extracted && [llength $unannotated]} {
    puts [join [lrange $unannotated 0 9] \n]
    give_up "[llength $unannotated] loaded nets have no parasitics"
}

# ==================================================================
# Constraints
# ==================================================================

# Read after the parasitics, so that the port budgets count from the
# register nearest the mean arrival with the wires in. The timer prices
# the outputs' loads, which the constraints set, only once the
# parasitics are read again.
set ::env(SIGNOFF_MODE) $mode
if {$trees} {
    set ::clock_tree_built 1
}
read_sdc [setting LEVEL_SDC]
if {$trees} {
    set_propagated_clock [all_clocks]
}
read_spef $in/top.spef
foreach bank $banks {
    read_spef -path $bank $in/bank.spef
}

# ==================================================================
# Clock arrival
# ==================================================================

# The mean, spread and range of the clk arrival, midway between early
# and late as the port budgets count it, at the banks' registers, the
# top's registers and the top's port registers (those that an
# interface port reaches or is reached from). Figures for the plan;
# they judge nothing.
set interface {lreq_* levict_* lrsp_* rreq_* revict_* rrsp_* snp_*}
set interface_ports [get_ports -quiet -filter "direction == input || direction == output" $interface]
if {!$trees || ![llength $interface_ports]} {
    puts "$mode   arrival not reported: [expr {$trees ? "the design has no interface ports" : "no clock tree"}]"
} else {
    if {[info commands ::clock_arrival::sinks] eq ""} {
        source [file join [setting SDC_HELPER_DIR] sdc.tcl]
    }
    set port_registers {}
    foreach cell [get_fanout -from [get_ports -filter "direction == input" $interface] -endpoints_only -only_cells] {
        dict set port_registers [get_full_name $cell] 1
    }
    foreach pin [get_fanin -to [get_ports -filter "direction == output" $interface] -startpoints_only] {
        set name [get_full_name $pin]
        if {[string first / $name] > 0} {
            dict set port_registers [string range $name 0 [string last / $name]-1] 1
        }
    }
    set arrivals {}
    dict for {corner pins} [::clock_arrival::sinks clk] {
        dict for {pin time} $pins {
            set name [get_full_name $pin]
            set cell [string range $name 0 [string last / $name]-1]
            if {[lsearch -exact $banks [lindex [split $cell /] 0]] >= 0} {
                dict lappend arrivals $corner,banks $time
            } else {
                dict lappend arrivals $corner,top $time
                if {[dict exists $port_registers $cell]} {
                    dict lappend arrivals $corner,ports $time
                }
            }
        }
    }
    foreach corner {slow fast} {
        foreach {group label} {banks "banks' registers" top "top's registers" ports "top's port registers"} {
            if {![dict exists $arrivals $corner,$group]} {
                give_up "no clk arrivals at the $label at $corner"
            }
            set times [dict get $arrivals $corner,$group]
            set count [llength $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
            set square 0.0
            foreach time $times {
                set square [expr {$square + ($time - $mean) ** 2}]
            }
            puts [format "%-6s arrival %-4s %-21s %5d  mean %7.1f ps  sd %5.1f ps  from %7.1f to %7.1f ps" $mode $corner \
                $label $count $mean [expr {sqrt($square / $count)}] [tcl::mathfunc::min {*}$times] \
                [tcl::mathfunc::max {*}$times]]
        }
        puts [format "%-6s arrival %-4s mean over all registers %7.1f ps" $mode $corner [mean_clock_arrival clk $corner]]
    }
}

# ==================================================================
# Slack
# ==================================================================

# Worst slack of the paths that report_checks finds with ARGUMENTS,
# or "" where there are none
proc worst {delay corner arguments} {
    with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner {*}$arguments -format end -group_path_count 1
    }
    set slack ""
    foreach line [split $text \n] {
        if {[regexp {^\S+(\s+\(\S+\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> cell value]} {
            if {$slack eq "" || $value < $slack} {
                set slack $value
            }
        }
    }
    return $slack
}

set report $out/$mode.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $report
report_checks -path_delay min -corner slow -group_path_count 10 -format full_clock_expanded >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded >> $report

# The verdict takes paths between registers, across the boundary or
# not. Port budgets count from the mean clock arrival at the top's
# port registers, which the flat view mixes with the banks' deeper
# registers, so port paths are shown but judged by each level's own
# sign-off.
set registers [all_registers]
set boundary  [get_pins -of_objects [get_cells $banks]]
set failed {}
set short {}
foreach {check delay corner} {"setup slow" max slow "hold slow" min slow "hold fast" min fast} {
    set inside [worst $delay $corner [list -from $registers -to $registers]]
    set across [worst $delay $corner [list -through $boundary]]
    set all    [worst $delay $corner {}]
    puts [format "%-6s %-11s registers %9s ps  across the banks' pins %9s ps  all paths %9s ps" \
        $mode $check $inside $across $all]
    if {$inside eq "" || $all eq ""} {
        give_up "$mode has no $check path between registers"
    }
    if {$inside < 0} {
        lappend failed $check
    }

    # The specification's targets: setup at SS between registers, and
    # hold at FF on every path, the input ports' included
    if {$check eq "setup slow" && $inside < [setting FLAT_SETUP_TARGET_PS]} {
        lappend short "setup slow between registers $inside ps"
    }
    if {$check eq "hold fast" && $all < [setting FLAT_HOLD_TARGET_PS]} {
        lappend short "hold fast on all paths $all ps"
    }
}
if {[llength $short]} {
    puts "flat_timing: $mode below the target: [join $short {, }] (targets [setting FLAT_SETUP_TARGET_PS] and\
        [setting FLAT_HOLD_TARGET_PS] ps)"
}

set kind [expr {$extracted ? "extracted" : "estimated"}]
if {[llength $failed]} {
    puts "flat_timing: FAIL, $mode misses [join $failed {, }] between registers on $kind parasitics"
    exit 1
}
if {[llength $short]} {
    puts "flat_timing: FAIL, $mode is below the target on $kind parasitics"
    exit 1
}
if {!$extracted || !$trees} {
    set clocks [expr {$trees ? "" : " with ideal clocks"}]
    puts "flat_timing: ESTIMATE, $mode meets setup and hold between registers on placement parasitics$clocks,\
        not a sign-off figure"
    exit 1
}
puts "flat_timing: PASS, $mode meets the setup target at SS and the hold target at FF on extracted parasitics"
exit 0
