# ------------------------------------------------------------------
# crossing_detours.tcl  Detours and slack of nets in route overflow
# ------------------------------------------------------------------

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "crossing_detours: FAIL, $name is not set"
        exit 1
    }
    return $::env($name)
}

proc give_up {text} {
    puts "crossing_detours: FAIL, $text"
    exit 1
}

set report_file  [setting CROSSING_REPORT]
set def_file     [setting CROSSING_DEF]
set in           [setting CROSSING_IN]
set out          [setting CROSSING_OUT]
set picture      [setting CROSSING_PICTURE]
set detour_limit [setting CROSSING_DETOUR]
set watch_limit  [setting CROSSING_WATCH]
set slack_limit  [setting CROSSING_SLACK_PS]
foreach file [list $report_file $def_file $in/top.v $in/top.spef] {
    if {![file exists $file]} {
        give_up "no $file"
    }
}
file mkdir $out [file dirname $picture]

# ==================================================================
# Overflowed gcells
# ==================================================================

# Each entry of the global router's report is four lines: the kind,
# the nets (srcs), the capacity and usage, and the box in um. Any other
# line, or an entry left short, stops the check.
set gcells {}
set entry {}
set number 0
set channel [open $report_file]
while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> kind]} {
        if {[dict size $entry]} {
            give_up "entry before line $number of [file tail $report_file] is incomplete"
        }
        set entry [dict create kind $kind]
    } elseif {[regexp {^srcs:((?: net:\S+)*)$} $line -> sources] && [dict exists $entry kind]} {
        dict set entry nets [lmap source $sources { string range $source 4 end }]
    } elseif {[regexp {^comment: capacity:\d+ usage:\d+ congestion:(\d+)$} $line -> over] && [dict exists $entry nets]} {
        dict set entry over $over
    } elseif {[regexp {^bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\)} $line -> x1 y1 x2 y2]
              && [dict exists $entry over]} {
        dict set entry box [list $x1 $y1 $x2 $y2]
        lappend gcells $entry
        set entry {}
    } else {
        give_up "cannot read line $number of [file tail $report_file]: $line"
    }
}
close $channel
if {[dict size $entry]} {
    give_up "the last entry of [file tail $report_file] is incomplete"
}

set overflow {Horizontal 0 Vertical 0}
set counts {Horizontal 0 Vertical 0}
set named {}
foreach gcell $gcells {
    dict incr overflow [dict get $gcell kind] [dict get $gcell over]
    dict incr counts [dict get $gcell kind]
    foreach name [dict get $gcell nets] {
        dict set named $name 1
    }
}

# ==================================================================
# Cell and macro pins
# ==================================================================

# Each pin is taken at the centre of the box round its shapes, in the
# macro's own frame.
set macros {}
foreach lef [concat [setting CELL_LEFS] [setting MACRO_LEFS]] {
    if {![file exists $lef]} {
        give_up "no $lef"
    }
    set channel [open $lef]
    set macro ""
    set pin ""
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            dict set macros $macro size {0 0}
            dict set macros $macro pins {}
        } elseif {$macro eq ""} {
            continue
        } elseif {[regexp {^SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} {
            dict set macros $macro size [list $width $height]
        } elseif {[regexp {^PIN (\S+)} $line -> pin]} {
            set box {}
        } elseif {$pin ne "" && [regexp {^RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> x1 y1 x2 y2]} {
            if {![llength $box]} {
                set box [list $x1 $y1 $x2 $y2]
            } else {
                lassign $box a b c d
                set box [list [expr {min($a, $x1)}] [expr {min($b, $y1)}] [expr {max($c, $x2)}] [expr {max($d, $y2)}]]
            }
        } elseif {$pin ne "" && $line eq "END $pin"} {
            if {[llength $box]} {
                lassign $box a b c d
                dict set macros $macro pins $pin [list [expr {($a + $c) / 2.0}] [expr {($b + $d) / 2.0}]]
            }
            set pin ""
        } elseif {$line eq "END $macro"} {
            set macro ""
        }
    }
    close $channel
}

# ==================================================================
# Layout
# ==================================================================

set channel [open $def_file]
set text [read $channel]
close $channel

if {![regexp {\nDESIGN (\S+) ;} $text -> design]} {
    give_up "no DESIGN in [file tail $def_file]"
}
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    give_up "no UNITS in [file tail $def_file]"
}
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> die_x1 die_y1 die_x2 die_y2]} {
    give_up "no rectangular DIEAREA in [file tail $def_file]"
}
foreach axis {X Y} {
    if {![regexp "GCELLGRID $axis (-?\\d+) DO (\\d+) STEP (\\d+) ;" $text -> origin($axis) -> step($axis)]} {
        give_up "no GCELLGRID $axis in [file tail $def_file]"
    }
}

