foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(FINAL_ODB)
set views $::env(VIEW_DIR)
set view $::env(VIEW)

# PHYSICAL VIEW AND PARASITICS
# One extraction with the kit's rules serves every corner's timing view.
if {$view eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $views/fdms.lef
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/fdms.spef
  exit
}

read_spef $views/fdms.spef
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
# Each mode is written out in a session of its own, so that no case analysis of another mode stays.
if {$view in {func shift capture}} {
  read_sdc $::env(SDC_DIR)/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc $views/fdms_$view.sdc
  exit
}

# TIMING VIEW OF ONE CORNER
# The constraints have no driving cells, which the model would otherwise add to every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name fdms_$view -cell_name fdms $views/fdms_$view.lib
