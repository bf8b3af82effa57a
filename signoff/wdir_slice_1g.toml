# ------------------------------------------------------------------
# wdir_slice_1g.toml  Sign-off of the slice top level, 1 GHz grade
# ------------------------------------------------------------------

include = "signoff/wdir_slice_1g.limits.toml"
# The grade's sources: the checkout's RTL and bench with their patches
# applied and the core clock at 1.0 ns, in the copy that make writes
design  = "build/wdir_slice_1g/src/design.json"

[files]
synth = "build/wdir_slice_1g/synth/wdir_slice.v"
def   = "build/wdir_slice_1g/final/wdir_slice.def"
gds   = "build/wdir_slice_1g/final/wdir_slice.gds"

# ==================================================================
# Macros
# ==================================================================

# The bank partition, hardened once and placed four times, by its own
# hand-off views
[[macro]]
name = "wdir_bank"
lef  = "build/wdir_bank_1g/views/wdir_bank.lef"
gds  = "build/wdir_bank_1g/final/wdir_bank.gds"
lib  = { slow = "build/wdir_bank_1g/views/wdir_bank.slow.lib", typical = "build/wdir_bank_1g/views/wdir_bank.typical.lib", fast = "build/wdir_bank_1g/views/wdir_bank.fast.lib" }
# The grade's own bank run, whose verdict the levels check reads
report = "build/signoff/wdir_bank_1g/report.json"

# The queue memory's Liberty copy carries no internal power, timing
# unchanged, so that the power run counts each queue at its estimate
# alone. One typical-only view serves every corner, as the platform's
# does.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib   = { typical = "build/wdir_slice_1g/power/fakeregfile_64x64.lib" }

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
vars = { WDIR_GRADE = "1g" }

[[mode]]
name = "shift"
sdc  = ["constraints/wdir_slice.sdc"]
vars = { WDIR_GRADE = "1g" }

# ==================================================================
# Power
# ==================================================================

