# ----------------------------------------------------------------------------
# slot_order.tcl: the order in which a database hands out its free slots
# ----------------------------------------------------------------------------
# A removed object's slot (instance, pin or net) goes to the head of its
# table's free list, and the next object made takes the slot at the head.
# A database read from a file keeps the order it was written with, so the
# order is part of what a stage hands to the next: two databases with the
# same objects and ids but other free lists lead to other ids from then on.
# rapla::slot_lists lists each order by making objects and removing them
# again in reverse, which leaves every list as it was. A pin slot is only
# made with an instance, so pins are listed with instances of a one-pin
# master, and instances with one of no pins; both masters come from a LEF
# of their own, so that the timing network knows them (a master made in the
# database alone has no cell there, and the first instance of it crashed
# the tool), and their library is removed at the end.

namespace eval rapla {
  variable slot_lib_name rapla_slot_order
  variable slot_kinds {inst iterm net}
}

# Ids of the live objects of one kind, as a dict id -> 1, and the highest
proc rapla::slot_live {block kind} {
  set live [dict create]
  switch $kind {
    inst  { set objects [$block getInsts] }
    iterm { set objects [$block getITerms] }
    net   { set objects [$block getNets] }
  }
  set top 0
  foreach object $objects {
    set id [$object getId]
    dict set live $id 1
    if { $id > $top } {
      set top $id
    }
  }
  return [list $live $top]
}

proc rapla::slot_masters {} {
  variable slot_lib_name
  set db [ord::get_db]
  foreach lib [$db getLibs] {
    if { [string match ${slot_lib_name}* [$lib getName]] } {
      utl::error FLW 701 "slot_order: library [$lib getName] is already in the database"
    }
  }
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set stream [file tempfile path $slot_lib_name.lef]
  puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
  foreach {name pins} {RAPLA_SLOT_PIN0 0 RAPLA_SLOT_PIN1 1} {
    puts $stream "MACRO $name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.054 BY 0.27 ;"
    puts $stream "  SYMMETRY X Y ;\n  SITE [$site getName] ;"
    if { $pins } {
      puts $stream "  PIN A\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M1 ;\n        RECT 0.018 0.054 0.036 0.216 ;\n    END\n  END A"
    }
    puts $stream "END $name"
  }
  puts $stream "END LIBRARY"
  close $stream
  read_lef -library $path
  file delete $path
  set lib [$db findLib [file rootname [file tail $path]]]
  if { $lib == "NULL" } {
    utl::error FLW 715 "slot_order: the library of $path was not read"
  }
  set masters [list $lib]
  foreach name {RAPLA_SLOT_PIN0 RAPLA_SLOT_PIN1} {
    set master [$lib findMaster $name]
    if { $master == "NULL" } {
      utl::error FLW 716 "slot_order: master $name was not read"
    }
    lappend masters $master
  }
  return $masters
}

# Takes one slot of a kind; returns the holder and the slot's id
proc rapla::slot_take {block kind masters serial} {
  lassign $masters lib pin0 pin1
  switch $kind {
    inst {
      set holder [odb::dbInst_create $block $pin0 "rapla_slot_i$serial"]
      return [list $holder [$holder getId]]
    }
    iterm {
      set holder [odb::dbInst_create $block $pin1 "rapla_slot_t$serial"]
      return [list $holder [[lindex [$holder getITerms] 0] getId]]
    }
    net {
      set holder [odb::dbNet_create $block "rapla_slot_n$serial"]
      return [list $holder [$holder getId]]
    }
  }
}

proc rapla::slot_give {kind holder} {
  if { $kind == "net" } {
    odb::dbNet_destroy $holder
  } else {
    odb::dbInst_destroy $holder
  }
}

# Takes slots of a kind from the head of its list until every free slot at
# or below the highest live id has been taken, and at least "limit" slots.
# Returns the ids in the order taken and their holders (a dict id -> holder).
proc rapla::slot_take_all {block kind masters limit} {
  lassign [rapla::slot_live $block $kind] live top
  set missing [dict create]
  for { set id 1 } { $id <= $top } { incr id } {
    if { ![dict exists $live $id] } {
      dict set missing $id 1
    }
  }
  set order {}
  set holders [dict create]
  set serial 0
  while { [dict size $missing] > 0 || [llength $order] < $limit } {
    lassign [rapla::slot_take $block $kind $masters $serial] holder id
    incr serial
    if { [dict exists $holders $id] } {
      utl::error FLW 703 "slot_order: $kind slot $id handed out twice"
    }
    lappend order $id
    dict set holders $id $holder
    dict unset missing $id
    if { $serial > 4 * ($top + $limit + 1000) } {
      utl::error FLW 704 "slot_order: the $kind list does not end"
    }
  }
  return [list $order $holders]
}

# Lists the order of each kind (or, with limit, at least that many slots)
# and puts every list back as it was
proc rapla::slot_lists {block {limits {0 0 0}}} {
  variable slot_kinds
  set masters [rapla::slot_masters]
  set lists [dict create]
  foreach kind $slot_kinds limit $limits {
    lassign [rapla::slot_take_all $block $kind $masters $limit] order holders
    dict set lists $kind $order
    foreach id [lreverse $order] {
      rapla::slot_give $kind [dict get $holders $id]
    }
  }
  odb::dbLib_destroy [lindex $masters 0]
  return $lists
}
