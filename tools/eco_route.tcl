# The router's own steps for an edit of a routed design. The ECO stage calls open_session before its
# edits and place_and_route after them.

proc eco::open_session {} {
  follow_edits
}

# New and changed cells are placed among the fixed start cells, where fillers give way, and the nets
# that changed are routed and extracted. The repair then works on extracted wires in every mode that
# is loaded, routes its own cells and undoes a round that makes things worse. A hold margin just under
# zero keeps it from padding start paths that meet hold with little to spare.
proc eco::place_and_route {} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
  puts "ECO placed and routed: $result"
  repair_routed_timing -setup_margin 0 -hold_margin -0.001 -skip_layers \
    -extract_args [list -ext_model_file $rules]
  global_route -end_incremental
  set markers [detailed_route -check_only]
  puts "ECO routing markers $markers"
}

# A metal-only change: no cell is placed, so the session only routes the nets whose pins changed,
# with the detailed router, and extracts them.
proc eco::route_edits {} {
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rules]]
  puts "METAL routed: $result"
  global_route -end_incremental
  set markers [detailed_route -check_only]
  puts "METAL routing markers $markers"
}
