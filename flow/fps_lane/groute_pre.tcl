# ============================================================================
# groute_pre.tcl
# Lane global route: hold buffer padding for the repair
# ============================================================================

source [file join [file dirname [info script]] hold_padding.tcl]
