# LIBRARIES AND START DATABASE
set_thread_count $::env(NUM_CORES)
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(START_ODB)
source [file join [file dirname [info script]] test_modes.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# START CELLS
# Every start cell but the fillers is fixed while the new cells are placed and routed, so fillers are
# the only cells that can give way. Each keeps its status for the written database.
set start_status {}
set start_fillers {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[[$inst getMaster] getName] in $fillers} {
    lappend start_fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
puts "ECO start cells [dict size $start_status], fillers [llength $start_fillers]"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fillers && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

source [file join [file dirname [info script]] scan.tcl]
source $::env(ECO_ROUTE_TCL)
eco::open_session

namespace eval eco {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable new_cells {}
  variable new_nets {}
  variable touched {}
  variable scan_pairs {}
  variable spare_flops {}
  variable ties {}
}

proc eco::find_inst {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "ECO: no instance $name in the start database."
  }
  return $inst
}

proc eco::find_net {name} {
  variable block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 961 "ECO: no net $name in the start database."
  }
  return $net
}

proc eco::new_net {name} {
  variable block
  variable new_nets
  if {[dict exists $new_nets $name]} {
    return [dict get $new_nets $name]
  }
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 962 "ECO: the new net $name already exists."
  }
  set net [odb::dbNet_create $block $name]
  dict set new_nets $name $net
  return $net
}

proc eco::cell {name master} {
  variable block
  variable db
  variable new_cells
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 963 "ECO: the new cell $name already exists."
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 964 "ECO: no cell $name of $master could be made."
  }
  lappend new_cells $inst
  return $inst
}

proc eco::touch {net} {
  variable touched
  dict set touched [$net getName] $net
}

proc eco::connect {name pin kind net_name} {
  set inst [eco::find_inst $name]
  if {$kind eq "new"} {
    set net [eco::new_net $net_name]
  } else {
    set net [eco::find_net $net_name]
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 965 "ECO: $name has no pin $pin."
  }
  if {[$iterm getNet] ne "NULL"} {
    eco::touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco::touch $net
}

# A new register takes the clock, reset and scan enable nets of a start register on the same clock
# gate and reset, and enters that register's scan chain right ahead of it.
proc eco::flop {name master sibling} {
  variable scan_pairs
  set flop [eco::cell $name $master]
  lappend scan_pairs [list $flop [eco::find_inst $sibling]]
  return $flop
}

# NETS WITH ROOM
# A new register takes its clock, reset and scan enable from the buffer tree of a start register's
# pin, on a net of that tree that drives fewer than eight pins and lies nearest. The library's fanout
# limit of eight holds on clocks too, so a tree whose nets are all full gets one more buffer, driven
# from its nearest net with room.
proc eco::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco::is_buffer {inst} {
  return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc eco::is_inverter {inst} {
  return [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]
}

# Nets of the buffer and inverter tree that holds a net, each with its polarity against the tree's
# top: 0 for the same signal, 1 for its complement.
proc eco::tree_nets {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco::driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[eco::is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[eco::is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      set parity [expr {1 - $parity}]
    } else {
      break
    }
  }
  set nets [list [list $net 0]]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current polarity
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} {
        continue
      }
      if {[eco::is_buffer $inst]} {
        set out [list [[$inst findITerm X] getNet] $polarity]
      } elseif {[eco::is_inverter $inst]} {
        set out [list [[$inst findITerm Y] getNet] [expr {1 - $polarity}]]
      } else {
        continue
      }
      if {[lindex $out 0] ne "NULL"} {
        lappend nets $out
        lappend queue $out
      }
    }
  }
  return [list $parity $nets]
}

