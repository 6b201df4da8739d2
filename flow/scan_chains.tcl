foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set tag $::env(VIEW_TAG)

# CELL ROLES
# Scan flops shift from SCD to Q, lockup latches from D to Q. Buffers, delay cells and inverters
# only pass a signal on, and clock gates pass the clock from CLK to GCLK.
proc role {inst} {
  set master [[$inst getMaster] getName]
  switch -glob $master {
    sg13g2_sdfr* { return flop }
    sg13g2_dl*rq_* { return latch }
    sg13g2_buf_* - sg13g2_dlygate* { return buffer }
    sg13g2_inv_* { return inverter }
    sg13g2_*lgcp_* { return gate }
  }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Scan elements and output ports that a net reaches through buffers and inverters, each with the
# number of inversions on the way.
proc reached {net} {
  set found {}
  set frontier [list [list $net 0]]
  set seen {}
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier entry]
    lassign $entry net inverted
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch -- [role $inst]/$pin {
        flop/SCD - latch/D { lappend found [list cell $inst $inverted] }
        buffer/A { lappend frontier [list [output_net $inst] $inverted] }
        inverter/A { lappend frontier [list [output_net $inst] [expr {!$inverted}]] }
      }
    }
  }
  return $found
}

# Input port that drives a pin through buffers, inverters and clock gates, and whether the path inverts.
proc source_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set inverted 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    switch -- [role $driver] {
      buffer { set net [[$driver findITerm A] getNet] }
      inverter {
        set net [[$driver findITerm A] getNet]
        set inverted [expr {!$inverted}]
      }
      gate { set net [[$driver findITerm CLK] getNet] }
      default { break }
    }
  }
  utl::error FLW 950 "$pin of [$inst getName] comes from no input port."
}

# CHAINS FROM THE SCAN NETS
set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend inputs [list $index $bterm]
  }
}
if {[llength $inputs] == 0} {
  utl::error FLW 951 "The block has no scan_in port."
}

set chains {}
set enables {}
set members {}
foreach entry [lsort -integer -index 0 $inputs] {
  lassign $entry index bterm
  set name chain$index
  set net [$bterm getNet]
  set elements {}
  set end ""
  while {1} {
    set found [reached $net]
    set cells [lsearch -all -inline -index 0 $found cell]
    set ports [lsearch -all -inline -index 0 $found port]
    if {[llength $cells] > 1} {
      utl::error FLW 952 "$name forks after [llength $elements] cells into [lmap cell $cells {[lindex $cell 1] getName}]."
    }
    if {[llength $cells] == 0} {
      if {[llength $ports] != 1 || ![string match scan_out* [lindex $ports 0 1]]} {
        utl::error FLW 953 "$name stops after [llength $elements] cells at a net that reaches no single scan output."
      }
      set end [lindex $ports 0]
      break
    }
    lassign [lindex $cells 0] kind inst inverted
    if {[dict exists $members [$inst getName]]} {
      utl::error FLW 954 "[$inst getName] is on $name and on [dict get $members [$inst getName]]."
    }
    dict set members [$inst getName] $name
    if {[role $inst] eq "flop"} {
      lassign [source_port $inst CLK] clock clock_inverted
      set timing [expr {$clock_inverted ? "fall" : "rise"}]
      lassign [source_port $inst SCE] enable enable_inverted
      dict set enables "$enable [expr {$enable_inverted ? 0 : 1}]" 1
    } else {
      set gate_pin [expr {[$inst findITerm GATE_N] ne "NULL" ? "GATE_N" : "GATE"}]
      lassign [source_port $inst $gate_pin] clock clock_inverted
      set timing [expr {($gate_pin eq "GATE_N") != $clock_inverted ? "low" : "high"}]
    }
    lappend elements [list [role $inst] $inst $inverted $clock $timing]
    set net [[$inst findITerm Q] getNet]
  }
  dict set chains $name [list [$bterm getName] $end $elements]
}

if {[dict size $enables] != 1} {
  utl::error FLW 955 "The scan flops take their enable from more than one port or level: [dict keys $enables]."
}
lassign [lindex [dict keys $enables] 0] enable enable_level

# CONSTANTS OF THE SHIFT MODE
set constants {}
set sdc [open $::env(SDC_DIR)/shift.sdc r]
foreach line [split [read $sdc] \n] {
  if {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value port]} {
    lappend constants [list $port $value]
  }
}
close $sdc

# DESCRIPTION
set out [open $::env(VIEW_DIR)/${tag}_scan_chains.txt w]
fconfigure $out -translation binary
puts $out "# $tag: fdms release $::env(RELEASE), RTL commit $::env(RTL_COMMIT). Scan chains traced from the scan nets"
puts $out "# of the routed database by flow/scan_chains.tcl."
puts $out "#"
puts $out "# One record a line, fields separated by one space. Instance names are those of the netlist,"
puts $out "# without the backslash and trailing space of an escaped name."
puts $out "#   constant PORT VALUE          held at VALUE while the chains shift"
puts $out "#   scan_enable PORT LEVEL       the chains shift while PORT is at LEVEL"
puts $out "#   chain NAME                   starts a chain"
puts $out "#   scan_in PORT"
puts $out "#   scan_out PORT INVERSION      INVERSION is 1 where the last cell reaches PORT inverted"
puts $out "#   clocks PORT...               clock ports of the chain's cells, in the order met from scan_in"
puts $out "#   length N                     flops from scan_in to scan_out, lockup latches not counted"
puts $out "#   cell POSITION INSTANCE MASTER CLOCK EDGE INVERSION"
puts $out "#                                scan flop (in SCD, out Q) at shift position POSITION, 1 next to"
puts $out "#                                scan_in; it shifts on EDGE (rise or fall) of CLOCK, and INVERSION"
puts $out "#                                is 1 where its SCD receives the previous output inverted"
puts $out "#   lockup AFTER INSTANCE MASTER CLOCK LEVEL INVERSION"
puts $out "#                                lockup latch (in D, out Q) between positions AFTER and AFTER+1,"
puts $out "#                                transparent while CLOCK is at LEVEL (high or low)"
puts $out "#   end NAME"
puts $out "# The first bit out of scan_out after a load is the content of the cell at position N."
foreach constant $constants {
  puts $out "constant [join $constant { }]"
}
puts $out "scan_enable $enable $enable_level"
dict for {name chain} $chains {
  lassign $chain scan_in end elements
  set clocks {}
  set length 0
  foreach element $elements {
    if {[lindex $element 3] ni $clocks} {
      lappend clocks [lindex $element 3]
    }
    if {[lindex $element 0] eq "flop"} {
      incr length
    }
  }
  puts $out "chain $name"
  puts $out "scan_in $scan_in"
  puts $out "scan_out [lindex $end 1] [lindex $end 2]"
  puts $out "clocks [join $clocks { }]"
  puts $out "length $length"
  set position 0
  set lockups 0
  foreach element $elements {
    lassign $element kind inst inverted clock timing
    set master [[$inst getMaster] getName]
    # The database escapes brackets inside names, the netlist does not.
    set instance [string map {\\\[ \[ \\\] \]} [$inst getName]]
    if {$kind eq "flop"} {
      incr position
      puts $out "cell $position $instance $master $clock $timing $inverted"
    } else {
      incr lockups
      puts $out "lockup $position $instance $master $clock $timing $inverted"
    }
  }
  puts $out "end $name"
  utl::info FLW 956 "$name: $length flops and $lockups lockup latch, from $scan_in to [lindex $end 1], clocks [join $clocks {, }]."
}
close $out
