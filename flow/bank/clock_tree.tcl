# ------------------------------------------------------------------
# clock_tree.tcl  Bank clock tree from the clk pin
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {placement timed power_grid}

open_stage [setting INPUT]

# Clock wires are priced on the layer that carries the trunks, since
# the platform's clock value is about three times M5's resistance.
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement

# ==================================================================
# Tree
# ==================================================================

# One tree from the clk port reaches the flops, the clock gates and
# the SRAM clock pins. The skew limit keeps the tree from trading skew
# for slack, because the port registers must stay near the mean.
build_clock_tree [setting CLOCK_ROOT_BUFFER] [setting CLOCK_BUFFERS] \
    [setting CLOCK_MAX_SKEW] [setting CLOCK_MAX_SLEW]

set_propagated_clock [all_clocks]
global_connect
detailed_placement
check_placement -verbose

# ==================================================================
# SRAM clock pins
# ==================================================================

# The SRAM clock pins are sinks of the register tree. Each must see
# the clock within the registers' spread widened by the skew limit at
# both corners, so that no SRAM is clocked apart from the flops that
# launch into it and take its read data.
source [file join [file dirname [info script]] clock_figures.tcl]
estimate_parasitics -placement

set registers [register_clock_pins]
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [get_pins [$inst getName]/clk]
    }
}
set limit [setting CLOCK_MAX_SKEW]
set faults {}
set report [open [setting LEVEL_DIR]/9_clock_tree.latency.rpt w]
foreach corner {slow fast} {
    lassign [register_arrivals $registers $corner] earliest mean latest
    puts $report [format "%-6s registers %7.1f %7.1f %7.1f ps (min mean max)" $corner $earliest $mean $latest]
    dict set figures latency_$corner [format %.1f $mean]
    dict set figures skew_$corner [format %.1f [expr {$latest - $earliest}]]
    foreach pin $srams {
        set time [clock_arrival $pin $corner]
        puts $report [format "%-6s %-48s %7.1f ps" $corner [get_full_name $pin] $time]
        if {$time eq "" || $time < $earliest - $limit || $time > $latest + $limit} {
            lappend faults "[get_full_name $pin] sees the clock at '$time' ps at $corner, registers $earliest to $latest ps"
        }
    }
}
close $report
if {[llength $faults]} {
    puts [join $faults \n]
    error "clock_tree: SRAM clock pins are off the register tree's timing"
}
dict set figures clock_slew [format %.1f [clock_pin_slew [concat $registers $srams]]]

report_cts -out_file [setting LEVEL_DIR]/9_clock_tree.cts.rpt

check_supplies clock_tree 1
check_constraints clock_tree
save_stage 9_clock_tree
write_figures 9_clock_tree $figures
