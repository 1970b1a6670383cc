# scan shift mode

# functional core clock period, 80 MHz grade
set core_period 12.5

# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name hk_clk -period 50.0 [get_ports hk_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# macros off, resets held inactive; scan_en is not held here, since a
# tester switches it between shift and capture at the test clock, and it is
# timed as a port at the tester's budget below
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports hk_rst_n]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# The SRAM views limit address and mask pins to 0.04 ns, which no cell meets,
# and their tables end there. Sign-off holds those pins to this design-wide
# limit instead, at half the cells' own. set_max_transition takes no pins, so
# the flow's copies of the views hold every SRAM input to 0.5 ns, their default.
set_max_transition 0.75 [current_design]

# on-chip variation, with 10% on the SRAMs, which have a typical view only
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells -quiet {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
if {[llength $sram_cells]} {
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# port budgets against the 20 MHz tester clock, from the mean clock arrival
source /opt/signoff/sdc.tcl

# ports on clk, chains 0 to 7 among them
set core_clock [at_mean_arrival clk]
set core_in [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser code_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {pix_tready code_tdata[*] code_tvalid code_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 20.0 $core_in
set_input_delay {*}$core_clock -min 0.0 $core_in
set_output_delay {*}$core_clock -max 20.0 $core_out
set_output_delay {*}$core_clock -min 0.0 $core_out

# scan_en reaches the scan flops and clock gates of both clocks, so it is
# timed against each
set_input_delay {*}$core_clock -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]

# ports on hk_clk, chain 8 among them
set hk_clock [at_mean_arrival hk_clk]
set hk_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[8]}]
set hk_out [get_ports {reg_ack reg_rdata[*] scan_out[8]}]
set_input_delay {*}$hk_clock -max 20.0 $hk_in
set_input_delay {*}$hk_clock -min 0.0 $hk_in
set_output_delay {*}$hk_clock -max 20.0 $hk_out
set_output_delay {*}$hk_clock -min 0.0 $hk_out
set_input_delay {*}$hk_clock -max 20.0 -add_delay [get_ports scan_en]
set_input_delay {*}$hk_clock -min 0.0 -add_delay [get_ports scan_en]

# The tester drives scan_en once, and each clock's delay above stands for it
# at that clock's loads. Against the other clock it is bounded by the test
# clock's period alone, with no hold relation, in place of the crossing
# bounds below. The bound counts clock latency, which the shift views' arcs
# hold, so a top level times it as the block does.
set_max_delay 50.0 -from [get_clocks hk_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hk_clk] -through [get_ports scan_en] -to [get_clocks clk]
set_max_delay 50.0 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hk_clk]
set_false_path -hold -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks hk_clk]

# Before the chains are stitched the functional crossings are still timed here.
# They are bounded as in functional mode, to one period of the faster clock.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hk_clk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks hk_clk] -to [get_clocks clk]
# crossings back to hk_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hk_clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hk_clk]
