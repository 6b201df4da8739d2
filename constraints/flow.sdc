source [file join [file dirname [info script]] func.sdc]

# TEST CONTROLS
# The layout steps from the clock tree on time the functional clocks with scan and BIST enable left
# free, so that slew and hold repair also cover the chains, the scan enable tree and the BIST ports,
# which the functional mode holds constant. test_mode stays low, since it is constant in every mode
# and only selects the reset path. Sign-off times each mode with its own file.
unset_case_analysis [get_ports {scan_en bist_en}]

# SHIFT-RATE PATHS
# The chains and BIST run at the shift rate, 40 ns against the core's 8.70 ns. One core period would
# leave under 2 ns for the BIST bus from the south-west pins to the east macros across the island row.
# Allow four core periods, as many as fit in one shift period, on the scan ports and on the paths into
# the BIST pins and out to bist_dout. Hold stays on the launching edge.
set bist_pins [get_pins -hierarchical {*u_macro/A_BIST_?EN *u_macro/A_BIST_ADDR* *u_macro/A_BIST_DIN* *u_macro/A_BIST_BM*}]
set_multicycle_path -setup 4 -to $bist_pins
set_multicycle_path -hold 3 -to $bist_pins
set_multicycle_path -setup 4 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 3 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 4 -to [get_ports {scan_out[*] bist_dout[*]}]
set_multicycle_path -hold 3 -to [get_ports {scan_out[*] bist_dout[*]}]

# SCAN ENABLE INTO THE APB DOMAIN
# The functional bound between clk and pclk does not apply to scan_en, which is live only in shift,
# where one source drives both clocks and scan_en has half the shift period.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks pclk]
