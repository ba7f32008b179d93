# ============================================================================
# hold_padding.tcl
# Room around the lane's hold buffers
# ============================================================================

# Hold repair strings its buffers (BUFx2_ASAP7_75t_R, used for nothing
# else) beside the registers they serve. On run S10 about 20 of them and
# three tree buffers stood within 8 by 3 um and read 0.97% of VSS drop
# against 0.6%, so each is legalized with two free sites on either side.
set_placement_padding -masters BUFx2_ASAP7_75t_R -left 2 -right 2
