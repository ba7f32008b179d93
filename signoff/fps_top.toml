# ============================================================================
# fps_top.toml
# Sign-off configuration of the sampler top level
# ============================================================================

include = ["signoff/fps_top.limits.toml", "$bumps"]
design  = "design.json"
patience = 4

# The bump map of the sign-off phase; the phase sweep gives each map by -D
[vars]
bumps = "signoff/fps_top.bumps.toml"

[files]
synth = "build/fps_top/results/asap7/fps_top/base/1_2_yosys.v"
odb   = "build/fps_top/results/asap7/fps_top/base/6_final.odb"
gds   = "build/fps_top/results/asap7/fps_top/base/6_final.gds"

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

# Power is taken in the scan window of the workload run. Each lane copy
# counts with the power of the lane's own sign-off run, and each table
# memory adds its stated power (0.43 accesses a cycle in the window).
[power]
workload = "test=workload"
from_ns  = "scan_window_from_ns"
to_ns    = "scan_window_to_ns"
macro_mw.fakeregfile_64x64 = 1.2

