# ----------------------------------------------------------------------------
# slot_dump.tcl: a database's object ids and free slot order (make tie-order-record)
# ----------------------------------------------------------------------------
# Reads SLOT_DB. With SLOT_HOOK set, runs the global placement hook on it
# first, as the flow does (TIE_ORDER and TIE_ORDER_OUT are the hook's).
# Writes SLOT_DUMP: one line per instance, pin and net ("inst|iterm|net id
# name"), then each free list ("free kind id ...") as far again past the
# highest live id as there are free slots below it, and 8192 slots more.

source flow/scripts/setup.tcl
source flow/scripts/slot_order.tcl
foreach name {SLOT_DB SLOT_DUMP} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    utl::error FLW 714 "slot_dump: $name is not set"
  }
}
read_db $::env(SLOT_DB)
set block [ord::get_db_block]
if { [info exists ::env(SLOT_HOOK)] && $::env(SLOT_HOOK) != "" } {
  source flow/scripts/global_place_post.tcl
}
set stream [open $::env(SLOT_DUMP) w]
foreach inst [$block getInsts] {
  puts $stream "inst [$inst getId] [$inst getName]"
  foreach iterm [$inst getITerms] {
    puts $stream "iterm [$iterm getId] [$inst getName]/[[$iterm getMTerm] getName]"
  }
}
foreach net [$block getNets] {
  puts $stream "net [$net getId] [$net getName]"
}
set limits {}
foreach kind $rapla::slot_kinds {
  lassign [rapla::slot_live $block $kind] live top
  lappend limits [expr { 2 * $top - [dict size $live] + 8192 }]
}
set lists [rapla::slot_lists $block $limits]
foreach kind $rapla::slot_kinds {
  puts $stream "free $kind [dict get $lists $kind]"
}
close $stream
puts "slot_dump: $::env(SLOT_DUMP)"
