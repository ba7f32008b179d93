# ============================================================================
# scan_swap.tcl
# Swap plain flops for scan flops
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and flavor, with SE on
# scan_en. SDFH has QN only, like DFFHQN, so the functional wiring stays as
# it is. SI is wired when the chains are stitched after global placement.
# Instances that match SCAN_KEEP_OFF (glob patterns) stay plain flops.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set keep_off    [expr { [info exists ::env(SCAN_KEEP_OFF)] ? $::env(SCAN_KEEP_OFF) : {} }]

set swapped 0
set left    {}
foreach inst [$block getInsts] {
  set name        [$inst getName]
  set master_name [[$inst getMaster] getName]
  set kept        0
  foreach pattern $keep_off {
    if { [string match $pattern $name] } {
      set kept 1
    }
  }
  if { $kept || ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor] } {
    if { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
      lappend left "$name ($master_name)"
    }
    continue
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 821 "Swapped $swapped flops for scan flops."
foreach flop $left {
  utl::warn FLW 822 "Sequential cell left off the chains: $flop"
}
