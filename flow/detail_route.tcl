# PORT NETS
# The repairs are over, so the port nets kept since the clock tree are released.
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] ni {POWER GROUND} && [$port getNet] ne "NULL"} {
    unset_dont_touch [get_nets [[$port getNet] getName]]
  }
}

# DECOUPLING
# Decap cells go in before detailed routing, where the router sees their Metal1, and never as fill
# after it. Their capacitance is the gate area of their two devices times about 15.7 fF/um2.
analyze_power_grid -net VDD
insert_decap -target_cap 100.0 -cells {sg13g2_decap_8 0.045 sg13g2_decap_4 0.022} -net VDD
global_connect
check_placement -verbose
