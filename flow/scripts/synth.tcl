# ----------------------------------------------------------------------------
# synth.tcl: flat Yosys synthesis with clock gates
# ----------------------------------------------------------------------------
# Runs in place of the ORFS synthesis script (SYNTH_SCRIPT). The preamble
# reads the Liberty files and builds the ABC and dont_use arguments.

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Register arrays become one register per word before synthesis proper:
# memory_share would otherwise merge words into wide ones (a 15-word array
# came out as registers of 8 and 7 words), and the registers would no
# longer carry the names of the RTL's words
yosys proc
memory -nowiden

# The SRAM macros are black boxes; keep every one of them
setattr -set keep 1 t:fakeram*

# SLVT is kept for timing repair, so synthesis maps to LVT only
set synth_dont_use $lib_dont_use_args
foreach pattern $::env(SYNTH_SLVT_CELLS) {
  lappend synth_dont_use -dont_use $pattern
}
set abc_args [list -script $abc_script {*}$lib_args {*}$synth_dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr]
if { [file exists $::env(SDC_FILE_CLOCK_PERIOD)] } {
  set clock_period [string trim [exec cat $::env(SDC_FILE_CLOCK_PERIOD)]]
  if { $clock_period != "" } {
    lappend abc_args -D $clock_period
  }
}

set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# ---------------------------------------------------------------- unit report
# A quick hierarchical mapping gives the cell count of each unit. It is
# thrown away; the netlist comes from the flat run below.
synth -run :fine
design -save coarse
techmap
opt -fast -purge
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$synth_dont_use
abc {*}$lib_args {*}$synth_dont_use
opt_clean -purge
set unit_stat [tee -q -s result.string stat -hierarchy -top $::env(DESIGN_NAME) {*}$lib_args]
design -load coarse

# Units are the top's instances and theirs, named by slang after their path;
# counts include everything below
set rows {}
foreach block [lrange [split [string map {"=== " \x01} $unit_stat] \x01] 1 end] {
  if { [regexp {^\S*\$(\S+) ===} $block -> path] &&
       [regexp -line {^\s+(\d+)\s+(\S+)\s+\S+\s+\S+\s+cells$} $block -> count area] } {
    set levels [lrange [split $path .] 1 end]
    if { [llength $levels] <= 2 } {
      lappend rows [list [join $levels .] $count $area]
    }
  }
}
set units [open $::env(REPORTS_DIR)/synth_units.txt w]
puts $units [format "%-40s %8s %10s" unit cells area_um2]
foreach row [lsort -index 0 $rows] {
  lassign $row name count area
  set indent [expr { [string first . $name] < 0 ? "" : "  " }]
  puts $units [format "%-40s %8d %10.1f" "$indent$name" $count $area]
}
close $units

# ---------------------------------------------------------------- flat run
flatten
synth -top $::env(DESIGN_NAME) -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete {t:$print}

# Registers keep the RTL's names, so equivalence matches them directly
splitnets
yosys rename -wire t:*DFF*
opt -purge

if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# ---------------------------------------------------------------- clock gates
# One gate for each enable with at least SYNTH_CLOCK_GATE_MIN registers.
# SE is tied low here and moved to scan_en when the chains are stitched.
clockgate -pos $::env(SYNTH_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN)

# ---------------------------------------------------------------- mapping
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$synth_dont_use
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---------------------------------------------------------------- reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
