# ------------------------------------------------------------------
# detail_place.tcl  Timing repair and detailed placement of the top
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks {timed power_grid placement}

open_stage [setting INPUT]
check_macros detail_place
estimate_parasitics -placement

# ==================================================================
# Repair
# ==================================================================

# A buffer at every port that switches, so that no port meets logic
# directly. Then slew, load and fanout, and setup at the slow corner.
# Hold waits for the clock tree.
buffer_ports

# Setup repair removes buffers, the ports' own among them, and on the
# 1 GHz top of run 047 it left ring_in_last driving logic directly. The
# port buffers are kept as they are from here on.
foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

repair_design
repair_timing -setup

# ==================================================================
# Legal placement
# ==================================================================

detailed_placement
check_placement -verbose

check_macros detail_place
check_supplies detail_place 1
check_constraints detail_place

# ==================================================================
# Reports
# ==================================================================

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > [setting LEVEL_DIR]/7_detail_place.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 \
    > [setting LEVEL_DIR]/7_detail_place.hold.rpt
save_stage 7_detail_place
set figures [write_figures 7_detail_place]

# Vt mix of the specification
set slvt [dict get $figures slvt_pct]
if {$slvt > 100 * [setting MAX_SLVT_SHARE]} {
    error "detail_place: SLVT cells are $slvt% of all, over [expr {100 * [setting MAX_SLVT_SHARE]}]%"
}
