module reg_file (
  input  logic        hk_clk,
  input  logic        hk_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic [5:0]  cfg_budget,
  output logic [3:0]  cfg_min_plane,

  input  logic [15:0] stat_tiles_in,
  input  logic [15:0] stat_tiles_out,
  input  logic [15:0] stat_frame_err,
  input  logic [7:0]  stat_set_latency
);

  // block code and interface version; the revision comes from tie cells
  localparam logic [23:0] BLOCK_CODE = 24'h5E10_01;
  localparam logic [7:0]  REVISION   = 8'h05;

  localparam logic [5:0] ADDR_ID          = 6'd0;
  localparam logic [5:0] ADDR_CTRL        = 6'd1;
  localparam logic [5:0] ADDR_BUDGET      = 6'd2;
  localparam logic [5:0] ADDR_PLANES      = 6'd3;
  localparam logic [5:0] ADDR_STATUS      = 6'd4;
  localparam logic [5:0] ADDR_TILES_IN    = 6'd5;
  localparam logic [5:0] ADDR_TILES_OUT   = 6'd6;
  localparam logic [5:0] ADDR_FRAME_ERR   = 6'd7;
  localparam logic [5:0] ADDR_SET_LATENCY = 6'd8;

  // register port inputs
  logic        req_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [5:0]  wdata_q;

  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge hk_clk) begin
    we_q    <= reg_we;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata[5:0];
  end

  // four-phase handshake
  logic access;
  logic write_access;

  assign access       = req_q & ~reg_ack;
  assign write_access = access & we_q;

  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (!req_q) begin
      reg_ack <= 1'b0;
    end
  end

  // configuration transfer and status snapshot
  logic        cfg_req;
  logic        cfg_armed;
  logic        cfg_close;
  logic        cfg_ack_sync;
  logic        cfg_want_sync;
  logic        cfg_dirty;
  logic        cfg_settled;
  logic        config_write;
  logic [10:0] shadow;
  logic        cfg_ack;
  logic        cfg_want;
  logic        cfg_req_sync;
  logic        cfg_copy;
  logic        cfg_answer;
  logic [1:0]  core_primed;
  logic        cfg_fresh;
  logic        core_cfg_clk;
  logic        stat_req;
  logic        stat_req_sync;
  logic        stat_ack;
  logic        stat_ack_sync;
  logic        stat_fresh;
  logic        stat_answer;
  logic        stat_capture;
  logic        stat_take;
  logic        stat_armed;
  logic [56:0] stat_held;

  // register bank clock gate
  logic bank_clk;
  logic shadow_load;

  clock_gate u_bank_gate (
    .clk         (hk_clk),
    .enable      (access | reg_ack | shadow_load),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  // configuration registers
  logic       ctrl_enable;
  logic [5:0] budget;
  logic [3:0] min_plane;

  always_ff @(posedge bank_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      ctrl_enable <= 1'b0;
      budget      <= 6'd63;
      min_plane   <= 4'd0;
    end else if (write_access) begin
      if (addr_q == ADDR_CTRL) begin
        ctrl_enable <= wdata_q[0];
      end
      if (addr_q == ADDR_BUDGET) begin
        budget <= wdata_q[5:0];
      end
      if (addr_q == ADDR_PLANES) begin
        min_plane <= wdata_q[3:0];
      end
    end
  end

  // configuration transfer, register side
  assign config_write = write_access & ((addr_q == ADDR_CTRL) | (addr_q == ADDR_BUDGET) | (addr_q == ADDR_PLANES));
  assign shadow_load  = cfg_settled & ~cfg_req & ~cfg_ack_sync & (cfg_dirty | cfg_want_sync);

  sync_bit u_cfg_ack_sync (
    .clk   (hk_clk),
    .rst_n (hk_rst_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  sync_bit u_cfg_want_sync (
    .clk   (hk_clk),
    .rst_n (hk_rst_n),
    .d     (cfg_want),
    .q     (cfg_want_sync)
  );

  // A reset drops the request while the core may still be copying the shadow,
  // so the shadow stays frozen until one cycle after the reset's release.
  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      cfg_settled <= 1'b0;
    end else begin
      cfg_settled <= 1'b1;
    end
  end

  // the reset values must reach the core too, so a reset leaves the shadow dirty
  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      cfg_dirty <= 1'b1;
    end else if (config_write) begin
      cfg_dirty <= 1'b1;
    end else if (shadow_load) begin
      cfg_dirty <= 1'b0;
    end
  end

  // A core reset can drop and raise the acknowledge of a request that was
  // already closed, so a close needs the acknowledge seen low within its own
  // request first.
  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      cfg_armed <= 1'b0;
    end else if (cfg_close) begin
      cfg_armed <= 1'b0;
    end else if (cfg_req && !cfg_ack_sync) begin
      cfg_armed <= 1'b1;
    end
  end

  assign cfg_close = cfg_req & cfg_ack_sync & cfg_armed;

  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      cfg_req <= 1'b0;
    end else if (shadow_load) begin
      cfg_req <= 1'b1;
    end else if (cfg_close) begin
      cfg_req <= 1'b0;
    end
  end

  // the shadow has no reset: it must stay stable while the core may be copying it
  always_ff @(posedge bank_clk) begin
    if (shadow_load) begin
      shadow <= {ctrl_enable, budget, min_plane};
    end
  end

  // configuration transfer, core side

  sync_bit u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  // A request already open when the core leaves reset carries a shadow frozen
  // before the reset, so it is answered without a copy; the core's want level
  // then draws a fresh transfer of the registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_primed <= 2'b00;
    end else begin
      core_primed <= {core_primed[0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fresh <= 1'b0;
    end else if (core_primed[1] && !cfg_req_sync) begin
      cfg_fresh <= 1'b1;
    end
  end

  assign cfg_answer = core_primed[1] & cfg_req_sync & ~cfg_ack;
  assign cfg_copy   = cfg_answer & cfg_fresh;

  clock_gate u_core_gate (
    .clk         (clk),
    .enable      (cfg_copy | stat_capture),
    .test_enable (scan_en),
    .gclk        (core_cfg_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
    end else if (cfg_answer) begin
      cfg_ack <= 1'b1;
    end else if (!cfg_req_sync) begin
      cfg_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (cfg_copy) begin
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_want <= 1'b1;
    end else begin
      cfg_want <= ~cfg_valid & ~cfg_copy;
    end
  end

  always_ff @(posedge core_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable    <= 1'b0;
      cfg_budget    <= 6'd63;
      cfg_min_plane <= 4'd0;
    end else if (cfg_copy) begin
      cfg_enable    <= shadow[10];
      cfg_budget    <= shadow[9:4];
      cfg_min_plane <= shadow[3:0];
    end
  end

  // status snapshot, core side

  sync_bit u_stat_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (stat_req),
    .q     (stat_req_sync)
  );

  // A request already open when the core leaves reset may be in its take on
  // the register side, so it is answered without a capture; the snapshot then
  // stays still until the next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_fresh <= 1'b0;
    end else if (core_primed[1] && !stat_req_sync) begin
      stat_fresh <= 1'b1;
    end
  end

  assign stat_answer  = core_primed[1] & stat_req_sync & ~stat_ack;
  assign stat_capture = stat_answer & stat_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ack <= 1'b0;
    end else if (stat_answer) begin
      stat_ack <= 1'b1;
    end else if (!stat_req_sync) begin
      stat_ack <= 1'b0;
    end
  end

  // the snapshot has no reset, so a core reset cannot change it while it is read
  always_ff @(posedge core_cfg_clk) begin
    if (stat_capture) begin
      stat_held <= {cfg_valid, stat_tiles_in, stat_tiles_out, stat_frame_err, stat_set_latency};
    end
  end

  // status snapshot, register side
  logic        status_clk;
  logic        status_core_cfg;
  logic [15:0] status_tiles_in;
  logic [15:0] status_tiles_out;
  logic [15:0] status_frame_err;
  logic [7:0]  status_set_latency;

  sync_bit u_stat_ack_sync (
    .clk   (hk_clk),
    .rst_n (hk_rst_n),
    .d     (stat_ack),
    .q     (stat_ack_sync)
  );

  // the same guard as the configuration's close
  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      stat_armed <= 1'b0;
    end else if (stat_take) begin
      stat_armed <= 1'b0;
    end else if (stat_req && !stat_ack_sync) begin
      stat_armed <= 1'b1;
    end
  end

  assign stat_take = stat_req & stat_ack_sync & stat_armed;

  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      stat_req <= 1'b0;
    end else if (!stat_req && !stat_ack_sync) begin
      stat_req <= 1'b1;
    end else if (stat_take) begin
      stat_req <= 1'b0;
    end
  end

  clock_gate u_status_gate (
    .clk         (hk_clk),
    .enable      (stat_take),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      status_core_cfg    <= 1'b0;
      status_tiles_in    <= 16'd0;
      status_tiles_out   <= 16'd0;
      status_frame_err   <= 16'd0;
      status_set_latency <= 8'd0;
    end else if (stat_take) begin
      status_core_cfg    <= stat_held[56];
      status_tiles_in    <= stat_held[55:40];
      status_tiles_out   <= stat_held[39:24];
      status_frame_err   <= stat_held[23:8];
      status_set_latency <= stat_held[7:0];
    end
  end

  // revision, one tie cell a bit
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    tie_bit #(
      .VALUE (REVISION[bit_index])
    ) u_tie (
      .q (revision[bit_index])
    );
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (addr_q)
      ADDR_ID:          read_value = {BLOCK_CODE, revision};
      ADDR_CTRL:        read_value = {31'd0, ctrl_enable};
      ADDR_BUDGET:      read_value = {26'd0, budget};
      ADDR_PLANES:      read_value = {28'd0, min_plane};
      ADDR_STATUS:      read_value = {30'd0, status_core_cfg, cfg_dirty | cfg_req};
      ADDR_TILES_IN:    read_value = {16'd0, status_tiles_in};
      ADDR_TILES_OUT:   read_value = {16'd0, status_tiles_out};
      ADDR_FRAME_ERR:   read_value = {16'd0, status_frame_err};
      ADDR_SET_LATENCY: read_value = {24'd0, status_set_latency};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge bank_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      reg_rdata <= 32'd0;
    end else if (access && !we_q) begin
      reg_rdata <= read_value;
    end else if (!req_q) begin
      reg_rdata <= 32'd0;
    end
  end

endmodule
