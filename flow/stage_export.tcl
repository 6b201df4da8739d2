# Writes the DEF and the netlist of one stage's database, for a power estimate of that stage.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
puts "stage export: [llength [[ord::get_db_block] getInsts]] instances"
