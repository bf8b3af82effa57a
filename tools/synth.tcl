# ------------------------------------------------------------------
# synth.tcl  gatesyn script for one level of the slice
# ------------------------------------------------------------------

# Settings come from tools.mk through the environment.
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
set sources [setting SYNTH_SOURCES]
set sdc     [setting SYNTH_SDC]
set libs    [setting SYNTH_LIBS]

set_thread_count [setting THREADS 8]

# ==================================================================
# Libraries
# ==================================================================

# Slow corner of every Vt, the macros last: the first file sets ps and fF
foreach lib $libs {
    read_liberty $lib
}
set_dont_use [setting SYNTH_DONT_USE]

# ==================================================================
# Design
# ==================================================================

read_rtl -top $top $sources
foreach parameter [setting SYNTH_PARAMETERS " "] {
    read_rtl -parameter $parameter
}

# Resets named, so that nothing is taken for one by guess
set resets [setting SYNTH_RESETS " "]
if {[llength $resets]} {
    set_reset_inputs $resets
}

# Hardened partitions stay modules with their own ports
set kept [setting SYNTH_KEEP " "]
if {[llength $kept]} {
    set_keep_hierarchy -ports {*}$kept
}

# Registers as written, for sign-off's register-by-register check and
# for equivalence. A register that stored its complement would fail
# both, so the polarity stays too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ==================================================================
# Constraints
# ==================================================================

read_sdc -read_dir [setting SDC_HELPER_DIR] $sdc

# ==================================================================
# Synthesis
# ==================================================================

file mkdir $out/stages
synthesize -stages $out/stages

write_netlist $out/$top.v
report_results               > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20  > $out/checks.rpt
report_cell_usage -flat       > $out/cells.rpt
report_design_area            > $out/area.rpt