# Port that clocks a register in the routed design, through the tree's buffers, inverters and delay
# cells and through clock gates.
proc eco::clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [eco::driver $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc eco::loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc eco::distance {net x y} {
  set driver [eco::driver $net]
  if {$driver eq ""} {
    return 1e12
  }
  lassign [[$driver getInst] getLocation] dx dy
  return [expr {abs($dx - $x) + abs($dy - $y)}]
}

proc eco::attach {flop pin model} {
  lassign [$flop getLocation] x y
  lassign [eco::tree_nets $model] wanted nets
  set best ""
  set best_distance 1e12
  set parent ""
  set parent_distance 1e12
  foreach entry $nets {
    lassign $entry net polarity
    if {[eco::loads $net] >= 8} {
      continue
    }
    set d [eco::distance $net $x $y]
    if {$polarity == $wanted} {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin} {
          set sinks 1
        }
      }
      if {$sinks && $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    # A clock leaf is an inverter in this tree, so a new leaf hangs from the level above it.
    if {$pin eq "CLK" && $polarity == $wanted} {
      set d [expr {$d + 1e9}]
    }
    if {$d < $parent_distance} {
      set parent $entry
      set parent_distance $d
    }
  }
  if {$best eq ""} {
    if {$parent eq ""} {
      utl::error FLW 971 "ECO: the tree of [$model getName] ([llength $nets] nets) has no net with room for [$flop getName]/$pin."
    }
    lassign $parent net polarity
    set size [expr {$pin eq "CLK" ? 4 : 2}]
    if {$polarity == $wanted} {
      set master sg13g2_buf_$size
      set output X
    } else {
      set master sg13g2_inv_$size
      set output Y
    }
    set buffer [eco::cell eco1_[string tolower $pin]_buffer_[llength $eco::new_cells] $master]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set best [eco::new_net [$buffer getName]_$output]
    [$buffer findITerm $output] connect $best
    eco::touch $net
  }
  [$flop findITerm $pin] connect $best
  eco::touch $best
}

# A tie net with room near the flop, or a new tie cell.
proc eco::tie_high {flop} {
  variable ties
  lassign [$flop getLocation] x y
  foreach net $ties {
    if {[eco::loads $net] < 8 && [eco::distance $net $x $y] < 50000} {
      [$flop findITerm RESET_B] connect $net
      return
    }
  }
  set tie [eco::cell eco1_reset_tie_[llength $ties] sg13g2_tiehi]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [eco::new_net [$tie getName]_L_HI]
  [$tie findITerm L_HI] connect $net
  lappend ties $net
  [$flop findITerm RESET_B] connect $net
}

proc eco::name_net {from to} {
  variable new_nets
  set net [dict get $new_nets $from]
  if {![$net rename $to]} {
    utl::error FLW 966 "ECO: the net $from cannot take the name $to."
  }
}

# Puts a new gate in front of a register or gate pin. The input named old takes the net that the pin
# had, the others the nets given, and the pin takes the gate's output.
proc eco::insert {name pin master inputs output} {
  set inst [eco::find_inst $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set gate [eco::cell eco1_[string map {\\ "" [ _ ] _ $ _ . _} $name]_$pin $master]
  dict for {gate_pin source} $inputs {
    if {$source eq "old"} {
      [$gate findITerm $gate_pin] connect $old
    } else {
      [$gate findITerm $gate_pin] connect [eco::net_of $source]
    }
  }
  set out [eco::new_net [$gate getName]_$output]
  [$gate findITerm $output] connect $out
  $iterm disconnect
  $iterm connect $out
  eco::touch $old
  eco::touch $out
  return $out
}

# A source is a new net by name, the output of a start register, or a port through its input buffer.
proc eco::net_of {source} {
  variable new_nets
  variable block
  lassign $source kind name
  switch $kind {
    new { return [dict get $new_nets $name] }
    q { return [[[eco::find_inst $name] findITerm Q] getNet] }
    port {
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[[lindex $loads 0] getInst] findITerm X] getNet]
      }
      return $net
    }
    net { return [eco::find_net $name] }
  }
  utl::error FLW 967 "ECO: unknown source $source."
}

# Builds a gate from sources and names its output net.
proc eco::gate {name master inputs output} {
  set gate [eco::cell $name $master]
  dict for {gate_pin source} $inputs {
    [$gate findITerm $gate_pin] connect [eco::net_of $source]
    eco::touch [eco::net_of $source]
  }
  set out [eco::new_net ${name}_$output]
  [$gate findITerm $output] connect $out
  return [list new [$out getName]]
}

