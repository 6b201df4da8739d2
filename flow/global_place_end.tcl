# SCAN INPUT FLOPS BESIDE THEIR PINS
# The placer would leave each anywhere on the way from its pin to the chain's first flop, since both
# of its nets have two pins. It goes next to the pin, and detailed placement legalizes it there.
if {[info exists ::env(SCAN_INPUT_FLOPS)] && $::env(SCAN_INPUT_FLOPS)} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  for {set chain 0} {[set flop [$block findInst scan_in_flop_$chain]] ne "NULL"} {incr chain} {
    set box [[$block findBTerm scan_in\[$chain\]] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 20000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 5000, ([$box yMin] + [$box yMax]) / 2))}]
    foreach cell [list $flop [$block findInst scan_in_tie_$chain]] {
      $cell setLocation $x $y
    }
  }
  utl::info FLW 984 "scan: $chain scan input flops moved beside their pins."
}

# SPARE MUXES
if {[info exists ::env(SPARE_OUTPUT_GROUPS)] && $::env(SPARE_OUTPUT_GROUPS) > 0} {
  source [file join [file dirname [info script]] spare_outputs.tcl]
}
