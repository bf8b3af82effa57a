# ------------------------------------------------------------------
# handoff_timing.tcl  Slice timing views read as integration reads them
# ------------------------------------------------------------------

# CHECK_STEP netlist reads the hand-off netlist (CHECK_NETLIST) with
# the cell, bank and queue Liberty of one corner (CHECK_LIBS), one
# mode's delivered constraints (CHECK_SDC) and the corner's SPEF
# (CHECK_SPEF). Every loaded net must be annotated, and the worst
# CHECK_DELAY path (max or min) must be found and met.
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
    read_checked read_sdc [setting CHECK_SDC]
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

# Ring ports on ring_clk, the others on clk, all at the cell's pins
create_clock -name clk      -period 1111  [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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
