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
define_pdn_grid -name cells -voltage_domains Core -pins M6
add_pdn_stripe -grid cells -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cells -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cells -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cells -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid cells -layers {M1 M2}
add_pdn_connect -grid cells -layers {M2 M5}
add_pdn_connect -grid cells -layers {M5 M6}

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
