# CORE CLOCK
create_clock -name clk -period 7.69 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB CLOCK
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

set_propagated_clock [get_clocks {clk pclk}]

# TOP REGISTERS
# The top's registers beside the block are clocked at the block's mean register arrival (block_arrival,
# set by the reading script). As at sign-off, a port budget counts from the late arrival for setup and
# from the early one for hold, so the clocks that capture outputs name the late arrival as their early one.
foreach {clock period} {clk 7.69 pclk 20.0} {
  set early [expr {0.95 * $::block_arrival($clock)}]
  set late [expr {1.05 * $::block_arrival($clock)}]
  create_clock -name ${clock}_top_in -period $period
  set_clock_latency -source -early $early [get_clocks ${clock}_top_in]
  set_clock_latency -source -late $late [get_clocks ${clock}_top_in]
  create_clock -name ${clock}_top_out -period $period
  set_clock_latency -source -early $late [get_clocks ${clock}_top_out]
  set_clock_latency -source -late $early [get_clocks ${clock}_top_out]
}
set_clock_uncertainty -setup 0.26 [get_clocks {clk_top_in clk_top_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_top_in clk_top_out}]
set_clock_uncertainty -setup 0.6 [get_clocks {pclk_top_in pclk_top_out}]
set_clock_uncertainty -hold 0.05 [get_clocks {pclk_top_in pclk_top_out}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports bist_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# PIXEL INPUT
set pixel_inputs [get_ports {in_data[*] in_valid in_line_start in_frame_start}]
set_input_delay -clock clk_top_in -max 3.5 $pixel_inputs
set_input_delay -clock clk_top_in -min 0.0 $pixel_inputs

# RGB OUTPUT
set rgb_outputs [get_ports {out_red[*] out_green[*] out_blue[*] out_valid out_line_start out_frame_start}]
set_output_delay -clock clk_top_out -max 4.3 $rgb_outputs
set_output_delay -clock clk_top_out -min 0.0 $rgb_outputs

# APB
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay -clock pclk_top_in -max 10.0 $apb_inputs
set_input_delay -clock pclk_top_in -min 0.0 $apb_inputs
set_output_delay -clock pclk_top_out -max 10.0 $apb_outputs
set_output_delay -clock pclk_top_out -min 0.0 $apb_outputs

# SCAN AND BIST
set test_inputs [get_ports {test_mode scan_en scan_in[*] bist_en bist_sel[*] bist_men bist_wen bist_ren bist_addr[*] bist_din[*] bist_mask[*]}]
set test_outputs [get_ports {scan_out[*] bist_dout[*]}]
set_input_delay -clock clk_top_in -max 3.845 $test_inputs
set_input_delay -clock clk_top_in -min 0.0 $test_inputs
set_output_delay -clock clk_top_out -max 3.845 $test_outputs
set_output_delay -clock clk_top_out -min 0.0 $test_outputs

# RESETS
set_max_delay 7.69 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
set_max_delay 7.69 -ignore_clock_latency -from [get_clocks {clk clk_top_in clk_top_out}] -to [get_clocks {pclk pclk_top_in pclk_top_out}]
set_max_delay 7.69 -ignore_clock_latency -from [get_clocks {pclk pclk_top_in pclk_top_out}] -to [get_clocks {clk clk_top_in clk_top_out}]
set_false_path -hold -from [get_clocks {clk clk_top_in clk_top_out}] -to [get_clocks {pclk pclk_top_in pclk_top_out}]
set_false_path -hold -from [get_clocks {pclk pclk_top_in pclk_top_out}] -to [get_clocks {clk clk_top_in clk_top_out}]
