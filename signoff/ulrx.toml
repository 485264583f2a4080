# =============================================================================
# ulrx.toml : sign-off configuration of the top
# =============================================================================

include  = ["signoff/ulrx.limits.toml", "signoff/ulrx.sources.toml"]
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
# Port budgets beyond the specification's
# -----------------------------------------------------------------------------
# The fabric reset is released synchronously to hclk like the AHB-Lite inputs.
[[timing.port]]
name      = "hresetn"
modes     = ["func", "mbist"]
input_ns  = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan data enters a flop only while scan_en is high, which func and mbist
# hold low, so the scan ports take a budget of 100 ps in those modes. Their
# shift timing is judged in shift mode.
[[timing.port]]
name      = "scan_*"
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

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

# The slave treats NONSEQ and SEQ alike and ignores IDLE and BUSY, so only
# bit 1 of the transfer type is read.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite transfer type bit 0 separates NONSEQ from SEQ and IDLE from BUSY, which the slave handles alike"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
# A register access crosses between hclk and clk as a four-phase handshake of
# request and acknowledge levels, each through a two-flop synchronizer. The
# request's fields and the core's response are held while the other side
# reads them.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_reset_sync.first_stage_reg"]
reason = "rst_n is asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_fabric.request_reg", "u_hub.u_core_regs.acknowledge_reg"]
reason = "request level into clk and acknowledge level into hclk, a four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_in_reset_reg"]
reason = "core reset status, a level read by the fabric slave after its synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_fabric.request_address[*]_reg", "u_fabric.request_data[*]_reg", "u_fabric.request_write_reg"]
reason = "request fields change no later than the edge that raises the request and hold until the acknowledge has been seen, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_hub.u_core_regs.response_data[*]_reg", "u_hub.u_core_regs.response_error_reg"]
reason = "the response changes only at the edge that raises the acknowledge and holds until the core serves the next request, across a core reset too, and the slave reads it only after the synchronized acknowledge"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
# The supply enters at the bumps' landing points on M9, three points along
# the strap under each 16 um pad (signoff/ulrx.sources.toml, generated from
# the bump map).
[power]
workload = "test=workload"
from_ns  = "solver_window_start_ns"
to_ns    = "solver_window_end_ns"

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------
[[coverage.exclude]]
module = "ulrx_bank_manager"
text   = ["default: begin"]
reason = "the solve state register holds only the six listed codes, so its default is never taken"

[[coverage.exclude]]
module = "ulrx_parser"
text   = ["default: begin"]
reason = "the parser state register holds only the five listed codes, so its default is never taken"

# -----------------------------------------------------------------------------
# Generated files
# -----------------------------------------------------------------------------
# The committed bump map equals the one that the grid stage writes
[[rebuilt]]
committed = "doc/bump_map.csv"
built     = "build/physscripts/bump_map_check.csv"
