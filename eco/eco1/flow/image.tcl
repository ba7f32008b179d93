# ============================================================================
# image.tcl
# Picture of ECO 1's cells in the routed top
# ============================================================================

# Drawn by a headless GUI, as scripts/layout_image.tcl draws the release's
# pictures. The cells that ECO 1 adds (the cones' and repair's eco1_*
# cells and the stop distance registers) are highlighted over the placed
# cells of the center, with every layer hidden.
read_db $::env(ODB)
gui::show "source [file join [file dirname [info script]] image_display.tcl]" false
