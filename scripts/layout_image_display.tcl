# ============================================================================
# layout_image_display.tcl
# Display settings for the layout pictures
# ============================================================================

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false

# Hidden layers and picture width, for the top's dense upper grid
set hidden [expr { [info exists ::env(LAYOUT_HIDDEN_LAYERS)] ? $::env(LAYOUT_HIDDEN_LAYERS) : "M1 M2" }]
foreach layer $hidden {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit

set width [expr { [info exists ::env(LAYOUT_WIDTH)] ? $::env(LAYOUT_WIDTH) : 480 }]
if { [info exists ::env(LAYOUT_AREA)] } {
  save_image -area $::env(LAYOUT_AREA) -width $width $::env(PNG)
} else {
  save_image -width $width $::env(PNG)
}
gui::hide
