# ------------------------------------------------------------------
# handoff_timing.tcl  Timing views read as integration reads them
# ------------------------------------------------------------------

# The core period of the speed grade that the flow builds (WDIR_GRADE)
proc grade_period {} {
    switch -- $::env(WDIR_GRADE) {
        900m    { return 1111 }
        1g      { return 1000 }
        default { error "unknown grade $::env(WDIR_GRADE)" }
    }
}

# CHECK_STEP netlist reads a level's hand-off netlist (CHECK_NETLIST
# of DESIGN) with the Liberty of one corner (CHECK_LIBS), one mode's
# delivered constraints (CHECK_SDC) and the corner's SPEF (CHECK_SPEF).
# The constraints must read without the sign-off command's folder
# (CHECK_HIDDEN, which make covers) and without any file outside
# CHECK_FENCE, and must constrain every port, with the case analysis
# of the mode (CHECK_CASES, pairs of port and value). Every loaded net
# must be annotated, and the worst CHECK_DELAY path (max or min) must
# be found and met.
#
# CHECK_STEP view reads the slice's timing view (CHECK_LIB) as a cell
# in the chip stand-in (CHECK_WRAPPER), and every interface must show
# setup and hold at its inputs and clock-to-output at its outputs.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff_timing: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "handoff_timing: FAIL, $text"
    exit 1
}

proc read_checked {command path} {
    if {![file exists $path]} {
        give_up "no $path"
    }
    if {[catch {$command $path} message]} {
        give_up "[file tail $path] does not read: $message"
    }
}

