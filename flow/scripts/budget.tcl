# ----------------------------------------------------------------------------
# budget.tcl: setup budget of a routed block at another period
# ----------------------------------------------------------------------------
# Run through ORFS's run target (make budget-1ghz). Reads BUDGET_ODB with
# its SPEF at the slow corner under BUDGET_SDC and writes to BUDGET_OUT:
# the worst path of each path class in full, once with the SDC's derates
# and once without (the slack difference is the OCV share), the clk group's
# slack histogram, and the cells on paths within BUDGET_WINDOW ps of the
# worst. scripts/budget_table.py turns the reports into the budget table.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(BUDGET_ODB) 6_final.sdc
source flow/scripts/setup.tcl

# BUDGET_SWAP lists cells that take their SLVT twins before the parasitics
# are read, to show what thresholds alone give
if { [info exists ::env(BUDGET_SWAP)] && $::env(BUDGET_SWAP) != "" } {
  set block [ord::get_db_block]
  set swapped 0
  set stream [open $::env(BUDGET_SWAP)]
  foreach line [split [read $stream] "\n"] {
    lassign $line name master
    if { $name == "" || ![string match *_ASAP7_75t_L $master] } {
      continue
    }
    set inst [$block findInst $name]
    set twin [[ord::get_db] findMaster [regsub {_L$} $master _SL]]
    if { $inst == "NULL" || $twin == "NULL" } {
      error "Budget: cannot swap $name to SLVT"
    }
    $inst swapMaster $twin
    incr swapped
  }
  close $stream
  puts "Budget: $swapped cells swapped to SLVT"
}
read_spef -corner slow $::env(BUDGET_SPEF)

# The port budgets count from the registers' mean arrival, which the SDC
# finds when it is read, so it is read after the parasitics as sign-off does
set ::clock_tree_built 1
source $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]
set out $::env(BUDGET_OUT)
file mkdir $out

# ---------------------------------------------------------------- classes
set macros      [get_cells -filter "ref_name =~ fakeram*"]
set gate_enable [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
set north_in    [get_ports {upd_valid upd_data[*] sts_ready}]
set north_out   [get_ports {upd_ready upd_credit sts_valid sts_data[*] sts_busy}]
set south_in    [get_ports {axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid}]
set south_out   [get_ports {axi_arid[*] axi_araddr[*] axi_arvalid axi_rready axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wlast axi_wvalid axi_bready}]

set classes [list \
  merge_node     [list -from [get_cells u_sort_path.u_tree.node*] -to [get_cells u_sort_path.u_tree.node*]] \
  merge_leaf     [list -from [get_cells u_sort_path.u_tree.leaf*] -to [get_cells u_sort_path.u_tree.*]] \
  cancel_compare [list -to [get_cells u_sort_path.u_cancel.*]] \
  block_merger   [list -from [get_cells u_block_path.u_merge.*] -to [get_cells u_block_path.u_merge.*]] \
  gate_enable    [list -to $gate_enable] \
  sram_read      [list -from $macros] \
  sram_write     [list -to $macros] \
  core_reset     [list -from [get_cells u_core_reset.*]] \
  north_in       [list -from $north_in] \
  north_out      [list -to $north_out] \
  south_in       [list -from $south_in] \
  south_out      [list -to $south_out] \
  any            [list -to [get_clocks clk]] \
]

# ---------------------------------------------------------------- worst paths
proc report_class {file name filter} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$filter]
  if { [llength $paths] == 0 } {
    puts $file "Class $name: no path"
    return
  }
  set path [lindex $paths 0]
  puts $file "Class $name slack [format %.1f [get_property $path slack]]"
  puts $file "Startpoint [get_full_name [get_property $path startpoint]]"
  puts $file "Endpoint [get_full_name [get_property $path endpoint]]"
  return [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set summary [open $out/classes.txt w]
set ends {}
foreach {name filter} $classes {
  lappend ends $name [report_class $summary $name $filter]
}
close $summary

# Each class's worst path in full, to NAME.SUFFIX.rpt
proc report_ends {ends out suffix} {
  foreach {name pins} $ends {
    if { $pins == "" } {
      continue
    }
    lassign $pins from to
    set from_object [expr { [get_ports -quiet $from] != "" ? [get_ports $from] : [get_pins $from] }]
    set to_object   [expr { [get_ports -quiet $to] != "" ? [get_ports $to] : [get_pins $to] }]
    report_checks -path_delay max -from $from_object -to $to_object -format full_clock_expanded \
      -fields {input_pin fanout cap slew} -digits 1 > $out/$name.$suffix.rpt
  }
}
report_ends $ends $out derated

# Without derates on the same paths
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set_timing_derate -early 1.0 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late  1.0 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
report_ends $ends $out underated
source $::env(BUDGET_SDC)

# ---------------------------------------------------------------- near paths
# Slacks are in the library's unit (ps)
set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
                                   -to [get_clocks clk]] 0] slack]
set near [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
            -sort_by_slack -to [get_clocks clk] -slack_max [expr { $worst + $::env(BUDGET_WINDOW) }]]
set file [open $out/near.txt w]
puts $file "worst [format %.1f $worst] window $::env(BUDGET_WINDOW) endpoints [llength $near]"
set cells [dict create]
foreach path $near {
  set group [get_property [get_property $path endpoint_clock] full_name]
  puts $file "end [format %.1f [get_property $path slack]] $group [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_cells -quiet -of_objects $pin] == "" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if { [string match {*DFF*} [get_property $cell ref_name]] || [string match {SDF*} [get_property $cell ref_name]]
         || [string match {ICG*} [get_property $cell ref_name]] || [string match {fakeram*} [get_property $cell ref_name]] } {
      continue
    }
    dict set cells [get_full_name $cell] [get_property $cell ref_name]
  }
}
close $file

set file [open $out/near_cells.txt w]
dict for {cell master} $cells {
  puts $file "$cell $master"
}
close $file
puts "Budget: [llength $near] endpoints within $::env(BUDGET_WINDOW) ps of [format %.1f $worst] ps, [dict size $cells] cells on their paths"
