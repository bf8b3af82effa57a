# ------------------------------------------------------------------
# views.tcl  Slice timing view of one corner and mode
# ------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "views: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "views: FAIL, $text"
    exit 1
}

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output. The banks are read as their routed
# netlists with their SPEF, not as their own timing views, whose clock
# reaches the port registers about 10 ps early.
set corner [setting VIEW_CORNER]
set mode   [setting VIEW_MODE]
set design [setting DESIGN]

# Linked from Liberty alone, so that the banks stay hierarchical and
# their SPEF can be read under their instance names
foreach lib [setting VIEW_LIBS] {
    read_liberty $lib
}
foreach netlist [setting VIEW_NETLISTS] {
    read_verilog $netlist
}
link_design $design

# Only the taps may lack a timing model.
set boxes {}
foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![get_property $cell is_hierarchical] && [get_lib_cells -quiet */$master] eq ""
        && ![string match TAPCELL_* $master]} {
        lappend boxes "[get_full_name $cell] ($master)"
    }
}
if {[llength $boxes]} {
    give_up "[llength $boxes] instances have no timing model: [join [lrange $boxes 0 4] {, }]"
}

read_spef [setting VIEW_SPEF]
foreach bank [setting VIEW_BANKS] {
    read_spef -path $bank [setting VIEW_BANK_SPEF]
}

# Every net with a load has parasitics; tie cells and unused outputs
# need none.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name] || [string match {*/[HL]} $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [$pin net] ne "NULL"
        && [llength [get_pins -quiet -of_objects [$pin net] -filter "direction == input"]]} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    give_up "[llength $unannotated] loaded nets have no parasitics: [join [lrange $unannotated 0 4] {, }]"
}

# ==================================================================
# Constraints
# ==================================================================

# The mode's constraints with the tree built, from the copy of the
# slice's constraints without the drivers on the inputs
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting VIEW_SDC]
set_propagated_clock [all_clocks]

# ==================================================================
# Timing view
# ==================================================================

# An input that the constraints bound by set_max_delay
# -ignore_clock_latency (the reset ports in functional mode) has no
# check to the clock tree. The writer still gives it a setup arc less
# the tree's latency, so that arc is later raised to the bound's own
# figure, its data delay and the register's setup time, at the table's
# first point (no slew).
set bounds {}
foreach port [all_inputs] {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
        set end [lindex $ends 0]
        set start [[[$end path] start_path] arrival]
        dict set bounds [get_name $port] [expr {([$end data_arrival_time] - $start + [$end margin]) * 1e12}]
    }
}

set path [setting VIEW_LIB]
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $path

# ==================================================================
# Derates of the clock-to-output arcs
# ==================================================================

# The writer derates the setup and hold checks but not the
# clock-to-output, through and clock tree delays, which it writes as
# arrivals without derates. Each late table (the groups without sdf_cond, and
# max_clock_tree_path) is scaled by the constraints' late derate and
# each early one by the early derate, as every cell and wire on those
# paths is derated in flat timing. The tables interpolate between
# their slew and load points, so each arc and check is then moved
# VIEW_GUARD ps further to the safe side.
proc derate_of {sdc side} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp -line "^set_timing_derate\\s+-$side\\s+(\[0-9.\]+)\\s*\$" $text -> value]} {
        give_up "no plain set_timing_derate -$side in $sdc"
    }
    return $value
}

set late  [derate_of [setting VIEW_SDC] late]
set early [derate_of [setting VIEW_SDC] early]
set guard [setting VIEW_GUARD]

# Scales every number of the named tables in one timing group and
# adds an offset
proc adjust_group {group tables factor offset} {
    set out ""
    set start 0
    set pattern "(?:[join $tables |])"
    append pattern {\([^)]*\)\s*\{[^\}]*\}}
    while {[regexp -indices -start $start $pattern $group match]} {
        lassign $match from to
        append out [string range $group $start [expr {$from - 1}]]
        append out [adjust_table [string range $group $from $to] $factor $offset]
        set start [expr {$to + 1}]
    }
    return $out[string range $group $start end]
}

