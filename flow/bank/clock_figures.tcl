# ------------------------------------------------------------------
# clock_figures.tcl  Clock arrival, skew and slew of the bank tree
# ------------------------------------------------------------------

# Midway between the early and late arrival of the rising clock edge
# at PIN in CORNER, as the port budgets count it; empty if none
proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Clock pins of the flops, without clock gates and macros
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[get_property $inst is_macro]} {
            continue
        }
        set gate 0
        foreach out [get_pins -of_objects $inst -filter "direction == output"] {
            if {[get_property $out is_clock]} {
                set gate 1
            }
        }
        if {!$gate} {
            lappend pins $pin
        }
    }
    return $pins
}

# {min mean max} of the registers' arrivals in CORNER
proc register_arrivals {pins corner} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $corner]
        if {$time ne ""} {
            lappend times $time
        }
    }
    if {![llength $times]} {
        error "no register has a rising clock arrival in $corner"
    }
    list [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::max {*}$times]
}

# Largest slew at a register or macro clock pin over the loaded
# corners, the slow one included
proc clock_pin_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        foreach property {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $property])}]
        }
    }
    return $worst
}
