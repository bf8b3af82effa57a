# ------------------------------------------------------------------
# finish.tcl  Top fill, final database, DEF and netlist
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement clocked routed route_violations}

set ::clock_tree_built 1
open_stage [setting INPUT]
set_propagated_clock [all_clocks]

# Both sign-off modes hold scan_en, so its flow-only bound into the
# ring_clk registers is left out, as in the clock tree stage.
set_false_path -setup -from [get_ports [setting SCAN_ENABLE]] -to [get_clocks [setting RING_CLOCK]]
set reports [setting LEVEL_DIR]

# ==================================================================
# Fill
# ==================================================================

# Every gap in the rows is filled. Filler cells carry only the rails,
# so they go in after routing without touching a wire.
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose
check_supplies finish 1

# ==================================================================
# Scan chains
# ==================================================================

# Each top chain is traced from its scan_in port, through the buffers
# and inverters that repair put on it, flop by flop to its scan_out
# port. Every top scan flop must lie on one chain, and no chain may end
# on a synchronizer's first stage.
proc chain_next {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach port [$current getBTerms] {
                if {[string match scan_out* [$port getName]]} { lappend found $port }
            }
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[string match SDFH* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
                    continue
                }
                set cell [sta::find_liberty_cell [$master getName]]
                if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set nets $next
    }
    return $found
}

set block [ord::get_db_block]
set chained 0
dict for {clock chains} [setting SCAN_CHAINS] {
    foreach chain $chains {
        set step [chain_next [[$block findBTerm "scan_in\[$chain\]"] getNet]]
        set length 0
        set last ""
        while {[llength $step] == 1 && ![string match *dbBTerm $step]} {
            set last [$step getInst]
            incr length
            set step [chain_next [[$last findITerm QN] getNet]]
        }
        if {[llength $step] != 1 || [$step getName] ne "scan_out\[$chain\]"} {
            error "finish: chain $chain breaks after $length flops"
        }
        foreach pattern [setting SYNC_FIRST_STAGES] {
            if {[string match $pattern [$last getName]]} {
                error "finish: chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
        puts "finish: chain $chain holds $length flops from scan_in to scan_out"
        incr chained $length
    }
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
if {$chained != $flops} {
    error "finish: the chains hold $chained of the top's $flops scan flops"
}

# ==================================================================
# Names
# ==================================================================

# A Verilog reader refuses a wire and a cell of one name, which each
# spare island's tie cells and their nets share; such nets are renamed.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name ${name}_net
    if {[$block findNet $new_name] ne "NULL" || ![$net rename $new_name]} {
        error "finish: net $name shares its name with an instance and cannot be renamed"
    }
    incr renamed
}
puts "finish: $renamed nets renamed apart from instances"

# ==================================================================
# Final views
# ==================================================================

set final [setting FINAL_DIR]
file mkdir $final
save_stage 11_finish
write_db      $final/[setting DESIGN].odb
write_def     $final/[setting DESIGN].def
write_verilog $final/[setting DESIGN].v

# ==================================================================
# Reports on extracted wires
# ==================================================================

extract_parasitics -for_timing -ext_model_file [file join [setting PLATFORM_DIR] rcx_patterns.rules]
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports/11_finish.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/11_finish.hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 >> $reports/11_finish.hold.rpt
report_clock_latency -corner slow >  $reports/11_finish.clock.rpt
report_clock_latency -corner fast >> $reports/11_finish.clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/11_finish.limits.rpt
write_figures 11_finish
