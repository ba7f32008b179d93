# ============================================================================
# fps_top.common.sdc
# Top clocks, crossings, derates and port budgets
# ============================================================================

# Each mode file sets core_period, fabric_period, core_setup_uncertainty,
# the budgets (ps) and its case analysis, then sources this file from the
# project root.

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk     -period $core_period   [get_ports clk]
create_clock -name fab_clk -period $fabric_period [get_ports fab_clk]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 35 [get_clocks fab_clk]
set_clock_uncertainty -hold  8  [get_clocks {clk fab_clk}]

# ============================================================================
# Crossings and resets
# ============================================================================

# The input FIFO passes Gray pointers and its held words between the two
# clocks through two-flop synchronizers. Every crossing is bounded to one
# core period, so a pointer's bits land within one cycle of either clock,
# and hold is not checked across the synchronizers.
set_max_delay 943 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]

# The reset ports are asynchronous and reach only the first stages of the
# reset synchronizers in both clocks. The zero input delays only give each
# port a launch clock, so that the timer counts those stages as constrained.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock fab_clk [get_ports fab_rst_n]

# The reset ports are bounded to one core period instead of a port budget,
# and their hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n fab_rst_n}]
set_false_path -hold -from [get_ports {rst_n fab_rst_n}]

# ============================================================================
# Derates
# ============================================================================

# One command covers cells and nets. The flow rewrites the SDC with
# write_sdc, which drops the early factor of separate cell and net derates.
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The bucket table has a typical view only, so it takes 10% at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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
set core_outside   [at_mean_arrival clk]
set fabric_outside [at_mean_arrival fab_clk]

# Input stream
set_input_delay  -min 0                    {*}$fabric_outside [get_ports {in_valid in_data[*]}]
set_input_delay  -max $input_stream_budget {*}$fabric_outside [get_ports {in_valid in_data[*]}]
set_output_delay -min 0                    {*}$fabric_outside [get_ports in_ready]
set_output_delay -max $input_stream_budget {*}$fabric_outside [get_ports in_ready]

# Output stream. out_ready_flow_margin is set by the flow SDC only (see
# there); the sign-off modes and the views leave it at 0.
if { ![info exists out_ready_flow_margin] } {
  set out_ready_flow_margin 0
}
set_input_delay  -min 0 {*}$core_outside [get_ports out_ready]
set_input_delay  -max [expr {$output_stream_budget + $out_ready_flow_margin}] \
  {*}$core_outside [get_ports out_ready]
set_output_delay -min 0                     {*}$core_outside [get_ports {out_valid out_data[*]}]
set_output_delay -max $output_stream_budget {*}$core_outside [get_ports {out_valid out_data[*]}]

# Scan and memory BIST, with chain 19 on the fabric clock
set core_test_inputs  {scan_en test_mode mbist_start}
set core_test_outputs {mbist_done mbist_fail}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_test_inputs  "scan_in\[$chain\]"
  lappend core_test_outputs "scan_out\[$chain\]"
}
set_input_delay  -min 0            {*}$core_outside   [get_ports $core_test_inputs]
set_input_delay  -max $port_budget {*}$core_outside   [get_ports $core_test_inputs]
set_output_delay -min 0            {*}$core_outside   [get_ports $core_test_outputs]
set_output_delay -max $port_budget {*}$core_outside   [get_ports $core_test_outputs]
set_input_delay  -min 0            {*}$fabric_outside [get_ports {scan_in[19]}]
set_input_delay  -max $port_budget {*}$fabric_outside [get_ports {scan_in[19]}]
set_output_delay -min 0            {*}$fabric_outside [get_ports {scan_out[19]}]
set_output_delay -max $port_budget {*}$fabric_outside [get_ports {scan_out[19]}]