# Section of the DEF between its header and END line
proc section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text]
    if {$start < 0 || $end < $start} {
        give_up "no $name section in the DEF"
    }
    set start [string first "\n" $text [expr {$start + 1}]]
    return [string range $text $start $end]
}

set components {}
foreach {all name master x y orient} [regexp -all -inline -line \
        {^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} [section $text COMPONENTS]] {
    dict set components $name [list $master $x $y $orient]
}

set ports {}
foreach statement [split [section $text PINS] ";"] {
    if {![regexp {^\s*- (\S+) \+ NET (\S+)} $statement -> name net]} {
        continue
    }
    if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)} $statement -> x y]} {
        continue
    }
    if {[regexp {\+ LAYER \S+(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $statement -> a b c d]} {
        set x [expr {$x + ($a + $c) / 2.0}]
        set y [expr {$y + ($b + $d) / 2.0}]
    }
    dict set ports $name [list $x $y]
}

# Overflowed gcells on the router's grid
set hot {}
set hot_box {}
foreach gcell $gcells {
    lassign [dict get $gcell box] x1 y1 x2 y2
    set column [expr {round(($x1 * $units - $origin(X)) / double($step(X)))}]
    set row    [expr {round(($y1 * $units - $origin(Y)) / double($step(Y)))}]
    if {abs($origin(X) + $column * $step(X) - $x1 * $units) > 1 || abs($origin(Y) + $row * $step(Y) - $y1 * $units) > 1} {
        give_up "gcell at $x1 $y1 um is not on the DEF's gcell grid"
    }
    set key "$column,$row"
    dict set hot $key [expr {([dict exists $hot $key] ? [dict get $hot $key] : 0) + [dict get $gcell over]}]
    set box [list [expr {$x1 * $units}] [expr {$y1 * $units}] [expr {$x2 * $units}] [expr {$y2 * $units}]]
    if {![llength $hot_box]} {
        set hot_box $box
    } else {
        set hot_box [list [expr {min([lindex $hot_box 0], [lindex $box 0])}] [expr {min([lindex $hot_box 1], [lindex $box 1])}] \
            [expr {max([lindex $hot_box 2], [lindex $box 2])}] [expr {max([lindex $hot_box 3], [lindex $box 3])}]]
    }
}

# Gcells that a wire from x1,y1 to x2,y2 meets among the overflowed ones
proc hot_cells {x1 y1 x2 y2} {
    global hot hot_box origin step
    if {![llength $hot_box]} {
        return {}
    }
    lassign $hot_box a b c d
    if {max($x1, $x2) < $a || min($x1, $x2) > $c || max($y1, $y2) < $b || min($y1, $y2) > $d} {
        return {}
    }
    set found {}
    for {set column [expr {(min($x1, $x2) - $origin(X)) / $step(X)}]} {$column <= (max($x1, $x2) - $origin(X)) / $step(X)} {incr column} {
        for {set row [expr {(min($y1, $y2) - $origin(Y)) / $step(Y)}]} {$row <= (max($y1, $y2) - $origin(Y)) / $step(Y)} {incr row} {
            if {[dict exists $hot "$column,$row"]} {
                lappend found "$column,$row"
            }
        }
    }
    return $found
}

# Wires of every net, and the nets that meet an overflowed gcell
set point_pattern {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)}
set nets {}
foreach statement [split [section $text NETS] ";"] {
    if {![regexp {^\s*- (\S+)(.*)$} $statement -> name body]} {
        continue
    }
    set head $body
    set routing ""
    if {[set plus [string first "+" $body]] >= 0} {
        set head [string range $body 0 $plus-1]
    }
    if {[set start [string first "+ ROUTED" $body]] >= 0} {
        set routing [string range $body $start+8 end]
        regsub {\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z].*$} $routing "" routing
    }
    set use SIGNAL
    regexp {\+ USE (\S+)} $body -> use
    set length 0
    set met {}
    set wires {}
    foreach piece [split [regsub -all {\s(?:NEW|\+ FIXED|\+ COVER|\+ NOSHIELD)\s} $routing "\n"] \n] {
        set last {}
        foreach {all x y} [regexp -all -inline $point_pattern $piece] {
            if {[llength $last]} {
                if {$x eq "*"} { set x [lindex $last 0] }
                if {$y eq "*"} { set y [lindex $last 1] }
                lassign $last x0 y0
                incr length [expr {abs($x - $x0) + abs($y - $y0)}]
                lappend wires [list $x0 $y0 $x $y]
                lappend met {*}[hot_cells $x0 $y0 $x $y]
            } elseif {$x ne "*" && $y ne "*"} {
                lappend met {*}[hot_cells $x $y $x $y]
            } else {
                give_up "net $name has a wire that starts at ( $x $y )"
            }
            set last [list $x $y]
        }
    }
    set met [lsort -unique $met]
    if {![llength $met] && ![dict exists $named $name]} {
        continue
    }
    set connections {}
    foreach {all instance pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $head] {
        lappend connections [list $instance $pin]
    }
    dict set nets $name [dict create use $use length $length gcells [llength $met] connections $connections wires $wires]
}
unset text

