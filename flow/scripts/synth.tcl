# Synthesis with inferred clock gates, run by the flow's synthesis step
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# coarse synthesis
set synth_args [env_var_or_empty SYNTH_ARGS]
if {$::env(SYNTH_HIERARCHICAL)} {
    synth -run :fine
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
    synth -flatten -run coarse:fine {*}$synth_args
} else {
    synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
opt -purge

# register names
# Registers take the names of the wires they drive, so that the scan chains,
# the equivalence check and the timing reports name RTL registers.
splitnets
yosys rename -wire t:*DFF*

# clock gates
# Every group of four or more registers that share an enable gets one ICG,
# since a smaller group costs less as a feedback mux. The test enable is tied
# low here and joined to scan_en when the chains are stitched.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flip-flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# The timer's netlist reader takes no parameters on an instance, so a black
# box's instances lose theirs. They hold the RTL's defaults.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
    set cells [tee -q -s result.string dump t:$box]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        setparam -unset $name t:$box
    }
}

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
