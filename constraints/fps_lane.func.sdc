# ============================================================================
# fps_lane.func.sdc
# Lane constraints, functional mode
# ============================================================================

set clock_period 943
set port_budget  550

# Functional mode: the chains are closed and the clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/fps_lane.common.sdc
