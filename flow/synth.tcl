source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
# Modules are mapped one by one and flattened afterwards, so that the cell count of every module can be
# read from the same netlist that goes on to layout.
synth -top $::env(DESIGN_NAME) -run :fine
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# REGISTER NAMES
# Each flop takes the name of the RTL bit that it drives, for equivalence.
splitnets
yosys rename -wire t:*DFF*

# TECHNOLOGY MAPPING
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# CELL COUNT BY MODULE
tee -o $::env(REPORTS_DIR)/synth_modules.txt stat {*}$lib_args

# FLAT NETLIST
scratchpad -set flatten.separator $::env(SYNTH_HIER_SEPARATOR)
flatten
opt_clean -purge
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
