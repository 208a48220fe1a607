# ----------------------------------------------------------------------------
# scan_swap.tcl: scan twins of the flops
# ----------------------------------------------------------------------------
# POST_SYNTH hook, ahead of the floorplan so that the die is sized with scan.
# The flow's scan_replace fails on this kit, so each DFFHQNxN is rebuilt as
# SDFHxN by odb under its own name. SDFH has only QN, like DFFHQN, so the
# function is kept with SE low. SI and SE stay open until the chains are
# stitched after global placement: a scan_en net with every flop on it made
# timing-driven placement five times slower.

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- flops
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour] } {
    continue
  }
  set twin [$db findMaster "SDFH${drive}_ASAP7_75t_${flavour}"]
  if { $twin == "NULL" } {
    utl::error FLW 902 "No scan twin of $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  $scan setDoNotTouch $dont_touch
  incr swapped
}

puts "Scan swap: $swapped flops to SDFH"
