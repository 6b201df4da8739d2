# Parasitics of the routed layout for the hand-off views, extracted from the final DEF with the kit's
# rules in the way that sign-off extracts its own: the layers as the technology LEF gives them, and
# the rules' first process corner.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
