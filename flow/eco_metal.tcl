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

set block [ord::get_db_block]

# START CELLS
# A metal-only change keeps every cell, filler and spare where it stands, so all are fixed for the
# session, and the stage compares the written database with this list.
proc cell_list {block} {
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}

set start_cells [cell_list $block]
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
puts "METAL start cells [llength $start_cells]"

source [file join [file dirname [info script]] scan.tcl]
source $::env(ECO_ROUTE_TCL)
eco::open_session

# EDITS
namespace eval eco {
  variable block [ord::get_db_block]
  variable touched {}
  variable edited {}
  variable used {}
}

proc eco::find_inst {name} {
  variable block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "Metal ECO: no instance $name in the start database."
  }
  return $inst
}

proc eco::touch {net} {
  variable touched
  dict set touched [$net getName] $net
}

proc eco::new_net {name} {
  variable block
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 981 "Metal ECO: the new net $name already exists."
  }
  eco::touch [odb::dbNet_create $block $name]
}

proc eco::wire {name pin net_name} {
  variable block
  variable edited
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 982 "Metal ECO: no net $net_name."
  }
  set iterm [[eco::find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 983 "Metal ECO: $name has no pin $pin."
  }
  if {[$iterm getNet] ne "NULL"} {
    eco::touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  eco::touch $net
  lappend edited $iterm
}

proc eco::used {name function} {
  variable used
  dict set used $name $function
}

# SCAN THREADS
# A spare flop that now runs on pclk leaves its place in a chain of clk registers, whose neighbours
# join, and enters the chain after a pclk register, so that no lockup latch is needed.
proc eco::chain_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {$pin eq "SCD" || ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc eco::thread_after {name after_name} {
  set flop [eco::find_inst $name]
  set after [eco::find_inst $after_name]
  set before [[$flop findITerm SCD] getNet]
  set out [[$flop findITerm Q] getNet]
  set next [eco::chain_pins $out]
  if {[llength $next] != 1} {
    utl::error FLW 984 "Metal ECO: $name feeds [llength $next] chain pins."
  }
  foreach iterm $next {
    $iterm disconnect
    $iterm connect $before
  }
  set link [[$after findITerm Q] getNet]
  set follow [eco::chain_pins $link]
  if {[llength $follow] != 1} {
    utl::error FLW 985 "Metal ECO: $after_name feeds [llength $follow] chain pins."
  }
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect $link
  foreach iterm $follow {
    $iterm disconnect
    $iterm connect $out
  }
  foreach net [list $before $out $link] {
    eco::touch $net
  }
  variable edited
  lappend edited [$flop findITerm SCD] {*}$next {*}$follow
  puts "METAL scan: $name moves after $after_name"
}

# A spare flop that joins no function leaves its chain, whose neighbours join, and enters another chain
# after a register of the same clock.
proc eco::move_spare {name after} {
  set flop [eco::find_inst $name]
  set before [[$flop findITerm SCD] getNet]
  set out [[$flop findITerm Q] getNet]
  set next [eco::chain_pins $out]
  set link [[$after findITerm Q] getNet]
  set follow [eco::chain_pins $link]
  if {[llength $next] != 1 || [llength $follow] != 1} {
    utl::error FLW 989 "Metal ECO: $name or [$after getName] is not a plain chain link."
  }
  [lindex $next 0] disconnect
  [lindex $next 0] connect $before
  [$flop findITerm SCD] disconnect
  [$flop findITerm SCD] connect $link
  [lindex $follow 0] disconnect
  [lindex $follow 0] connect $out
  foreach net [list $before $out $link] {
    eco::touch $net
  }
  variable edited
  lappend edited [$flop findITerm SCD] {*}$next {*}$follow
  puts "METAL scan: spare $name moves after [$after getName]"
}

# Chains are traced from their inputs through buffers, inverters and lockup latches to their output flops.
proc eco::next_link {net} {
  foreach iterm [eco::chain_pins $net] {
    return $iterm
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set output [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]
      set next [eco::next_link [[[$iterm getInst] findITerm $output] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

proc eco::chains {} {
  variable block
  set chains {}
  for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while {1} {
      set iterm [eco::next_link $net]
      if {$iterm eq ""} {
        utl::error FLW 990 "Metal ECO: chain $chain ends at net [$net getName] without its output flop."
      }
      set inst [$iterm getInst]
      if {[string match scan_out_flop_* [$inst getName]]} {
        break
      }
      if {[string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
      set net [[$inst findITerm Q] getNet]
    }
    lappend chains $flops
  }
  return $chains
}

# The spares were kept from the repairs of release 1.1 with dont_touch, which also bars rewiring them.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept $inst
    $inst setDoNotTouch 0
  }
}
source $::env(ECO_EDITS)

# CHAIN BALANCE
# The pclk registers join the one chain that has a pclk part, so unused clk spares move from the longest
# chain to the shortest, each after the nearest clk register there, until the chains differ by one flop
# at most.
proc eco::lengths {chains} {
  return [lmap flops $chains {llength $flops}]
}
set chains [eco::chains]
puts "METAL chains before balance: [eco::lengths $chains]"
for {set round 0} {$round < 16} {incr round} {
  set lengths [eco::lengths $chains]
  set longest [lsearch $lengths [tcl::mathfunc::max {*}$lengths]]
  set shortest [lsearch $lengths [tcl::mathfunc::min {*}$lengths]]
  if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} {
    break
  }
  set best ""
  foreach flop [lindex $chains $longest] {
    if {![string match spare_*_flop [$flop getName]] || [dict exists $eco::used [$flop getName]]
        || [llength [eco::chain_pins [[$flop findITerm Q] getNet]]] != 1} {
      continue
    }
    lassign [$flop getLocation] x y
    foreach other [lindex $chains $shortest] {
      if {[scan::clock_root $other] ne "clk" || [string match spare_* [$other getName]]
          || [llength [eco::chain_pins [[$other findITerm Q] getNet]]] != 1} {
        continue
      }
      lassign [$other getLocation] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$best eq "" || $d < [lindex $best 0]} {
        set best [list $d $flop $other]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 991 "Metal ECO: no unused spare flop can move from chain $longest to chain $shortest."
  }
  eco::move_spare [[lindex $best 1] getName] [lindex $best 2]
  set chains [eco::chains]
}
set lengths [eco::lengths $chains]
puts "METAL chains: $lengths"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  utl::error FLW 992 "Metal ECO: the chains differ by more than one flop ($lengths)."
}

foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "METAL pins rewired [llength $eco::edited], nets touched [dict size $eco::touched], spares used [dict size $eco::used]"

# CONNECTION CHECKS
# Every used spare must be driven from outside its ties, every tie must keep a load, and no touched net
# may pass the library's fanout limit.
set faults 0
dict for {name function} $eco::used {
  set inst [eco::find_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "METAL fault: $name/[[$iterm getMTerm] getName] is open"
      incr faults
      continue
    }
    # A register without reset keeps its reset pin on the spare's high tie.
    set pin [[$iterm getMTerm] getName]
    foreach other [$net getITerms] {
      set master [[[$other getInst] getMaster] getName]
      if {$pin eq "RESET_B" && $master eq "sg13g2_tiehi"} {
        continue
      }
      if {[string match sg13g2_tie* $master]} {
        puts "METAL fault: $name ($function) still has $pin on a tie"
        incr faults
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
    set net [[lindex [$inst getITerms] 0] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
      puts "METAL fault: tie [$inst getName] has no load"
      incr faults
    }
  }
}
dict for {name net} $eco::touched {
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads > 8} {
    puts "METAL fault: $name has $loads loads"
    incr faults
  }
  if {$loads < 1} {
    puts "METAL fault: $name has no load"
    incr faults
  }
}
if {$faults > 0} {
  utl::error FLW 986 "Metal ECO: $faults connection faults."
}

# ROUTING
# Only the touched nets lose their wires. The router may move neighbouring wires but no cell.
foreach net [dict values $eco::touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco::route_edits

# CELLS UNCHANGED
foreach inst [$block getInsts] {
  $inst setPlacementStatus [dict get $start_status [$inst getName]]
}
set final_cells [cell_list $block]
if {$final_cells ne $start_cells} {
  set before [lmap cell $start_cells {join $cell " "}]
  set after [lmap cell $final_cells {join $cell " "}]
  foreach cell $before {
    if {[lsearch -exact -sorted $after $cell] < 0} {
      puts "METAL changed: $cell"
    }
  }
  utl::error FLW 987 "Metal ECO: cells were added, removed, resized or moved."
}
puts "METAL cells unchanged: [llength $final_cells]"

# TIMING OF THE TOUCHED PATHS
# The paths through every rewired pin, in each mode at both corners, on the router's extraction.
set pins [get_pins [lmap iterm $eco::edited {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
set worst_setup 1e9
set worst_hold 1e9
foreach mode {func shift capture} {
  set_mode $mode
  foreach scene [get_scenes -modes $mode] {
    foreach delay {max min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -scenes $scene -group_path_count 1 \
        -sort_by_slack]
      foreach path $paths {
        set slack [get_property $path slack]
        puts [format "METAL timing %-8s %-14s %s %8.3f %s -> %s" $mode $scene $delay $slack \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        if {$delay eq "max" && $slack < $worst_setup} {
          set worst_setup $slack
        }
        if {$delay eq "min" && $slack < $worst_hold} {
          set worst_hold $slack
        }
      }
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set_mode func
# Pins moved to a tie, such as a reset pin, start no timed path.
if {$worst_setup == 1e9 && $worst_hold == 1e9} {
  puts "METAL touched paths: none timed"
} else {
  puts [format "METAL touched paths: setup %.3f hold %.3f" $worst_setup $worst_hold]
}

write_db $::env(ECO_ODB)
if {$worst_setup < 0 || $worst_hold < 0} {
  utl::error FLW 988 "Metal ECO: a touched path misses timing."
}
