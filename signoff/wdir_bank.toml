# ------------------------------------------------------------------
# wdir_bank.toml  Sign-off configuration of the bank partition
# ------------------------------------------------------------------

include = "signoff/wdir_bank.limits.toml"
design  = "designs/wdir_bank.json"

[files]
synth = "build/wdir_bank/synth/wdir_bank.v"
def   = "build/wdir_bank/final/wdir_bank.def"
gds   = "build/wdir_bank/final/wdir_bank.gds"

# ==================================================================
# Macros
# ==================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# The top's queue memory, in the testbench's surroundings only
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/wdir_bank.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdir_bank.sdc"]

# ==================================================================
# Boundary budgets
# ==================================================================

# Every boundary path is registered at both ends, so the bank and the
# top take half of the core cycle each.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