# The workload's steady window of two reads a cycle. Supply enters only
# at the bumps: each feed point lies on one M9 strap under a bump's
# 16 um pad, as the power grid stage draws them (make
# power-sources-top prints this table from the final DEF).
[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
sources.VDD = [
    ["M9", 25.840, 21.880],
    ["M9", 20.440, 21.880],
    ["M9", 15.040, 21.880],
    ["M9", 25.840, 121.880],
    ["M9", 20.440, 121.880],
    ["M9", 15.040, 121.880],
    ["M9", 25.840, 221.880],
    ["M9", 20.440, 221.880],
    ["M9", 15.040, 221.880],
    ["M9", 79.285, 71.880],
    ["M9", 74.440, 71.880],
    ["M9", 69.040, 71.880],
    ["M9", 63.986, 71.880],
    ["M9", 79.285, 171.880],
    ["M9", 74.440, 171.880],
    ["M9", 69.040, 171.880],
    ["M9", 63.986, 171.880],
    ["M9", 79.285, 271.880],
    ["M9", 74.440, 271.880],
    ["M9", 69.040, 271.880],
    ["M9", 63.986, 271.880],
    ["M9", 128.440, 21.880],
    ["M9", 123.040, 21.880],
    ["M9", 117.640, 21.880],
    ["M9", 128.440, 121.880],
    ["M9", 123.040, 121.880],
    ["M9", 117.640, 121.880],
    ["M9", 128.440, 221.880],
    ["M9", 123.040, 221.880],
    ["M9", 117.640, 221.880],
    ["M9", 177.040, 71.880],
    ["M9", 171.640, 71.880],
    ["M9", 166.240, 71.880],
    ["M9", 177.040, 171.880],
    ["M9", 171.640, 171.880],
    ["M9", 166.240, 171.880],
    ["M9", 177.040, 271.880],
    ["M9", 171.640, 271.880],
    ["M9", 166.240, 271.880],
    ["M9", 225.640, 21.880],
    ["M9", 220.240, 21.880],
    ["M9", 214.840, 21.880],
    ["M9", 225.640, 121.880],
    ["M9", 220.240, 121.880],
    ["M9", 214.840, 121.880],
    ["M9", 225.640, 221.880],
    ["M9", 220.240, 221.880],
    ["M9", 214.840, 221.880],
    ["M9", 279.185, 71.880],
    ["M9", 274.240, 71.880],
    ["M9", 268.840, 71.880],
    ["M9", 263.885, 71.880],
    ["M9", 279.185, 171.880],
    ["M9", 274.240, 171.880],
    ["M9", 268.840, 171.880],
    ["M9", 263.885, 171.880],
    ["M9", 279.185, 271.880],
    ["M9", 274.240, 271.880],
    ["M9", 268.840, 271.880],
    ["M9", 263.885, 271.880],
    ["M9", 328.240, 21.880],
    ["M9", 322.840, 21.880],
    ["M9", 317.440, 21.880],
    ["M9", 328.240, 121.880],
    ["M9", 322.840, 121.880],
    ["M9", 317.440, 121.880],
    ["M9", 328.240, 221.880],
    ["M9", 322.840, 221.880],
    ["M9", 317.440, 221.880],
]
sources.VSS = [
    ["M9", 28.540, 71.880],
    ["M9", 23.140, 71.880],
    ["M9", 17.740, 71.880],
    ["M9", 28.540, 171.880],
    ["M9", 23.140, 171.880],
    ["M9", 17.740, 171.880],
    ["M9", 28.540, 271.880],
    ["M9", 23.140, 271.880],
    ["M9", 17.740, 271.880],
    ["M9", 77.140, 21.880],
    ["M9", 71.740, 21.880],
    ["M9", 66.340, 21.880],
    ["M9", 77.140, 121.880],
    ["M9", 71.740, 121.880],
    ["M9", 66.340, 121.880],
    ["M9", 77.140, 221.880],
    ["M9", 71.740, 221.880],
    ["M9", 66.340, 221.880],
    ["M9", 125.740, 71.880],
    ["M9", 120.340, 71.880],
    ["M9", 114.940, 71.880],
    ["M9", 125.740, 171.880],
    ["M9", 120.340, 171.880],
    ["M9", 114.940, 171.880],
    ["M9", 125.740, 271.880],
    ["M9", 120.340, 271.880],
    ["M9", 114.940, 271.880],
    ["M9", 179.236, 21.880],
    ["M9", 174.340, 21.880],
    ["M9", 168.940, 21.880],
    ["M9", 163.935, 21.880],
    ["M9", 179.236, 121.880],
    ["M9", 174.340, 121.880],
    ["M9", 168.940, 121.880],
    ["M9", 163.935, 121.880],
    ["M9", 179.236, 221.880],
    ["M9", 174.340, 221.880],
    ["M9", 168.940, 221.880],
    ["M9", 163.935, 221.880],
    ["M9", 228.340, 71.880],
    ["M9", 222.940, 71.880],
    ["M9", 217.540, 71.880],
    ["M9", 228.340, 171.880],
    ["M9", 222.940, 171.880],
    ["M9", 217.540, 171.880],
    ["M9", 228.340, 271.880],
    ["M9", 222.940, 271.880],
    ["M9", 217.540, 271.880],
    ["M9", 276.940, 21.880],
    ["M9", 271.540, 21.880],
    ["M9", 266.140, 21.880],
    ["M9", 276.940, 121.880],
    ["M9", 271.540, 121.880],
    ["M9", 266.140, 121.880],
    ["M9", 276.940, 221.880],
    ["M9", 271.540, 221.880],
    ["M9", 266.140, 221.880],
    ["M9", 325.540, 71.880],
    ["M9", 320.140, 71.880],
    ["M9", 314.740, 71.880],
    ["M9", 325.540, 171.880],
    ["M9", 320.140, 171.880],
    ["M9", 314.740, 171.880],
    ["M9", 325.540, 271.880],
    ["M9", 320.140, 271.880],
    ["M9", 314.740, 271.880],
]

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

# ==================================================================
# Crossings
# ==================================================================

# Reset ports, each into the first stage of its own synchronizer. Test
# mode bypasses both, and shift mode is not searched.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, synchronized in their own domains by u_core_reset and u_ring_reset"

# Ring handshake between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.access_request", "u_regs.access_ack"]
reason = "request and acknowledge levels, each through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.access_address", "u_ring_node.access_wdata", "u_ring_node.access_write"]
reason = "held while the request is up; the registers read them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_rdata", "u_regs.access_bad_address"]
reason = "held while the acknowledge is up; the ring node takes them only once the synchronized acknowledge is seen"

# ==================================================================
# Targets of the 1 GHz grade
# ==================================================================

# Setup at SS with the 35 ps uncertainty in, and hold at FF, each with
# a margin over zero in every mode
[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.008
