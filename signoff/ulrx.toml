# =============================================================================
# ulrx.toml : sign-off configuration of the top
# =============================================================================

include  = "signoff/ulrx.limits.toml"
design   = "designs/ulrx.json"
patience = 4

[files]
synth = "build/ulrx/synth.v"
odb   = "build/ulrx/final.odb"
gds   = "build/ulrx/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/ulrx/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/ulrx/constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["flow/ulrx/constraints/mbist.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "ulrx_part"
lef  = "build/ulrx_part/views/ulrx_part.lef"
gds  = "build/ulrx_part/final.gds"
lib  = { slow = "build/ulrx_part/views/ulrx_part_slow.lib", fast = "build/ulrx_part/views/ulrx_part_fast.lib", typical = "build/ulrx_part/views/ulrx_part_typical.lib" }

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
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "solver_window_start_ns"
to_ns    = "solver_window_end_ns"
