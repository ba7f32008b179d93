# ============================================================================
# groute_pre.tcl
# Lane global route: slew margin and hold buffer padding for the repair
# ============================================================================

# Repair at global route aims 35% under the slew limit, as at the top. On
# run L15, at 20%, sign-off's extracted slew read 0.343 ns against 0.32 on
# a BUFx10 with 101 loads, which the global-route estimate had passed. The
# margin of the placement stage stays at 20%.
set ::env(SLEW_MARGIN) 35

source [file join [file dirname [info script]] hold_padding.tcl]
