source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# generic synthesis
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Synthesis keeps to one Vt, and timing repair may use the others later.
set synth_dont_use $lib_dont_use_args
foreach cell [env_var_or_empty SYNTH_DONT_USE_CELLS] {
  lappend synth_dont_use -dont_use $cell
}

# clock gates for enabled registers
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# The inserted gates must open under shift like the ones in the RTL, so their SE joins scan_en.
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$::env(CLOCK_GATE_CELL)] {
  yosys connect -port [lindex [split $gate /] end] SE $::env(SCAN_ENABLE_PORT)
}
yosys cd ..

# flops and logic
dfflibmap {*}$lib_args {*}$synth_dont_use
opt
setundef -zero
set abc_args [list -script $abc_script {*}$lib_args {*}$synth_dont_use -constr $::env(OBJECTS_DIR)/abc.constr]
lappend abc_args -D $::env(ABC_CLOCK_PERIOD_IN_PS)
abc {*}$abc_args
splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