set missing [lmap name [dict keys $named] { expr {[dict exists $nets $name] ? [continue] : $name} }]
set wired 0
dict for {name net} $nets {
    if {[dict get $net gcells]} {
        incr wired
    }
}

# Pin position in DEF units of one connection
proc pin_point {instance pin} {
    global components macros ports units
    if {$instance eq "PIN"} {
        if {![dict exists $ports $pin]} {
            give_up "port $pin is not placed in the DEF"
        }
        return [dict get $ports $pin]
    }
    if {![dict exists $components $instance]} {
        give_up "instance $instance is not placed in the DEF"
    }
    lassign [dict get $components $instance] master x y orient
    if {![dict exists $macros $master pins $pin]} {
        give_up "no LEF shape for pin $pin of $master"
    }
    lassign [dict get $macros $master size] width height
    lassign [dict get $macros $master pins $pin] px py
    switch -- $orient {
        N  { set point [list $px $py] }
        S  { set point [list [expr {$width - $px}] [expr {$height - $py}]] }
        FN { set point [list [expr {$width - $px}] $py] }
        FS { set point [list $px [expr {$height - $py}]] }
        W  { set point [list [expr {$height - $py}] $px] }
        E  { set point [list $py [expr {$width - $px}]] }
        FW { set point [list $py $px] }
        FE { set point [list [expr {$height - $py}] [expr {$width - $px}]] }
        default { give_up "orientation $orient of $instance" }
    }
    return [list [expr {$x + [lindex $point 0] * $units}] [expr {$y + [lindex $point 1] * $units}]]
}

# ==================================================================
# Steiner estimate
# ==================================================================

proc spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0
    }
    set best [lrepeat $count Inf]
    set used [lrepeat $count 0]
    lset best 0 0
    set total 0
    for {set step 0} {$step < $count} {incr step} {
        set pick -1
        for {set index 0} {$index < $count} {incr index} {
            if {![lindex $used $index] && ($pick < 0 || [lindex $best $index] < [lindex $best $pick])} {
                set pick $index
            }
        }
        lset used $pick 1
        set total [expr {$total + [lindex $best $pick]}]
        lassign [lindex $points $pick] px py
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $used $index]} continue
            lassign [lindex $points $index] qx qy
            set distance [expr {abs($px - $qx) + abs($py - $qy)}]
            if {$distance < [lindex $best $index]} {
                lset best $index $distance
            }
        }
    }
    return $total
}

