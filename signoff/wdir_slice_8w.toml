# ------------------------------------------------------------------
# wdir_slice_8w.toml  Sign-off of the slice top of the 8-way derivative
# ------------------------------------------------------------------

include = "signoff/wdir_slice_8w.limits.toml"
# The derivative's sources: the checkout's RTL and bench with their
# patches and the 8-way patch applied, in the copy that make writes
design  = "build/wdir_slice_8w/src/design.json"

[files]
synth = "build/wdir_slice_8w/synth/wdir_slice.v"
def   = "build/wdir_slice_8w/final/wdir_slice.def"
gds   = "build/wdir_slice_8w/final/wdir_slice.gds"

# ==================================================================
# Macros
# ==================================================================

# The bank partition, hardened once and placed four times, by its own
# hand-off views
[[macro]]
name = "wdir_bank"
lef  = "build/wdir_bank_8w/views/wdir_bank.lef"
gds  = "build/wdir_bank_8w/final/wdir_bank.gds"
lib  = { slow = "build/wdir_bank_8w/views/wdir_bank.slow.lib", typical = "build/wdir_bank_8w/views/wdir_bank.typical.lib", fast = "build/wdir_bank_8w/views/wdir_bank.fast.lib" }
# The derivative's own bank run, whose verdict the levels check reads
report = "build/signoff/wdir_bank_8w/report.json"

# The queue memory's Liberty copy carries no internal power, timing
# unchanged, so that the power run counts each queue at its estimate
# alone. One typical-only view serves every corner, as the platform's
# does.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib   = { typical = "build/wdir_slice_8w/power/fakeregfile_64x64.lib" }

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
vars = { WDIR_GRADE = "900m" }

[[mode]]
name = "shift"
sdc  = ["constraints/wdir_slice.sdc"]
vars = { WDIR_GRADE = "900m" }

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
    ["M9", 36.640, 13.240],
    ["M9", 31.240, 13.240],
    ["M9", 25.840, 13.240],
    ["M9", 36.640, 113.240],
    ["M9", 31.240, 113.240],
    ["M9", 25.840, 113.240],
    ["M9", 36.640, 213.240],
    ["M9", 31.240, 213.240],
    ["M9", 25.840, 213.240],
    ["M9", 90.246, 63.240],
    ["M9", 85.240, 63.240],
    ["M9", 79.840, 63.240],
    ["M9", 74.945, 63.240],
    ["M9", 90.246, 163.240],
    ["M9", 85.240, 163.240],
    ["M9", 79.840, 163.240],
    ["M9", 74.945, 163.240],
    ["M9", 90.246, 263.240],
    ["M9", 85.240, 263.240],
    ["M9", 79.840, 263.240],
    ["M9", 74.945, 263.240],
    ["M9", 139.240, 13.240],
    ["M9", 133.840, 13.240],
    ["M9", 128.440, 13.240],
    ["M9", 139.240, 113.240],
    ["M9", 133.840, 113.240],
    ["M9", 128.440, 113.240],
    ["M9", 139.240, 213.240],
    ["M9", 133.840, 213.240],
    ["M9", 128.440, 213.240],
    ["M9", 187.840, 63.240],
    ["M9", 182.440, 63.240],
    ["M9", 177.040, 63.240],
    ["M9", 187.840, 163.240],
    ["M9", 182.440, 163.240],
    ["M9", 177.040, 163.240],
    ["M9", 187.840, 263.240],
    ["M9", 182.440, 263.240],
    ["M9", 177.040, 263.240],
    ["M9", 236.440, 13.240],
    ["M9", 231.040, 13.240],
    ["M9", 225.640, 13.240],
    ["M9", 236.440, 113.240],
    ["M9", 231.040, 113.240],
    ["M9", 225.640, 113.240],
    ["M9", 236.440, 213.240],
    ["M9", 231.040, 213.240],
    ["M9", 225.640, 213.240],
]
sources.VSS = [
    ["M9", 39.340, 63.240],
    ["M9", 33.940, 63.240],
    ["M9", 28.540, 63.240],
    ["M9", 39.340, 163.240],
    ["M9", 33.940, 163.240],
    ["M9", 28.540, 163.240],
    ["M9", 39.340, 263.240],
    ["M9", 33.940, 263.240],
    ["M9", 28.540, 263.240],
    ["M9", 87.940, 13.240],
    ["M9", 82.540, 13.240],
    ["M9", 77.140, 13.240],
    ["M9", 87.940, 113.240],
    ["M9", 82.540, 113.240],
    ["M9", 77.140, 113.240],
    ["M9", 87.940, 213.240],
    ["M9", 82.540, 213.240],
    ["M9", 77.140, 213.240],
    ["M9", 136.540, 63.240],
    ["M9", 131.140, 63.240],
    ["M9", 125.740, 63.240],
    ["M9", 136.540, 163.240],
    ["M9", 131.140, 163.240],
    ["M9", 125.740, 163.240],
    ["M9", 136.540, 263.240],
    ["M9", 131.140, 263.240],
    ["M9", 125.740, 263.240],
    ["M9", 190.196, 13.240],
    ["M9", 185.140, 13.240],
    ["M9", 179.740, 13.240],
    ["M9", 174.895, 13.240],
    ["M9", 190.196, 113.240],
    ["M9", 185.140, 113.240],
    ["M9", 179.740, 113.240],
    ["M9", 174.895, 113.240],
    ["M9", 190.196, 213.240],
    ["M9", 185.140, 213.240],
    ["M9", 179.740, 213.240],
    ["M9", 174.895, 213.240],
    ["M9", 239.140, 63.240],
    ["M9", 233.740, 63.240],
    ["M9", 228.340, 63.240],
    ["M9", 239.140, 163.240],
    ["M9", 233.740, 163.240],
    ["M9", 228.340, 163.240],
    ["M9", 239.140, 263.240],
    ["M9", 233.740, 263.240],
    ["M9", 228.340, 263.240],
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