# NEW REGISTERS AND THEIR CONES
# Generated from the new netlist: registers of the start, ports and macro pins are found by name, and
# the cones between them are copied where the start has no net of the same structure.
source $::env(ECO_EDITS)

# SPARE CELLS
source [file join [file dirname [info script]] spares.tcl]

# CLOCK, RESET AND SCAN ENABLE OF THE NEW REGISTERS
# A new register first stands at its peer's place, which decides the nets it takes.
set pairs {}
foreach pair $eco::scan_pairs {
  lassign $pair flop peer
  if {$peer eq ""} {
    set peer_distance 1e12
    lassign [$flop getLocation] x y
    foreach inst $gated_flops {
      if {[eco::loads [[$inst findITerm CLK] getNet]] >= 8} {
        continue
      }
      lassign [$inst getLocation] fx fy
      set d [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$d < $peer_distance} {
        set peer $inst
        set peer_distance $d
      }
    }
  }
  lappend pairs [list $flop $peer]
  if {[$flop getPlacementStatus] ni {PLACED}} {
    $flop setLocation {*}[$peer getLocation]
    $flop setPlacementStatus PLACED
  }
  eco::attach $flop CLK [[$peer findITerm CLK] getNet]
  eco::attach $flop SCE [[$peer findITerm SCE] getNet]
  if {$flop in $eco::spare_flops} {
    continue
  }
  set reset [[$peer findITerm RESET_B] getNet]
  set source [scan::source_cell $reset]
  if {$source ne "" && [string match sg13g2_tie* [[$source getMaster] getName]]} {
    eco::tie_high $flop
  } else {
    eco::attach $flop RESET_B $reset
  }
}

set eco::scan_pairs $pairs

