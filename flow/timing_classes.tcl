foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PLACED_ODB)

# A routed database is read with sign-off's extracted parasitics and the built tree, a placed one with
# estimated wires and ideal clocks.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
} else {
  read_sdc $::env(MODE_SDC)
  estimate_parasitics -placement
}

# WORST PATH OF EVERY ENDPOINT
# One line for each setup endpoint: slack, group, start and end, for flow/timing_classes.py to sort
# into classes. Recovery checks, and paths between clocks or from a reset port, which the constraints
# bound by set_max_delay, get groups of their own.
set out [open $::env(CLASS_TABLE) w]
puts $out "slack\tgroup\tstartpoint\tendpoint"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  if {[string match */RESET_B $end]} {
    set group asynchronous
  } elseif {$start_clock ne $end_clock || $start in {rst_n presetn}} {
    set group "path delay"
  } else {
    set group $end_clock
  }
  puts $out "[format %.4f [get_property $path slack]]\t$group\t$start\t$end"
  incr count
}
close $out
puts "classes: $count endpoints written to $::env(CLASS_TABLE)"
