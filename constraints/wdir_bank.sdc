# ------------------------------------------------------------------
# wdir_bank.sdc  Bank partition constraints, func and shift modes
# ------------------------------------------------------------------

# Times in ps and loads in fF, the units of the ASAP7 libraries.
# SIGNOFF_MODE selects func or shift. The flow reads the file without
# it: functional clocks with scan_en and test_mode left free, so that
# placement and repair also see the shift paths at the core period.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "wdir_bank.sdc: unknown mode $mode"
}

# Speed grade: 900m, the specification's 900 MHz, or 1g, the 1 GHz
# grade. The flow and every sign-off configuration set WDIR_GRADE.
if {![info exists ::env(WDIR_GRADE)]} {
    error "wdir_bank.sdc: WDIR_GRADE is not set"
}
set grade $::env(WDIR_GRADE)

# The core period and the functional port budgets of each grade
switch -- $grade {
    900m {
        set core_period   1111
        set input_budget  555
        set output_budget 555
    }
    1g {
        set core_period   1000
        set input_budget  500
        set output_budget 500
    }
    default {
        error "wdir_bank.sdc: unknown grade $grade"
    }
}

# ==================================================================
# Core clock
# ==================================================================

if {$mode eq "shift"} {
    set period 10000
} else {
    set period $core_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their own delays get
# 10% each way in place of 5%.
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ==================================================================
# Modes
# ==================================================================

# Functional mode holds both test inputs low.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift holds both test inputs high.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ==================================================================
# Port budgets
# ==================================================================

# Every boundary path has a register at both ends, so in functional
# mode the top and the bank share the cycle, by the grade's budgets
# above: half each at 900 MHz. Scan shift gives every port 3 ns.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
    set in_budget  3000
    set out_budget 3000
} else {
    set in_budget  $input_budget
    set out_budget $output_budget
}

# Requests and credits to the crossbar
set requests [get_ports {in_valid in_side in_port in_data[*]}]
set credits  [get_ports {credit_local credit_remote}]
set_input_delay  {*}$outside -max $in_budget  $requests
set_input_delay  {*}$outside -min 0       $requests
set_output_delay {*}$outside -max $out_budget $credits
set_output_delay {*}$outside -min 0       $credits

# Responses to the merges
set responses      [get_ports {rsp_local_valid rsp_local_data[*] rsp_remote_valid rsp_remote_data[*]}]
set merge_credits  [get_ports {rsp_local_credit rsp_remote_credit}]
set_output_delay {*}$outside -max $out_budget $responses
set_output_delay {*}$outside -min 0       $responses
set_input_delay  {*}$outside -max $in_budget  $merge_credits
set_input_delay  {*}$outside -min 0       $merge_credits

# Snoop path and acknowledges
set snoop_out [get_ports {snp_request snp_word_valid snp_word_last snp_word_data[*]}]
set snoop_in  [get_ports {snp_grant snp_pull ack_valid ack_data[*]}]
set_output_delay {*}$outside -max $out_budget $snoop_out
set_output_delay {*}$outside -min 0       $snoop_out
set_input_delay  {*}$outside -max $in_budget  $snoop_in
set_input_delay  {*}$outside -min 0       $snoop_in

# Registers, errors and injection
set control_in  [get_ports {bank_id[*] reinit inject_armed inject_sticky inject_double inject_bit_a[*] inject_bit_b[*]}]
set control_out [get_ports {init_busy lost_present err_corrected err_uncorrected inject_done}]
set_input_delay  {*}$outside -max $in_budget  $control_in
set_input_delay  {*}$outside -min 0       $control_in
set_output_delay {*}$outside -max $out_budget $control_out
set_output_delay {*}$outside -min 0       $control_out

# Reset, already synchronized at the top
set_input_delay {*}$outside -max $in_budget  [get_ports rst_n]
set_input_delay {*}$outside -min 0       [get_ports rst_n]

# Test ports
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max $in_budget  $test_in
set_input_delay  {*}$outside -min 0       $test_in
set_output_delay {*}$outside -max $out_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]
