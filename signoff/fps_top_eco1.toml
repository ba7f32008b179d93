# ============================================================================
# fps_top_eco1.toml
# Sign-off configuration of the top after ECO 1
# ============================================================================

# The frozen check's exceptions are written by the ECO's detailed route
# stage, since the dead gates and the cells that repair resized and moved
# follow each run.
include = ["signoff/fps_top.limits.toml", "$bumps", "$eco/results/asap7/fps_top/base/eco1_frozen.toml"]
design  = "$eco/tree/design_eco1.json"
patience = 4

# The bump map of the sign-off phase, the ECO's build folder and the
# release's routed top, which the ECO starts from
[vars]
bumps   = "signoff/fps_top.bumps.toml"
eco     = "build/eco1"
release = "build/fps_top/results/asap7/fps_top/base"

[files]
synth = "$eco/synth/results/asap7/fps_top/base/1_2_yosys.v"
odb   = "$eco/results/asap7/fps_top/base/6_final.odb"
gds   = "$eco/results/asap7/fps_top/base/6_final.gds"
def   = "$eco/results/asap7/fps_top/base/6_final.def"

# ============================================================================
# Frozen layout
# ============================================================================

# The lanes, table memories, taps and every other released cell keep their
# places, and the pins and outline stay as released.
[frozen]
start  = "$release/6_final.odb"
keep   = ["placement", "pins", "pin_order", "outline"]
reason = "ECO 1 removes the gates of the old cones that no longer drive anything; they are the listed exceptions. Repair and the threshold swaps resize cells in place, and only new and resized cells are legalized. The new registers, cones and repair cells are additions, which the placement item allows."

# The ECO's own targets, on the frozen check's figures. The cones stage
# adds 538 cells (506 gates, 32 registers) and removes the 178 gates of
# the old cones that drive nothing; repair adds buffers, and repair and
# the threshold swaps resize cells in place. No released cell may move.
# The detailed route lays the 1,027 nets that the ECO touches and the
# released nets that the router rips up around them.
[[goal]]
figure = "cells_added"
max = 650

[[goal]]
figure = "cells_removed"
max = 200

[[goal]]
figure = "cells_resized"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2500

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fps_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fps_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fps_top.mbist.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The lane views are written from the lane's own database (make lane-views).
[[macro]]
name  = "fps_lane"
lef   = "build/fps_lane/results/asap7/fps_lane/base/fps_lane.lef"
gds   = "build/fps_lane/results/asap7/fps_lane/base/6_final.gds"
lib   = { slow = "build/fps_lane/results/asap7/fps_lane/base/fps_lane_slow.lib", fast = "build/fps_lane/results/asap7/fps_lane/base/fps_lane_fast.lib", typical = "build/fps_lane/results/asap7/fps_lane/base/fps_lane_typical.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# ============================================================================
# Clock domain crossings
# ============================================================================

# The input FIFO (fps_async_fifo) passes Gray-coded pointers each way
# through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from   = ["u_input_fifo.read_gray", "u_input_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step, through fps_sync"

# The FIFO's words are written on fab_clk and read on clk only once the
# synchronized write pointer shows them.
[[crossing]]
scheme = "qualified"
from   = ["u_input_fifo.gen_entry[*].value"]
to     = ["u_input_fifo.word_data"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

# Both reset ports are combined and synchronized into each domain
# (fps_reset_ctrl).
[[crossing]]
scheme = "reset"
from   = ["fab_rst_n", "rst_n"]
to     = ["u_reset.u_core_sync.first_stage", "u_reset.u_fab_sync.first_stage"]
reason = "synchronous assertion and release through two-flop synchronizers in each domain; both clocks must run while a reset is low"

# The core domain's release is passed to the fabric domain, which opens the
# input port only after it.
[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_delay_n[2]"]
reason = "level signal, the core reset's release, through u_release_sync into fab_clk"

# ============================================================================
# Unused packet bits
# ============================================================================

# Output packets are of kind 1 (SAMPLE) or 2 (STATUS), so the kind field's
# two upper bits are always 0 (Sampler Specification, section 3.2).
[[allow]]
what   = "constant_output"
names  = ["out_data[62]", "out_data[63]"]
reason = "output packet kinds are 1 and 2, so bits [63:62] of the kind field are always 0"

# No input packet names bits [59:48]; they must be 0 and are ignored
# (Sampler Specification, section 3.1).
[[allow]]
what   = "unread_input"
names  = ["in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]",
          "in_data[54]", "in_data[55]", "in_data[56]", "in_data[57]", "in_data[58]", "in_data[59]"]
reason = "no input packet names bits [59:48], which must be 0 and are ignored"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains 16 to 19 are stitched after placement; the RTL declares the ports and ties scan_out[19:16] low"

# ============================================================================
# Power
# ============================================================================

# Power is taken over the lanes' reads in the workload run's second full
# iteration, in which every lane reads a point every cycle. Each lane copy
# counts with the power of the lane's own sign-off run, and each table
# memory adds its stated power (0.47 accesses a cycle in the window).
[power]
workload = "test=workload"
from_ns  = "scan_window_from_ns"
to_ns    = "scan_window_to_ns"
macro_mw.fakeregfile_64x64 = 1.2

