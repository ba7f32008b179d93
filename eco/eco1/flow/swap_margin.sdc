# ============================================================================
# swap_margin.sdc
# Flow constraints of the ECO's threshold swaps
# ============================================================================

# The released swap stage (flow/common/eco_vt.tcl) swaps until setup reads
# 0 ps. With the released flow constraints it left ECO 1 at +1.5 ps (run
# E1), against +6.6 ps in the release. The core clock's setup uncertainty
# is therefore 10 ps larger here, so that the same stage leaves the ECO
# that much margin; a trial on E2's routed database took setup from +1.5
# to +10.5 ps with 10 more swaps, and hold stayed at +5.7 ps.
set eco1_setup_margin 10

source constraints/fps_top.flow.sdc
set_clock_uncertainty -setup [expr { $core_setup_uncertainty + $eco1_setup_margin }] [get_clocks clk]
