# ------------------------------------------------------------------
# power_table.tcl  Peak power by partition and macro
# ------------------------------------------------------------------

# tclsh scripts/power_table.tcl RUN BANK_REPORTS SLICE_REPORTS
#   BANK_LIMITS SLICE_LIMITS OUT

package require json

proc give_up {text} {
    puts "power_table: FAIL, $text"
    exit 1
}

if {[llength $argv] != 6} {
    give_up "expects RUN BANK_REPORTS SLICE_REPORTS BANK_LIMITS SLICE_LIMITS OUT"
}
lassign $argv run bank_reports slice_reports bank_limits slice_limits out
if {[string trim $run] eq ""} {
    give_up "no run name"
}

set scale 1.25

# ==================================================================
# Reading
# ==================================================================

proc read_text {path} {
    if {![file exists $path]} {
        give_up "no $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# The power check of one sign-off report: its figures and its items
proc power_check {folder} {
    set path $folder/report.json
    if {[catch {::json::json2dict [read_text $path]} report]} {
        give_up "cannot read $path: $report"
    }
    if {![dict exists $report checks power figures]} {
        give_up "$path has no power check with figures"
    }
    set check [dict get $report checks power]
    if {[dict get $check status] ne "pass"} {
        give_up "the power check of $path did not pass"
    }
    set figures {}
    foreach name {power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw} {
        if {![dict exists $check figures $name value]} {
            give_up "$path gives no $name"
        }
        dict set figures $name [dict get $check figures $name value]
    }
    set where ""
    foreach item [dict get $check items] {
        if {[dict get $item name] eq "total"} {
            regexp {on the run (\S+), mode (\S+), corner (\S+)} [dict get $item text] -> workload mode corner
            set where "$workload, mode $mode, corner $corner"
        }
    }
    if {$where eq ""} {
        give_up "$path does not say which run, mode and corner its power is of"
    }
    dict set figures where $where
    dict set figures notes [dict get $check notes]
    return $figures
}

# Power of each instance of the check's table, in mW: the macros one
# by one, every other cell summed
proc instance_power {folder macros} {
    set path $folder/power/instances.tsv
    set lines [split [string trim [read_text $path]] \n]
    if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        give_up "$path does not start with the power check's header"
    }
    set cells 0.0
    set found {}
    foreach line [lrange $lines 1 end] {
        lassign [split $line \t] name cell internal switching leakage total
        if {![string is double -strict $total]} {
            give_up "cannot read '$line' in $path"
        }
        if {$cell in $macros} {
            dict lappend found $cell [expr {1000.0 * $total}]
        } else {
            set cells [expr {$cells + 1000.0 * $total}]
        }
    }
    dict set found cells $cells
    return $found
}

# The specification's SRAM estimates, as [power.macro_mw] of a limits file
proc macro_estimates {path} {
    set estimates {}
    set section ""
    foreach line [split [read_text $path] \n] {
        set line [string trim [regsub {#.*$} $line {}]]
        if {[regexp {^\[(.+)\]$} $line -> section] || $line eq "" || $section ne "power.macro_mw"} {
            continue
        }
        if {![regexp {^(\w+)\s*=\s*([0-9.]+)$} $line -> name milliwatts]} {
            give_up "cannot read '$line' under power.macro_mw in $path"
        }
        dict set estimates $name $milliwatts
    }
    if {![dict size $estimates]} {
        give_up "$path has no power.macro_mw"
    }
    return $estimates
}

proc sum {values} {
    tcl::mathop::+ 0.0 {*}$values
}

# Two sums of one figure must agree to the report's last digit
proc agree {what first second} {
    if {abs($first - $second) > 0.005} {
        give_up [format "%s: %.3f mW against %.3f mW" $what $first $second]
    }
}

# ==================================================================
# Bank
# ==================================================================

set bank [power_check $bank_reports]
set bank_estimates [macro_estimates $bank_limits]
set bank_found [instance_power $bank_reports [dict keys $bank_estimates]]

set bank_cells [expr {[dict get $bank clock_power_mw] + [dict get $bank sequential_power_mw] \
                      + [dict get $bank combinational_power_mw]}]
agree "bank cells in the report and in its table" $bank_cells [dict get $bank_found cells]

set bank_rows {}
set bank_liberty 0.0
set bank_added 0.0
foreach macro [dict keys $bank_estimates] {
    if {![dict exists $bank_found $macro]} {
        give_up "the bank's power table has no $macro"
    }
    set values [dict get $bank_found $macro]
    set count [llength $values]
    set liberty [sum $values]
    set added [expr {$count * [dict get $bank_estimates $macro]}]
    set bank_liberty [expr {$bank_liberty + $liberty}]
    set bank_added [expr {$bank_added + $added}]
    lappend bank_rows [list "Each bank, $macro" $count [expr {$liberty + $added}]]
}
agree "bank macros in the report, and their estimates with Liberty" \
    [dict get $bank macro_power_mw] [expr {$bank_liberty + $bank_added}]
agree "bank total" [dict get $bank power_mw] [expr {$bank_cells + $bank_liberty + $bank_added}]

# ==================================================================
# Top
# ==================================================================

set slice [power_check $slice_reports]
set slice_estimates [macro_estimates $slice_limits]
set slice_found [instance_power $slice_reports [concat [dict keys $slice_estimates] wdir_bank]]

# The top's table lists each bank at zero, and the report counts each
# with the power of the bank's own run.
if {![dict exists $slice_found wdir_bank] || [sum [dict get $slice_found wdir_bank]] != 0} {
    give_up "the slice's power table does not list the banks at zero"
}
set bank_count [llength [dict get $slice_found wdir_bank]]
if {![regexp {each wdir_bank counts with the ([0-9.]+) mW of its own run} [dict get $slice notes] -> counted]} {
    give_up "the slice's power check does not say what each bank counts with"
}
agree "bank power at the top and in the bank's own run" $counted [dict get $bank power_mw]

set top_cells [expr {[dict get $slice clock_power_mw] + [dict get $slice sequential_power_mw] \
                     + [dict get $slice combinational_power_mw]}]
agree "top cells in the report and in its table" $top_cells [dict get $slice_found cells]

set slice_rows {}
set slice_liberty 0.0
set slice_added 0.0
foreach macro [dict keys $slice_estimates] {
    if {![dict exists $slice_found $macro]} {
        give_up "the slice's power table has no $macro"
    }
    set values [dict get $slice_found $macro]
    set count [llength $values]
    set liberty [sum $values]
    set added [expr {$count * [dict get $slice_estimates $macro]}]
    set slice_liberty [expr {$slice_liberty + $liberty}]
    set slice_added [expr {$slice_added + $added}]
    lappend slice_rows [list $macro $count [expr {$liberty + $added}]]
}
set banks [expr {$bank_count * [dict get $bank power_mw]}]
agree "slice macros in the report, and the banks with the queue estimates and Liberty" \
    [dict get $slice macro_power_mw] [expr {$banks + $slice_liberty + $slice_added}]
agree "slice total" [dict get $slice power_mw] [expr {$top_cells + $banks + $slice_liberty + $slice_added}]

# ==================================================================
# Table
# ==================================================================

set rows [list \
    [list "Each bank, clock tree" "" [dict get $bank clock_power_mw]] \
    [list "Each bank, registers" "" [dict get $bank sequential_power_mw]] \
    [list "Each bank, other logic" "" [dict get $bank combinational_power_mw]]]
lappend rows {*}$bank_rows
lappend rows [list "Each bank, total" "" [dict get $bank power_mw]]
lappend rows [list "Banks u_bank0 to u_bank3" $bank_count $banks]
lappend rows \
    [list "Top, clock tree" "" [dict get $slice clock_power_mw]] \
    [list "Top, registers" "" [dict get $slice sequential_power_mw]] \
    [list "Top, other logic" "" [dict get $slice combinational_power_mw]]
lappend rows {*}$slice_rows
lappend rows [list "Slice, total" "" [dict get $slice power_mw]]

set rule "[string repeat = 32] [string repeat = 9] [string repeat = 10] [string repeat = 16]"
set text ".. Written by scripts/power_table.tcl (make power-table) from the\n"
append text ".. sign-off power reports of $run. Rerun the target, do not edit.\n\n"
append text [format "The peak power below is that of the sign-off power check in %s\
(%s), over the steady window of the peak workload. Each SRAM counts with the\
specification's estimate at full rate, which the sign-off command adds to it\
(%s), and with what its run-time Liberty copy states. That copy carries no\
internal power, so only the placeholder's leakage and output switching remain\
(%.2f mW in each bank, %.2f mW in the queues). Every bank instance counts with\
the power of the bank's own run, so the four are equal. The SRAM views are\
typical-only placeholders, so every figure is an estimate." \
    $run [dict get $slice where] \
    [join [lmap {name milliwatts} [dict merge $bank_estimates $slice_estimates] {format "%s mW a %s" $milliwatts $name}] ", "] \
    $bank_liberty $slice_liberty]
append text "\n\n$rule\n"
append text [format "%-32s %9s %10s %16s\n" Item Instances "Peak (mW)" "1.25 x peak (mW)"]
append text "$rule\n"
foreach row $rows {
    lassign $row item count milliwatts
    append text [format "%-32s %9s %10.2f %16.2f\n" $item $count $milliwatts [expr {$scale * $milliwatts}]]
}
append text "$rule\n"

# Sentences are wrapped at 76 columns
set wrapped ""
foreach paragraph [split $text \n] {
    if {[string length $paragraph] <= 76 || [string match {..*} $paragraph] || [string match {=*} $paragraph]} {
        append wrapped $paragraph \n
        continue
    }
    set line ""
    foreach word [split $paragraph " "] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            append wrapped $line \n
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    append wrapped $line \n
}

set handle [open $out w]
puts -nonewline $handle $wrapped
close $handle
puts -nonewline $wrapped
puts [format "power_table: written, %.2f mW at the peak, %.2f mW at 1.25 times, written to %s" \
    [dict get $slice power_mw] [expr {$scale * [dict get $slice power_mw]}] [file tail $out]]
