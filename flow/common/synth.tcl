source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)
set top $::env(DESIGN_NAME)

# KEPT NETS
# Each net of SYNTH_KEEP, named as after flattening, stays one net with one
# driver, so that a later metal-only fix can cut it. It is kept from here on.
set kept [env_var_or_empty SYNTH_KEEP]
foreach name $kept {
  set path [split $name .]
  set wire "*\$$top.[join [lrange $path 0 end-1] .]/w:[lindex $path end]"
  select -assert-count 1 $wire
  setattr -set keep 1 $wire
}
set synth_args [env_var_or_empty SYNTH_ARGS]

# GENERIC SYNTHESIS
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

# ABC rebuilds the loads of a kept net from a copy of its logic and leaves
# the net itself without loads, and it takes a net that it is made to keep
# as an input arriving at zero (the timer's count enable then entered the
# increment's carry chain, 80 ps late at placement). So the gates that each
# kept net feeds, up to the registers, are mapped first in a run of their
# own, in the order given. The gates that drive a kept net follow, for the
# least delay, because ABC cannot see the late input ports in front of them
# and built the TIMEOUT compare as a ripple of seven MAJ gates (34.7 ps short
# after the tree). The rest of the design is mapped last.
set gate_types {$_AND_,$_OR_,$_XOR_,$_XNOR_,$_NAND_,$_NOR_,$_ANDNOT_,$_ORNOT_,$_NOT_,$_MUX_,$_NMUX_,$_AOI3_,$_OAI3_,$_AOI4_,$_OAI4_,$_BUF_}
foreach name $kept {
  log_cmd abc {*}$abc_args w:$name %co*:+$gate_types {t:$_*} %i
}
set fast_args $abc_args
set target [lsearch -exact $fast_args -D]
if {$target >= 0} {
  lset fast_args [expr {$target + 1}] 100
}
foreach name $kept {
  log_cmd abc {*}$fast_args w:$name %ci*:+$gate_types {t:$_*} %i
}
log_cmd abc {*}$abc_args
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
