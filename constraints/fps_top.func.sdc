# ============================================================================
# fps_top.func.sdc
# Top constraints, functional mode
# ============================================================================

set core_period          943
set fabric_period        1250
set core_setup_uncertainty 28
set input_stream_budget  560
set output_stream_budget 470
set port_budget          470

# Functional mode: the chains are closed and the clock gates follow their
# enables.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/fps_top.common.sdc
