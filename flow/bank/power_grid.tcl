# ------------------------------------------------------------------
# power_grid.tcl  Bank supply grid up to M6
# ------------------------------------------------------------------

source [file join [file dirname [info script]] .. common flow.tcl]
run_checks timed

open_stage [setting INPUT]

# ==================================================================
# Supply nets
# ==================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ==================================================================
# Cell grid
# ==================================================================

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the
# bank's supply pins, which the top reaches from M7.
set strap_width   0.12
set strap_spacing 0.072
set strap_pitch   5.4
set strap_offset  0.3
define_pdn_grid -name cells -voltage_domains Core -pins M6
add_pdn_stripe -grid cells -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cells -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}

# ==================================================================
# Straps at the rail ends
# ==================================================================

# Rails that stop at a macro keep-out are fed from one side, and the
# regular pitch can leave such an end 5 um past its last via, where
# the SRAMs' clock pins put their leaf buffers. Each end more than a
# quarter pitch past its net's last strap gets a strap of its own,
# since a quarter pitch fed from one side has the resistance of the
# middle of a span fed from both. The strap takes the first M5 track
# 0.288 um from the other net's straps, because the grid generator
# drops one that comes closer than about 0.15 um edge to edge.
if {[setting RAIL_END_STRAPS]} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_left  [expr {double([$core xMin]) / $units}]
    set core_right [expr {double([$core xMax]) / $units}]
    set tracks [lmap x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
        expr {double($x) / $units}
    }]
    set reach     [expr {$strap_pitch / 4}]
    set inset     0.114
    set clearance 0.288
    set phases [dict create VSS $strap_offset VDD [expr {$strap_offset + $strap_width + $strap_spacing}]]
    set added  [dict create VSS {} VDD {}]

    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend segments [list [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]]
    }

    foreach segment [lsort -unique $segments] {
        lassign $segment left right
        foreach net {VSS VDD} other {VDD VSS} {
            set phase [expr {$core_left + [dict get $phases $net]}]
            set first [expr {$phase + ceil(($left + $inset - $phase) / $strap_pitch) * $strap_pitch}]
            set last  [expr {$phase + floor(($right - $inset - $phase) / $strap_pitch) * $strap_pitch}]
            foreach {end inward tip} [list $left 1 [expr {$first - $left}] $right -1 [expr {$right - $last}]] {
                if {$end == $core_left || $end == $core_right || $tip <= $reach} {
                    continue
                }
                set other_phase [expr {$core_left + [dict get $phases $other]}]
                set order [expr {$inward > 0 ? "-increasing" : "-decreasing"}]
                foreach x [lsort -real $order $tracks] {
                    if {($x - $end) * $inward < $inset} {
                        continue
                    }
                    set nearest [expr {$other_phase + round(($x - $other_phase) / $strap_pitch) * $strap_pitch}]
                    set clear 1
                    foreach taken [concat $nearest [dict get $added $other]] {
                        if {abs($x - $taken) < $clearance - 0.001} {
                            set clear 0
                        }
                    }
                    if {$clear} {
                        break
                    }
                }
                dict lappend added $net $x
                add_pdn_stripe -grid cells -layer M5 -width $strap_width -pitch $strap_pitch \
                    -offset [expr {$x - $core_left}] -number_of_straps 1 -nets $net
                puts [format "power_grid: %s strap at x = %.3f um, %.3f um inside the rail end at %.3f um" \
                    $net $x [expr {abs($x - $end)}] $end]
            }
        }
    }
}

# ==================================================================
# SRAM grid
# ==================================================================

# The macros' supply rails run on M4 across their width; the M5
# straps cross them, so each macro is fed at every strap.
define_pdn_grid -name srams -voltage_domains Core -macro \
    -cells [list [setting ENTRY_MACRO] [setting REPLACEMENT_MACRO]] -halo [lrepeat 4 [setting MACRO_HALO]]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

check_supplies power_grid
check_constraints power_grid
save_stage 4_power_grid
write_figures 4_power_grid
