`timescale 1ns / 1ps

module set_engine_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #6.25 clk = !clk;

  logic [1:0]   half_coder;
  logic [1:0]   tile_release;
  logic [11:0]  half_budget;
  logic [7:0]   half_min_plane;
  logic [9:0]   half_seq;
  logic         up_we;
  logic         up_half;
  logic [6:0]   up_node;
  logic [3:0]   up_idx;
  logic [3:0]   tb_cs1;
  logic [31:0]  tb_addr1;
  logic [127:0] tb_rdata1;
  logic         py_cs0;
  logic [9:0]   py_addr0;
  logic [7:0]   py_rdata0;
  logic         py_cs1;
  logic [9:0]   py_addr1;
  logic [7:0]   py_rdata1;
  logic [1:0]   sq_cs0;
  logic [15:0]  sq_addr0;
  logic [63:0]  sq_wdata0;
  logic [1:0]   sq_cs1;
  logic [15:0]  sq_addr1;
  logic [63:0]  sq_rdata1;
  logic [1:0]   sl_cs0;
  logic [7:0]   sl_wmask0;
  logic [15:0]  sl_addr0;
  logic [63:0]  sl_wdata0;
  logic [1:0]   sl_cs1;
  logic [15:0]  sl_addr1;
  logic [63:0]  sl_rdata1;
  logic         dq_valid;
  logic         dq_bin;
  logic [3:0]   dq_ctx;
  logic         dq_first;
  logic         dq_last;
  logic         dq_none;
  logic [5:0]   dq_budget;
  logic [3:0]   dq_min_plane;
  logic [3:0]   dq_top;
  logic [4:0]   dq_seq;
  logic         dq_take;
  logic         coder_stall;
  logic         coder_stop;
  logic         coder_stop_next;
  logic [7:0]   stat_set_latency;

  set_engine dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .half_coder       (half_coder),
    .tile_release     (tile_release),
    .half_budget      (half_budget),
    .half_min_plane   (half_min_plane),
    .half_seq         (half_seq),
    .up_we            (up_we),
    .up_half          (up_half),
    .up_node          (up_node),
    .up_idx           (up_idx),
    .tb_cs1           (tb_cs1),
    .tb_addr1         (tb_addr1),
    .tb_rdata1        (tb_rdata1),
    .py_cs0           (py_cs0),
    .py_addr0         (py_addr0),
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

  // macros; port 0 of the tile buffer belongs to the transform, and the
  // engine only reads on the pyramid's port 0
  sram_256x32 u_tb0 (.clk(clk), .test_mode(1'b0), .cs0(1'b0), .we0(1'b1), .wmask0(4'h0), .addr0(8'h0), .wdata0(32'h0),
                     .rdata0(), .cs1(tb_cs1[0]), .addr1(tb_addr1[7:0]), .rdata1(tb_rdata1[31:0]));
  sram_256x32 u_tb1 (.clk(clk), .test_mode(1'b0), .cs0(1'b0), .we0(1'b1), .wmask0(4'h0), .addr0(8'h0), .wdata0(32'h0),
                     .rdata0(), .cs1(tb_cs1[1]), .addr1(tb_addr1[15:8]), .rdata1(tb_rdata1[63:32]));
  sram_256x32 u_tb2 (.clk(clk), .test_mode(1'b0), .cs0(1'b0), .we0(1'b1), .wmask0(4'h0), .addr0(8'h0), .wdata0(32'h0),
                     .rdata0(), .cs1(tb_cs1[2]), .addr1(tb_addr1[23:16]), .rdata1(tb_rdata1[95:64]));
  sram_256x32 u_tb3 (.clk(clk), .test_mode(1'b0), .cs0(1'b0), .we0(1'b1), .wmask0(4'h0), .addr0(8'h0), .wdata0(32'h0),
                     .rdata0(), .cs1(tb_cs1[3]), .addr1(tb_addr1[31:24]), .rdata1(tb_rdata1[127:96]));
  sram_256x32 u_sq0 (.clk(clk), .test_mode(1'b0), .cs0(sq_cs0[0]), .we0(1'b1), .wmask0(4'hf), .addr0(sq_addr0[7:0]),
                     .wdata0(sq_wdata0[31:0]), .rdata0(), .cs1(sq_cs1[0]), .addr1(sq_addr1[7:0]), .rdata1(sq_rdata1[31:0]));
  sram_256x32 u_sq1 (.clk(clk), .test_mode(1'b0), .cs0(sq_cs0[1]), .we0(1'b1), .wmask0(4'hf), .addr0(sq_addr0[15:8]),
                     .wdata0(sq_wdata0[63:32]), .rdata0(), .cs1(sq_cs1[1]), .addr1(sq_addr1[15:8]), .rdata1(sq_rdata1[63:32]));
  sram_256x32 u_sl0 (.clk(clk), .test_mode(1'b0), .cs0(sl_cs0[0]), .we0(1'b1), .wmask0(sl_wmask0[3:0]), .addr0(sl_addr0[7:0]),
                     .wdata0(sl_wdata0[31:0]), .rdata0(), .cs1(sl_cs1[0]), .addr1(sl_addr1[7:0]), .rdata1(sl_rdata1[31:0]));
  sram_256x32 u_sl1 (.clk(clk), .test_mode(1'b0), .cs0(sl_cs0[1]), .we0(1'b1), .wmask0(sl_wmask0[7:4]), .addr0(sl_addr0[15:8]),
                     .wdata0(sl_wdata0[63:32]), .rdata0(), .cs1(sl_cs1[1]), .addr1(sl_addr1[15:8]), .rdata1(sl_rdata1[63:32]));
  sram_1024x8 u_py (.clk(clk), .test_mode(1'b0), .cs0(py_cs0), .we0(1'b0), .addr0(py_addr0), .wdata0(8'h0),
                    .rdata0(py_rdata0), .cs1(py_cs1), .addr1(py_addr1), .rdata1(py_rdata1));

  // tile plan: one line a tile, coded alternately in half 0 and half 1
  localparam int MAX_TILES = 256;

  string       plan_name   [MAX_TILES];
  int          plan_plane  [MAX_TILES];
  int          plan_budget [MAX_TILES];
  int          plan_stall  [MAX_TILES];
  int          plan_stop   [MAX_TILES];
  int          plan_lead   [MAX_TILES];
  int          hand_cycle  [MAX_TILES];
  int          tiles;
  string       case_dir;

  logic [15:0] coef    [1024];
  logic [7:0]  pyr     [212];
  logic [7:0]  expect_dec [2][4096];
  int          expect_count [2];
  int          expect_top [2];
  int          expect_stop [2];
  int          expect_tile [2];
  int          stall_pct [2];

  int   errors = 0;
  int   switch_cycles = 0;
  int   cycle = 0;
  logic debug = 1'b0;
  logic trace = 1'b0;

  // decisions the coder takes from the tile in half h
  function automatic int target(input int h);
    int count;
    count = (expect_count[h] == 0) ? 1 : expect_count[h];
    if (expect_stop[h] >= 0 && expect_stop[h] < count) begin
      count = expect_stop[h];
    end
    return count;
  endfunction

  // a line holds name, lowest plane, budget, stall percentage, stop decision
  // (-1 for none) and, optionally, the lead: the tile's half is handed over
  // only when the tile before it has that many decisions left to take
  task automatic load_plan(input string path);
    int    fd;
    int    n;
    string line;
    string name;
    int    plane;
    int    budget;
    int    stall;
    int    stop;
    int    lead;
    string skip;
    int    extra;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open plan %s", path);
    end
    tiles = 0;
    while ($fgets(line, fd) != 0) begin
      // a line without a lead counts as a short read in some simulators, so
      // the five fields and the lead are read apart
      lead = -1;
      n = $sscanf(line, "%s %d %d %d %d", name, plane, budget, stall, stop);
      if ($sscanf(line, "%s %d %d %d %d %d", skip, extra, extra, extra, extra, lead) != 6) begin
        lead = -1;
      end
      if (n == 5) begin
        plan_name[tiles]   = name;
        plan_plane[tiles]  = plane;
        plan_budget[tiles] = budget;
        plan_stall[tiles]  = stall;
        plan_stop[tiles]   = stop;
        plan_lead[tiles]   = lead;
        tiles++;
      end
    end
    $fclose(fd);
  endtask

  task automatic read_decisions(input int h, input string path);
    int fd;
    int n;
    int value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    n = $fscanf(fd, "%h\n", value);
    expect_count[h] = value;
    for (int i = 0; i < expect_count[h]; i++) begin
      n = $fscanf(fd, "%h\n", value);
      expect_dec[h][i] = 8'(value);
    end
    $fclose(fd);
  endtask

  // puts a tile into half h: coefficients and 2x2 nodes straight into the
  // macro models, upper nodes through the write port
  task automatic load_tile(input int t, input int h);
    string base;
    int    top;
    base = {case_dir, "/", plan_name[t]};
    $readmemh({base, ".coef"}, coef);
    $readmemh({base, ".pyr"}, pyr);
    for (int y = 0; y < 32; y++) begin
      for (int x = 0; x < 32; x++) begin
        int bank;
        int word;
        bank = ((x >> 1) ^ y) & 1;
        word = 8 * y + (x >> 2);
        case (2 * h + bank)
          0: u_tb0.u_macro.mem[word][16 * (x & 1) +: 16] = coef[32 * y + x];
          1: u_tb1.u_macro.mem[word][16 * (x & 1) +: 16] = coef[32 * y + x];
          2: u_tb2.u_macro.mem[word][16 * (x & 1) +: 16] = coef[32 * y + x];
          default: u_tb3.u_macro.mem[word][16 * (x & 1) +: 16] = coef[32 * y + x];
        endcase
      end
    end
    for (int i = 0; i < 128; i++) begin
      u_py.u_macro.mem[512 * h + i] = pyr[i];
    end
    top = 0;
    for (int i = 80; i < 84; i++) begin
      if (int'(pyr[128 + i]) > top) begin
        top = int'(pyr[128 + i]);
      end
    end
    expect_top[h]  = top;
    expect_stop[h] = plan_stop[t];
    expect_tile[h] = t;
    stall_pct[h]   = plan_stall[t];
    read_decisions(h, $sformatf("%s_p%02d.dec", base, plan_plane[t]));
    half_budget[6 * h +: 6]    = 6'(plan_budget[t]);
    half_min_plane[4 * h +: 4] = 4'(plan_plane[t]);
    half_seq[5 * h +: 5]       = 5'(t);
    for (int i = 0; i < 84; i++) begin
      @(negedge clk);
      up_we   = 1'b1;
      up_half = 1'(h);
      up_node = 7'(i);
      up_idx  = pyr[128 + i][3:0];
    end
    @(negedge clk);
    up_we = 1'b0;
  endtask

  // engine state for the bubble classes
  int    bubble_class [string];
  string state_now;
  string state_1;
  string state_2;

  // coder model: takes the head whenever it can, stalls at random and stops
  // a tile at a chosen decision
  int   coding_half = 0;
  int   taken = 0;
  int   bubbles = 0;
  int   tile_cycles = 0;
  int   released [2];
  int   ended_count [2];
  int   ended_cycles [2];
  int   ended_bubbles [2];
  int   ended_span [2];
  logic ended [2];
  int   done_tiles = 0;
  int   total_bubbles = 0;
  logic in_tile;

  // idle coder cycles allowed over the whole plan, -1 for no limit
  int   bubble_limit = -1;
  int   switch_limit = -1;

  // A tile that reaches the decision cap must take at most CAP cycles in
  // which the coder could take, counted from the end of the tile before it
  // (its last take or its stop), or from its own first take when its half was
  // handed over less than hand_margin cycles before that end. A half handed
  // over L cycles before the end rises L clock edges before the edge that
  // samples the last take or the stop, so L decisions are left when the tile
  // ends at its last take. The engine needs 13 cycles to read a tile's first
  // splits ahead, so a later half cannot start without a gap.
  localparam int CAP = 4096;

  int   hand_margin = 1;
  int   usable = 0;
  int   first_usable = 0;
  int   end_usable = 0;
  int   end_cycle = -1;
  int   capped_tiles = 0;
  int   capped_worst = 0;
  int   capped_over = 0;

  // Hand-over runs (+handover) give every tile a row with its lead, the
  // cycles of the lead in which the ending tile's front read the pyramid, the
  // reads of its armed front (all on port 0), its launch and first
  // take after the end, its idle cycles after the first take, and its cycles
  // from that end to its own. A hand-over off its planned lead, or an idle
  // cycle after the first take, is an error.
  localparam int PORT_WINDOW = 22;

  logic handover = 1'b0;
  int   ahead_end    [MAX_TILES];
  int   ahead_reads  [MAX_TILES];
  string ahead_map   [MAX_TILES];
  int   first_cycle  [MAX_TILES];
  int   launch_cycle [MAX_TILES];
  int   armed_reads  [MAX_TILES];
  logic [3:0] port_history [32];
  int   worst_busy = -1;
  int   worst_idle = -1;

  // pyramid reads of both fronts, on port 0 (upper bits) and port 1
  function automatic logic [3:0] port_state();
    return {dut.front_py_cs0[1], dut.front_py_cs0[0], dut.front_py_cs1[1], dut.front_py_cs1[0]};
  endfunction

  // the ports up to an end, oldest first, from the ending tile's half h:
  // # its front reads, a the other front reads, x both read
  task automatic note_end(input int t, input int h);
    string      map;
    int         reads;
    logic [3:0] state;
    logic       own;
    logic       other;
    byte        mark;
    map   = "";
    reads = 0;
    for (int k = PORT_WINDOW - 1; k >= 0; k--) begin
      state = (k == 0) ? port_state() : port_history[(cycle - k) % 32];
      own   = state[h] || state[2 + h];
      other = state[1 - h] || state[2 + (1 - h)];
      mark  = own ? (other ? "x" : "#") : (other ? "a" : ".");
      if (own) begin
        reads |= 1 << k;
      end
      map = {map, $sformatf("%c", mark)};
    end
    ahead_end[t]   = cycle;
    ahead_map[t]   = map;
    ahead_reads[t] = reads;
  endtask

  task automatic handover_row(input int t, input int total, input int idle);
    int    lead;
    int    reads;
    int    first;
    string name;
    name = plan_name[t];
    while (name.len() < 12) begin
      name = {name, " "};
    end
    lead  = ahead_end[t] - hand_cycle[t] + 1;
    first = first_cycle[t] - ahead_end[t];
    reads = 0;
    for (int k = 0; k < lead && k < PORT_WINDOW; k++) begin
      reads += (ahead_reads[t] >> k) & 1;
    end
    $display("HANDOVER %4d %s p%02d %5d %5d %7d %6d %5d %5d %5d %6d  %s", t, name, plan_plane[t], lead,
             reads, armed_reads[t], launch_cycle[t] - ahead_end[t], first, first - 1, idle, total, ahead_map[t]);
    if (plan_lead[t] < 0) begin
      return;
    end
    if (lead != plan_lead[t]) begin
      $display("ERROR tile %0d: handed over %0d cycles before the end of the tile ahead, planned %0d", t, lead,
               plan_lead[t]);
      errors++;
    end
    if (idle != 0) begin
      $display("ERROR tile %0d: %0d idle coder cycles after its first take, lead %0d", t, idle, lead);
      errors++;
    end
    if (taken == CAP && lead >= hand_margin) begin
      if (reads != 0 && total - CAP > worst_busy) begin
        worst_busy = total - CAP;
      end
      if (reads == 0 && total - CAP > worst_idle) begin
        worst_idle = total - CAP;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // inputs change at the falling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      dq_take     = 1'b0;
      coder_stall = 1'b0;
      coder_stop  = 1'b0;
      coder_stop_next = 1'b0;
    end else begin
      int h;
      h = coding_half;
      coder_stall = ($urandom_range(99) < stall_pct[h]);
      coder_stop  = 1'b0;
      dq_take     = 1'b0;
      coder_stop_next = 1'b0;
      if (dq_valid && !coder_stall) begin
        if (expect_stop[h] >= 0 && taken == expect_stop[h]) begin
          coder_stop = 1'b1;
        end else begin
          dq_take = 1'b1;
          // as the coder does, it tells with a take of a decision that is
          // neither the tile's first nor its last that the next is refused
          coder_stop_next = expect_stop[h] >= 0 && taken + 1 == expect_stop[h] && !dq_first && !dq_last;
        end
      end
    end
  end

  // a tile ends with its last entry or a stop; the next entry is the other half's
  task automatic end_tile(input int h);
    int t;
    int span;
    t = expect_tile[h];
    if (end_cycle >= 0 && end_cycle - hand_cycle[t] + 1 >= hand_margin) begin
      span = usable - end_usable;
    end else begin
      span = usable - first_usable + 1;
    end
    if (taken == CAP) begin
      capped_tiles++;
      if (span > capped_worst) begin
        capped_worst = span;
      end
      if (span > CAP) begin
        $display("ERROR tile %0d: capped tile takes %0d cycles, more than %0d", t, span, CAP);
        capped_over++;
        errors++;
      end
    end
    if (handover && t > 0) begin
      handover_row(t, usable - end_usable, bubbles);
    end
    if (t + 1 < tiles) begin
      note_end(t + 1, h);
    end
    end_cycle        = cycle;
    end_usable       = usable;
    ended[h]         = 1'b1;
    ended_count[h]   = taken;
    ended_cycles[h]  = tile_cycles;
    ended_bubbles[h] = bubbles;
    ended_span[h]    = span;
    total_bubbles   += bubbles;
    taken            = 0;
    bubbles          = 0;
    in_tile          = 1'b0;
    coding_half      = 1 - h;
  endtask

  // checks at the rising edge, where the engine samples dq_take
  always @(posedge clk) begin
    if (rst_n) begin
      int h;
      h = coding_half;
      if (!coder_stall) begin
        usable++;
      end
      if (in_tile) begin
        tile_cycles++;
        if (!dq_valid && !coder_stall && taken < target(h)) begin
          bubbles++;
          classify();
          if (debug) begin
            $display("BUBBLE tile %0d decision %0d cycle %0d plane %0d step %0d state %s/%s/%s", expect_tile[h], taken,
                     cycle, dut.plane, dut.step, state_2, state_1, state_now);
          end
        end
      end else if (!coder_stall && done_tiles > 0 && done_tiles < tiles) begin
        switch_cycles++;
      end
      if (dq_valid && (dq_take || coder_stop) && !in_tile) begin
        in_tile      = 1'b1;
        tile_cycles  = 1;
        first_usable = usable;
        first_cycle[expect_tile[h]] = cycle;
      end
      if (dq_take) begin
        if (expect_count[h] == 0) begin
          if (!(dq_first && dq_last && dq_none)) begin
            $display("ERROR tile %0d: empty tile entry without first, last and none", expect_tile[h]);
            errors++;
          end
        end else begin
          logic [7:0] got;
          got = {3'b000, dq_bin, dq_ctx};
          if (taken >= expect_count[h]) begin
            $display("ERROR tile %0d: decision %0d beyond the end", expect_tile[h], taken);
            errors++;
          end else if (got !== expect_dec[h][taken]) begin
            if (errors < 20) begin
              $display("ERROR tile %0d: decision %0d is %02h, expected %02h", expect_tile[h], taken, got,
                       expect_dec[h][taken]);
            end
            errors++;
          end
          if (dq_first != (taken == 0)) begin
            $display("ERROR tile %0d: dq_first %0d at decision %0d", expect_tile[h], dq_first, taken);
            errors++;
          end
          if (dq_last != (taken == expect_count[h] - 1)) begin
            $display("ERROR tile %0d: dq_last %0d at decision %0d of %0d", expect_tile[h], dq_last, taken,
                     expect_count[h]);
            errors++;
          end
          if (dq_none) begin
            $display("ERROR tile %0d: dq_none on a decision", expect_tile[h]);
            errors++;
          end
        end
        if (dq_first) begin
          if (dq_budget != half_budget[6 * h +: 6] || dq_min_plane != half_min_plane[4 * h +: 4]
              || dq_seq != half_seq[5 * h +: 5] || dq_top != 4'(expect_top[h])) begin
            $display("ERROR tile %0d: header fields %0d %0d %0d %0d", expect_tile[h], dq_budget, dq_min_plane,
                     dq_top, dq_seq);
            errors++;
          end
        end
        taken++;
        if (dq_last) begin
          end_tile(h);
        end
      end else if (coder_stop) begin
        end_tile(h);
      end
      for (int r = 0; r < 2; r++) begin
        if (tile_release[r]) begin
          int t;
          t = expect_tile[r];
          if (!ended[r]) begin
            $display("ERROR tile %0d: half %0d released before its end", t, r);
            errors++;
          end else if (ended_count[r] != target(r)) begin
            $display("ERROR tile %0d: released after %0d decisions, expected %0d", t, ended_count[r], target(r));
            errors++;
          end
          $display("TILE %0d %s p%02d half %0d stall %0d stop %0d: %0d decisions, %0d cycles, %0d bubbles, span %0d, latency %0d",
                   t, plan_name[t], plan_plane[t], r, plan_stall[t], plan_stop[t], ended_count[r], ended_cycles[r],
                   ended_bubbles[r], ended_span[r], stat_set_latency);
          ended[r] = 1'b0;
          released[r]++;
          done_tiles++;
        end
      end
    end
  end

  // where the bubbles come from (+debug), seen from the engine's state two
  // cycles back, and a cycle trace (+trace)

  always @(posedge clk) begin
    string text;
    if (dut.block_active) begin
      text = "block";
    end else if (dut.quad_active) begin
      text = dut.child_valid ? "quad" : $sformatf("quad-wait%0d", dut.step);
    end else if (dut.walk_active && dut.token_valid) begin
      text = "token";
    end else if (dut.walk_active) begin
      text = "walk-wait";
    end else begin
      text = $sformatf("step%0d", dut.step);
      case (dut.step)
        0: text = dut.q2_head_valid ? (dut.pop_ok ? "q2-pop" : "q2-full") : "q2-wait";
        1, 2, 3: text = $sformatf("q%0d-%s", 4 << (dut.step - 1),
                                  dut.remaining == 0 ? "end" : dut.big_valid ? "pop" : "wait");
        4: text = "oct";
        default: text = dut.refine_valid ? "ref" : (dut.refine_idx == dut.refine_count ? "ref-end" : "ref-wait");
      endcase
    end
    if (dut.tile_state != dut.T_RUN) begin
      text = "tile";
    end
    if (trace) begin
      $display("%0d %s dq=%0d depth=%0d take=%0d plane=%0d ref=%0d/%0d rv=%0d lspw=%0d out=%0d", cycle, text, dut.dq_valid,
               dut.u_dq.depth, dq_take, dut.plane, dut.refine_idx, dut.refine_count, dut.refine_valid, dut.u_lsp.written,
               dut.u_lsp.outstanding);
    end
    if (trace && dut.quad_request) begin
      $display("%0d quad request %0d", cycle, dut.quad_node);
    end
    if (trace && dut.g_front[0].u_quad.issue) begin
      $display("%0d quad 0 issue byte %0d slot %0d", cycle, dut.g_front[0].u_quad.fill_byte,
               dut.g_front[0].u_quad.fill_slot);
    end
    if (trace && dut.g_front[1].u_quad.issue) begin
      $display("%0d quad 1 issue byte %0d slot %0d", cycle, dut.g_front[1].u_quad.fill_byte,
               dut.g_front[1].u_quad.fill_slot);
    end
    if (trace && dut.launch) begin
      $display("%0d launch half %0d", cycle, dut.next_half);
    end
    if (trace && dut.u_lsp.next_pass) begin
      $display("%0d next pass plane %0d count %0d", cycle, dut.plane - 1, dut.u_lsp.count);
    end
    state_2   <= state_1;
    state_1   <= state_now;
    state_now <= text;
  end

  task automatic classify();
    string key;
    key = {(taken < 8) ? "start " : "", state_2, "/", state_1};
    if (bubble_class.exists(key)) begin
      bubble_class[key]++;
    end else begin
      bubble_class[key] = 1;
    end
  endtask

  // coverage: list writes held back because a refinement read met their
  // word, launches while the tile before drains, launches at a stop, stops
  // while the next tile's entries follow, and cycles with the unit's clock off
  int clashes = 0;
  int drain_launches = 0;
  int stop_launches = 0;
  int ahead_launches = 0;
  int widest_drop = 0;
  int overlap_stops = 0;
  int stop_in_flight = 0;
  int gated = 0;

  always @(posedge clk) begin
    if (dut.u_lsp.clash && dut.u_lsp.append_count != 0) begin
      clashes++;
    end
    if (dut.launch && !coder_stop && !dut.stop_ahead && dut.list_count != 0) begin
      drain_launches++;
    end
    if (dut.launch && (coder_stop || dut.stop_ahead)) begin
      stop_launches++;
    end
    if (dut.launch && dut.stop_ahead) begin
      ahead_launches++;
    end
    if (dut.u_dq.drop_some && int'(dut.u_dq.drop_count) > widest_drop) begin
      widest_drop = int'(dut.u_dq.drop_count);
    end
    // a stop that launches while the stopped tile still has list or
    // tile-buffer reads in flight, or pushes or appends in that cycle
    if (dut.launch && (coder_stop || dut.stop_ahead)
        && (dut.u_q2.read_tag != 0 || dut.u_qbig.read_tag != 0 || dut.u_lsp.read_tag != 0
            || dut.tb_tag_valid[dut.half] != 0 || dut.q2_push || dut.big_push || dut.lsp_append)) begin
      stop_in_flight++;
    end
    if (coder_stop && dut.list_count == 2) begin
      overlap_stops++;
    end
    if (!dut.awake) begin
      gated++;
    end
  end

  logic [1:0] release_seen = 2'b00;

  always @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (tile_release[h]) begin
        release_seen[h] = 1'b1;
      end
    end
  end

  // the engine reads a half's tile buffer and pyramid only while it owns it
  localparam int BUILDER_CLEAR = 64;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int h = 0; h < 2; h++) begin
        if (tb_cs1[2 * h +: 2] != 2'b00 && !half_coder[h]) begin
          $display("ERROR: tile-buffer read of half %0d, which the coding side does not own, at cycle %0d", h, cycle);
          errors++;
        end
      end
      if (py_cs1 && !half_coder[py_addr1[9]]) begin
        $display("ERROR: pyramid read of half %0d, which the coding side does not own, at cycle %0d", py_addr1[9],
                 cycle);
        errors++;
      end
      if (py_cs0 && !half_coder[py_addr0[9]]) begin
        $display("ERROR: pyramid port-0 read of half %0d, which the coding side does not own, at cycle %0d",
                 py_addr0[9], cycle);
        errors++;
      end
      // The armed front reads only on port 0. While the transform owns the
      // other half, the builder can write there no sooner than 888 cycles after
      // this half's hand-over (a whole tile of beats comes between), so such
      // reads must end within BUILDER_CLEAR cycles of it.
      if (dut.arm_active && dut.front_py_cs1[dut.next_half]) begin
        $display("ERROR: the armed front reads on pyramid port 1 at cycle %0d", cycle);
        errors++;
      end
      if (py_cs0 && !half_coder[!py_addr0[9]] && cycle - hand_cycle[expect_tile[py_addr0[9]]] > BUILDER_CLEAR) begin
        $display("ERROR: pyramid port-0 read %0d cycles after its half's hand-over while the transform owns the other half, at cycle %0d",
                 cycle - hand_cycle[expect_tile[py_addr0[9]]], cycle);
        errors++;
      end
    end
  end

  // after a stop the head must be empty in the next cycle or hold the next
  // tile's first entry
  logic stop_seen;

  always @(posedge clk) begin
    stop_seen <= coder_stop && dq_valid;
    if (stop_seen && dq_valid && !dq_first) begin
      $display("ERROR: entry of the stopped tile left in the queue after a stop");
      errors++;
    end
  end

  // set-test latency, measured apart from the engine's own stamp
  // Every pop out of a head register emits the entry's sig decision as the
  // first item of its packet, and that item enters the decision queue in the
  // next cycle, or at the end of the same cycle in a tile launched at a stop
  // or just ahead of one; a launch pops LL3 and writes its test straight into
  // the queue, and drops a packet of the tile ahead that is still to enter.
  // The bench keeps its own copy of the queue, an entry for each decision with
  // the cycle of its pop if it is a set test, and checks its length against
  // the engine's.
  localparam int LATENCY_LIMIT = 5;
  localparam int LATENCY_BINS  = 16;

  int   coder_cycles = 0;
  logic pop_carried = 1'b0;
  int   pop_carried_at;
  int   model_pop [$];
  logic model_first [$];
  int   latency_count [LATENCY_BINS];
  int   latency_max = 0;
  int   set_pops = 0;
  int   set_takes = 0;
  int   set_dropped = 0;

  initial begin
    for (int i = 0; i < LATENCY_BINS; i++) begin
      latency_count[i] = 0;
    end
  end

  task automatic model_drop(input int count);
    for (int i = 0; i < count; i++) begin
      if (model_pop[0] >= 0) begin
        set_dropped++;
      end
      void'(model_pop.pop_front());
      void'(model_first.pop_front());
    end
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      logic pop_now;
      pop_now = dut.u_q2.pop || dut.u_qbig.pop;

      if (dut.u_q2.pop && !dut.u_q2.head_valid) begin
        $display("ERROR: Q2 pop with an empty head at cycle %0d", cycle);
        errors++;
      end
      if (dut.u_qbig.pop && !dut.u_qbig.head_valid[dut.u_qbig.pop_side]) begin
        $display("ERROR: Q%0d pop with an empty head at cycle %0d", 4 << dut.u_qbig.pop_side, cycle);
        errors++;
      end
      if (dut.u_q2.pop && dut.u_qbig.pop) begin
        $display("ERROR: two pops in one cycle at cycle %0d", cycle);
        errors++;
      end
      set_pops += int'(pop_now) + int'(dut.launch && !dut.arm_none);

      // the head leaves: taken, or dropped with the rest of its tile at a stop
      if (dq_take && dq_valid) begin
        if (model_pop.size() == 0) begin
          $display("ERROR: take from an empty copy of the queue at cycle %0d", cycle);
          errors++;
        end else begin
          if (model_pop[0] >= 0) begin
            int latency;
            latency = coder_cycles - model_pop[0];
            set_takes++;
            latency_count[(latency < LATENCY_BINS) ? latency : LATENCY_BINS - 1]++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
            if (latency > LATENCY_LIMIT && errors < 20) begin
              $display("ERROR tile %0d: set test taken %0d cycles after its pop, at cycle %0d",
                       expect_tile[coding_half], latency, cycle);
            end
            if (latency > LATENCY_LIMIT) begin
              errors++;
            end
            if (!(dq_ctx inside {[4'd4 : 4'd7], [4'd11 : 4'd14]})) begin
              $display("ERROR tile %0d: decision taken for a pop has context %0d", expect_tile[coding_half],
                       dq_ctx);
              errors++;
            end
          end
          void'(model_pop.pop_front());
          void'(model_first.pop_front());
        end
      end else if (coder_stop) begin
        int keep;
        keep = 0;
        for (int i = 1; i < model_first.size(); i++) begin
          if (keep == 0 && model_first[i]) begin
            keep = i;
          end
        end
        if (keep == 0) begin
          model_drop(model_pop.size());
          set_dropped += int'(pop_carried) + int'(pop_now);
          pop_carried = 1'b0;
        end else begin
          model_drop(keep);
        end
      end

      // entries that join: a launch's two, or the packet's
      if (dut.launch) begin
        if (!coder_stop) begin
          set_dropped += int'(pop_carried) + int'(pop_now);
        end
        model_pop.push_back(dut.arm_none ? -1 : coder_cycles);
        model_first.push_back(1'b1);
        if (!dut.arm_none) begin
          model_pop.push_back(-1);
          model_first.push_back(1'b0);
        end
      end else if (!(coder_stop && dut.u_dq.drop_all) && dut.u_dq.direct) begin
        if (dut.u_dq.write0) begin
          model_pop.push_back(pop_now ? coder_cycles : -1);
          model_first.push_back(1'b0);
        end else if (pop_now) begin
          set_dropped++;
        end
        if (dut.u_dq.write1) begin
          model_pop.push_back(-1);
          model_first.push_back(1'b0);
        end
      end else if (!(coder_stop && dut.u_dq.drop_all)) begin
        if (pop_carried) begin
          if (dut.u_dq.write0) begin
            model_pop.push_back(pop_carried_at);
            model_first.push_back(1'b0);
          end else begin
            set_dropped++;
          end
        end else if (dut.u_dq.write0) begin
          model_pop.push_back(-1);
          model_first.push_back(1'b0);
        end
        if (dut.u_dq.write1) begin
          model_pop.push_back(-1);
          model_first.push_back(1'b0);
        end
      end
      if (!(coder_stop && dut.u_dq.drop_all) && !dut.launch && !dut.u_dq.direct) begin
        pop_carried    = pop_now;
        pop_carried_at = coder_cycles;
      end else begin
        pop_carried = 1'b0;
      end

      if (!coder_stall) begin
        coder_cycles++;
      end
    end
  end

  // the copy's length against the engine's, one cycle later
  always @(negedge clk) begin
    if (rst_n && model_pop.size() != int'(dut.u_dq.depth)) begin
      if (errors < 20) begin
        $display("ERROR: the queue holds %0d entries, its copy %0d, at cycle %0d", dut.u_dq.depth,
                 model_pop.size(), cycle);
      end
      errors++;
    end
  end

  task automatic report_latency();
    string histogram;
    histogram = "";
    for (int i = 0; i < LATENCY_BINS; i++) begin
      if (latency_count[i] != 0) begin
        string bin;
        bin       = (i == LATENCY_BINS - 1) ? $sformatf("%0d+", i) : $sformatf("%0d", i);
        histogram = {histogram, $sformatf(" %s:%0d", bin, latency_count[i])};
      end
    end
    $display("LATENCY %0d pops, %0d taken, %0d dropped, largest %0d, histogram%s", set_pops, set_takes, set_dropped,
             latency_max, histogram);
    if (model_pop.size() != 0 || pop_carried) begin
      $display("ERROR: %0d entries still queued at the end", model_pop.size() + int'(pop_carried));
      errors++;
    end
    if (set_takes == 0) begin
      $display("ERROR: no set test was measured");
      errors++;
    end
    if (latency_max != int'(stat_set_latency)) begin
      $display("ERROR: largest set-test latency measured %0d, stat_set_latency %0d", latency_max, stat_set_latency);
      errors++;
    end
  endtask

  // cycles left before the end of the tile in half h, if the coder takes in
  // every one of them; a stop comes in the cycle after the last take
  function automatic int cycles_left(input int h);
    int stopped;
    stopped = (expect_stop[h] >= 0 && expect_stop[h] < expect_count[h]) ? 1 : 0;
    return target(h) - taken + stopped;
  endfunction

  // hands a loaded half over, after the tile before it is down to its lead
  task automatic hand_over(input int t, input int h);
    if (plan_lead[t] >= 0) begin
      while (coding_half != h && (handover ? cycles_left(1 - h) : target(1 - h) - taken) > plan_lead[t]) begin
        @(negedge clk);
      end
    end
    half_coder[h] = 1'b1;
    hand_cycle[t] = cycle;
  endtask

  // half control as the transform side would do it
  initial begin
    string plan;
    int    next_tile;
    int    timeout;
    half_coder     = 2'b00;
    half_budget    = '0;
    half_min_plane = '0;
    half_seq       = '0;
    up_we          = 1'b0;
    up_half        = 1'b0;
    up_node        = '0;
    up_idx         = '0;
    in_tile        = 1'b0;
    released[0]    = 0;
    released[1]    = 0;
    ended[0]       = 1'b0;
    ended[1]       = 1'b0;
    stall_pct[0]   = 0;
    stall_pct[1]   = 0;
    expect_stop[0] = -1;
    expect_stop[1] = -1;
    if (!$value$plusargs("plan=%s", plan)) begin
      $fatal(1, "no +plan given");
    end
    if ($test$plusargs("debug")) begin
      debug = 1'b1;
    end
    if ($test$plusargs("trace")) begin
      trace = 1'b1;
    end
    if ($test$plusargs("handover")) begin
      handover = 1'b1;
    end
    void'($value$plusargs("bubble_limit=%d", bubble_limit));
    void'($value$plusargs("switch_limit=%d", switch_limit));
    void'($value$plusargs("hand_margin=%d", hand_margin));
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    load_plan(plan);
    if (handover) begin
      $display("HANDOVER tile case         plane  lead reads   armed launch first delay  idle  total  port");
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    next_tile = 0;
    for (int h = 0; h < 2 && next_tile < tiles; h++) begin
      load_tile(next_tile, h);
      hand_over(next_tile, h);
      next_tile++;
    end

    timeout = 0;
    while (done_tiles < tiles && timeout < 40000) begin
      @(negedge clk);
      timeout++;
      for (int h = 0; h < 2; h++) begin
        if (release_seen[h]) begin
          timeout = 0;
          @(negedge clk);
          release_seen[h] = 1'b0;
          half_coder[h]   = 1'b0;
          if (next_tile < tiles) begin
            load_tile(next_tile, h);
            hand_over(next_tile, h);
            next_tile++;
          end
        end
      end
    end
    if (done_tiles < tiles) begin
      $display("ERROR: timeout with %0d of %0d tiles done", done_tiles, tiles);
      errors++;
    end
    if (stat_set_latency > 8'd5) begin
      $display("ERROR: set-test latency %0d", stat_set_latency);
      errors++;
    end
    report_latency();
    if (released[0] + released[1] != tiles) begin
      $display("ERROR: %0d releases for %0d tiles", released[0] + released[1], tiles);
      errors++;
    end
    if (bubble_limit >= 0 && total_bubbles > bubble_limit) begin
      $display("ERROR: %0d bubbles inside tiles, limit %0d", total_bubbles, bubble_limit);
      errors++;
    end
    if (switch_limit >= 0 && switch_cycles > switch_limit) begin
      $display("ERROR: %0d cycles between tiles, limit %0d", switch_cycles, switch_limit);
      errors++;
    end
    $display("SUMMARY %0d tiles, %0d bubbles inside tiles, %0d cycles between tiles, set-test latency %0d, %0d errors",
             tiles, total_bubbles, switch_cycles, stat_set_latency, errors);
    $display("COVERAGE %0d list clashes, %0d launches while a tile drains, %0d launches at a stop or a cycle ahead of it (%0d ahead, %0d with the stopped tile's accesses in flight), %0d stops before a launched tile (at most %0d entries dropped ahead of it), %0d cycles with the clock gated",
             clashes, drain_launches, stop_launches, ahead_launches, stop_in_flight, overlap_stops, widest_drop, gated);
    $display("CAPPED %0d tiles, worst %0d cycles, %0d over %0d", capped_tiles, capped_worst, capped_over, CAP);
    if (handover) begin
      $display("HANDOVER capped tiles with a lead of %0d or more, most cycles over %0d: %0d with the pyramid read in the lead, %0d without (-1 for none)",
               hand_margin, CAP, worst_busy, worst_idle);
    end
    if (debug) begin
      foreach (bubble_class[key]) begin
        $display("BUBBLES %s %0d", key, bubble_class[key]);
      end
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // port history and launches for the hand-over rows; placed last so that
  // the stall pattern of every seed stays as it was
  always @(posedge clk) begin
    if (rst_n) begin
      port_history[cycle % 32] <= port_state();
      if (dut.arm_active && dut.front_py_cs0[dut.next_half]) begin
        armed_reads[expect_tile[dut.next_half]]++;
      end
      if (dut.launch) begin
        launch_cycle[expect_tile[dut.next_half]] = cycle;
      end
    end
  end

endmodule