# Up to three pins the half-perimeter is exact. Up to ten, Steiner
# points of the Hanan grid are added one at a time while one shortens
# the spanning tree. Larger nets keep the spanning tree, which can only
# read a detour too small.
proc steiner {points} {
    set points [lsort -unique $points]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set count [llength $points]
    if {$count <= 3} {
        set hpwl [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        return [list $hpwl hpwl]
    }
    set length [spanning_length $points]
    if {$count > 10} {
        return [list $length mst]
    }
    set xs [lsort -unique -real $xs]
    set ys [lsort -unique -real $ys]
    set tree $points
    for {set round 0} {$round < $count - 2} {incr round} {
        set best $length
        set pick {}
        foreach x $xs {
            foreach y $ys {
                if {[list $x $y] in $tree} continue
                set trial [spanning_length [concat $tree [list [list $x $y]]]]
                if {$trial < $best} {
                    set best $trial
                    set pick [list $x $y]
                }
            }
        }
        if {![llength $pick]} break
        lappend tree $pick
        set length $best
    }
    return [list $length steiner]
}

# ==================================================================
# Timing
# ==================================================================

set banks [lmap {name placement} $components { expr {[lindex $placement 0] eq [setting BANK_CELL] ? $name : [continue]} }]
if {[llength $banks]} {
    foreach file [list $in/bank.v $in/bank.spef] {
        if {![file exists $file]} {
            give_up "no $file for the banks ([join $banks {, }])"
        }
    }
}

# Both corners, as flat timing loads them, since the port budgets take
# their reference register from the arrivals at both
define_corners slow fast
foreach lib [concat [setting SLOW_LIBS] [setting MACRO_LIBS]] {
    read_liberty -corner slow $lib
}
foreach lib [concat [setting FAST_LIBS] [setting MACRO_LIBS]] {
    read_liberty -corner fast $lib
}
if {[llength $banks]} {
    read_verilog $in/bank.v
}
read_verilog $in/top.v
link_design $design

# Parasitics before and after the constraints, as in flat timing
proc parasitics {} {
    global in banks
    read_spef $in/top.spef
    foreach bank $banks {
        read_spef -path $bank $in/bank.spef
    }
}
parasitics
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [setting LEVEL_SDC]
set_propagated_clock [all_clocks]
parasitics

set period Inf
foreach clock [all_clocks] {
    set period [expr {min($period, [get_property $clock period])}]
}
if {$period == Inf} {
    give_up "[file tail [setting LEVEL_SDC]] defines no clock"
}

# Worst setup slack at SS of the paths through one pin or port, or "".
# The timer reports no slack at a bank's own pins, so a net reads its
# slack at the top's cells and ports.
proc pin_slack {object} {
    with_output_to_variable text {
        report_slack -scene slow -digits 3 $object
    }
    set worst ""
    foreach {all hold setup} [regexp -all -inline {(-?[\d.]+|-?INF):(-?[\d.]+)} $text] {
        if {$worst eq "" || $setup < $worst} {
            set worst $setup
        }
    }
    return $worst
}

proc lower {a b} {
    expr {$a eq "" ? $b : $b eq "" ? $a : min($a, $b)}
}

# Registers and clock gates that a clock net reaches through the tree,
# whose data and enable inputs add the capture side of its paths. The
# slack at the net's own pins already holds the launch side. A bank's
# clk pin counts by its own slack alone.
proc clock_slack {net} {
    set worst ""
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set todo [lassign $todo current]
        if {[dict exists $seen [get_full_name $current]]} continue
        dict set seen [get_full_name $current] 1
        foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
            if {[get_property $pin is_hierarchical]} continue
            set cell [get_cells -of_objects $pin]
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                if {![llength [get_property $input clocks]]} {
                    set worst [lower $worst [pin_slack $input]]
                }
            }
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                if {[llength [get_property $output clocks]]} {
                    lappend todo [get_nets -of_objects $output]
                }
            }
        }
    }
    return $worst
}

