# ============================================================================
# fps_top.flow.sdc
# Top constraints for placement and routing
# ============================================================================

set core_period          943
set fabric_period        1250
set core_setup_uncertainty 28
set input_stream_budget  560
set output_stream_budget 470
set port_budget          470

source constraints/fps_top.common.sdc

# Test ports
# scan_en and test_mode stay free, so that the flow repairs hold on the
# shift paths and on the clock gates' test enables as well. Every sign-off
# mode holds both by case analysis (0 in func and mbist, 1 in shift). The
# chain ends are gated with scan_en, so scan_in and scan_out carry data in
# shift mode only, which is timed at 10 ns. Setup from or to any of these
# ports is therefore not repaired here.
set_false_path -setup -from [get_ports {scan_en test_mode scan_in[*]}]
set_false_path -setup -to   [get_ports {scan_out[*]}]
