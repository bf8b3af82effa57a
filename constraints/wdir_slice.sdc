# ------------------------------------------------------------------
# wdir_slice.sdc  Slice top-level constraints, func and shift modes
# ------------------------------------------------------------------
# Times in ps, capacitances in fF.

# SIGNOFF_MODE selects func or shift. The flow reads the file without
# it: functional clocks with scan_en left free, so that placement and
# repair also see the shift paths at the core period.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "wdir_slice.sdc: unknown mode $mode"
}
set functional [expr {$mode ne "shift"}]

# ==================================================================
# Clocks
# ==================================================================

# Speed grade: 900m, the specification's 900 MHz, or 1g, the 1 GHz
# grade. The flow and every sign-off configuration set WDIR_GRADE. Port
# delays and uncertainty are the same in both.
if {![info exists ::env(WDIR_GRADE)]} {
    error "wdir_slice.sdc: WDIR_GRADE is not set"
}
set grade $::env(WDIR_GRADE)
switch -- $grade {
    900m    { set grade_period 1111 }
    1g      { set grade_period 1000 }
    default { error "wdir_slice.sdc: unknown grade $grade" }
}

set core_period [expr {$functional ? $grade_period : 10000}]
set ring_period 10000

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ==================================================================
# Derates
# ==================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The queue macro has a typical view only, so its delays are derated
# twice as far.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_64x64]

# ==================================================================
# Mode
# ==================================================================

# Functional mode holds the scan enable and the reset bypass off.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Scan shift holds both on, so every register shifts and the resets
# come straight from their ports.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# The flow keeps the reset bypass off as in functional mode, and leaves
# the scan enable free.
if {$mode eq "flow"} {
    set_case_analysis 0 [get_ports test_mode]
}

# ==================================================================
# Drivers and loads
# ==================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ==================================================================
# clk interfaces
# ==================================================================

set local_in   [get_ports -filter "direction == input"  {lreq_* levict_* lrsp_*}]
set local_out  [get_ports -filter "direction == output" {lreq_* levict_* lrsp_*}]
set remote_in  [get_ports -filter "direction == input"  {rreq_* revict_* rrsp_* snp_*}]
set remote_out [get_ports -filter "direction == output" {rreq_* revict_* rrsp_* snp_*}]
set core_chains {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]

if {$functional} {
    # Local ports, home agent alongside
    set_input_delay  {*}$core_outside -max 450 $local_in
    set_input_delay  {*}$core_outside -min   0 $local_in
    set_output_delay {*}$core_outside -max 450 $local_out
    set_output_delay {*}$core_outside -min   0 $local_out

    # Remote ports and snoop, toward the link layer
    set_input_delay  {*}$core_outside -max 560 $remote_in
    set_input_delay  {*}$core_outside -min   0 $remote_in
    set_output_delay {*}$core_outside -max 560 $remote_out
    set_output_delay {*}$core_outside -min   0 $remote_out

    # Test ports of the clk chains
    set_input_delay  {*}$core_outside -max 450 [get_ports {scan_en test_mode}]
    set_input_delay  {*}$core_outside -min   0 [get_ports {scan_en test_mode}]
    set_input_delay  {*}$core_outside -max 450 $core_scan_in
    set_input_delay  {*}$core_outside -min   0 $core_scan_in
    set_output_delay {*}$core_outside -max 450 $core_scan_out
    set_output_delay {*}$core_outside -min   0 $core_scan_out
} else {
    # Every clk port from the tester
    set tester_in  [get_ports [list {*}$local_in {*}$remote_in {*}$core_scan_in scan_en test_mode rst_n]]
    set tester_out [get_ports [list {*}$local_out {*}$remote_out {*}$core_scan_out]]
    set_input_delay  {*}$core_outside -max 3000 $tester_in
    set_input_delay  {*}$core_outside -min    0 $tester_in
    set_output_delay {*}$core_outside -max 3000 $tester_out
    set_output_delay {*}$core_outside -min    0 $tester_out
}

# ==================================================================
# ring_clk interfaces
# ==================================================================

set ring_in    [get_ports -filter "direction == input"  {ring_in_* ring_out_ready}]
set ring_out   [get_ports -filter "direction == output" {ring_out_* ring_in_ready}]
set ring_delay [expr {$functional ? 4000 : 3000}]

set_input_delay  {*}$ring_outside -max $ring_delay $ring_in
set_input_delay  {*}$ring_outside -min           0 $ring_in
set_output_delay {*}$ring_outside -max $ring_delay $ring_out
set_output_delay {*}$ring_outside -min           0 $ring_out

# Test ports of the ring_clk chain
set scan_delay [expr {$functional ? 450 : 3000}]
set_input_delay  {*}$ring_outside -max $scan_delay [get_ports {scan_in[19]}]
set_input_delay  {*}$ring_outside -min           0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max $scan_delay [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min           0 [get_ports {scan_out[19]}]

# Ring reset from the tester
if {$mode eq "shift"} {
    set_input_delay {*}$ring_outside -max 3000 [get_ports ring_rst_n]
    set_input_delay {*}$ring_outside -min    0 [get_ports ring_rst_n]
}

# ==================================================================
# Asynchronous resets
# ==================================================================

if {$functional} {
    # Each reset port reaches only the first stage of its own reset
    # synchronizer, so it is bounded to one core period from the edge of
    # its clock in place of a budget, and has no hold check.
    set_input_delay 0 -clock clk      [get_ports rst_n]
    set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
    set_max_delay -ignore_clock_latency $grade_period -from [get_ports {rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# ==================================================================
# Ring crossing
# ==================================================================

# Request and acknowledge levels cross through two-flop synchronizers,
# and the data registers hold still while the request is up. Every path
# between the two clocks is therefore bounded to one core period, skew
# included, and has no hold check.
set_max_delay -ignore_clock_latency $grade_period -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $grade_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
