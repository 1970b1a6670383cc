`timescale 1ns / 1ps

module coder_tb;

  import coder_tables_pkg::*;

  localparam int TILES = 13;
  localparam int SETTINGS = 7;
  localparam int CAP = 4096;

  string tile_names [TILES] = '{"smooth0", "smooth1", "smooth2", "smooth3", "flat", "flat_detail",
                                "high", "low", "checker", "ramp", "noise", "sparse", "peak"};
  int setting_budget [SETTINGS] = '{63, 63, 63, 40, 16, 1, 0};
  int setting_plane [SETTINGS] = '{0, 4, 15, 2, 0, 0, 0};

  // tiles at the cap around the tile that ends with the longest outstanding run
  string capped_ahead [3] = '{"coarse3", "scatter", "coarse2"};
  string capped_behind [4] = '{"pairs", "sparse", "bands_capped", "coarse3"};

  // run options
  string case_dir;
  string generated_dir;
  int    ready_mode;
  int    gap_mode;
  int    seed;
  int    rounds;
  int    synthetic;
  int    reset_word;
  int    zero_reset;
  int    outstanding;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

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
  logic        of_cs0;
  logic [7:0]  of_addr0;
  logic [31:0] of_wdata0;
  logic        of_cs1;
  logic [7:0]  of_addr1;
  logic [31:0] of_rdata1;
  logic [31:0] code_tdata;
  logic        code_tvalid;
  logic        code_tready;
  logic        code_tlast;
  logic [15:0] stat_tiles_out;

  arith_coder u_arith_coder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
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
    .rst_n       (rst_n),
    .scan_en     (1'b0),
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
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  sram_256x32 u_of (
    .clk       (clk),
    .test_mode (1'b0),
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

  // reference coder
  int model_state [16];
  int model_mps [16];
  int model_low;
  int model_range;
  bit model_first;
  int model_outstanding;
  int model_renorms;
  bit model_bits [$];

  function automatic void model_start();
    for (int c = 0; c < 16; c++) begin
      model_state[c] = 0;
      model_mps[c] = 0;
    end
    model_low = 0;
    model_range = 510;
    model_first = 1'b1;
    model_outstanding = 0;
    model_renorms = 0;
    model_bits = {};
  endfunction

  function automatic void model_put(int value);
    if (model_first) begin
      model_first = 1'b0;
    end else begin
      model_bits.push_back(1'(value));
    end
    repeat (model_outstanding) model_bits.push_back(1'(1 - value));
    model_outstanding = 0;
  endfunction

  function automatic void model_renorm();
    while (model_range < 256) begin
      if (model_low < 256) begin
        model_put(0);
      end else if (model_low >= 512) begin
        model_low -= 512;
        model_put(1);
      end else begin
        model_low -= 256;
        model_outstanding++;
      end
      model_range *= 2;
      model_low *= 2;
      model_renorms++;
    end
  endfunction

  function automatic int model_lps_range(int context_number);
    return int'(range_lps(5'(model_state[context_number]), 2'((model_range >> 6) & 3)));
  endfunction

  function automatic void model_encode(int value, int context_number);
    int state;
    int lps_part;
    state = model_state[context_number];
    lps_part = model_lps_range(context_number);
    model_range -= lps_part;
    if (value != model_mps[context_number]) begin
      model_low += model_range;
      model_range = lps_part;
      if (state == 0) begin
        model_mps[context_number] = 1 - model_mps[context_number];
      end
      model_state[context_number] = int'(lps_next(5'(state)));
    end else begin
      model_state[context_number] = int'(mps_next(5'(state)));
    end
    model_renorm();
  endfunction

  function automatic void model_flush();
    model_range = 2;
    model_renorm();
    model_put((model_low >> 9) & 1);
    model_bits.push_back(1'((model_low >> 8) & 1));
    model_bits.push_back(1'b1);
  endfunction

  // record of one tile, returning the number of decisions coded
  function automatic int model_record(int decisions [$], int budget, int plane, int top, ref logic [31:0] words [$]);
    int renorms_after [$];
    int coded;
    logic [31:0] word;
    model_start();
    renorms_after.push_back(0);
    coded = 0;
    foreach (decisions[i]) begin
      int number;
      number = i + 1;
      if (renorms_after[(number - 2 < 0) ? 0 : number - 2] + 21 > 32 * budget) begin
        break;
      end
      model_encode((decisions[i] >> 4) & 1, decisions[i] & 15);
      renorms_after.push_back(model_renorms);
      coded = number;
    end
    model_flush();
    words = {};
    words.push_back({6'(budget), 4'(plane), 4'(top), 5'd0, 13'(coded)});
    word = 32'd0;
    foreach (model_bits[i]) begin
      word[31 - (i % 32)] = model_bits[i];
      if ((i % 32) == 31 || i == model_bits.size() - 1) begin
        words.push_back(word);
        word = 32'd0;
      end
    end
    return coded;
  endfunction

  // tiles in the order they are sent
  int entry_bin [$];
  int entry_ctx [$];
  int entry_tile [$];
  bit entry_first [$];
  bit entry_last [$];
  bit entry_none [$];
  int tile_start [$];
  int tile_budget [$];
  int tile_plane [$];
  int tile_top [$];
  int tile_decisions [$];
  int tile_available [$];
  int tile_word [$];
  string tile_label [$];
  logic [31:0] expected [$];
  bit expected_last [$];
  int errors;

  function automatic int top_of(string name);
    logic [15:0] coef [1024];
    int largest;
    int length;
    $readmemh($sformatf("%s/%s.coef", case_dir, name), coef);
    largest = 0;
    for (int i = 0; i < 1024; i++) begin
      if (int'(coef[i][14:0]) > largest) begin
        largest = int'(coef[i][14:0]);
      end
    end
    length = 0;
    while (largest > 0) begin
      length++;
      largest = largest >> 1;
    end
    return length;
  endfunction

  function automatic void add_tile(string label, int decisions [$], int budget, int plane, int top, logic [31:0] words [$]);
    int number;
    number = tile_start.size();
    tile_start.push_back(entry_tile.size());
    tile_budget.push_back(budget);
    tile_plane.push_back(plane);
    tile_top.push_back(top);
    tile_decisions.push_back(int'(words[0][12:0]));
    tile_available.push_back(decisions.size());
    tile_word.push_back(expected.size());
    tile_label.push_back(label);
    if (decisions.size() == 0) begin
      entry_bin.push_back(0);
      entry_ctx.push_back(0);
      entry_tile.push_back(number);
      entry_first.push_back(1'b1);
      entry_last.push_back(1'b1);
      entry_none.push_back(1'b1);
    end
    foreach (decisions[i]) begin
      entry_bin.push_back((decisions[i] >> 4) & 1);
      entry_ctx.push_back(decisions[i] & 15);
      entry_tile.push_back(number);
      entry_first.push_back(i == 0);
      entry_last.push_back(i == decisions.size() - 1);
      entry_none.push_back(1'b0);
    end
    foreach (words[w]) begin
      expected.push_back(words[w]);
      expected_last.push_back(w == words.size() - 1);
    end
  endfunction

  // a case tile, whose file record must also match the reference coder
  function automatic void add_case(string name, int setting);
    logic [15:0] file_decisions [CAP + 1];
    logic [31:0] record [65];
    int decisions [$];
    logic [31:0] words [$];
    logic [31:0] model_words [$];
    string label;
    int top;
    label = $sformatf("%s_b%02d_p%02d", name, setting_budget[setting], setting_plane[setting]);
    $readmemh($sformatf("%s/%s_p%02d.dec", case_dir, name, setting_plane[setting]), file_decisions);
    $readmemh($sformatf("%s/%s.rec", case_dir, label), record);
    for (int i = 0; i < int'(file_decisions[0]); i++) begin
      decisions.push_back(int'(file_decisions[1 + i]));
    end
    for (int w = 0; w < int'(record[0]); w++) begin
      words.push_back(record[1 + w]);
    end
    top = top_of(name);
    void'(model_record(decisions, setting_budget[setting], setting_plane[setting], top, model_words));
    if (model_words != words) begin
      $display("error: reference coder disagrees with %s", label);
      errors++;
    end
    add_tile(label, decisions, setting_budget[setting], setting_plane[setting], top, words);
  endfunction

  // The model's tile whose interval keeps the midpoint inside, stopped by the
  // budget, so that the flush writes the longest outstanding run that 63 words allow.
  function automatic void add_outstanding();
    logic [15:0] file_decisions [CAP + 1];
    logic [31:0] record [65];
    int decisions [$];
    logic [31:0] words [$];
    logic [31:0] model_words [$];
    $readmemh($sformatf("%s/outstanding_p00.dec", generated_dir), file_decisions);
    $readmemh($sformatf("%s/outstanding_b63_p00.rec", generated_dir), record);
    for (int i = 0; i < int'(file_decisions[0]); i++) begin
      decisions.push_back(int'(file_decisions[1 + i]));
    end
    for (int w = 0; w < int'(record[0]); w++) begin
      words.push_back(record[1 + w]);
    end
    void'(model_record(decisions, 63, 0, int'(words[0][21:18]), model_words));
    if (model_words != words) begin
      $display("error: reference coder disagrees with outstanding_b63_p00");
      errors++;
    end
    add_tile("outstanding_b63_p00", decisions, 63, 0, int'(words[0][21:18]), words);
  endfunction

  // synthetic tiles with skewed random bins, empty, capped, or with bins that keep the
  // coder's interval around its midpoint so that the outstanding count grows
  function automatic void add_synthetic(int number);
    int decisions [$];
    logic [31:0] words [$];
    int kind;
    int count;
    int budget;
    int skew;
    kind = number % 4;
    budget = number % 64;
    skew = 1 + ($urandom % 15);
    case (kind)
      0: count = 1 + ($urandom % CAP);
      1: count = ($urandom % 4 == 0) ? 0 : 1 + ($urandom % 8);
      2: count = CAP;
      default: count = CAP;
    endcase
    model_start();
    for (int i = 0; i < count; i++) begin
      int context_number;
      int value;
      context_number = (kind == 3) ? ($urandom % 16) : ($urandom % (1 + skew));
      if (kind == 3 && i >= 8) begin
        value = (model_low + model_range - model_lps_range(context_number) > 512) ?
                model_mps[context_number] : 1 - model_mps[context_number];
      end else begin
        value = (($urandom % 16) < skew) ? model_mps[context_number] : 1 - model_mps[context_number];
      end
      model_encode(value, context_number);
      decisions.push_back(value << 4 | context_number);
    end
    void'(model_record(decisions, budget, number % 16, number % 16, words));
    add_tile($sformatf("synthetic%0d_kind%0d_b%02d", number, kind, budget), decisions, budget, number % 16,
             number % 16, words);
  endfunction

  // decision queue head, where a stop drops the rest of the tile
  int head;
  int gap;
  int seq_base;
  int taken [$];
  int stops [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      dq_valid <= 1'b0;
    end else begin
      int next;
      next = head;
      if (dq_valid & dq_take) begin
        taken[entry_tile[head]]++;
        next = head + 1;
      end
      if (dq_valid & coder_stop) begin
        stops[entry_tile[head]]++;
        next = (entry_tile[head] + 1 < tile_start.size()) ? tile_start[entry_tile[head] + 1] : entry_tile.size();
      end
      if ((dq_valid & (dq_take | coder_stop)) && gap_mode != 0 && ($urandom % 4) == 0) begin
        gap = 1 + ($urandom % 3);
      end else if (gap > 0) begin
        gap = gap - 1;
      end
      head = next;
      if (gap == 0 && head < entry_tile.size()) begin
        int tile;
        tile = entry_tile[head];
        dq_valid <= 1'b1;
        dq_bin <= 1'(entry_bin[head]);
        dq_ctx <= 4'(entry_ctx[head]);
        dq_first <= entry_first[head];
        dq_last <= entry_last[head];
        dq_none <= entry_none[head];
        dq_budget <= 6'(tile_budget[tile]);
        dq_min_plane <= 4'(tile_plane[tile]);
        dq_top <= 4'(tile_top[tile]);
        dq_seq <= 5'(tile - seq_base);
      end else begin
        dq_valid <= 1'b0;
      end
    end
  end

  // coded stream sink and protocol checks
  int received;
  int cycles;
  int stall_cycles;
  int stall_events;
  int stall_headers;
  int stall_slots;
  int stop_cycles;
  int idle_cycles;
  int stops_told;
  logic stop_told;
  int held_cycles;
  int longest_run;
  int ready_wait;
  logic [31:0] held_data;
  logic        held_last;
  logic        held;

  // A tile's coding time runs from the cycle after the tile ahead ends or stops
  // to its own last take or stop, and is held to the cap when an entry was offered
  // and code_tready was high in every cycle. Cycles in which the coder waits for a
  // header or record slot are left out, because short tiles sent back to back here
  // fill them, which a source of one pixel a cycle cannot do.
  bit span_open;
  bit span_clean;
  int span_tile;
  int span_start;
  int span_taken;
  int span_stalls;
  int span_event_stalls;
  int span_waits;
  int span_first_stall;
  int span_time;
  int slowest_tile;

  always @(posedge clk) begin
    if (!rst_n) begin
      code_tready <= 1'b0;
      ready_wait <= 0;
      held <= 1'b0;
      stop_told <= 1'b0;
      span_open = 1'b0;
    end else begin
      // mode 2 raises ready for single cycles, one to six cycles apart
      case (ready_mode)
        0: code_tready <= 1'b1;
        1: code_tready <= ($urandom % 2) == 0;
        default: begin
          code_tready <= ready_wait == 0;
          ready_wait <= (ready_wait == 0) ? 1 + ($urandom % 6) : ready_wait - 1;
        end
      endcase
      cycles++;
      if (dq_valid & coder_stall) begin
        stall_cycles++;
        if (u_arith_coder.stall_events) stall_events++;
        if (u_arith_coder.stall_headers) stall_headers++;
        if (u_arith_coder.slots_full & dq_first) stall_slots++;
      end
      if (dq_valid & coder_stop) begin
        stop_cycles++;
      end

      // coding time
      if (!span_open & dq_valid) begin
        span_open = 1'b1;
        span_start = cycles;
        span_clean = 1'b1;
        span_taken = 0;
        span_stalls = 0;
        span_event_stalls = 0;
        span_waits = 0;
      end
      if (span_open) begin
        span_clean = span_clean & dq_valid & code_tready;
        if (dq_valid & coder_stall) begin
          if (span_stalls == 0) span_first_stall = span_taken;
          span_stalls++;
          if (u_arith_coder.stall_events) begin
            span_event_stalls++;
          end else begin
            span_waits++;
          end
        end
        if (dq_take & ~dq_none) span_taken++;
        if (dq_valid & ((dq_take & dq_last) | coder_stop)) begin
          span_time = cycles - span_start + 1 - span_waits;
          if (span_clean & (span_time > slowest_tile)) slowest_tile = span_time;
          if (span_clean & (span_time > CAP)) begin
            $display("error: tile %0d (%s) took %0d cycles from the end of the tile ahead (%0d waiting for output), more than %0d: %0d stall cycles after decision %0d, %0d with the event queue full",
                     span_tile, tile_label[span_tile], cycles - span_start + 1, span_waits, CAP, span_stalls,
                     span_first_stall, span_event_stalls);
            errors++;
          end
          span_tile++;
          span_start = cycles + 1;
          span_clean = 1'b1;
          span_taken = 0;
          span_stalls = 0;
          span_event_stalls = 0;
          span_waits = 0;
        end
      end
      if (dq_valid & ~dq_take & ~coder_stop & ~coder_stall) begin
        idle_cycles++;
      end
      if (ev_valid && int'(ev_run) > longest_run) begin
        longest_run = int'(ev_run);
      end
      if (dq_take & coder_stop) begin
        $display("error: take and stop together at cycle %0d", cycles);
        errors++;
      end
      // a stop is told with the take before it, and comes at the next entry
      if (coder_stop_next & ~dq_take) begin
        $display("error: stop told without a take at cycle %0d", cycles);
        errors++;
      end
      if (dq_valid & ~coder_stall & stop_told & ~coder_stop) begin
        $display("error: stop told and the next entry taken at cycle %0d", cycles);
        errors++;
      end
      if (dq_valid & coder_stop & ~dq_first & ~stop_told) begin
        $display("error: stop not told ahead at cycle %0d", cycles);
        errors++;
      end
      if (dq_valid & coder_stop & ~dq_first) begin
        stops_told++;
      end
      if (coder_stop_next) begin
        stop_told <= 1'b1;
      end else if (dq_valid & ~coder_stall) begin
        stop_told <= 1'b0;
      end
      if (~dq_valid & (dq_take | coder_stop)) begin
        $display("error: take or stop without an entry at cycle %0d", cycles);
        errors++;
      end
      if (held & code_tvalid & ((code_tdata != held_data) | (code_tlast != held_last))) begin
        $display("error: stream data changed while not ready at cycle %0d", cycles);
        errors++;
      end
      if (held & ~code_tvalid) begin
        $display("error: valid dropped while not ready at cycle %0d", cycles);
        errors++;
      end
      held <= code_tvalid & ~code_tready;
      held_data <= code_tdata;
      held_last <= code_tlast;
      if (code_tvalid & ~code_tready) begin
        held_cycles++;
      end
      if (code_tvalid & code_tready) begin
        if (received >= expected.size()) begin
          $display("error: word %0d beyond the expected stream: %08x", received, code_tdata);
          errors++;
        end else if ((code_tdata != expected[received]) | (code_tlast != expected_last[received])) begin
          if (errors < 20) begin
            $display("error: word %0d is %08x last %0d, expected %08x last %0d", received, code_tdata,
                     code_tlast, expected[received], expected_last[received]);
          end
          errors++;
        end
        received++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n & code_tvalid) begin
      $display("error: valid during reset");
      errors++;
    end
  end

  // mid-stream reset, after which tiles not yet sent whole are lost and the next one starts at seq 0
  int restart_tile;
  int lost_words;

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    if (head >= entry_tile.size()) begin
      restart_tile = tile_start.size();
    end else begin
      restart_tile = entry_tile[head] + (entry_first[head] ? 0 : 1);
    end
    lost_words = tile_word[restart_tile] - received;
    seq_base = restart_tile;
    span_tile = restart_tile;
    for (int t = restart_tile; t < tile_start.size(); t++) begin
      expected[tile_word[t]][17:13] = 5'(t - seq_base);
    end
    repeat (3) @(negedge clk);
    head = (restart_tile < tile_start.size()) ? tile_start[restart_tile] : entry_tile.size();
    gap = 0;
    received = tile_word[restart_tile];
    rst_n = 1'b1;
  endtask

  int records_expected;
  int timeout;
  int reset_done;

  initial begin
    int order [$];
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases";
    if (!$value$plusargs("generated=%s", generated_dir)) generated_dir = "build/coder/cases";
    if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("gaps=%d", gap_mode)) gap_mode = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 1;
    if (!$value$plusargs("synthetic=%d", synthetic)) synthetic = 0;
    if (!$value$plusargs("reset=%d", reset_word)) reset_word = 0;
    if (!$value$plusargs("zero_reset=%d", zero_reset)) zero_reset = 0;
    if (!$value$plusargs("outstanding=%d", outstanding)) outstanding = 0;
    rst_n = (zero_reset != 0) ? 1'b0 : 1'b1;
    void'($urandom(seed));
    if ($test$plusargs("trace")) begin
      $dumpfile("coder_tb.vcd");
      $dumpvars(0, coder_tb);
    end

    errors = 0;
    if (outstanding != 0) begin
      foreach (capped_ahead[i]) add_case(capped_ahead[i], 0);
      add_outstanding();
      foreach (capped_behind[i]) add_case(capped_behind[i], 0);
    end else begin
      for (int r = 0; r < rounds; r++) begin
        order = {};
        for (int i = 0; i < TILES * SETTINGS; i++) begin
          order.push_back(i);
        end
        order.shuffle();
        foreach (order[i]) begin
          add_case(tile_names[order[i] % TILES], order[i] / TILES);
        end
      end
    end
    for (int i = 0; i < synthetic; i++) begin
      add_synthetic(i);
    end
    records_expected = tile_start.size();
    for (int t = 0; t < records_expected; t++) begin
      taken.push_back(0);
      stops.push_back(0);
      expected[tile_word[t]][17:13] = 5'(t);
    end
    tile_word.push_back(expected.size());

    // the reset falls just after time zero, or with zero_reset is low from the start and never falls
    #1 rst_n = 1'b0;
    head = 0;
    gap = 0;
    seq_base = 0;
    restart_tile = 0;
    received = 0;
    cycles = 0;
    longest_run = 0;
    slowest_tile = 0;
    reset_done = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    timeout = 0;
    while (received < expected.size() && timeout < 200000) begin
      @(posedge clk);
      timeout = (code_tvalid & code_tready) ? 0 : timeout + 1;
      if (reset_word != 0 && reset_done == 0 && received >= reset_word && code_tvalid && !code_tlast) begin
        core_reset();
        reset_done = 1;
      end
    end
    repeat (20) @(posedge clk);

    if (received != expected.size()) begin
      $display("error: %0d of %0d words received", received, expected.size());
      errors++;
    end
    if (int'(stat_tiles_out) != records_expected - restart_tile) begin
      $display("error: %0d records counted, %0d sent", stat_tiles_out, records_expected - restart_tile);
      errors++;
    end
    for (int t = restart_tile; t < records_expected; t++) begin
      int due;
      due = tile_decisions[t] + ((tile_available[t] == 0) ? 1 : 0);
      if (taken[t] != due) begin
        $display("error: tile %0d (%s) took %0d entries, expected %0d", t, tile_label[t], taken[t], due);
        errors++;
      end
      if (stops[t] != ((tile_decisions[t] < tile_available[t]) ? 1 : 0)) begin
        $display("error: tile %0d (%s) stopped %0d times", t, tile_label[t], stops[t]);
        errors++;
      end
    end

    $display("coder_tb ready=%0d gaps=%0d seed=%0d: %0d records, %0d words, %0d cycles, %0d stop, %0d stall (%0d events, %0d headers, %0d slots), %0d idle, %0d stops told ahead, %0d held, longest run %0d, slowest tile %0d, reset %0d lost %0d",
             ready_mode, gap_mode, seed, records_expected, received, cycles, stop_cycles, stall_cycles,
             stall_events, stall_headers, stall_slots, idle_cycles, stops_told, held_cycles, longest_run, slowest_tile, reset_done,
             lost_words);
    if (errors == 0) begin
      $display("coder_tb: PASS");
    end else begin
      $display("coder_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
