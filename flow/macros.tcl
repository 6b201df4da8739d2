source $::env(PLAN_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_keepout [dict get $::plan keepouts pin_row]
set strip_density 0.5

# MACROS BY MASTER AND ROLE
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set roles {}
  dict for {role place} [dict get $::plan macros] {
    if {[regexp "(^|\[./\])u_${role}(\[./\]|$)" $name] && [$master getName] eq [dict get $place master]} {
      lappend roles $role
    }
  }
  if {[llength $roles] != 1} {
    utl::error FLW 901 "Macro $name ([$master getName]) matches [llength $roles] roles of the plan."
  }
  set place [dict get $::plan macros [lindex $roles 0]]

  $inst setOrient [dict get $place orient]
  $inst setLocation [expr {round([dict get $place x] * $dbu)}] [expr {round([dict get $place y] * $dbu)}]
  $inst setPlacementStatus FIRM

  # Keep-outs are hard blockages, wider along the pin row where the pins' wires escape.
  lassign [dict get $place keepout] x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]

  # PIN STRIP
  # The wrapper's launch and capture registers are held to a strip just past the keep-out along the
  # pin row, so that every read data bit reaches its capture register within one period.
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set members {}
  set area 0.0
  foreach cell [$block getInsts] {
    if {$cell ne $inst && [string first "$wrapper." [$cell getName]] == 0} {
      lappend members $cell
      set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
    }
  }
  set width [dict get $place width]
  set depth [expr {max(20.0, $area / ($width * $strip_density))}]
  if {[dict get $place pin_edge] eq "bottom"} {
    set top [expr {[dict get $place y] - $pin_keepout}]
    set bottom [expr {$top - $depth}]
  } else {
    set bottom [expr {[dict get $place y] + [dict get $place height] + $pin_keepout}]
    set top [expr {$bottom + $depth}]
  }
  set region [odb::dbRegion_create $block strip_[lindex $roles 0]]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round([dict get $place x] * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round(([dict get $place x] + $width) * $dbu)}] [expr {round($top * $dbu)}]
  foreach cell $members {
    $region addInst $cell
  }
  puts [format "Placed %s (%s) at %.2f %.2f %s, %d wrapper cells in a %.1f um strip" [lindex $roles 0] $name \
    [dict get $place x] [dict get $place y] [dict get $place orient] [llength $members] $depth]
}

# CHANNELS BESIDE THE ISLANDS
# Every net from the upper to the lower band passes one of the gaps beside the islands. Cells there
# take the Metal2 and Metal4 tracks that these nets need, so a partial blockage keeps them sparse.
dict for {name channel} [dict get $::plan channels] {
  lassign [dict get $channel box] x1 y1 x2 y2
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setMaxDensity [dict get $channel max_density]
  puts [format "Channel %s from %.2f to %.2f um held to %.0f%% cells" $name $x1 $x2 [dict get $channel max_density]]
}
