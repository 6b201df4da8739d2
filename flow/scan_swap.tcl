source [file join [file dirname [info script]] scan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [scan::port_net $block scan_en]

# SWAP EVERY FLOP FOR ITS SCAN TWIN
# The masters differ in their pins, so each flop is made anew under its own name. The scan data pin
# stays open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan::swaps $master]} {
    continue
  }
  if {[scan::clock_root $inst] eq ""} {
    utl::error FLW 911 "Flop [$inst getName] has no clock from a port."
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster [dict get $scan::swaps $master]] $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(df|dl|sdfbb|sdfrbp_)} [[$inst getMaster] getName]]} {
    puts "Not swapped: [$inst getName] ([[$inst getMaster] getName])"
    incr left
  }
}
if {$left > 0} {
  utl::error FLW 912 "$left registers have no scan twin."
}
utl::info FLW 913 "Swapped $swapped flops for scan flops."
