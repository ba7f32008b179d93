# ============================================================================
# fps_lane.toml
# Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/fps_lane.limits.toml"
design  = "designs/fps_lane.json"

[files]
synth = "build/fps_lane/results/asap7/fps_lane/base/1_2_yosys.v"
odb   = "build/fps_lane/results/asap7/fps_lane/base/6_final.odb"
gds   = "build/fps_lane/results/asap7/fps_lane/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fps_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fps_lane.shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/fps_lane.mbist.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Lane ports are registered on both sides, so the top's register, the wire
# across a near lane and its repeaters take 550 ps of the cycle
# (doc/timing.rst, section 3).
[[timing.port]]
name      = ["*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Lane bench on the lane's own ports, for the coverage and mutant draws
[[extra_bench]]
top      = "fps_lane_tb"
files    = ["tb/models/fakeram_256x128.sv", "tb/models/fakeregfile_128x64.sv",
            "tb/fps_lane_monitor.sv", "tb/fps_lane_tb.sv"]
defines  = ["FPS_LANE_MONITOR_UNBOUND"]
plusargs = ["+test=directed", "+test=random +seed=1", "+test=random +seed=2", "+test=mbist"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# ============================================================================
# Power
# ============================================================================

# Power is taken over the lanes' reads in the workload run's second full
# iteration, in which every lane reads a point every cycle (checked by
# scripts/macro_power.py). Each memory adds its stated power at one access
# a cycle, which its accesses in the window (1.00 a cycle for a point
# memory, 0.99 for a distance memory) do not exceed.
[power]
workload = "test=workload"
from_ns  = "scan_window_from_ns"
to_ns    = "scan_window_to_ns"
macro_mw.fakeram_256x128    = 2.8
macro_mw.fakeregfile_128x64 = 1.9