set rows {}
set unconstrained {}
dict for {name net} $nets {
    set object [get_nets -quiet $name]
    if {$object eq ""} {
        give_up "net $name of the DEF is not in $in/top.v"
    }
    set slack ""
    foreach pin [get_pins -quiet -of_objects $object] {
        if {![get_property $pin is_hierarchical]} {
            set slack [lower $slack [pin_slack $pin]]
        }
    }
    foreach port [get_ports -quiet -of_objects $object] {
        set slack [lower $slack [pin_slack $port]]
    }
    if {[dict get $net use] eq "CLOCK"} {
        set slack [lower $slack [clock_slack $object]]
    }
    if {$slack eq ""} {
        lappend unconstrained $name
    }

    set points [lmap connection [dict get $net connections] { pin_point {*}$connection }]
    if {[llength $points] < 2} {
        continue
    }
    lassign [steiner $points] estimate method
    set length [dict get $net length]
    if {$length == 0} {
        give_up "net $name has no wire in the DEF"
    }
    set detour [expr {$estimate > 0 ? double($length) / $estimate : 1.0}]
    lappend rows [list $name [dict get $net use] [llength $points] [expr {double($length) / $units}] \
        [expr {double($estimate) / $units}] $method $detour $slack [dict get $net gcells]]
}
set rows [lsort -real -decreasing -index 6 $rows]

# ==================================================================
# Table and summary
# ==================================================================

set table [open $out/crossing_detours.txt w]
puts $table [format "%-32s %-6s %5s %10s %10s %-7s %7s %10s %7s" net use pins routed_um estimate_um method detour slack_ps gcells]
foreach row $rows {
    lassign $row name use pins length estimate method detour slack met
    puts $table [format "%-32s %-6s %5d %10.2f %10.2f %-7s %7.2f %10s %7d" $name [string tolower $use] $pins $length \
        $estimate $method $detour [expr {$slack eq "" ? "none" : [format %.1f $slack]}] $met]
}
close $table

# The nets over a detour limit, with their worst slack and its net
proc over {limit} {
    global rows
    set count 0
    set worst ""
    set where ""
    foreach row $rows {
        lassign $row name use pins length estimate method detour slack
        if {$detour <= $limit} continue
        incr count
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
            set where $name
        }
    }
    return [list $count $worst $where]
}

lassign $hot_box x1 y1 x2 y2
set grade [expr {$period == 1000 ? "1 GHz" : [format "%.0f MHz" [expr {1e6 / $period}]]}]
puts [format "gcells: %d over capacity in %s (%d horizontal, %d vertical), %d tracks over (%d and %d)" \
    [llength $gcells] [file tail $report_file] [dict get $counts Horizontal] [dict get $counts Vertical] \
    [expr {[dict get $overflow Horizontal] + [dict get $overflow Vertical]}] [dict get $overflow Horizontal] \
    [dict get $overflow Vertical]]
if {[llength $gcells]} {
    puts [format "overflow within x %.2f to %.2f um, y %.2f to %.2f um" [expr {$x1 / $units}] [expr {$x2 / $units}] \
        [expr {$y1 / $units}] [expr {$y2 / $units}]]
}
puts [format "nets: %d, %d named by the report, %d wired through those gcells in %s" [dict size $nets] [dict size $named] \
    $wired [file tail $def_file]]
if {[llength $missing]} {
    puts "[llength $missing] nets of the report are gone from the final layout: [join [lrange [lsort $missing] 0 9] {, }]"
}
if {[llength $unconstrained]} {
    puts "[llength $unconstrained] nets have no setup path in func mode: [join [lrange [lsort $unconstrained] 0 9] {, }]"
}
puts "detour: routed length over the half-perimeter (3 pins or fewer), a Steiner tree (10 or fewer) or a spanning tree"
puts [format "%-32s %-6s %5s %10s %10s %7s %10s" "largest detours" use pins routed_um estimate_um detour slack_ps]
foreach row [lrange $rows 0 11] {
    lassign $row name use pins length estimate method detour slack
    puts [format "%-32s %-6s %5d %10.2f %10.2f %7.2f %10s" $name [string tolower $use] $pins $length $estimate $detour \
        [expr {$slack eq "" ? "none" : [format %.1f $slack]}]]
}
foreach limit [list $watch_limit $detour_limit] {
    lassign [over $limit] count worst where
    puts [format "detour over %s: %d nets, worst setup slack %s" $limit $count \
        [expr {$worst eq "" ? "none" : [format "%.1f ps (%s)" $worst $where]}]]
}
puts [format "critical at %s: setup slack under %s ps at SS in func mode (clock period %.0f ps)" $grade $slack_limit $period]

