# ============================================================================
# fps_lane.view.sdc
# Lane constraints for the timing views
# ============================================================================

# write_timing_model counts a port's driving cell into every arc, which
# would make the top read the lane's hold about 23 ps better than flat
# timing does. The views are therefore written with ideal port drive, in
# functional mode.
set port_driver ""

source constraints/fps_lane.func.sdc

# write_timing_model adds the parent's load to the lane's own output net, so
# the views are written without the 10 fF port load as well.
set_load 0 [all_outputs]

# Port slews in place of the driving cell
source constraints/fps_lane.view_ports.sdc