# SCAN CHAINS
# The chains are traced from their inputs, through buffers, inverter pairs and lockup latches, to
# their output flops. Each new register enters the chain ahead of the nearest register of its own clock in a
# chain that is below its share, so the chains stay within one flop of each other.
proc eco::next_element {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ([string match sg13g2_dllrq* [[$inst getMaster] getName]] && $pin eq "D")} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
      set next [eco::next_element [[[$iterm getInst] findITerm $output] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

set chain_of {}
set chain_length {}
set chain_flops {}
for {set chain 0} {$chain < $scan::chains} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  while {1} {
    set iterm [eco::next_element $net]
    if {$iterm eq ""} {
      utl::error FLW 972 "ECO: chain $chain ends at net [$net getName] without its output flop."
    }
    set inst [$iterm getInst]
    if {[string match scan_out_flop_* [$inst getName]]} {
      break
    }
    if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      incr length
      dict set chain_of [$inst getName] $chain
      dict lappend chain_flops $chain $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  dict set chain_length $chain $length
  puts "ECO chain $chain: $length flops"
}

set added [llength $eco::scan_pairs]
set total $added
dict for {chain length} $chain_length {
  incr total $length
}
# Each chain is given its final length first, the longest chains taking the odd flops, so that they
# end within one flop of each other. The APB registers sit in one chain only, so they go first.
set total [llength $eco::scan_pairs]
dict for {chain length} $chain_length {
  incr total $length
}
set room {}
set index 0
foreach {chain length} [lsort -integer -decreasing -stride 2 -index 1 $chain_length] {
  set final [expr {$total / $scan::chains + ($index < $total % $scan::chains ? 1 : 0)}]
  dict set room $chain [expr {$final - $length}]
  incr index
}
set ordered {}
foreach pair $eco::scan_pairs {
  set domain [eco::clock_root [lindex $pair 0]]
  if {$domain eq ""} {
    utl::error FLW 976 "ECO: [[lindex $pair 0] getName] is clocked from no port."
  }
  lappend ordered [list {*}$pair $domain]
}
set ordered [lsort -index 2 -decreasing $ordered]
foreach entry $ordered {
  lassign $entry flop peer domain
  lassign [$flop getLocation] x y
  set best ""
  set best_distance 1e12
  dict for {chain members} $chain_flops {
    if {[dict get $room $chain] <= 0} {
      continue
    }
    foreach member $members {
      if {[eco::clock_root $member] ne $domain} {
        continue
      }
      lassign [$member getLocation] mx my
      set d [expr {abs($mx - $x) + abs($my - $y)}]
      if {$d < $best_distance} {
        set best $member
        set best_distance $d
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "ECO: no chain with room has a $domain register for [$flop getName]."
  }
  set chain [dict get $chain_of [$best getName]]
  set link [[$best findITerm SCD] getNet]
  [$flop findITerm SCD] connect $link
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect [[$flop findITerm Q] getNet]
  eco::touch $link
  eco::touch [[$flop findITerm Q] getNet]
  dict incr chain_length $chain
  dict incr room $chain -1
  dict set chain_of [$flop getName] $chain
  dict lappend chain_flops $chain $flop
}
dict for {chain length} $chain_length {
  puts "ECO chain $chain now $length flops"
}
set lengths [dict values $chain_length]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 977 "ECO: the chains differ by more than one flop ($lengths)."
}

# CHANGED REGISTERS
# The start cells keep their function. A register whose next value changes gets a gate at its input
# that adds the new terms, so no start cell is left without a load.

# Median result bank: the bypass select.
foreach colour {red blue} {
  for {set bit 0} {$bit < 10} {incr bit} {
    eco::insert "u_median.$colour\\\[$bit\\\]\$_DFF_P_" D sg13g2_mux2_1 [dict create \
      A0 old A1 [list q "u_median.middle_${colour}_bypass\\\[$bit\\\]\$_DFF_P_"] S {q {u_median.middle_option$_DFF_P_}}] X
  }
}

# Staging bank: its gate also opens for a write to OPTION.
eco::insert u_apb_regs.u_staging_gate.u_cell GATE sg13g2_or2_1 [dict create \
  A old B {q {u_apb_regs.write_option$_DFF_PP0_}}] X

# Address decode of OPTION (0x030) and ACTIVE_OPTION (0x034): every bit but 2 matches.
set address_high [eco::gate eco1_option_address_high sg13g2_nor4_1 [dict create \
  A {port paddr[11]} B {port paddr[10]} C {port paddr[9]} D {port paddr[8]}] Y]
set address_middle [eco::gate eco1_option_address_middle sg13g2_nor4_1 [dict create \
  A {port paddr[7]} B {port paddr[6]} C {port paddr[3]} D {port paddr[1]}] Y]
set address_upper [eco::gate eco1_option_address_upper sg13g2_and4_1 [dict create \
  A $address_high B $address_middle C {port paddr[5]} D {port paddr[4]}] X]
set option_address [eco::gate eco1_option_address sg13g2_nor2b_1 [dict create \
  A {port paddr[0]} B_N $address_upper] Y]

# Read phase decode, as for the other registers: psel and not an access phase that completes.
set access_done [eco::gate eco1_access_done sg13g2_nand2_1 [dict create \
  A {port penable} B {q {u_apb_regs.pready$_DFF_PP0_}}] Y]
set access_next [eco::gate eco1_access_next sg13g2_and2_1 [dict create A {port psel} B $access_done] X]
set read_next [eco::gate eco1_read_next sg13g2_nor2b_1 [dict create A {port pwrite} B_N $access_next] Y]

# prdata[0] reads the staged bit at 0x030 and the committed bit at 0x034.
set option_value [eco::gate eco1_option_value sg13g2_mux2_1 [dict create \
  A0 {q {u_apb_regs.staging_option$_DFFE_PP0P_}} A1 {q {u_apb_regs.committed_option$_DFF_PP0_}} \
  S {port paddr[2]}] X]
set option_read [eco::gate eco1_option_read sg13g2_and3_1 [dict create \
  A $read_next B $option_address C $option_value] X]
eco::insert {u_apb_regs.prdata\[0\]$_DFF_PP0_} D sg13g2_or2_1 [dict create A old B $option_read] X

# pslverr stays low for both addresses, but for a write to ACTIVE_OPTION.
set active_write [eco::gate eco1_active_write sg13g2_and2_1 [dict create A {port paddr[2]} B {port pwrite}] X]
set option_known [eco::gate eco1_option_known sg13g2_nand2b_1 [dict create A_N $active_write B $option_address] Y]
eco::insert {u_apb_regs.pslverr$_DFF_PP0_} D sg13g2_and2_1 [dict create A old B $option_known] X

puts "ECO new cells [llength $eco::new_cells] new nets [dict size $eco::new_nets] touched nets [dict size $eco::touched]"

# FIRST PLACES
# Each new cell starts at the mean of the cells that it connects to, start cells first, so that the
# placement of the session only has to make it legal.
proc eco::centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [dict exists $placed [$cell getName]]} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {$xs eq ""} {
    return ""
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed $start_status
set waiting {}
foreach inst $eco::new_cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend waiting $inst
  }
}
for {set round 0} {$round < 20 && [llength $waiting] > 0} {incr round} {
  set left {}
  foreach inst $waiting {
    set place [eco::centre $inst $placed]
    if {$place eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] PLACED
  }
  set waiting $left
}
if {[llength $waiting] > 0} {
  utl::error FLW 968 "ECO: [llength $waiting] new cells connect to nothing placed."
}

global_connect

# The repairs must neither size nor take out a spare cell, although none of them drives a load.
set_dont_touch [get_cells spare_*]

# PLACE, ROUTE AND REPAIR
eco::place_and_route

# FILL
# The session takes every filler out. Each start filler comes back under its name where no cell now
# stands, and the gaps around the new cells get new fillers.
set occupied {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fillers} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {row spans} $occupied {
  dict set occupied $row [lsort -integer -index 0 $spans]
}

proc eco::free {occupied row left right} {
  if {![dict exists $occupied $row]} {
    return 1
  }
  set spans [dict get $occupied $row]
  set low 0
  set high [expr {[llength $spans] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $spans $middle 0] < $right} {
      set low [expr {$middle + 1}]
    } else {
      set high [expr {$middle - 1}]
    }
  }
  # Spans are sorted by their left edge and do not overlap, so only the last one that starts left of
  # this filler's right edge can reach into it.
  return [expr {$high < 0 || [lindex $spans $high 1] <= $left}]
}

