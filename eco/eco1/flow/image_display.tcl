# ============================================================================
# image_display.tcl
# Display settings of the ECO 1 picture
# ============================================================================

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach pattern {eco1_* u_loader.stop_distance*} {
  select -type Inst -name $pattern -highlight 0
}
gui::clear_selections
gui::fit
save_image -area $::env(LAYOUT_AREA) -width $::env(LAYOUT_WIDTH) $::env(PNG)
gui::hide
