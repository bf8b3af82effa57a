# ------------------------------------------------------------------
# wdir_bank_8w.limits.toml  Bank limits of the 8-way derivative
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                      # twice the bank's estimate of 24,000 at 8 ways

# Static drop: 3% at 1.25 times peak power for top and partition
# together is 2.4% at the workload's power, 0.5% of it in the bank.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

# SRAM estimates at full rate
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram7_256x32 = 1.5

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

