source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args

# INFERRED MEMORIES
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# FINE SYNTHESIS
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# PORT REGISTERS
# Registers in the combinational cone of a data port. The test and reset pins are left out, because
# test_mode reaches nearly every synchronous reset and the reset pins only feed synchronizers.
select -set port_inputs i:band0_* i:band1_* i:fb_* i:s_axi_* w:s_axi_aresetn %d
select -set port_outputs o:out_* o:s_axi_* w:s_axi_aclk %d
select -set port_registers @port_inputs %coe* %co1 t:*DFF* %i @port_outputs %cie* %ci1 t:*DFF* %i %u

# CLOCK GATES
# Port registers keep the bare clock, since a gate would move them away from the mean clock arrival
# that the port budgets count from. clockgate ignores a partial selection, so their enables are
# turned into hold muxes first, which leaves it nothing to gate there.
dffunmap -ce-only @port_registers
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8
yosys rename -enumerate -pattern clock_gate_% t:ICGx1_ASAP7_75t_L

# REGISTER NAMES
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# CELL MAPPING
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
