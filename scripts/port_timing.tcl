# ------------------------------------------------------------------
# port_timing.tcl  Port slack of the slice by interface
# ------------------------------------------------------------------

# Times the routed top with the banks' timing views, as the top's
# sign-off does, so that the port budgets count from the mean clock
# arrival at the top's own registers. The netlist and parasitics are
# those that the flat timing check writes (PORT_IN).

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port_timing: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "port_timing: FAIL, $text"
    exit 1
}

set in   [setting PORT_IN]
set mode [setting PORT_MODE]
foreach file [list $in/top.v [setting PORT_SPEF] [setting BANK_SLOW_LIB] [setting BANK_FAST_LIB]] {
    if {![file exists $file]} {
        give_up "no $file"
    }
}

# ==================================================================
# Design
# ==================================================================

define_corners slow fast
foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS] [setting BANK_SLOW_LIB]] {
    read_liberty -corner slow $lib
}
foreach lib [concat [setting FAST_LIBS] [setting MACRO_LIBS] [setting BANK_FAST_LIB]] {
    read_liberty -corner fast $lib
}
read_verilog $in/top.v
link_design [setting DESIGN]

# laypnr times the inputs of a gate that carry one signal as switching
# together (set_joint_inputs 1, its default), which adds about 4 ps to
# such a gate at SS; the sign-off's timing does not. PORT_JOINT_INPUTS 0
# reads the ports with the sign-off's delay model.
set joint [setting PORT_JOINT_INPUTS]
if {$joint ni {0 1}} {
    give_up "PORT_JOINT_INPUTS is $joint, not 0 or 1"
}
set_joint_inputs $joint
puts "port_timing: inputs that carry one signal timed [expr {$joint ? {as switching together} : {one by one}}]"

# Parasitics come first, because the constraints place the port
# budgets at the mean clock arrival that they give.
read_spef [setting PORT_SPEF]
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting LEVEL_SDC]
set_propagated_clock [all_clocks]

# ==================================================================
# Slack by interface
# ==================================================================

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

puts [format "%-6s %-10s %-7s %12s %12s" mode interface way "setup SS ps" "hold FF ps"]
set missing {}
foreach interface {lreq_ levict_ lrsp_ rreq_ revict_ rrsp_ snp_ ring_} {
    foreach way {input output} {
        set ports [get_ports -quiet -filter "direction == $way" $interface*]
        if {![llength $ports]} {
            lappend missing "$interface $way ports"
            continue
        }
        set side  [expr {$way eq "input" ? "-from" : "-to"}]
        set setup [worst max slow [list $side $ports]]
        set hold  [worst min fast [list $side $ports]]
        if {$setup eq "" || $hold eq ""} {
            lappend missing "$interface $way paths"
        }
        puts [format "%-6s %-10s %-7s %12s %12s" $mode $interface $way $setup $hold]
    }
}
if {[llength $missing]} {
    give_up "$mode has no [join $missing {, }]"
}
puts "port_timing: PASS, $mode port slack of every interface read"
exit 0
