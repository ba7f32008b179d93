# ============================================================================
# droute.tcl
# ECO 1 detailed route, fill and results
# ============================================================================

# Run through ORFS's run target on the global route's database, whose
# signal nets have guides and no wires (eco/eco1/flow/route.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_util.tcl]

set stem $::env(RESULTS_DIR)/$::env(ECO1_INPUT)
read_db $stem.odb
set block [ord::get_db_block]
set start_time [clock seconds]

# A net's wiring as its length and every entry of its wire data
proc wire_key { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return none
  }
  set count [$wire count]
  set items {}
  for { set index 0 } { $index < $count } { incr index } {
    lappend items [$wire getOpcode $index] [$wire getData $index]
  }
  return [list [$wire length] $count [join $items ,]]
}

# The detailed route waits while a parallel build holds the memory. Its
# first iteration over the top's centre took 20 GB at two threads and at
# four, where the release's full route peaked at 22.8 GB on seven.
proc available_gb { } {
  foreach line [split [exec free -g] "\n"] {
    if { [string match Mem:* $line] } {
      return [lindex $line 6]
    }
  }
  return 0
}
while { [available_gb] < $::env(ECO1_ROUTE_MEMORY_GB) } {
  puts "Waiting for memory: [available_gb] GB available."
  after 60000
}

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_start [clock seconds]
# The router computes access points only for the cells on the nets that it
# lays. When it rips up a released wire in a later iteration, a pin of
# that net can lack one, and it stops with DRT-1231 (on T23, ten minutes
# in, at the scan input of u_scan.table_read_row[3], whose net the ECO had
# not touched). The pin is then written to ECO1_NO_ACCESS_FILE, and the
# Makefile runs the global route again with that pin's net rerouted too.
if { [catch { detailed_route -output_drc $::env(REPORTS_DIR)/eco1_5_route_drc.rpt -verbose 1 {*}$arguments } message] } {
  flush stdout
  after 2000
  set pins {}
  set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if { [file readable $log] } {
    set channel [open $log r]
    foreach line [split [read $channel] "\n"] {
      if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
        lappend pins $pin
      }
    }
    close $channel
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 991 "Detailed route failed: $message"
  }
  set channel [open $::env(ECO1_NO_ACCESS_FILE) a]
  foreach pin [lsort -unique $pins] {
    puts $channel $pin
  }
  close $channel
  utl::error FLW 992 "Pins without access point, written to $::env(ECO1_NO_ACCESS_FILE): [lsort -unique $pins]"
}
set route_minutes [expr { ([clock seconds] - $route_start) / 60.0 }]

# The router's own count; the stage fails below, once the database is
# written for inspection, if any violation is left
set violations [detailed_route_num_drvs]

# ============================================================================
# Fill and supplies
# ============================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Saved at once, so that a failure in the figures below keeps the route
set output $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)
odb::write_db [ord::get_db] $output.odb

# ============================================================================
# Results
# ============================================================================

# Nets rerouted: new, or wired differently from the start database
set start_wires [dict create]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO1_START)/6_final.odb
foreach net [[[$start_db getChip] getBlock] getNets] {
  if { ![$net isSpecial] } {
    dict set start_wires [$net getName] [wire_key $net]
  }
}
odb::dbDatabase_destroy $start_db
set rerouted 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $start_wires $name] || [dict get $start_wires $name] ne [wire_key $net] } {
    incr rerouted
  }
}

lassign [compare_with_start $::env(ECO1_START)/6_final.odb] moved resized removed
set removed [lsearch -all -inline -not -glob $removed FILLER*]
set resized [lsearch -all -inline -not -glob $resized FILLER*]
set cone_added [read_names $stem.added]
set start_names [dict create]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO1_START)/6_final.odb
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}
odb::dbDatabase_destroy $start_db
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_names $name] && ![string match FILLER* $name] } {
    lappend added $name
  }
}

set output $::env(RESULTS_DIR)/$::env(ECO1_OUTPUT)
write_names $output.added $added
write_names $output.removed $removed
write_names $output.resized $resized
write_names $output.moved $moved
utl::info FLW 984 [format "Cells added %d (%d by the cones, %d by repair), removed %d, resized %d,\
  moved %d; nets rerouted %d; detailed route %.1f min, %d violations; stage %.1f min." \
  [llength $added] [llength $cone_added] [expr { [llength $added] - [llength $cone_added] }] \
  [llength $removed] [llength $resized] [llength $moved] $rerouted $route_minutes $violations \
  [expr { ([clock seconds] - $start_time) / 60.0 }]]

# Exceptions of sign-off's frozen check for this run: the released cells
# that are gone or stand elsewhere. New cells and the fill are no change
# to its placement item, and an exception that matches nothing fails it.
# A bracket becomes a wildcard, so that a name matches with or without
# its escapes.
proc toml_names { names } {
  set patterns [lmap name $names { regsub -all {\\?[][]} $name * }]
  return [join [lmap name [lsort -unique $patterns] { format {  "%s",} $name }] "\n"]
}
set moved [lsearch -all -inline -not -glob $moved FILLER*]
set channel [open $::env(RESULTS_DIR)/eco1_frozen.toml w]
puts $channel "# Generated by eco/eco1/flow/droute.tcl from the start and routed databases\n"
puts $channel "\[frozen\]\nexcept = \["
puts $channel "  # Dead gates of the old cones\n[toml_names $removed]"
if { [llength $moved] } {
  puts $channel "  # Cells resized by repair and legalized again\n[toml_names $moved]"
}
puts $channel "\]"
close $channel

odb::write_db [ord::get_db] $output.odb
if { $violations > 0 } {
  utl::error FLW 989 "Detailed route left $violations violations\
    ($::env(REPORTS_DIR)/eco1_5_route_drc.rpt)."
}
