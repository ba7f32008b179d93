# ============================================================================
# rename_memory_clocks.tcl
# Plain names for the memory clock buffers and nets
# ============================================================================

# Databases built before the tree hook gave plain names carry the escaped
# instance path in these names, which the SPEF writer does not quote.
source [file join [file dirname [info script]] .. .. flow common memory_clock.tcl]

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if { [regexp {^clkbuf_memory_(.*)$} [$inst getName] -> rest] && [string first "\\" $rest] >= 0 } {
    set suffix [memory_clock_suffix $rest]
    set net [[$inst findITerm Y] getNet]
    $inst rename "clkbuf_memory_$suffix"
    $net rename "clknet_memory_$suffix"
    incr renamed
  }
}
puts "Renamed $renamed memory clock buffers and nets."
write_db $::env(ECO_DB)
