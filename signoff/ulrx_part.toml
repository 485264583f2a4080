# =============================================================================
# ulrx_part.toml : sign-off configuration of the partition
# =============================================================================

include = "signoff/ulrx_part.limits.toml"
design  = "designs/ulrx_part.json"

[files]
synth = "build/ulrx_part/synth.v"
odb   = "build/ulrx_part/final.odb"
gds   = "build/ulrx_part/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/ulrx_part/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ulrx_part/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/ulrx_part/constraints/mbist.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every partition input is captured, and every output launched, by a flop
# within 300 ps of its pin, which leaves the spine 700 ps of the period.
# A spine register launches each functional input across the spine, more
# than 300 ps away at FF, so those inputs change no earlier than 100 ps
# after the mean clock arrival. Scan inputs may change at the mean itself.
[[timing.port]]
name      = "*"
modes     = ["func", "mbist"]
input_ns  = [0.1, 0.7]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.1, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The partition's clock gates take scan_en as their test enable and no flop
# has an asynchronous reset to bypass, so test_mode, kept on the port list of
# the plan's test group, is read nowhere inside the partition.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "test port of the plan's port list with no use inside the partition"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# Every SRAM counts at its estimated full-access power, since the fakeram
# views carry no power of their own. These figures are estimates.
[power]
workload = "test=workload"
from_ns  = "tile_window_start_ns"
to_ns    = "tile_window_end_ns"
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 1.8 }
