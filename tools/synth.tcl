set top $::env(DESIGN_NAME)
set netlist $::env(SYNTH_NETLIST)
set stages $::env(SYNTH_STAGES)
file mkdir [file dirname $netlist]

set_thread_count $::env(NUM_CORES)

# LIBRARIES
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIB_FILES)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Wire loads come from the process in the LEF. The library's wire-load model would more than
# double the area of a block this size.
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}

# DESIGN
read_rtl -top $top {*}$::env(RTL_FILES)
set_flatten_separator .
set_design_rules -same_polarity

# Registers keep their source names and are never merged, so the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
file delete -force $stages
synthesize -stages $stages
report_results
report_cell_usage -flat
write_netlist -flat $netlist
