# ============================================================================
# groute_pre.tcl
# Lane global route: slew margin and hold buffer padding for the repair
# ============================================================================

# Repair at global route aims 35% under the slew limit, as at the top. On
# run L15, at 20%, sign-off's extracted slew read 0.343 ns against 0.32 on
# a BUFx10 with 101 loads, which the global-route estimate had passed. The
# margin of the placement stage stays at 20%.
set ::env(SLEW_MARGIN) 35

# The same BUFx10 net (place3332, 101 loads over 23 um) read 0.3395 ns on
# run S15 (lane L19) with the 35% margin, 0.309 ns on S14: its slew rests
# on how the detailed route runs. Nets of more than 80 loads are split by
# the repair at global route (five nets in L19, the largest 121 loads).
set_max_fanout 80 [current_design]

source [file join [file dirname [info script]] hold_padding.tcl]