# ==================================================================
# Picture
# ==================================================================

# Two panels side by side: the die, and the overflow's surroundings
# magnified. Gcells go from yellow (one track over) to dark red (five
# or more), banks are grey, other macros lilac, the pins of the nets
# blue with bank pins magenta, and the wires of nets over the detour
# limit dark blue.
set colors {0 {255 255 255} 1 {255 220 120} 2 {255 170 60} 3 {240 100 30} 4 {200 30 30} 5 {120 0 0}}
set die_width  [expr {double($die_x2 - $die_x1) / $units}]
set die_height [expr {double($die_y2 - $die_y1) / $units}]
set left_scale [expr {600.0 / $die_height}]
set left_width [expr {int(ceil($die_width * $left_scale))}]
set height 600
if {[llength $gcells]} {
    set margin [expr {25 * $units}]
    set window [list [expr {max($die_x1, [lindex $hot_box 0] - $margin)}] [expr {max($die_y1, [lindex $hot_box 1] - $margin)}] \
        [expr {min($die_x2, [lindex $hot_box 2] + $margin)}] [expr {min($die_y2, [lindex $hot_box 3] + $margin)}]]
} else {
    set window [list $die_x1 $die_y1 $die_x2 $die_y2]
}
lassign $window wx1 wy1 wx2 wy2
set right_scale [expr {min(700.0 / (($wx2 - $wx1) / double($units)), 600.0 / (($wy2 - $wy1) / double($units)))}]
set right_width [expr {int(ceil(($wx2 - $wx1) / double($units) * $right_scale))}]
set gap 12
set width [expr {$left_width + $gap + $right_width}]
set canvas [lrepeat $height [lrepeat [expr {3 * $width}] 255]]

# Filled box in pixels of the canvas, clipped to a panel
proc fill {px1 py1 px2 py2 color {clip {}}} {
    global canvas width height
    lassign [expr {[llength $clip] ? $clip : [list 0 0 $width $height]}] cx1 cy1 cx2 cy2
    set px1 [expr {max($cx1, int(floor($px1)))}]
    set px2 [expr {min($cx2 - 1, int(ceil($px2)) - 1)}]
    set py1 [expr {max($cy1, int(floor($py1)))}]
    set py2 [expr {min($cy2 - 1, int(ceil($py2)) - 1)}]
    lassign $color r g b
    for {set y $py1} {$y <= $py2} {incr y} {
        set row [lindex $canvas $y]
        lset canvas $y {}
        for {set x $px1} {$x <= $px2} {incr x} {
            set i [expr {3 * $x}]
            lset row $i $r
            lset row [incr i] $g
            lset row [incr i] $b
        }
        lset canvas $y $row
    }
}

# Panel transforms: DEF units to pixels, y upward in the DEF
proc panel {which x y} {
    global left_scale right_scale left_width gap height units die_x1 die_y1 wx1 wy1
    if {$which eq "die"} {
        return [list [expr {($x - $die_x1) / double($units) * $left_scale}] \
                     [expr {$height - ($y - $die_y1) / double($units) * $left_scale}]]
    }
    return [list [expr {$left_width + $gap + ($x - $wx1) / double($units) * $right_scale}] \
                 [expr {$height - ($y - $wy1) / double($units) * $right_scale}]]
}

proc box {which x1 y1 x2 y2 color {outline {}}} {
    global left_width gap width height
    set clip [expr {$which eq "die" ? [list 0 0 $left_width $height] : [list [expr {$left_width + $gap}] 0 $width $height]}]
    lassign [panel $which $x1 $y1] px1 py2
    lassign [panel $which $x2 $y2] px2 py1
    if {[llength $outline]} {
        fill $px1 $py1 $px2 [expr {$py1 + 1}] $outline $clip
        fill $px1 [expr {$py2 - 1}] $px2 $py2 $outline $clip
        fill $px1 $py1 [expr {$px1 + 1}] $py2 $outline $clip
        fill [expr {$px2 - 1}] $py1 $px2 $py2 $outline $clip
    }
    if {[llength $color]} {
        fill [expr {$px1 + ([llength $outline] ? 1 : 0)}] [expr {$py1 + ([llength $outline] ? 1 : 0)}] \
            [expr {$px2 - ([llength $outline] ? 1 : 0)}] [expr {$py2 - ([llength $outline] ? 1 : 0)}] $color $clip
    }
}

