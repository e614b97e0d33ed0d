source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Arrays are mapped to registers word by word before the generic steps. Left to them, an array of
# eight words became two words of four (u_lane_crossbar.out_slot[1][0] is lane 4, not lane 1), and a
# table's address register was folded into its read port and came out as registers behind the table
# (u_length_calculator.tones). Sign-off's rtl check could pair neither with the RTL.
memory -nowiden -nordff

# generic synthesis
# These are the steps of synth -noabc, with -keepdc. A register without reset starts from any value,
# and sign-off's rtl check holds the netlist to that: two equal registers must not be merged into one
# (u_length_report.phy_len_psdu_length[1:0] and phy_len_eof_pad[1:0]), nor a register that always
# loads a constant be replaced by it (the divider's remainder bits).
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
chformal -remove
delete t:\$print
renames -wire
opt -purge -keepdc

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
