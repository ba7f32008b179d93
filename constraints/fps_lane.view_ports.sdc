# ============================================================================
# fps_lane.view_ports.sdc
# Port slews at which the lane's timing views are written
# ============================================================================

# The views are written at the slowest slew that the top may bring to a
# lane pin for late arrivals and at an ideal edge for early ones, so that
# no arc reads better than the lane's own netlist in any top that keeps
# these slews. flow/common/views.tcl gives each input pin of the view the
# late slew as its max_transition, so the top's repair and its sign-off
# hold the top to it.
#
# Data inputs: the kit's max_transition (320 ps). Clock: 200 ps. On top
# T19 the clock reached the lane pins at 61 to 153 ps (FF and SS), and up
# to 519 ps of data slew reached ld_data[0] of u_lane0 at SS, on 15 pins
# over 320 ps, which the views written at an ideal edge could not show.
set view_data_slew  320
set view_clock_slew 200

set view_data_names {}
foreach view_port [get_ports -filter "direction == input" *] {
  if { [get_full_name $view_port] ne "clk" } {
    lappend view_data_names [get_full_name $view_port]
  }
}
set view_data_inputs [get_ports $view_data_names]
set_input_transition -max $view_data_slew  $view_data_inputs
set_input_transition -min 0                $view_data_inputs
set_input_transition -max $view_clock_slew [get_ports clk]
set_input_transition -min 0                [get_ports clk]
