# functional mode, 100 MHz grade

# functional core clock period, 100 MHz grade
set core_period 10.0

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hk_clk -period 40.0 [get_ports hk_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan and test logic off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# pixel stream
set core_clock [at_mean_arrival clk]
set pix_in [get_ports {pix_tdata[*] pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core_clock -max 8.1 $pix_in
set_input_delay {*}$core_clock -min 0.0 $pix_in
set_output_delay {*}$core_clock -max 8.1 [get_ports pix_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports pix_tready]

# coded stream
set code_out [get_ports {code_tdata[*] code_tvalid code_tlast}]
set_input_delay {*}$core_clock -max 5.6 [get_ports code_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports code_tready]
set_output_delay {*}$core_clock -max 5.6 $code_out
set_output_delay {*}$core_clock -min 0.0 $code_out

# register port
set hk_clock [at_mean_arrival hk_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$hk_clock -max 16.0 $reg_in
set_input_delay {*}$hk_clock -min 0.0 $reg_in
set_output_delay {*}$hk_clock -max 16.0 $reg_out
set_output_delay {*}$hk_clock -min 0.0 $reg_out

# scan ports, at the tester's budget as in shift mode
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 20.0 $scan_core_in
set_input_delay {*}$core_clock -min 0.0 $scan_core_in
set_output_delay {*}$core_clock -max 20.0 $scan_core_out
set_output_delay {*}$core_clock -min 0.0 $scan_core_out
set_input_delay {*}$hk_clock -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$hk_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$hk_clock -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$hk_clock -min 0.0 [get_ports {scan_out[8]}]

# scan_in is ignored while scan_en is 0
set_false_path -from [get_ports {scan_in[*]}]
# scan_out follows the last flop of each chain, but nothing reads it in functional use
set_false_path -to [get_ports {scan_out[*]}]

# rst_n is asynchronous and is released through reset_sync
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]
# hk_rst_n alike, bounded by its own clock's period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports hk_rst_n]
# no hold relation to either clock
set_false_path -hold -from [get_ports hk_rst_n]

# The configuration shadow and the status snapshot are loaded with their
# request or acknowledge level, which a sync_bit passes on no sooner than two
# clk periods later (20 ns at 100 MHz, 25 ns at 80 MHz). Every path between the
# clocks is one of these words or levels, bounded to one clk period, so a word
# has settled a full period before it is copied.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hk_clk] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks hk_clk] -to [get_clocks clk]
# status snapshot and acknowledge levels, back to hk_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hk_clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks hk_clk]
