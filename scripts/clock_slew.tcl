# ------------------------------------------------------------------
# clock_slew.tcl  Slew at every clock-tree pin against the SDC
# ------------------------------------------------------------------

# Reads SLEW_LAYOUT at one corner (SLEW_CORNER slow or fast) in one
# mode (SLEW_MODE), with the clocks propagated through the built tree,
# and compares the slew at every pin of the clock network (buffers,
# gates, muxes and register and macro clock pins) with the limit that
# the SDC sets by set_max_transition -clock_path. Parasitics are
# extracted on a routed layout. Elsewhere they are estimated from the
# placement, and the verdict is ESTIMATE with a non-zero status.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "clock_slew: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "clock_slew: FAIL, $text"
    exit 1
}

set layout [setting SLEW_LAYOUT]
set corner [setting SLEW_CORNER]
set mode   [setting SLEW_MODE]
set report [setting SLEW_REPORT]
if {![file exists $layout]} {
    give_up "no layout $layout"
}
if {$corner ni {slow fast}} {
    give_up "SLEW_CORNER is $corner, not slow or fast"
}

# ==================================================================
# Design at one corner
# ==================================================================

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
set libraries [expr {$corner eq "slow" ? [setting SLOW_LIBS] : [setting FAST_LIBS]}]
foreach lib [concat $libraries [setting MACRO_LIBS]] {
    read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_def $layout
}
set block [ord::get_db_block]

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

# ==================================================================
# Limits of the SDC
# ==================================================================

# set_max_transition is wrapped while the SDC is read, so that each
# limit on a clock's network is recorded as the SDC gives it.
set limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set flags {}
    set words {}
    foreach word $args {
        if {$word in {-clock_path -data_path -rise -fall}} {
            lappend flags $word
        } else {
            lappend words $word
        }
    }
    lassign $words value objects
    if {"-data_path" ni $flags || "-clock_path" in $flags} {
        foreach object $objects {
            if {[sta::object_type $object] ne "Clock"} {
                continue
            }
            foreach edge {rise fall} {
                if {"-$edge" in $flags || ("-rise" ni $flags && "-fall" ni $flags)} {
                    set key [list [get_name $object] $edge]
                    if {![dict exists $::limits $key] || $value < [dict get $::limits $key]} {
                        dict set ::limits $key $value
                    }
                }
            }
        }
    }
    sdc_set_max_transition {*}$args
}

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc [setting LEVEL_SDC]
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# A built tree leaves few registers on a clock port's own net
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        set port [$block findBTerm [get_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            continue
        }
        set direct [llength [lmap iterm [[$port getNet] getITerms] { expr {[$iterm isClocked] ? $iterm : [continue]} }]]
        if {$direct >= 16} {
            give_up "[get_name $clock] drives $direct registers straight from its port in [file tail $layout]: no clock tree"
        }
    }
}

if {$routed} {
    extract_parasitics -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
    set spef [file rootname $report].spef
    write_spef $spef
    read_spef $spef
} else {
    source [file join [setting PLATFORM_DIR] setRC.tcl]
    estimate_parasitics -placement
}

# ==================================================================
# Slew on the clock network
# ==================================================================

set rows {}
set pins 0
set over 0
set worst {0 "" ""}
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    incr pins
    set name [get_full_name $pin]
    set pin_over 0
    foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew eq "" || $slew eq "INF"} {
            continue
        }
        set limit ""
        foreach clock [get_property $pin clocks] {
            set key [list [get_name $clock] $edge]
            if {[dict exists $limits $key] && ($limit eq "" || [dict get $limits $key] < $limit)} {
                set limit [dict get $limits $key]
            }
        }
        if {$slew > [lindex $worst 0]} {
            set worst [list $slew $name $limit]
        }
        lappend rows [list $slew $edge $name $limit]
        if {$limit ne "" && $slew > $limit} {
            set pin_over 1
        }
    }
    incr over $pin_over
}
if {$pins == 0} {
    give_up "no clock pins in [file tail $layout]"
}

set channel [open $report w]
puts $channel [format "%-10s %-5s %-10s %s" slew_ps edge limit_ps pin]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 199] {
    lassign $row slew edge name limit
    puts $channel [format "%-10.1f %-5s %-10s %s" $slew $edge [expr {$limit eq "" ? "-" : $limit}] $name]
}
close $channel

lassign $worst slew name limit
set where "$corner $mode"
set kind [expr {$routed ? "extracted" : "estimated"}]
puts [format "%-4s %-5s %d clock pins, worst %.1f ps at %s (%s)" $corner $mode $pins $slew $name $kind]
if {![dict size $limits]} {
    set text [format "%s: the SDC limits no clock path; worst clock slew %.1f ps" $where $slew]
} else {
    set text [format "%s: %d of %d clock pins over the limit, worst %.1f ps against %s ps" \
        $where $over $pins $slew [expr {$limit eq "" ? "none" : $limit}]]
}
if {$over} {
    puts "clock_slew: FAIL, $text"
    exit 1
}
if {!$routed} {
    puts "clock_slew: ESTIMATE, $text, on placement parasitics"
    exit 1
}
puts "clock_slew: PASS, $text"
exit 0
