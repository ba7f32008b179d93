# ============================================================================
# fps_lane.flow.sdc
# Lane constraints for placement and routing
# ============================================================================

set clock_period 943
set port_budget  550

source constraints/fps_lane.common.sdc

# Test inputs
# scan_en and test_mode stay free, so that the flow repairs hold on the
# shift paths and on the clock gates' test enables as well. Every sign-off
# mode holds both by case analysis (0 in func and mbist, 1 in shift), so
# no mode times a path from them and their setup is not repaired here.
set_false_path -setup -from [get_ports {scan_en test_mode}]
