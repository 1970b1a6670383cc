module sepiolite_enc #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hk_clk,
  input  logic        hk_rst_n,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  input  logic [15:0] pix_tdata,
  input  logic        pix_tvalid,
  output logic        pix_tready,
  input  logic        pix_tlast,
  input  logic        pix_tuser,

  output logic [31:0] code_tdata,
  output logic        code_tvalid,
  input  logic        code_tready,
  output logic        code_tlast,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic hk_core_rst_n;

  reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_hk_rst (
    .clk       (hk_clk),
    .rst_in_n  (hk_rst_n),
    .test_mode (test_mode),
    .rst_out_n (hk_core_rst_n)
  );

  // configuration and status
  logic        cfg_valid;
  logic        cfg_enable;
  logic [5:0]  cfg_budget;
  logic [3:0]  cfg_min_plane;
  logic [15:0] stat_tiles_in;
  logic [15:0] stat_tiles_out;
  logic [15:0] stat_frame_err;
  logic [7:0]  stat_set_latency;

  reg_file u_reg_file (
    .hk_clk           (hk_clk),
    .hk_rst_n         (hk_core_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .cfg_valid        (cfg_valid),
    .cfg_enable       (cfg_enable),
    .cfg_budget       (cfg_budget),
    .cfg_min_plane    (cfg_min_plane),
    .stat_tiles_in    (stat_tiles_in),
    .stat_tiles_out   (stat_tiles_out),
    .stat_frame_err   (stat_frame_err),
    .stat_set_latency (stat_set_latency)
  );

  // pixel receiver
  logic               half_free;
  logic               px_valid;
  logic signed [11:0] px_data;
  logic               px_first;
  logic               px_last;
  logic               px_abort;
  logic [5:0]         px_budget;
  logic [3:0]         px_min_plane;
  logic [4:0]         px_seq;

  pix_rx u_pix_rx (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pix_tdata      (pix_tdata),
    .pix_tvalid     (pix_tvalid),
    .pix_tready     (pix_tready),
    .pix_tlast      (pix_tlast),
    .pix_tuser      (pix_tuser),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_budget     (cfg_budget),
    .cfg_min_plane  (cfg_min_plane),
    .half_free      (half_free),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_first       (px_first),
    .px_last        (px_last),
    .px_abort       (px_abort),
    .px_budget      (px_budget),
    .px_min_plane   (px_min_plane),
    .px_seq         (px_seq),
    .stat_tiles_in  (stat_tiles_in),
    .stat_frame_err (stat_frame_err)
  );

  // tile buffer: TB0 and TB1 hold half 0, TB2 and TB3 half 1
  logic [3:0]   tb_cs0;
  logic [3:0]   tb_we0;
  logic [15:0]  tb_wmask0;
  logic [31:0]  tb_addr0;
  logic [127:0] tb_wdata0;
  logic [127:0] tb_rdata0;
  logic [3:0]   tb_xf_cs1;
  logic [31:0]  tb_xf_addr1;
  logic [3:0]   tb_se_cs1;
  logic [31:0]  tb_se_addr1;
  logic [3:0]   tb_cs1;
  logic [31:0]  tb_addr1;
  logic [127:0] tb_rdata1;

  // pyramid
  logic       py_xf_cs0;
  logic [9:0] py_xf_addr0;
  logic [7:0] py_wdata0;
  logic       py_se_cs0;
  logic [9:0] py_se_addr0;
  logic       py_cs0;
  logic [9:0] py_addr0;
  logic [7:0] py_rdata0;
  logic       py_cs1;
  logic [9:0] py_addr1;
  logic [7:0] py_rdata1;
  logic       up_we;
  logic       up_half;
  logic [6:0] up_node;
  logic [3:0] up_idx;

  // tile handoff
  logic [1:0]  half_coder;
  logic [1:0]  tile_release;
  logic [11:0] half_budget;
  logic [7:0]  half_min_plane;
  logic [9:0]  half_seq;

  xform_ctrl #(
    .LANES (LANES)
  ) u_xform_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .px_valid       (px_valid),
    .px_data        (px_data),
    .px_first       (px_first),
    .px_last        (px_last),
    .px_abort       (px_abort),
    .px_budget      (px_budget),
    .px_min_plane   (px_min_plane),
    .px_seq         (px_seq),
    .half_free      (half_free),
    .tb_cs0         (tb_cs0),
    .tb_we0         (tb_we0),
    .tb_wmask0      (tb_wmask0),
    .tb_addr0       (tb_addr0),
    .tb_wdata0      (tb_wdata0),
    .tb_rdata0      (tb_rdata0),
    .tb_cs1         (tb_xf_cs1),
    .tb_addr1       (tb_xf_addr1),
    .tb_rdata1      (tb_rdata1),
    .py_cs0         (py_xf_cs0),
    .py_addr0       (py_xf_addr0),
    .py_wdata0      (py_wdata0),
    .up_we          (up_we),
    .up_half        (up_half),
    .up_node        (up_node),
    .up_idx         (up_idx),
    .half_coder     (half_coder),
    .tile_release   (tile_release),
    .half_budget    (half_budget),
    .half_min_plane (half_min_plane),
    .half_seq       (half_seq)
  );

  // tile-buffer read ports follow the half's owner
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (half_coder[m / 2]) begin
        tb_cs1[m]         = tb_se_cs1[m];
        tb_addr1[8*m +: 8] = tb_se_addr1[8*m +: 8];
      end else begin
        tb_cs1[m]         = tb_xf_cs1[m];
        tb_addr1[8*m +: 8] = tb_xf_addr1[8*m +: 8];
      end
    end
  end

  // queues and significant-pixel list
  logic [1:0]  sq_cs0;
  logic [15:0] sq_addr0;
  logic [63:0] sq_wdata0;
  logic [1:0]  sq_cs1;
  logic [15:0] sq_addr1;
  logic [63:0] sq_rdata1;
  logic [1:0]  sl_cs0;
  logic [7:0]  sl_wmask0;
  logic [15:0] sl_addr0;
  logic [63:0] sl_wdata0;
  logic [1:0]  sl_cs1;
  logic [15:0] sl_addr1;
  logic [63:0] sl_rdata1;

  // decision queue head
  logic       dq_valid;
  logic       dq_bin;
  logic [3:0] dq_ctx;
  logic       dq_first;
  logic       dq_last;
  logic       dq_none;
  logic [5:0] dq_budget;
  logic [3:0] dq_min_plane;
  logic [3:0] dq_top;
  logic [4:0] dq_seq;
  logic       dq_take;
  logic       coder_stall;
  logic       coder_stop;
  logic       coder_stop_next;

  set_engine u_set_engine (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .half_coder       (half_coder),
    .tile_release     (tile_release),
    .half_budget      (half_budget),
    .half_min_plane   (half_min_plane),
    .half_seq         (half_seq),
    .up_we            (up_we),
    .up_half          (up_half),
    .up_node          (up_node),
    .up_idx           (up_idx),
    .tb_cs1           (tb_se_cs1),
    .tb_addr1         (tb_se_addr1),
    .tb_rdata1        (tb_rdata1),
    .py_cs0           (py_se_cs0),
    .py_addr0         (py_se_addr0),
    .py_rdata0        (py_rdata0),
    .py_cs1           (py_cs1),
    .py_addr1         (py_addr1),
    .py_rdata1        (py_rdata1),
    .sq_cs0           (sq_cs0),
    .sq_addr0         (sq_addr0),
    .sq_wdata0        (sq_wdata0),
    .sq_cs1           (sq_cs1),
    .sq_addr1         (sq_addr1),
    .sq_rdata1        (sq_rdata1),
    .sl_cs0           (sl_cs0),
    .sl_wmask0        (sl_wmask0),
    .sl_addr0         (sl_addr0),
    .sl_wdata0        (sl_wdata0),
    .sl_cs1           (sl_cs1),
    .sl_addr1         (sl_addr1),
    .sl_rdata1        (sl_rdata1),
    .dq_valid         (dq_valid),
    .dq_bin           (dq_bin),
    .dq_ctx           (dq_ctx),
    .dq_first         (dq_first),
    .dq_last          (dq_last),
    .dq_none          (dq_none),
    .dq_budget        (dq_budget),
    .dq_min_plane     (dq_min_plane),
    .dq_top           (dq_top),
    .dq_seq           (dq_seq),
    .dq_take          (dq_take),
    .coder_stall      (coder_stall),
    .coder_stop       (coder_stop),
    .coder_stop_next  (coder_stop_next),
    .stat_set_latency (stat_set_latency)
  );

  // output FIFO macro ports
  logic       of_cs0;
  logic [7:0] of_addr0;
  logic [31:0] of_wdata0;
  logic       of_cs1;
  logic [7:0] of_addr1;
  logic [31:0] of_rdata1;

  // coder to output stage
  logic        ev_valid;
  logic        ev_head;
  logic        ev_bit;
  logic [10:0] ev_run;
  logic [14:0] ev_tail;
  logic [3:0]  ev_tail_len;
  logic        ev_end;
  logic        ev_pop;
  logic        hdr_valid;
  logic [31:0] hdr_word;
  logic        hdr_done;
  logic        rec_valid;
  logic [5:0]  rec_last;
  logic        record_done;

  arith_coder u_arith_coder (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dq_valid     (dq_valid),
    .dq_bin       (dq_bin),
    .dq_ctx       (dq_ctx),
    .dq_first     (dq_first),
    .dq_last      (dq_last),
    .dq_none      (dq_none),
    .dq_budget    (dq_budget),
    .dq_min_plane (dq_min_plane),
    .dq_top       (dq_top),
    .dq_seq       (dq_seq),
    .dq_take      (dq_take),
    .coder_stall  (coder_stall),
    .coder_stop   (coder_stop),
    .coder_stop_next (coder_stop_next),
    .ev_valid     (ev_valid),
    .ev_head      (ev_head),
    .ev_bit       (ev_bit),
    .ev_run       (ev_run),
    .ev_tail      (ev_tail),
    .ev_tail_len  (ev_tail_len),
    .ev_end       (ev_end),
    .ev_pop       (ev_pop),
    .hdr_valid    (hdr_valid),
    .hdr_word     (hdr_word),
    .hdr_done     (hdr_done),
    .record_done  (record_done)
  );

  code_pack u_code_pack (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ev_valid    (ev_valid),
    .ev_head     (ev_head),
    .ev_bit      (ev_bit),
    .ev_run      (ev_run),
    .ev_tail     (ev_tail),
    .ev_tail_len (ev_tail_len),
    .ev_end      (ev_end),
    .ev_pop      (ev_pop),
    .hdr_valid   (hdr_valid),
    .hdr_word    (hdr_word),
    .hdr_done    (hdr_done),
    .of_cs0      (of_cs0),
    .of_addr0    (of_addr0),
    .of_wdata0   (of_wdata0),
    .rec_valid   (rec_valid),
    .rec_last    (rec_last)
  );

  out_fifo u_out_fifo (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rec_valid      (rec_valid),
    .rec_last       (rec_last),
    .of_cs1         (of_cs1),
    .of_addr1       (of_addr1),
    .of_rdata1      (of_rdata1),
    .code_tdata     (code_tdata),
    .code_tvalid    (code_tvalid),
    .code_tready    (code_tready),
    .code_tlast     (code_tlast),
    .record_done    (record_done),
    .stat_tiles_out (stat_tiles_out)
  );

  // macros
  sram_256x32 u_tb0 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (tb_cs0[0]),
    .we0       (tb_we0[0]),
    .wmask0    (tb_wmask0[3:0]),
    .addr0     (tb_addr0[7:0]),
    .wdata0    (tb_wdata0[31:0]),
    .rdata0    (tb_rdata0[31:0]),
    .cs1       (tb_cs1[0]),
    .addr1     (tb_addr1[7:0]),
    .rdata1    (tb_rdata1[31:0])
  );

  sram_256x32 u_tb1 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (tb_cs0[1]),
    .we0       (tb_we0[1]),
    .wmask0    (tb_wmask0[7:4]),
    .addr0     (tb_addr0[15:8]),
    .wdata0    (tb_wdata0[63:32]),
    .rdata0    (tb_rdata0[63:32]),
    .cs1       (tb_cs1[1]),
    .addr1     (tb_addr1[15:8]),
    .rdata1    (tb_rdata1[63:32])
  );

  sram_256x32 u_tb2 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (tb_cs0[2]),
    .we0       (tb_we0[2]),
    .wmask0    (tb_wmask0[11:8]),
    .addr0     (tb_addr0[23:16]),
    .wdata0    (tb_wdata0[95:64]),
    .rdata0    (tb_rdata0[95:64]),
    .cs1       (tb_cs1[2]),
    .addr1     (tb_addr1[23:16]),
    .rdata1    (tb_rdata1[95:64])
  );

  sram_256x32 u_tb3 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (tb_cs0[3]),
    .we0       (tb_we0[3]),
    .wmask0    (tb_wmask0[15:12]),
    .addr0     (tb_addr0[31:24]),
    .wdata0    (tb_wdata0[127:96]),
    .rdata0    (tb_rdata0[127:96]),
    .cs1       (tb_cs1[3]),
    .addr1     (tb_addr1[31:24]),
    .rdata1    (tb_rdata1[127:96])
  );

  sram_256x32 u_sq0 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (sq_cs0[0]),
    .we0       (1'b1),
    .wmask0    (4'hf),
    .addr0     (sq_addr0[7:0]),
    .wdata0    (sq_wdata0[31:0]),
    .rdata0    (),
    .cs1       (sq_cs1[0]),
    .addr1     (sq_addr1[7:0]),
    .rdata1    (sq_rdata1[31:0])
  );

  sram_256x32 u_sq1 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (sq_cs0[1]),
    .we0       (1'b1),
    .wmask0    (4'hf),
    .addr0     (sq_addr0[15:8]),
    .wdata0    (sq_wdata0[63:32]),
    .rdata0    (),
    .cs1       (sq_cs1[1]),
    .addr1     (sq_addr1[15:8]),
    .rdata1    (sq_rdata1[63:32])
  );

  sram_256x32 u_sl0 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (sl_cs0[0]),
    .we0       (1'b1),
    .wmask0    (sl_wmask0[3:0]),
    .addr0     (sl_addr0[7:0]),
    .wdata0    (sl_wdata0[31:0]),
    .rdata0    (),
    .cs1       (sl_cs1[0]),
    .addr1     (sl_addr1[7:0]),
    .rdata1    (sl_rdata1[31:0])
  );

  sram_256x32 u_sl1 (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (sl_cs0[1]),
    .we0       (1'b1),
    .wmask0    (sl_wmask0[7:4]),
    .addr0     (sl_addr0[15:8]),
    .wdata0    (sl_wdata0[63:32]),
    .rdata0    (),
    .cs1       (sl_cs1[1]),
    .addr1     (sl_addr1[15:8]),
    .rdata1    (sl_rdata1[63:32])
  );

  // Pyramid port 0 takes the builder's writes and the armed front's reads. The
  // builder writes only while it scans a half that the transform owns, and a
  // whole tile's beats come between a hand-over and the next such scan, so an
  // arming never meets one.
  assign py_cs0   = py_xf_cs0 | py_se_cs0;
  assign py_addr0 = py_xf_cs0 ? py_xf_addr0 : py_se_addr0;

  assert property (@(posedge clk) disable iff (!core_rst_n) !(py_xf_cs0 && py_se_cs0));

  sram_1024x8 u_py (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (py_cs0),
    .we0       (py_xf_cs0),
    .addr0     (py_addr0),
    .wdata0    (py_wdata0),
    .rdata0    (py_rdata0),
    .cs1       (py_cs1),
    .addr1     (py_addr1),
    .rdata1    (py_rdata1)
  );

  sram_256x32 u_of (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (of_cs0),
    .we0       (1'b1),
    .wmask0    (4'hf),
    .addr0     (of_addr0),
    .wdata0    (of_wdata0),
    .rdata0    (),
    .cs1       (of_cs1),
    .addr1     (of_addr1),
    .rdata1    (of_rdata1)
  );

endmodule
