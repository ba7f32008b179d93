# ============================================================================
# fps_lane.common.sdc
# Lane clock, derates and port budgets
# ============================================================================

# Each mode file sets clock_period and port_budget (ps) and its case
# analysis, then sources this file from the project root.

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ============================================================================
# Derates
# ============================================================================

# One command covers cells and nets. The flow rewrites the SDC with
# write_sdc, which drops the early factor of separate cell and net derates.
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so they take 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Port environment
# ============================================================================

if { ![info exists port_driver] } {
  set port_driver BUFx2_ASAP7_75t_L
}
if { $port_driver ne "" } {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Control
set control_inputs [get_ports {rst_n lane_id[*]}]
set_input_delay -min 0            {*}$outside $control_inputs
set_input_delay -max $port_budget {*}$outside $control_inputs

# Load
set load_inputs [get_ports {ld_valid ld_slot[*] ld_data[*]}]
set_input_delay -min 0            {*}$outside $load_inputs
set_input_delay -max $port_budget {*}$outside $load_inputs

# Dispatch
set dispatch_inputs [get_ports {ds_valid[*] ds_end[*] ds_bucket[*] ds_base[*] ds_length[*] ds_first}]
set_input_delay  -min 0            {*}$outside $dispatch_inputs
set_input_delay  -max $port_budget {*}$outside $dispatch_inputs
set_output_delay -min 0            {*}$outside [get_ports {ds_credit[*]}]
set_output_delay -max $port_budget {*}$outside [get_ports {ds_credit[*]}]

# Sample
set sample_inputs [get_ports {sm_valid sm_point[*]}]
set_input_delay -min 0            {*}$outside $sample_inputs
set_input_delay -max $port_budget {*}$outside $sample_inputs

# Return
set return_outputs [get_ports {rt_valid[*] rt_close rt_data[*]}]
set_input_delay  -min 0            {*}$outside [get_ports rt_stall]
set_input_delay  -max $port_budget {*}$outside [get_ports rt_stall]
set_output_delay -min 0            {*}$outside $return_outputs
set_output_delay -max $port_budget {*}$outside $return_outputs

# Scan and memory BIST
set test_inputs  [get_ports {scan_en test_mode scan_in[*] mbist_start}]
set test_outputs [get_ports {scan_out[*] mbist_done mbist_fail}]
set_input_delay  -min 0            {*}$outside $test_inputs
set_input_delay  -max $port_budget {*}$outside $test_inputs
set_output_delay -min 0            {*}$outside $test_outputs
set_output_delay -max $port_budget {*}$outside $test_outputs