set restored 0
set gave_way 0
foreach entry $start_fillers {
  lassign $entry name master x y orient
  set cell [$db findMaster $master]
  if {![eco::free $occupied $y $x [expr {$x + [$cell getWidth]}]]} {
    incr gave_way
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus [dict get $start_status $name]
  incr restored
}
puts "ECO start fillers restored $restored, gave way $gave_way"
filler_placement -prefix ECO1_FILLER_ $fillers
global_connect

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

# ACCOUNT
set kept 0
set removed {}
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
  } else {
    incr kept
  }
}
set removed_other [lsearch -all -inline -not -glob $removed *FILLER*]
puts "ECO start cells kept $kept removed [llength $removed] (not fillers: [llength $removed_other])"
foreach name [lrange $removed_other 0 19] {
  puts "ECO removed start cell $name"
}
if {[llength $removed_other] > 0} {
  utl::error FLW 969 "ECO: start cells other than fillers were removed."
}
puts "ECO cells now [llength [$block getInsts]]"

# TIMING OF THE EDIT
# These figures rest on the repair's own extraction; sign-off extracts the written layout again.
foreach mode {func shift capture} {
  set_mode $mode
  foreach scene [get_scenes -modes $mode] {
    report_checks -scenes $scene -path_delay max -format end -group_path_count 3
    report_checks -scenes $scene -path_delay min -format end -group_path_count 3
  }
}
set_mode func

write_db $::env(ECO_ODB)
