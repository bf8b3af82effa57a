# ------------------------------------------------------------------
# wdir_bank_1g.limits.toml  Bank partition limits of the 1 GHz grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 48000                      # twice the bank's estimate of 24,000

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

# Core clock, 1 GHz at SS
[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.035]

# Scan shift
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at 54% starting utilization, 158.976 x 140.4 um
[[goal]]
figure = "die_area_um2"
max    = 22321
