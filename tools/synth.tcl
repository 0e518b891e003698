# Synthesis of the lane with gatesyn

set out $env(SYNTH_OUT)
file mkdir $out
set_thread_count $env(THREADS)

# Libraries: LVT first, so flops and clock cells are LVT, then RVT; the SRAM last
foreach lib [concat $env(LIB_SLOW) $env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
set_dont_use $env(DONT_USE_CELLS)
read_lef $env(TECH_LEF)
foreach lef [concat $env(SC_LEF) $env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
flow_source $env(SET_RC_TCL)

# Sources
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)

# Modules are kept with optimisation across their borders, so that every cell of the flat netlist
# carries the path of its unit and the layout can give each direction its region.
set_keep_hierarchy -all -across

# Registers stay as written, storing the RTL's own polarity, so that equivalence and sign-off pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -effort $env(SYNTH_EFFORT) -stages $out/synth_stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_stat.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/$env(DESIGN_TOP).v