# Moves each named table of one timing group so that its first point
# has the given value
proc raise_group {group tables value} {
    set out ""
    set start 0
    set pattern "(?:[join $tables |])"
    append pattern {\([^)]*\)\s*\{[^\}]*\}}
    while {[regexp -indices -start $start $pattern $group match]} {
        lassign $match from to
        set table [string range $group $from $to]
        if {![regexp {values\("\s*(-?[0-9.]+)} $table -> first]} {
            give_up "a table without values: $table"
        }
        append out [string range $group $start [expr {$from - 1}]]
        append out [adjust_table $table 1 [expr {$value - $first}]]
        set start [expr {$to + 1}]
    }
    return $out[string range $group $start end]
}

proc adjust_table {table factor offset} {
    if {![regexp -indices {values\(([^)]*)\)} $table -> numbers]} {
        give_up "a table without values: $table"
    }
    lassign $numbers from to
    set items {}
    foreach item [split [string range $table $from $to] ,] {
        if {![regexp {^([^-0-9.]*)(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)([^0-9]*)$} $item -> before number after]} {
            give_up "cannot read '$item' in a table"
        }
        lappend items $before[format %.2f [expr {$number * $factor + $offset}]]$after
    }
    return [string range $table 0 [expr {$from - 1}]][join $items ,][string range $table [expr {$to + 1}] end]
}

set file [open $path]
set text [read $file]
close $file

# Each timing group, found by its braces
set delays {cell_rise cell_fall}
set checks {rise_constraint fall_constraint}
set counts {late 0 early 0 check 0 bound 0}
set out ""
set done 0
while {[set begin [string first "timing() \{" $text $done]] >= 0} {
    append out [string range $text $done [expr {$begin - 1}]]
    set depth 0
    for {set index [string first "\{" $text $begin]} {1} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" { if {[incr depth -1] == 0} break }
            ""   { give_up "a timing group without its end in [file tail $path]" }
        }
    }
    set group [string range $text $begin $index]
    set done  [expr {$index + 1}]
    if {![regexp {timing_type : (\w+);} $group -> type]} {
        give_up "a timing group without a timing_type in [file tail $path]"
    }
    switch -- $type {
        rising_edge - falling_edge - combinational {
            if {[string match {*sdf_cond*} $group]} {
                set group [adjust_group $group $delays $early -$guard]
                dict incr counts early
            } else {
                set group [adjust_group $group $delays $late $guard]
                dict incr counts late
            }
        }
        max_clock_tree_path {
            set group [adjust_group $group $delays $late 0]
        }
        min_clock_tree_path {
            set group [adjust_group $group $delays $early 0]
        }
        setup_rising - setup_falling - hold_rising - hold_falling {
            set pin ""
            regexp {pin\("([^"]+)"\)} [string range $text [string last "pin(\"" $text $begin] $begin] -> pin
            if {[dict exists $bounds $pin] && [string match setup_* $type]} {
                set group [raise_group $group $checks [expr {[dict get $bounds $pin] + $guard}]]
                dict incr counts bound
            } else {
                set group [adjust_group $group $checks 1 $guard]
            }
            dict incr counts check
        }
    }
    append out $group
}
append out [string range $text $done end]

# How the view is read, in its header
set reading "Read with propagated clocks at clk and ring_clk. The arcs count from those pins and include the\
    slice's clock tree; with ideal clocks the timer moves every arc by the clock tree path once more."
if {[regsub {comment : "[^"]*";} $out "comment : \"$reading\";" out] != 1} {
    give_up "no comment attribute in [file tail $path]"
}

set file [open $path w]
puts -nonewline $file $out
close $file
puts [format "views: %s %s, %d late and %d early delay arcs derated by %.2f and %.2f, %d checks,\
    each %.1f ps to the safe side, %d setup arcs raised to a set_max_delay bound" $mode $corner \
    [dict get $counts late] [dict get $counts early] $late $early [dict get $counts check] $guard [dict get $counts bound]]
