# TIMING MODES FOR REPAIR
# Sign-off times shift and capture beside the functional mode, and some hold paths exist in one mode
# only: in shift one 40 ns clock drives both domains, so the held configuration bundle from pclk to clk
# is timed there and nowhere else. Each test mode is loaded with its own constraints and a scene for
# each corner, so that hold repair sees every mode. The functional constraints are read again under
# their own mode name, since the first named mode replaces the default one.
set ::clock_tree_built 1
set_mode func
read_sdc -mode func $::env(FLOW_TIMING_SDC)
set_propagated_clock [all_clocks]

foreach sdc $::env(TEST_MODE_SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  read_sdc -mode $mode $sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}
set_mode func
