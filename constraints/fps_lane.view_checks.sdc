# ============================================================================
# fps_lane.view_checks.sdc
# Lane constraints for the setup and hold values of the timing views
# ============================================================================

# write_timing_model sets the derates aside, so the setup and hold values
# that it writes leave out the 5% on the lane's own data and clock paths,
# which the top cannot add to a check arc, and it takes every value at one
# slew. flow/common/view_checks.tcl times each port again under this file,
# with the derates of constraints/fps_lane.common.sdc and functional
# mode's case analysis, from an input delay of 0 at the clock's ideal edge
# and with no uncertainty, so that each slack gives the check's value
# directly, at several slews. The port budgets
# of the mode files cannot stand here: their reference pin makes the
# launch clock a propagated one.
set clock_period 943

create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [get_clocks clk]

set view_constant_inputs {scan_en test_mode}
set_case_analysis 0 [get_ports $view_constant_inputs]

# As constraints/fps_lane.common.sdc
set_timing_derate -early 0.95
set_timing_derate -late  1.05
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source constraints/fps_lane.view_ports.sdc

set_input_delay  0 -clock clk $view_data_inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 0 [all_outputs]