foreach which {die zoom} {
    box $which $die_x1 $die_y1 $die_x2 $die_y2 {} {0 0 0}
    dict for {name placement} $components {
        lassign $placement master x y orient
        if {![dict exists $macros $master] || [lindex [dict get $macros $master size] 1] < 5} continue
        lassign [dict get $macros $master size] w h
        if {$orient in {E W FE FW}} {
            lassign [list $h $w] w h
        }
        set color [expr {$master eq [setting BANK_CELL] ? {225 225 225} : {225 210 240}}]
        box $which $x $y [expr {$x + $w * $units}] [expr {$y + $h * $units}] $color {90 90 90}
    }
}

dict for {name net} $nets {
    foreach connection [dict get $net connections] {
        lassign $connection instance pin
        lassign [pin_point $instance $pin] x y
        set bank [expr {$instance ne "PIN" && [lindex [dict get $components $instance] 0] eq [setting BANK_CELL]}]
        lassign [panel zoom $x $y] px py
        fill [expr {$px - 1}] [expr {$py - 1}] [expr {$px + 1}] [expr {$py + 1}] \
            [expr {$bank ? {220 0 220} : {120 160 235}}] [list [expr {$left_width + $gap}] 0 $width $height]
    }
}

foreach which {die zoom} {
    dict for {key over} $hot {
        lassign [split $key ,] column row
        set gx [expr {$origin(X) + $column * $step(X)}]
        set gy [expr {$origin(Y) + $row * $step(Y)}]
        box $which $gx $gy [expr {$gx + $step(X)}] [expr {$gy + $step(Y)}] [dict get $colors [expr {min($over, 5)}]]
    }
}

set bad_nets [lmap row $rows { expr {[lindex $row 6] > $detour_limit ? [lindex $row 0] : [continue]} }]
foreach name $bad_nets {
    foreach wire [dict get $nets $name wires] {
        lassign $wire x1 y1 x2 y2
        lassign [panel zoom [expr {min($x1, $x2)}] [expr {max($y1, $y2)}]] px1 py1
        lassign [panel zoom [expr {max($x1, $x2)}] [expr {min($y1, $y2)}]] px2 py2
        fill $px1 $py1 [expr {max($px2, $px1 + 1)}] [expr {max($py2, $py1 + 1)}] {20 40 140} \
            [list [expr {$left_width + $gap}] 0 $width $height]
    }
}
box die $wx1 $wy1 $wx2 $wy2 {} {30 30 200}

# PNG: 8-bit RGB rows, each behind filter byte 0
proc chunk {kind data} {
    set body $kind$data
    return [binary format Ia*I [string length $data] $body [zlib crc32 $body]]
}
set raw ""
foreach row $canvas {
    append raw \x00 [binary format c* $row]
}
set file [open $picture wb]
puts -nonewline $file "\x89PNG\r\n\x1a\n"
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "picture: $picture, $width x $height"
puts "table: $out/crossing_detours.txt"

# ==================================================================
# Verdict
# ==================================================================

set critical {}
foreach row $rows {
    lassign $row name use pins length estimate method detour slack
    if {$detour > $detour_limit && $slack ne "" && $slack < $slack_limit} {
        lappend critical [format "%s (detour %.2f, %.1f ps)" $name $detour $slack]
    }
}
lassign [over $detour_limit] count worst
if {[llength $critical]} {
    puts "crossing_detours: FAIL, nets over a detour of $detour_limit that are critical at $grade: [llength $critical],\
        [join [lrange $critical 0 4] {, }]"
    exit 1
}
puts [format "crossing_detours: PASS, no net over a detour of %s is critical at %s (%d nets over it, worst slack %s)" \
    $detour_limit $grade $count [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]]
exit 0
