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

# Setup from out_ready reads about 12.5 ps worse in flat timing than at the
# top's sign-off. The budget's reference, the mean clock arrival at the
# port registers (at_mean_arrival), counts the lanes' registers in the flat
# netlist: on top T20 (lanes L24) it fell on a lane register 12.5 ps later
# than the top's own reference, and the 38 paths from out_ready into the
# output register's enables read -8.7 ps at SS flat against +3.8 ps at the
# top's sign-off. The flow therefore times out_ready's budget 20 ps longer;
# sign-off's mode files do not carry this margin.
set out_ready_flow_margin 20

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

# Hold of the lane-to-top paths reads about 9 ps worse in flat timing than
# through the lane's timing views. On top T16 (lanes L22) the path from
# u_lane1's ds_credit[0] to u_dispatch.credit_return[2] read +3.3 ps at FF
# through the view and -5.7 ps flat: 4 ps at the lane's clock pin, where
# the view lumps the pin's 19.5 fF on the driving buffer, and 5 ps in the
# lane's clock-to-output arc. The flow's repairs therefore hold the
# registers that the lanes' outputs reach to 10 ps more than the 8 ps of
# the mode files; sign-off's mode files do not carry this margin.
set lane_output_pins [get_pins -of_objects [get_cells u_lane*] -filter "direction==output"]
set lane_capture_clock_pins {}
foreach endpoint [get_fanout -from $lane_output_pins -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $endpoint]
  if { $cell eq "" } {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if { $clock_pin ne "" } {
    lappend lane_capture_clock_pins $clock_pin
  }
}
set_clock_uncertainty -hold 18 [lsort -unique $lane_capture_clock_pins]

# Hold from the core clock's input ports reads worse in flat timing than at
# the top's sign-off, for the reason given for out_ready above: in the flat
# netlist the ports' reference pin falls on a lane register. On top T23
# (lanes L27) it was a register of u_lane2 at 351.8 ps at FF, and the paths
# from mbist_start and scan_in[17] read -3.9 and -2.9 ps flat at FF. The
# flow therefore holds these ports' first registers to 15 ps more; sign-off's
# mode files do not carry this margin.
set input_hold_flow_margin 15
set_input_delay -min [expr { -$input_hold_flow_margin }] {*}$core_outside \
  [get_ports [concat out_ready $core_test_inputs]]
