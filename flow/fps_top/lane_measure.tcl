# ============================================================================
# lane_measure.tcl
# Lane clock alignment measured in a session of its own, at SS only
# ============================================================================

# Run by align_lane_clocks (lane_clock.tcl) on the database of each round.
# The clock tree stage loads both corners, and a pin's arrival_min_rise
# there is the fast corner's early arrival, so the midpoint between early
# and late mixes corners. This session loads the slow corner alone, with
# the stage's placement parasitics and clock wire setting.
foreach name { LANE_MEASURE_ODB LANE_MEASURE_SDC LANE_MEASURE_LIBS LANE_MEASURE_FAR } {
  if { ![info exists ::env($name)] } {
    puts "LANE_MEASURE error: $name is not set"
    exit 1
  }
}
suppress_message STA 1212
foreach library $::env(LANE_MEASURE_LIBS) {
  read_liberty $library
}
read_db $::env(LANE_MEASURE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(LANE_MEASURE_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] lane_clock.tcl]
set ::lane_far_wire_ps [dict create {*}$::env(LANE_MEASURE_FAR)]
puts [format "LANE_MEASURE mean %.3f" [mean_register_latency]]
foreach lane [lane_instances] {
  puts [format "LANE_MEASURE pin %s %.3f" [$lane getName] [lane_pin_arrival $lane]]
}
exit 0
