# ------------------------------------------------------------------
# ir_early.tcl  Early static drop of the slice mesh from the bumps
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid}

open_stage [setting INPUT]

set block   [ord::get_db_block]
set units   [$block getDbUnitsPerMicron]
set reports [setting REPORT_DIR]
file mkdir $reports

# The kit gives M8 and M9 no resistance. Sign-off takes 0.01 for both.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ==================================================================
# Bumps
# ==================================================================

# Each bump is one pin of its supply net, and feeds the mesh over its
# pad footprint.
set supply [setting IR_SUPPLY_V]
set sources [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
    foreach pin [[$block findBTerm $name] getBPins] {
        set box [$pin getBBox]
        dict lappend sources $name [format "%.3f, %.3f, %g" \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] [setting BUMP_PAD]]
    }
}
puts "ir_early: [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS bumps"

# ==================================================================
# Loads
# ==================================================================

# Banks and queue macros take their estimates. The top's own logic is
# not placed yet, so its power is shared out evenly over the tap cells,
# which stand in every row of the spine and the channels.
set estimates [dict create \
    [setting BANK_CELL]  [expr {[setting BANK_POWER_MW] / 1000.0}] \
    [setting QUEUE_CELL] [expr {[setting QUEUE_POWER_MW] / 1000.0}]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $estimates $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $estimates $master]
    }
}
set taps [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq [setting TAP_CELL] ? $inst : [continue]}
}]
set tap_power [expr {[setting TOP_LOGIC_POWER_MW] / 1000.0 / [llength $taps]}]
foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0
    }
}

# ==================================================================
# Drop
# ==================================================================

set worst 0
set summary {}
foreach net {VDD VSS} level [list $supply 0] {
    set file $reports/ir_early_$net.vsrc
    set channel [open $file w]
    foreach line [dict get $sources $net] { puts $channel "$line, $level" }
    close $channel

    set_pdnsim_net_voltage -net $net -voltage $level
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $file -voltage_file $reports/ir_early_$net.csv
    }
    puts $text
    if {![regexp {Worstcase IR drop: *([-0-9.e+]+)} $text -> drop]} {
        error "no drop reported for $net"
    }
    set percent [expr {100.0 * $drop / $supply}]
    set worst [expr {max($worst, $percent)}]
    lappend summary [format "%-4s %7.2f mV %6.3f %%" $net [expr {1000 * $drop}] $percent]
}

set channel [open $reports/ir_early.txt w]
puts $channel [join $summary \n]
puts $channel [format "worst %.3f %% of %.2f V, limit %.2f %%" $worst $supply [setting IR_LIMIT_PCT]]
close $channel
puts "FIGURE ir_early_drop_pct [format %.3f $worst]"
if {$worst > [setting IR_LIMIT_PCT]} {
    error [format "early drop %.3f %% is over the top's share of %.2f %%" $worst [setting IR_LIMIT_PCT]]
}
