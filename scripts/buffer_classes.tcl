# ------------------------------------------------------------------
# buffer_classes.tcl  Repair buffers of one stage by class and path
# ------------------------------------------------------------------

# Classes follow the instance names of cell_classes.tcl. Each hold
# buffer is then counted once by the path that it stands on: traced
# back through buffers to what drives the path, and forward to what
# the path ends at.

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "buffer_classes: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "buffer_classes: FAIL, $text"
    exit 1
}

set layout [setting BUFFER_LAYOUT]
set out    [setting BUFFER_OUT]
if {![file exists $layout]} {
    give_up "no $layout"
}

read_lef [setting TECH_LEF]
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    read_lef $lef
}
read_db $layout
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$layout holds no design"
}

# ==================================================================
# Classes by name
# ==================================================================

set prefixes {
    hold               "Hold buffers"
    clkbuf             "Clock tree buffers"
    clkload            "Clock tree buffers"
    queue_clock_buffer "Clock tree buffers"
    input              "Port buffers"
    output             "Port buffers"
    scan_out_buffer    "Port buffers"
    rebuffer           "Setup repair buffers"
    load_slew          "Slew repair buffers"
    wire               "Slew repair buffers"
    split              "Slew repair buffers"
    max_length         "Slew repair buffers"
}
set repeaters [join [lsort -unique [dict keys $prefixes]] |]

proc prefix_of {inst} {
    if {[regexp "^($::repeaters)(_|\[0-9\])" [$inst getName] -> prefix]} {
        return $prefix
    }
    return ""
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return NULL
}

# A repeater of the flow: a one-input cell that a repair step named
proc is_repeater {inst} {
    expr {[prefix_of $inst] ni {"" clkbuf clkload queue_clock_buffer} && [input_of $inst] ne "NULL"}
}

# ==================================================================
# Path of each hold buffer
# ==================================================================

# What drives the path: a block's output, a port, or logic
proc source_of {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 500} {incr step} {
        if {$net eq "NULL"} { return none }
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { return port }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return none }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} { return block }
        if {[prefix_of $inst] eq "input"} { return port }
        if {![is_repeater $inst]} { return logic }
        set net [[input_of $inst] getNet]
    }
    give_up "the path into [[$iterm getInst] getName] does not end"
}

# What the path ends at: a scan input, a register, a block or a port
proc sinks_of {iterm} {
    set kinds {}
    set nets [list [$iterm getNet]]
    for {set step 0} {[llength $nets] && $step < 500} {incr step} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} { lappend kinds port }
            foreach load [$net getITerms] {
                if {[$load isOutputSignal]} continue
                set inst [$load getInst]
                set master [$inst getMaster]
                if {[is_repeater $inst]} {
                    lappend next [[output_of $inst] getNet]
                } elseif {[$master isBlock]} {
                    lappend kinds block
                } elseif {[[$load getMTerm] getName] eq "SI"} {
                    lappend kinds scan
                } elseif {[$master isSequential]} {
                    lappend kinds register
                } else {
                    lappend kinds logic
                }
            }
        }
        set nets $next
    }
    lsort -unique $kinds
}

set path_classes {
    block_out "Out of a block (bank or queue macro)"
    scan      "Into a scan input"
    into      "Into a block"
    port      "From or to a port"
    other     "Between registers"
}
set counts {}
foreach {class label} $path_classes {
    dict set counts $class 0
}
set by_name {}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr placed
    set prefix [prefix_of $inst]
    if {$prefix eq ""} continue
    dict incr by_name [dict get $prefixes $prefix]
    if {$prefix ne "hold"} continue
    set sinks [sinks_of [output_of $inst]]
    set source [source_of [input_of $inst]]
    if {![llength $sinks]} {
        give_up "hold buffer [$inst getName] drives nothing"
    }
    if {"scan" in $sinks} {
        set class scan
    } elseif {$source eq "block"} {
        set class block_out
    } elseif {"block" in $sinks} {
        set class into
    } elseif {$source eq "port" || "port" in $sinks} {
        set class port
    } else {
        set class other
    }
    dict incr counts $class
}
if {$placed == 0} {
    give_up "[file tail $layout] holds no placed cells"
}

# ==================================================================
# Table
# ==================================================================

set rule "[string repeat = 38] ========"
set text "$rule\n[format "%-38s %8s" Class Cells]\n$rule\n"
foreach label [lsort -unique [dict values $prefixes]] {
    set count [expr {[dict exists $by_name $label] ? [dict get $by_name $label] : 0}]
    append text [format "%-38s %8d\n" $label $count]
}
foreach {class label} $path_classes {
    append text [format "%-38s %8d\n" "  $label" [dict get $counts $class]]
}
append text [format "%-38s %8d\n" "Placed cells" $placed]
append text "$rule\n"

file mkdir [file dirname $out]
set handle [open $out w]
puts -nonewline $handle $text
close $handle
puts -nonewline $text
puts "buffer_classes: written, [file tail $layout] to [file tail $out]"
exit 0
