# ------------------------------------------------------------------
# wdir_slice.toml  Sign-off configuration of the slice top level
# ------------------------------------------------------------------

include = "signoff/wdir_slice.limits.toml"
design  = "design.json"

[files]
synth = "build/wdir_slice/synth/wdir_slice.v"
def   = "build/wdir_slice/final/wdir_slice.def"
gds   = "build/wdir_slice/final/wdir_slice.gds"

# ==================================================================
# Macros
# ==================================================================

# The bank partition, hardened once and placed four times
[[macro]]
name = "wdir_bank"
lef  = "build/wdir_slice/bank_views/wdir_bank.lef"
gds  = "build/wdir_bank/final/wdir_bank.gds"
lib  = { slow = "build/wdir_slice/bank_views/wdir_bank.slow.lib", typical = "build/wdir_slice/bank_views/wdir_bank.typical.lib", fast = "build/wdir_slice/bank_views/wdir_bank.fast.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ==================================================================
# Modes
# ==================================================================

[[mode]]
name = "func"
sdc  = ["constraints/wdir_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdir_slice.sdc"]

# ==================================================================
# Port drivers, loads and scan-shift budgets
# ==================================================================

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
