# ------------------------------------------------------------------
# wdir_bank.toml  Sign-off configuration of the bank partition
# ------------------------------------------------------------------

include = "signoff/wdir_bank.limits.toml"
# The bank's description on the grade's patched sources, in the copy
# that make writes
design  = "build/wdir_slice/src/wdir_bank.json"

[files]
synth = "build/wdir_bank/synth/wdir_bank.v"
def   = "build/wdir_bank/final/wdir_bank.def"
gds   = "build/wdir_bank/final/wdir_bank.gds"

# ==================================================================
# Macros
# ==================================================================

# The SRAM Liberty copies carry no internal power, timing unchanged,
# so that the power run counts each SRAM at its estimate alone. One
# typical-only view serves every corner, as the platform's does.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]
lib   = { typical = "build/wdir_bank/power/fakeram_256x128.lib" }

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]
lib   = { typical = "build/wdir_bank/power/fakeram7_256x32.lib" }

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
vars = { WDIR_GRADE = "900m" }

[[mode]]
name = "shift"
sdc  = ["constraints/wdir_bank.sdc"]
vars = { WDIR_GRADE = "900m" }

# ==================================================================
# Power
# ==================================================================

# The bank is measured where it stands in the slice's testbench, over
# the workload's steady window of two reads a cycle.
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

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
# Inputs that the bank does not read
# ==================================================================

# Fields of the request word that the bank ignores (Wallisite-DIR
# Slice Interface, section 3.1)
[[allow]]
what   = "unread_input"
names  = ["in_data[19]", "in_data[20]"]
reason = "line address bits 1:0 select the bank, which the crossbar has already done"

[[allow]]
what   = "unread_input"
names  = ["in_data[29]", "in_data[30]", "in_data[31]"]
reason = "line address bits 12:10 select the slice upstream and are neither read nor stored"

[[allow]]
what   = "unread_input"
names  = ["in_data[61]", "in_data[62]", "in_data[63]"]
reason = "reserved bits of the request word, ignored"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test_mode bypasses the reset synchronizers, which stand at the top; the bank takes its reset synchronized"

# ==================================================================
# Scan
# ==================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
