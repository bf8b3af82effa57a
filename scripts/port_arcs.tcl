# ------------------------------------------------------------------
# port_arcs.tcl  Port constraints of the slice, view against flat
# ------------------------------------------------------------------

# ARCS_STEP view times the slice's timing view (ARCS_LIB) as a cell in
# the chip stand-in (ARCS_WRAPPER), its clocks propagated from the
# ports. ARCS_STEP flat times the routed slice flat, the banks'
# netlists under the top's, from the files of the flat timing check
# (ARCS_FLAT: bank.v, top.v and their SPEF), with the cell and macro
# Liberty of the corner (ARCS_LIBS) and the functional constraints of
# the timing views (ARCS_SDC), once with their derates and once
# without. Each prints, for every port in ARCS_PORTS, the setup and
# hold constraint of an input to its clock port and the clock-to-output
# of an output, in ps, without uncertainty and without a driver.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port_arcs: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

set step   [setting ARCS_STEP]
set corner [setting ARCS_CORNER]

if {$step eq "view"} {
    read_liberty [setting ARCS_LIB]
    read_verilog [setting ARCS_WRAPPER]
    link_design handoff_chip
    create_clock -name clk      -period 1111  [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in {clk ring_clk}} continue
        set clock [expr {[string match ring_* $name] ? "ring_clk" : "clk"}]
        if {[get_property $port direction] eq "input"} {
            set_input_delay 0 -clock $clock $port
        } else {
            set_output_delay 0 -clock $clock $port
            set_load 4 $port
        }
    }
} elseif {$step eq "flat"} {
    set flat [setting ARCS_FLAT]
    foreach lib [setting ARCS_LIBS] {
        read_liberty $lib
    }
    read_verilog $flat/bank.v
    read_verilog $flat/top.v
    link_design [setting DESIGN]
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc [setting ARCS_SDC]
    set_propagated_clock [all_clocks]
    read_spef $flat/top.spef
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        read_spef -path $bank $flat/bank.spef
    }
    set_clock_uncertainty 0 [all_clocks]
} else {
    puts "port_arcs: FAIL, ARCS_STEP is $step, not view or flat"
    exit 1
}

# ==================================================================
# Constraints at the ports
# ==================================================================

# From the worst path: an input's setup constraint is the period less
# its slack and its own arrival, its hold constraint its arrival less
# the hold slack; an output's clock-to-output is the data arrival. A
# search frees the path ends of the one before, so each figure is read
# right after its own search.
proc worst {delay direction port figure} {
    set ends [find_timing_paths $direction $port -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        return ""
    }
    set end    [lindex $ends 0]
    set points [get_property $end points]
    set start  [get_property [lindex $points 0] arrival]
    set arrival [get_property [lindex $points end] arrival]
    set slack  [get_property $end slack]
    switch $figure {
        setup {
            set period [get_property [get_property $end endpoint_clock] period]
            return [expr {$period - $slack - $start}]
        }
        hold {
            return [expr {$start - $slack}]
        }
        arrival {
            return $arrival
        }
    }
}

proc report_ports {label} {
    global corner
    foreach name [setting ARCS_PORTS] {
        set port [get_ports $name]
        if {$port eq ""} {
            puts "port_arcs: FAIL, no port $name"
            exit 1
        }
        if {[get_property $port direction] eq "input"} {
            set setup [worst max -from $port setup]
            set hold  [worst min -from $port hold]
            if {$setup eq "" || $hold eq ""} {
                puts "port_arcs: FAIL, $name has no setup or hold check"
                exit 1
            }
            puts [format "port_arcs: %-16s %-5s %-16s setup %7.1f  hold %7.1f" $label $corner $name $setup $hold]
        } else {
            set late  [worst max -to $port arrival]
            set early [worst min -to $port arrival]
            if {$late eq "" || $early eq ""} {
                puts "port_arcs: FAIL, $name has no clocked path"
                exit 1
            }
            puts [format "port_arcs: %-16s %-5s %-16s clock-to-output max %7.1f  min %7.1f" $label $corner $name \
                $late $early]
        }
    }
}

if {$step eq "view"} {
    report_ports view
} else {
    report_ports flat
    unset_timing_derate
    report_ports flat-no-derates
}
exit 0
