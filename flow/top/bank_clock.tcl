# ------------------------------------------------------------------
# bank_clock.tcl  The banks' registers' clock arrival against the top's
# ------------------------------------------------------------------

# The port budgets count from the mean clock arrival over the slice's
# registers, the banks' among them, and a chip's tree balances the
# slice's clk pin on that mean too. The top sees a bank as one clk pin;
# its registers clock later by the mean latency in the bank's latency
# file (flow/bank/latency.tcl), which depends on the slew at the pin.
# Times in ps, midway between early and late, as the budgets count.

# {slew mean} pairs of the bank's latency file at CORNER
proc bank_latency_table {corner} {
    set path [setting BANK_LATENCY_DIR]/[setting BANK_CELL].$corner.latency
    if {![file exists $path]} {
        error "bank clock: no $path; make the bank's views first"
    }
    set channel [open $path]
    set rows {}
    foreach line [split [read $channel] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[scan $line "%f %d %f %f %f" slew count mean low high] != 5} {
            close $channel
            error "bank clock: cannot read '$line' in $path"
        }
        lappend rows [list $slew $mean]
    }
    close $channel
    if {[llength $rows] < 2} {
        error "bank clock: $path has [llength $rows] rows, not two or more"
    }
    return [lsort -real -index 0 $rows]
}

# The bank's mean register latency at CORNER for SLEW on its clk pin,
# by linear interpolation, held at the table's ends
proc bank_latency {corner slew} {
    set rows [bank_latency_table $corner]
    lassign [lindex $rows 0] low_slew low_mean
    if {$slew <= $low_slew} {
        return $low_mean
    }
    foreach row [lrange $rows 1 end] {
        lassign $row high_slew high_mean
        if {$slew <= $high_slew} {
            return [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
        }
        lassign $row low_slew low_mean
    }
    return $low_mean
}

# Mean clock arrival of a rising clk edge at PIN at CORNER, midway
# between early and late
proc pin_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "bank clock: no rising clk arrival at [get_full_name $pin] at $corner: $text"
    }
    expr {($early + $late) / 2}
}

# The names of the bank instances
proc bank_instances {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq [setting BANK_CELL]} {
            lappend names [$inst getName]
        }
    }
    if {![llength $names]} {
        error "bank clock: no [setting BANK_CELL] in the design"
    }
    lsort $names
}

# {corner {top MEAN BANK {pin ARRIVAL slew SLEW latency LATENCY
# registers MEAN gap GAP} ...}}: the top's registers' mean arrival and,
# for each bank, where its registers clock and how far before the top's
# (gap > 0: the bank's registers are earlier)
proc bank_clock_gaps {} {
    set sinks [::clock_arrival::sinks clk]
    set gaps {}
    foreach corner {slow fast} {
        if {![dict exists $sinks $corner]} {
            error "bank clock: no register arrivals at $corner"
        }
        set times [dict values [dict get $sinks $corner]]
        set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set gaps $corner top $top
        foreach bank [bank_instances] {
            set pin [get_pins $bank/clk]
            set slew [get_property $pin [expr {$corner eq "slow" ? "slew_max_rise" : "slew_min_rise"}]]
            set arrival [pin_arrival $pin $corner]
            set latency [bank_latency $corner $slew]
            set registers [expr {$arrival + $latency}]
            dict set gaps $corner $bank [list pin $arrival slew $slew latency $latency registers $registers \
                gap [expr {$top - $registers}]]
        }
    }
    return $gaps
}

# The gaps as report lines, with a title
proc format_bank_clock_gaps {gaps title} {
    set lines [list "$title" [format "%-8s %-8s %9s %8s %9s %10s %9s %8s" corner bank "pin_ps" "slew_ps" \
        "latency" "registers" "top_mean" "gap_ps"]]
    foreach corner {slow fast} {
        set top [dict get $gaps $corner top]
        dict for {bank values} [dict get $gaps $corner] {
            if {$bank eq "top"} continue
            lappend lines [format "%-8s %-8s %9.1f %8.1f %9.1f %10.1f %9.1f %8.1f" $corner $bank \
                [dict get $values pin] [dict get $values slew] [dict get $values latency] \
                [dict get $values registers] $top [dict get $values gap]]
        }
    }
    join $lines \n
}

# Mean gap over the banks at CORNER
proc mean_bank_gap {gaps corner} {
    set values {}
    dict for {bank entry} [dict get $gaps $corner] {
        if {$bank ne "top"} {
            lappend values [dict get $entry gap]
        }
    }
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}
