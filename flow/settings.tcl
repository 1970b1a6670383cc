# outline, frozen at RTL freeze
set die_width 3148.24
set die_height 1585.76
set core_margin_x 10.12
set core_margin_y 10.88
set core_utilization 0.46
set site unithd
set row_height 2.72
set site_width 0.46

# macro rows, west to east
set macro_north {u_tb0 u_tb2 u_py u_sq1 u_sl1}
set macro_south {u_tb1 u_tb3 u_sq0 u_sl0 u_of}
set macro_north_orient R0
set macro_south_orient MX
set macro_leaf u_macro
set macro_edge_channel 40.0
set macro_spacing 60.0
set macro_pin_gap 200.0
set macro_pin_gap_after u_tb3
set west_strip 250.0
set east_strip_min 80.0
set macro_halo 10.0

# placement guides, by instance name
set pixel_input_ports {pix_tdata[0] pix_tdata[1] pix_tdata[2] pix_tdata[3] pix_tdata[4] pix_tdata[5] pix_tdata[6] pix_tdata[7] pix_tdata[8] pix_tdata[9] pix_tdata[10] pix_tdata[11] pix_tvalid pix_tlast pix_tuser}
set pixel_port_buffer sky130_fd_sc_hd__clkdlybuf4s50_1
set scan_output_buffer sky130_fd_sc_hd__buf_4
set ready_port_buffer sky130_fd_sc_hd__buf_6
set pixel_input_tap sky130_fd_sc_hd__clkbuf_4
set guide_pixel_input {u_pix_rx.in_data* u_pix_rx.in_user* u_pix_rx.in_last* u_pix_rx.in_valid* u_pix_rx.in_ready* u_pix_rx.pix_tready*}

# upper macro edges sit this far above a multiple of the pitch
set macro_grid_pitch 6.9
set macro_grid_offset 0.8

# pins
set pins_west {pix_*}
set pins_east {code_*}
set pins_south {clk rst_n hk_clk hk_rst_n reg_* test_mode scan_en scan_in* scan_out*}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_band_inset 100.0

# routing
set signal_layer_min met1
set signal_layer_max met4

# power grid
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 27.6
set strap_met5_width 1.6
set strap_met5_pitch 27.2
set strap_met5_offset 13.6

# taps
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# scan
set scan_clocks {clk hk_clk}
set scan_chains_clk 8
set scan_chains_hk_clk 1
set scan_balance 0.05
set scan_enable_fanout 20
set scan_enable_branch_fanout 4
# Nets between the top buffers of the tree span up to a quarter of the die;
# with four loads the inputs of level 3 reached 0.758 ns at ss (run 105).
set scan_enable_top_items 8
set scan_enable_top_fanout 2
set scan_enable_buffer sky130_fd_sc_hd__buf_8
set sync_first_stage {*stage\[0\]*}
set sync_second_stage {*stage\[1\]*}

# spare cells: one group in each square of spare_pitch that holds free rows,
# every logic cell within spare_reach of a group; kind, master and count
set spare_pitch 130.0
set spare_step 5.0
set spare_reach 100.0
set spare_row_width 24.0
set spare_tie sky130_fd_sc_hd__conb_1
set spare_mix {
  inv sky130_fd_sc_hd__inv_2 2
  buf sky130_fd_sc_hd__buf_2 1
  nand2 sky130_fd_sc_hd__nand2_2 2
  nor2 sky130_fd_sc_hd__nor2_2 1
  a21oi sky130_fd_sc_hd__a21oi_2 1
  o21ai sky130_fd_sc_hd__o21ai_2 1
  mux2 sky130_fd_sc_hd__mux2_2 1
  dffr sky130_fd_sc_hd__sdfrtp_1 1
  dff sky130_fd_sc_hd__sdfxtp_1 1
}

# revision tie cells, kept for metal-only changes
set revision_ties {u_reg_file.g_revision*.u_tie.u_cell}

# decap before detailed routing, widest first, and plain fill in the gaps of
# one or two sites, which no decap cell fits
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# placement
set dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
set place_density 0.55