# Worst slack of report_checks with ARGUMENTS, or "" without a path.
# OpenSTA runs the body inside its own procedure, so the command goes
# in whole.
proc worst {arguments} {
    with_output_to_variable text [list report_checks {*}$arguments -format end -group_path_count 1]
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

# ==================================================================
# Reading delivered constraints
# ==================================================================

# While the constraints are read, source, exec and load are refused,
# and open and every reader take only files inside CHECK_FENCE. A
# refusal counts even where the file catches its error.
set refusals {}
set fenced_commands {source exec load open include read_liberty read_verilog read_spef read_sdc \
    read_sdf read_saif read_vcd read_power_activities}

proc outside_fence {path} {
    set fence [file normalize [setting CHECK_FENCE]]
    expr {![string match $fence/* [file normalize $path]]}
}

proc refuse {text} {
    lappend ::refusals $text
    error "refused: $text"
}

proc raise_fence {} {
    foreach command $::fenced_commands {
        rename ::$command ::unfenced_$command
    }
    foreach command {source exec load} {
        proc ::$command {args} [string map [list @ $command] {refuse "@ $args"}]
    }
    proc ::open {path args} {
        if {[outside_fence $path]} {
            refuse "open $path"
        }
        ::unfenced_open $path {*}$args
    }
    foreach command [lrange $::fenced_commands 4 end] {
        proc ::$command {args} [string map [list @ $command] {
            if {[outside_fence [lindex $args end]]} {
                refuse "@ [lindex $args end]"
            }
            ::unfenced_@ {*}$args
        }]
    }
}

proc lower_fence {} {
    foreach command $::fenced_commands {
        rename ::$command {}
        rename ::unfenced_$command ::$command
    }
}

# What each port gets from the constraints, tallied as they are read:
# input or output delays by side, drivers, loads, clocks and case
# analysis values
set tallied_commands {create_clock set_case_analysis set_input_delay set_output_delay set_load set_driving_cell}
set port_constraints {}

proc tally {command arguments} {
    switch $command {
        create_clock      { set kinds clock }
        set_case_analysis { set kinds [list "case [lindex $arguments 0]"] }
        set_load          { set kinds load }
        set_driving_cell  { set kinds driver }
        default {
            set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
            set sides [lmap side {min max} { expr {"-$side" in $arguments ? $side : [continue]} }]
            if {![llength $sides]} {
                set sides {min max}
            }
            set kinds [lmap side $sides { string cat $direction " " $side }]
        }
    }
    foreach object [concat {*}[lindex $arguments end]] {
        if {[catch {get_full_name $object} name]} {
            set name $object
        }
        foreach kind $kinds {
            dict lappend ::port_constraints $name $kind
        }
    }
}

proc start_tally {} {
    foreach command $::tallied_commands {
        rename ::$command ::untallied_$command
        proc ::$command {args} [string map [list @ $command] {
            tally @ $args
            uplevel 1 [list ::untallied_@ {*}$args]
        }]
    }
}

proc stop_tally {} {
    foreach command $::tallied_commands {
        rename ::$command {}
        rename ::untallied_$command ::$command
    }
}

# Every input carries a driver and a delay at both sides, or a clock,
# and every output a load and a delay at both sides. Returns the
# faults, and prints the count.
proc port_faults {sdc cases} {
    set faults {}
    set clocks {}
    set complete [dict create input 0 output 0]
    set count [dict create input 0 output 0]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set have [expr {[dict exists $::port_constraints $name] ? [dict get $::port_constraints $name] : {}}]
        if {"clock" in $have} {
            set needed {clock driver}
            lappend clocks $name
        } elseif {$direction eq "input"} {
            set needed {driver {input min} {input max}}
        } else {
            set needed {load {output min} {output max}}
        }
        dict incr count $direction
        set missing [lmap kind $needed { expr {$kind in $have ? [continue] : $kind} }]
        if {[llength $missing]} {
            lappend faults "$name has no [join $missing {, no }]"
        } elseif {"clock" ni $have} {
            dict incr complete $direction
        }
    }
    foreach {name value} $cases {
        set have [expr {[dict exists $::port_constraints $name] ? [dict get $::port_constraints $name] : {}}]
        if {"case $value" ni $have} {
            lappend faults "$name is not held at $value"
        }
    }
    puts [format "handoff_timing: %s: %d of %d inputs with delays and drivers, %d of %d outputs with delays and loads, clocks %s, %s" \
        $sdc [dict get $complete input] [expr {[dict get $count input] - [llength $clocks]}] \
        [dict get $complete output] [dict get $count output] [join $clocks {, }] \
        [join [lmap {name value} $cases { string cat $name " at " $value }] {, }]]
    return $faults
}

set step [setting CHECK_STEP]

# ==================================================================
# Netlist, parasitics and constraints
# ==================================================================

if {$step eq "netlist"} {
    foreach lib [setting CHECK_LIBS] {
        read_checked read_liberty $lib
    }
    read_checked read_verilog [setting CHECK_NETLIST]
    if {[catch {link_design [setting DESIGN]} message]} {
        give_up "the netlist does not link: $message"
    }

    # The constraints must stand without the sign-off command and the
    # mode switch of the source files
    set hidden [setting CHECK_HIDDEN]
    if {[llength [glob -nocomplain -directory $hidden *]]} {
        give_up "$hidden is within reach, so the constraints are not read alone"
    }
    unset -nocomplain ::env(SIGNOFF_MODE) ::clock_tree_built
    set sdc_path [setting CHECK_SDC]
    set sdc [file tail $sdc_path]
    if {![file exists $sdc_path]} {
        give_up "no $sdc_path"
    }
    raise_fence
    start_tally
    set failed [catch {read_sdc $sdc_path} message]
    stop_tally
    lower_fence
    if {[llength $refusals]} {
        give_up "$sdc reaches outside [setting CHECK_FENCE]: [join $refusals {; }]"
    }
    if {$failed} {
        give_up "$sdc does not read: $message"
    }
    puts "handoff_timing: $sdc read with $hidden hidden, without source or any file outside [setting CHECK_FENCE]"

    set faults [port_faults $sdc [setting CHECK_CASES]]
    if {[llength $faults]} {
        puts [join [lrange $faults 0 9] \n]
        give_up "[llength $faults] ports lack constraints in $sdc"
    }

    read_checked read_spef [setting CHECK_SPEF]

    # A driver without parasitics counts only where its net has a load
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
        puts [join [lrange $unannotated 0 9] \n]
        give_up "[llength $unannotated] loaded nets have no parasitics in [file tail [setting CHECK_SPEF]]"
    }

    set delay [setting CHECK_DELAY]
    set slack [worst [list -path_delay $delay]]
    if {$slack eq ""} {
        give_up "no $delay path in [file tail [setting CHECK_SDC]]"
    }
    report_checks -path_delay $delay -group_path_count 1 -format full -digits 1
    puts [format "handoff_timing: %s with %s and %s, worst %s slack %s ps" [file tail [setting CHECK_NETLIST]] \
        [file tail [setting CHECK_SPEF]] [file tail [setting CHECK_SDC]] $delay $slack]
    if {$slack < 0} {
        give_up "the delivered views miss $delay timing by [expr {-$slack}] ps"
    }
    puts "handoff_timing: PASS, netlist, [file tail [setting CHECK_SPEF]] and [file tail [setting CHECK_SDC]]"
    exit 0
}

if {$step ne "view"} {
    give_up "CHECK_STEP is $step, not netlist or view"
}

# ==================================================================
# Timing view as a cell
# ==================================================================

read_checked read_liberty [setting CHECK_LIB]
read_checked read_verilog [setting CHECK_WRAPPER]
if {[catch {link_design handoff_chip} message]} {
    give_up "the stand-in does not link with [file tail [setting CHECK_LIB]]: $message"
}

# Ring ports on ring_clk, the others on clk, all at the cell's pins.
# The views are read with propagated clocks, as their header says.
create_clock -name clk      -period [grade_period] [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set clocks [get_ports {clk ring_clk}]
foreach port [get_ports *] {
    if {[lsearch -exact $clocks $port] >= 0} continue
    set clock [expr {[string match ring_* [get_name $port]] ? "ring_clk" : "clk"}]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
        set_load 4 $port
    }
}

# Each interface: inputs with a setup and a hold check, outputs with
# a clock-to-output arc
set faults {}
foreach group {lreq_ levict_ lrsp_ rreq_ revict_ rrsp_ snp_ ring_} {
    set inputs  [get_ports -quiet -filter "direction == input" ${group}*]
    set outputs [get_ports -quiet -filter "direction == output" ${group}*]
    set checked 0
    foreach port $inputs {
        if {[llength [find_timing_paths -from $port -path_delay max]] \
            && [llength [find_timing_paths -from $port -path_delay min]]} {
            incr checked
        }
    }
    set driven 0
    foreach port $outputs {
        if {[llength [find_timing_paths -to $port -path_delay max]]} {
            incr driven
        }
    }
    puts [format "handoff_timing: %-8s %3d of %3d inputs with setup and hold, %3d of %3d outputs with clock-to-output" \
        $group $checked [llength $inputs] $driven [llength $outputs]]
    if {([llength $inputs] && !$checked) || ([llength $outputs] && !$driven)} {
        lappend faults $group
    }
}
if {[llength $faults]} {
    give_up "no arcs at the ports of [join $faults {, }] in [file tail [setting CHECK_LIB]]"
}

report_checks -from [get_ports lreq_valid] -path_delay max -format full -digits 1
report_checks -to [get_ports lrsp_valid] -path_delay max -format full -digits 1
puts "handoff_timing: PASS, [file tail [setting CHECK_LIB]] as a cell"
exit 0
