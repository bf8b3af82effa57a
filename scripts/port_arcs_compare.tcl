# ------------------------------------------------------------------
# port_arcs_compare.tcl  Timing views held to flat timing, per arc
# ------------------------------------------------------------------

# Usage: tclsh port_arcs_compare.tcl LOG LIMIT MODE:CORNER ...
# LOG holds the lines of port_arcs.tcl, view and flat, for each mode
# and corner named. Every figure of the view must lie on the safe side
# of flat timing and at most LIMIT ps beyond it: setup and hold
# constraints, late clock-to-output and late through delay no smaller,
# early clock-to-output and early through delay no larger. A port with
# a figure on one side only fails, as does any line that cannot be
# read.

proc fail {text} {
    puts "port_arcs: FAIL, $text"
    exit 1
}

if {[llength $argv] < 3} {
    fail "usage: port_arcs_compare.tcl LOG LIMIT MODE:CORNER ..."
}
lassign $argv log limit
set runs [lrange $argv 2 end]

set figures {}
set counts {}
set channel [open $log]
foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    if {[regexp {^port_arcs: (view|flat) (\w+) (\w+) (\d+) ports$} $line -> step corner mode count]} {
        dict set counts $step,$mode:$corner $count
        continue
    }
    if {![regexp {^port_arcs: (view|flat) +(\w+) +(\w+) +(\S+) +(setup|hold|late|early|late_through|early_through) +(\S+)$} $line \
            -> step corner mode port figure value]} {
        close $channel
        fail "cannot read '$line' in [file tail $log]"
    }
    if {$value ne "none" && ![string is double -strict $value]} {
        fail "'$value' is no figure in '$line'"
    }
    dict set figures $mode:$corner $port $figure $step $value
}
close $channel

# Interface of a port, by its prefix
proc interface {port} {
    foreach prefix {lreq_ levict_ lrsp_ rreq_ revict_ rrsp_ snp_ ring_ scan_} {
        if {[string match $prefix* $port]} {
            return [string trimright $prefix _]
        }
    }
    return other
}

set faults {}
set compared 0
set worst {}
foreach run $runs {
    foreach step {view flat} {
        if {![dict exists $counts $step,$run]} {
            fail "no $step figures for $run in [file tail $log]"
        }
    }
    if {[dict get $counts view,$run] != [dict get $counts flat,$run]} {
        lappend faults "$run: [dict get $counts view,$run] ports in the view, [dict get $counts flat,$run] flat"
    }
    dict for {port entries} [dict get $figures $run] {
        dict for {figure sides} $entries {
            if {![dict exists $sides view] || ![dict exists $sides flat]} {
                lappend faults "$run $port $figure: read on one side only"
                continue
            }
            set view [dict get $sides view]
            set flat [dict get $sides flat]
            if {$view eq "none" && $flat eq "none"} continue
            if {$view eq "none" || $flat eq "none"} {
                lappend faults "$run $port $figure: view $view, flat $flat"
                continue
            }
            incr compared
            set margin [expr {$figure in {early early_through} ? $flat - $view : $view - $flat}]
            if {$margin < 0} {
                lappend faults [format "%s %s %s: view %.1f, flat %.1f, %.1f ps optimistic" $run $port $figure \
                    $view $flat [expr {-$margin}]]
            } elseif {$margin > $limit} {
                lappend faults [format "%s %s %s: view %.1f, flat %.1f, %.1f ps pessimistic" $run $port $figure \
                    $view $flat $margin]
            }
            set key $run,[interface $port],$figure
            if {![dict exists $worst $key] || $margin < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $margin $port $view $flat]
            }
        }
    }
}

# Least margin of each interface and figure, then the verdict
foreach key [lsort [dict keys $worst]] {
    lassign [split $key ,] run interface figure
    lassign [dict get $worst $key] margin port view flat
    puts [format "port_arcs: %-11s %-7s %-6s least margin %5.1f ps at %-18s view %8.1f  flat %8.1f" $run $interface \
        $figure $margin $port $view $flat]
}
if {!$compared} {
    fail "no figure was compared"
}
if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    fail "[llength $faults] of $compared figures off the safe side or over $limit ps"
}
puts "port_arcs: PASS, $compared figures of [join $runs {, }] within 0 to $limit ps on the safe side"
