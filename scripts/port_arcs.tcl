# ------------------------------------------------------------------
# port_arcs.tcl  Port constraints of the slice, view against flat
# ------------------------------------------------------------------

# The core period of the speed grade that the flow builds (WDIR_GRADE)
proc grade_period {} {
    switch -- $::env(WDIR_GRADE) {
        900m    { return 1111 }
        1g      { return 1000 }
        default { error "unknown grade $::env(WDIR_GRADE)" }
    }
}

# ARCS_STEP view times the slice's timing view of mode ARCS_MODE
# (ARCS_LIB) as a cell in the chip stand-in (ARCS_WRAPPER), its clocks
# propagated from the ports. ARCS_STEP flat times the routed slice
# flat, the banks' netlists under the top's, from the files of the
# flat timing check (ARCS_FLAT: bank.v, top.v and their SPEF), with the
# cell and macro Liberty of the corner (ARCS_LIBS) and the constraints
# of the timing views (ARCS_SDC) in mode ARCS_MODE, with their derates.
# Each prints, for every signal port, the setup and hold constraint of
# an input to its clock port, and the late and early clock-to-output and
# through delay from an input of an output, in ps, without uncertainty
# and without a driver, or "none" where the port has no such path.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "port_arcs: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

set step   [setting ARCS_STEP]
set corner [setting ARCS_CORNER]
set mode   [setting ARCS_MODE]
set clocks {clk ring_clk}

if {$step eq "view"} {
    read_liberty [setting ARCS_LIB]
    read_verilog [setting ARCS_WRAPPER]
    link_design handoff_chip
    create_clock -name clk      -period [grade_period] [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
    set_propagated_clock [all_clocks]
    foreach port [get_ports *] {
        set name [get_name $port]
        if {$name in $clocks} continue
        set clock [expr {[string match ring_* $name] || $name eq "scan_in\[19\]" || $name eq "scan_out\[19\]" ?
            "ring_clk" : "clk"}]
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
    read_spef $flat/top.spef
    foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
        read_spef -path $bank $flat/bank.spef
    }
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    read_sdc [setting ARCS_SDC]
    set_propagated_clock [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
} else {
    puts "port_arcs: FAIL, ARCS_STEP is $step, not view or flat"
    exit 1
}

# ==================================================================
# Constraints at the ports
# ==================================================================

# An input's setup constraint is the capture edge less the slack and
# its own arrival, and its hold constraint its arrival less the hold
# slack, from the worst path that ends in a check at a register (or in
# a set_max_delay, whose edge is its bound). An output's clock-to-output
# is the data arrival of the worst path from a register, and its
# through delay the delay of the worst path from an input port. The
# path ends give seconds, and the figures are in ps. The paths' points
# are not read, since the layout tool lost their arrivals after some
# hundred searches in one session.
proc ends {delay direction port} {
    find_timing_paths $direction $port -path_delay $delay -group_path_count 64 -endpoint_path_count 64 \
        -unique_paths_to_endpoint
}

proc start_arrival {end} {
    expr {[[[$end path] start_path] arrival] * 1e12}
}

proc input_figure {delay port} {
    foreach end [ends $delay -from $port] {
        if {![$end is_check] && ![$end is_path_delay]} {
            continue
        }
        set slack [expr {[$end slack] * 1e12}]
        if {$delay eq "max"} {
            set value [expr {[$end target_clk_time] * 1e12 - $slack - [start_arrival $end]}]
        } else {
            set value [expr {[start_arrival $end] - $slack}]
        }
        return [format %.1f $value]
    }
    return none
}

proc output_figures {delay port} {
    set clocked none
    set through none
    foreach end [ends $delay -to $port] {
        set arrival [expr {[$end data_arrival_time] * 1e12}]
        if {[[$end startpoint] is_top_level_port]} {
            if {$through eq "none"} {
                set through [format %.1f [expr {$arrival - [start_arrival $end]}]]
            }
        } elseif {$clocked eq "none"} {
            set clocked [format %.1f $arrival]
        }
    }
    list $clocked $through
}

set ports [lsort [lmap port [get_ports *] {
    set name [get_name $port]
    expr {$name in $clocks ? [continue] : $name}
}]]
puts "port_arcs: $step $corner $mode [llength $ports] ports"
foreach name $ports {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set figures [list setup [input_figure max $port] hold [input_figure min $port]]
    } else {
        lassign [output_figures max $port] late late_through
        lassign [output_figures min $port] early early_through
        set figures [list late $late early $early late_through $late_through early_through $early_through]
    }
    foreach {figure value} $figures {
        puts [format "port_arcs: %-4s %-5s %-5s %-18s %-13s %s" $step $corner $mode $name $figure $value]
    }
}
exit 0
