source $::env(PLAN_DIR)/plan.tcl

# PINS BY EDGE
# Each group keeps to its edge, and those on the north and south edges to the gaps between macro columns.
dict for {group region} [dict get $::plan pins] {
  set names {}
  foreach pattern [dict get $region ports] {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  lassign [dict get $region range] low high
  set_io_pin_constraint -pin_names $names -region [dict get $region edge]:$low-$high
}
