# ------------------------------------------------------------------
# wdir_slice_8w.limits.toml  Slice limits of the 8-way derivative
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 28000                      # twice the top's own estimate of 14,000

# Static drop: 3% at 1.25 times peak power for top and partition
# together is 2.4% at the workload's power, 1.9% of it in the top grid.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"

# SRAM estimate at full rate
[power.macro_mw]
fakeregfile_64x64 = 1.5

# Ring clock
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Core clock
[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 1.111
uncertainty_ns = [0.008, 0.035]

# Scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Ring ports
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Remote request, eviction, response and snoop ports
[[timing.port]]
name      = ["rreq_*", "revict_*", "rrsp_*", "snp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

# Local ports, and every other port in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Sustained rate of the peak workload
[[goal]]
figure = "bench_transactions_per_cycle"
min    = 2.0

# Uncontended latency
[[goal]]
figure = "bench_slice_latency_cycles"
max    = 12

[[goal]]
figure = "bench_bank_latency_cycles"
max    = 6
