source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
set top $::env(DESIGN_NAME)
set synth_args [env_var_or_empty SYNTH_ARGS]

# GENERIC SYNTHESIS
# The modules that the change touches keep their boundaries through mapping,
# so that the signals crossing them stay nets that the routed database has.
foreach module $::env(ECO_KEEP_MODULES) {
  setattr -mod -set keep_hierarchy 1 "${module}*"
}
synth -flatten -top $top -run :fine {*}$synth_args
synth -top $top -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# CLOCK GATES
# A register whose reset overrides its enable takes the reset into the
# enable instead, so that the group still shares one gate. opt_merge then
# folds the per-bit enable terms into one net per group.
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFFE_PP_ 01 -cell \$_SDFF_P??_ 01 -cell \$_SDFFCE_P???_ 01
opt_merge
opt_clean
# Registers named in CLOCK_GATE_EXCLUDE keep their enable as a multiplexer,
# because an inferred gate is clocked well ahead of its registers and leaves
# a late enable less time than a D pin has.
set ungated [lmap pattern [env_var_or_empty CLOCK_GATE_EXCLUDE] { string cat $top/ $pattern }]
if {[llength $ungated] > 0} {
  dffunmap -ce-only {*}$ungated
}
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# MAPPING
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args
foreach module $::env(ECO_KEEP_MODULES) {
  setattr -mod -unset keep_hierarchy "${module}*"
}
flatten
hierarchy -top $top
opt_clean -purge
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
tee -q -o $::env(REPORTS_DIR)/synth_stat.json stat -json {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
