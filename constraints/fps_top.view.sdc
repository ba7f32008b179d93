# ============================================================================
# fps_top.view.sdc
# Top constraints for the timing views
# ============================================================================

set core_period          943
set fabric_period        1250
set core_setup_uncertainty 28
set input_stream_budget  560
set output_stream_budget 470
set port_budget          470

# write_timing_model counts a port's driving cell into every arc, so the
# views are written with ideal port drive, in functional mode.
set port_driver            ""
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/fps_top.common.sdc

# write_timing_model adds the parent's load to the block's own output net,
# so the views are written without the port load as well.
set_load 0 [all_outputs]
