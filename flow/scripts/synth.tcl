# ============================================================================
# synth.tcl : hierarchical Yosys synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

set top $::env(DESIGN_NAME)

set lib_args {}
foreach lib $::env(LIB_FILES) {
  lappend lib_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# Elaborated design
# ----------------------------------------------------------------------------

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Black boxes keep the RTL's parameters, which the netlist reader of the
# later stages does not accept on a macro.
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    setparam -unset LANES -unset SLOTS t:$box
  }
}

# ----------------------------------------------------------------------------
# Coarse synthesis, hierarchy kept
# ----------------------------------------------------------------------------

# Every module keeps its boundary, so cells carry their unit's name into
# placement and the reports.
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
synth -top $top -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

# ----------------------------------------------------------------------------
# Clock gates and flops
# ----------------------------------------------------------------------------

# Registers that share a clock and an enable get one ICG. Its test enable is
# tied low here and joined to scan_en by the scan stage.
techmap -map $::env(LATCH_MAP_FILE)
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints $::env(OBJECTS_DIR)/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $handle "set_load $::env(ABC_LOAD_IN_FF)"
close $handle

abc -script $::env(SCRIPTS_DIR)/abc_speed.script {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
