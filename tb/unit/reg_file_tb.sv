`timescale 1ns / 1ps

module reg_file_tb;

  localparam realtime HK_PERIOD = 40.0;
  localparam int      SHOWN_ERRORS = 20;

  localparam logic [15:0] OLD_COUNT = 16'h1234;

  localparam logic [5:0] ADDR_STATUS      = 6'd4;
  localparam logic [5:0] ADDR_TILES_IN    = 6'd5;
  localparam logic [5:0] ADDR_TILES_OUT   = 6'd6;
  localparam logic [5:0] ADDR_FRAME_ERR   = 6'd7;
  localparam logic [5:0] ADDR_SET_LATENCY = 6'd8;

  // Sweep: clk phase at H1, rst_n fall after H1 and pulse length. The phases
  // sit a quarter of a ns off the grid of the resets and of hk_clk, so that no
  // two edges meet and both simulators order every step alike.
  localparam realtime PHASE_STEP  = 0.5;
  localparam int      OFFSETS     = 15;
  localparam realtime OFFSET_STEP = 2.5;
  localparam int      LENGTHS     = 22;

  realtime pulse_lengths [LENGTHS] = '{1.0, 2.0, 3.0, 4.0, 6.0, 8.0, 10.0, 12.5, 15.0, 17.5, 20.0, 22.5,
                                       25.0, 27.5, 30.0, 32.5, 35.0, 37.5, 40.0, 45.0, 60.0, 80.0};

  // handshake rounds after the pulse, and the hold that freezes the status registers for the port reads
  localparam int AFTER_PULSE = 16;
  localparam int HOLD_SETTLE = 6;

  // clocks
  logic    hk_clk = 1'b0;
  logic    clk = 1'b0;
  realtime clk_period;
  realtime clk_grid = 0.0;

  always #(HK_PERIOD / 2.0) hk_clk = ~hk_clk;

  function automatic realtime wrap(realtime value, realtime period);
    return value - period * $floor(value / period);
  endfunction

  // first rising edge of clk at or after a time
  function automatic realtime next_rise(realtime after);
    return clk_grid + clk_period * $ceil((after - clk_grid) / clk_period);
  endfunction

  // The grid is read once a cycle, so a new phase takes effect at the next
  // rising edge and the low phase is never shorter than half a period.
  task automatic run_clk();
    realtime rise;
    forever begin
      rise = next_rise($realtime + clk_period / 2.0);
      #(rise - $realtime) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  endtask

  // resets
  logic hk_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic hk_core_rst_n;
  logic core_rst_n;

  reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_hk_rst (
    .clk       (hk_clk),
    .rst_in_n  (hk_rst_n),
    .test_mode (1'b0),
    .rst_out_n (hk_core_rst_n)
  );

  // register port and core configuration
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [5:0]  reg_addr = 6'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        cfg_valid;
  logic        cfg_enable;
  logic [5:0]  cfg_budget;
  logic [3:0]  cfg_min_plane;

  // Core counters: 0 after a core reset and held at the old count up to the
  // pulse, then counting once the core holds its configuration again. Every
  // status field is derived from one count, so a mix of two snapshots shows.
  logic        count_load = 1'b0;
  logic        count_run = 1'b0;
  logic [15:0] count;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      count <= 16'd0;
    end else if (count_load) begin
      count <= OLD_COUNT;
    end else if (count_run && cfg_valid) begin
      count <= count + 16'd1;
    end
  end

  function automatic logic [56:0] snapshot(logic core_cfg, logic [15:0] value);
    return {core_cfg, value, value[11:0], value[15:12], value[7:0], value[15:8], value[7:0]};
  endfunction

  logic [56:0] counters;
  logic [15:0] stat_tiles_in;
  logic [15:0] stat_tiles_out;
  logic [15:0] stat_frame_err;
  logic [7:0]  stat_set_latency;

  assign counters = snapshot(1'b0, count);
  assign {stat_tiles_in, stat_tiles_out, stat_frame_err, stat_set_latency} = counters[55:0];

  // register file
  reg_file u_reg_file (
    .hk_clk           (hk_clk),
    .hk_rst_n         (hk_core_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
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

  // results
  int      errors;
  int      takes;
  int      pulse_takes;
  int      hold_takes;
  int      port_checks;
  realtime worst_margin = 1.0e9;
  string   worst_where = "no take";
  realtime third_changed = 1.0e9;
  realtime third_loaded_least = 1.0e9;
  realtime third_loaded_most = 0.0;
  int      length_trials [LENGTHS];
  int      length_collisions [LENGTHS];
  int      length_third [LENGTHS];
  int      length_later [LENGTHS];
  realtime length_worst [LENGTHS];

  function automatic void report_error(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR: %s", text);
    end
  endfunction

  // the trial under way
  int      trial = -1;
  realtime trial_phase;
  realtime trial_offset;
  realtime trial_length;
  realtime trial_h1;
  realtime trial_pulse = 1.0e12;
  realtime trial_hold = 1.0e12;
  realtime trial_worst;
  realtime trial_third;
  realtime trial_third_load;
  realtime trial_later;
  int      trial_takes;
  logic [56:0] last_taken;

  function automatic string trial_text();
    return $sformatf("trial %0d: clk phase %0.3f ns at H1, rst_n low %0.3f ns after H1 for %0.3f ns",
                     trial, trial_phase, trial_offset, trial_length);
  endfunction

  function automatic logic whole(logic [56:0] value);
    return value[55:0] == snapshot(1'b0, value[55:40]);
  endfunction

  // every change and load of the snapshot, and every take of it by the register side
  realtime held_changes [$];
  realtime held_loads [$];
  realtime take_time;
  logic    take_seen = 1'b0;

  always @(u_reg_file.stat_held) begin
    held_changes.push_back($realtime);
  end

  always @(posedge clk) begin
    if (u_reg_file.stat_capture) begin
      held_loads.push_back($realtime);
    end
  end

  // time from the last entry at or before a take, dropping the older ones
  function automatic realtime since(ref realtime times [$], input realtime at);
    while (times.size() > 1 && times[1] <= at) begin
      void'(times.pop_front());
    end
    return (times.size() > 0 && times[0] <= at) ? at - times[0] : 1.0e9;
  endfunction

  always @(posedge hk_clk) begin
    if (u_reg_file.stat_take) begin
      take_time = $realtime;
      take_seen = 1'b1;
    end
  end

  // Changes are matched to the take by their times half a cycle later, so a
  // change in the take's own time step counts as 0 ns whatever the order.
  always @(negedge hk_clk) begin
    if (take_seen) begin
      take_seen = 1'b0;
      check_take(take_time);
    end
  end

  task automatic check_take(realtime at);
    realtime margin;
    realtime loaded;
    logic [56:0] taken;
    string where;

    margin = since(held_changes, at);
    loaded = since(held_loads, at);
    takes++;

    if (at > trial_hold) begin
      hold_takes++;
      where = $sformatf("take at H1+%0.3f ns, after the long reset that starts at H1+%0.3f ns; %s",
                        at - trial_h1, trial_hold - trial_h1, trial_text());
    end else if (at > trial_pulse) begin
      pulse_takes++;
      trial_takes++;
      if (margin < trial_worst) begin
        trial_worst = margin;
      end
      if (at == trial_h1 + 2.0 * HK_PERIOD) begin
        trial_third      = margin;
        trial_third_load = loaded;
      end else if (margin < trial_later) begin
        trial_later = margin;
      end
      where = $sformatf("take at H1+%0.3f ns; %s", at - trial_h1, trial_text());
    end else begin
      where = "take outside a reset";
    end

    if (margin < worst_margin) begin
      worst_margin = margin;
      worst_where = $sformatf("%s, at %0.3f ns", where, at);
    end
    if (margin < clk_period) begin
      report_error($sformatf("stat_held changed %0.3f ns before the status take at %0.3f ns, less than one clk period (%0.3f ns); %s",
                             margin, at, clk_period, where));
    end

    taken = {u_reg_file.status_core_cfg, u_reg_file.status_tiles_in, u_reg_file.status_tiles_out,
             u_reg_file.status_frame_err, u_reg_file.status_set_latency};
    if (!whole(taken)) begin
      report_error($sformatf("status registers took %015h, which is not one snapshot of the counters; %s", taken, where));
    end
    last_taken = taken;
  endtask

  // register port
  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    int cycles;
    @(negedge hk_clk);
    reg_addr = address;
    reg_we   = 1'b0;
    reg_req  = 1'b1;
    cycles   = 0;
    do begin
      @(negedge hk_clk);
      cycles++;
    end while (!reg_ack && cycles < 16);
    if (!reg_ack) begin
      report_error($sformatf("no acknowledge for a read of address %0d", address));
    end
    data    = reg_rdata;
    reg_req = 1'b0;
    do begin
      @(negedge hk_clk);
    end while (reg_ack);
  endtask

  task automatic check_port();
    logic [31:0] word;
    logic [56:0] read;

    read_register(ADDR_STATUS, word);
    read[56] = word[1];
    read_register(ADDR_TILES_IN, word);
    read[55:40] = word[15:0];
    read_register(ADDR_TILES_OUT, word);
    read[39:24] = word[15:0];
    read_register(ADDR_FRAME_ERR, word);
    read[23:8] = word[15:0];
    read_register(ADDR_SET_LATENCY, word);
    read[7:0] = word[7:0];
    port_checks++;

    if (read !== last_taken) begin
      report_error($sformatf("the port reads %015h while the core is held in reset, the last take loaded %015h; %s",
                             read, last_taken, trial_text()));
    end else if (!whole(read)) begin
      report_error($sformatf("the port reads %015h, which is not one snapshot of the counters; %s", read, trial_text()));
    end
  endtask

  task automatic wait_takes(int number);
    int start;
    start = takes;
    while (takes < start + number) begin
      @(negedge hk_clk);
    end
  endtask

  // One trial: the core leaves reset, its counters reach the old values and
  // a snapshot of them is taken. At the next capture, rst_n pulses after H1,
  // the edge at which the first stage of u_stat_ack_sync takes stat_ack, and
  // the register side takes the snapshot at H3, two cycles later. Captures
  // whose H1 has another clk phase are let pass.
  task automatic run_trial(int index, realtime phase, realtime offset, realtime length);
    realtime h1;
    int rounds;

    clk_grid = wrap(HK_PERIOD / 2.0 + phase, clk_period);
    repeat (2) @(negedge hk_clk);
    #7.0 rst_n = 1'b1;
    wait (cfg_valid);
    @(negedge clk) count_load = 1'b1;
    @(negedge clk) count_load = 1'b0;
    wait_takes(2);
    trial_pulse = 1.0e12;
    trial_hold  = 1.0e12;

    rounds = 0;
    forever begin
      @(posedge u_reg_file.stat_ack);
      @(posedge hk_clk);
      h1 = $realtime;
      if (next_rise(h1) - h1 == phase) begin
        break;
      end
      rounds++;
      if (rounds == 12) begin
        report_error($sformatf("no capture meets clk phase %0.3f ns at H1 in %0d rounds", phase, rounds));
        break;
      end
    end

    trial            = index;
    trial_phase      = phase;
    trial_offset     = offset;
    trial_length     = length;
    trial_h1         = h1;
    trial_worst      = 1.0e9;
    trial_third      = 1.0e9;
    trial_third_load = 1.0e9;
    trial_later      = 1.0e9;
    trial_takes      = 0;

    #(offset);
    if (u_reg_file.u_stat_ack_sync.stage[0] !== 1'b1 || u_reg_file.stat_ack !== 1'b1 ||
        u_reg_file.stat_held !== snapshot(1'b1, OLD_COUNT)) begin
      report_error($sformatf("the acknowledge of the old snapshot is not on its way at the reset; %s", trial_text()));
    end
    trial_pulse = $realtime;
    rst_n       = 1'b0;
    count_run   = 1'b1;
    #(length) rst_n = 1'b1;

    #(h1 + AFTER_PULSE * HK_PERIOD + 10.0 - $realtime);
    trial_hold = $realtime;
    rst_n      = 1'b0;
    count_run  = 1'b0;
    repeat (HOLD_SETTLE) @(negedge hk_clk);
    if (trial_takes == 0) begin
      report_error($sformatf("no status take after the reset; %s", trial_text()));
    end
    check_port();
  endtask

  task automatic finish_run();
    int collisions;
    int length_count;
    int longest;

    collisions = 0;
    length_count = 0;
    longest = -1;
    for (int l = 0; l < LENGTHS; l++) begin
      collisions += length_collisions[l];
      if (length_collisions[l] > 0) begin
        longest = l;
      end
      length_count += length_trials[l];
      $display("PULSE %0.3f ns: %0d of %0d trials collide (%0d at H3, %0d later), least %0.3f ns", pulse_lengths[l],
               length_collisions[l], length_trials[l], length_third[l], length_later[l], length_worst[l]);
    end

    $display("COVERAGE clk %0.3f ns: %0d trials, clk phase at H1 %0.3f to %0.3f ns in steps of %0.3f ns, rst_n falling %0.3f to %0.3f ns after H1, pulses %0.3f to %0.3f ns in %0d lengths; %0d takes, %0d after a pulse, %0d after a long reset, %0d port reads",
             clk_period, trial + 1, PHASE_STEP / 2.0, clk_period - PHASE_STEP / 2.0, PHASE_STEP, OFFSET_STEP, OFFSET_STEP * OFFSETS,
             pulse_lengths[0], pulse_lengths[LENGTHS - 1], LENGTHS, takes, pulse_takes, hold_takes, port_checks);
    $display("WORST stat_held changed %0.3f ns before a take (limit %0.3f ns): %s", worst_margin, clk_period, worst_where);
    $display("THIRD takes at H3 in the sweep: stat_held last changed at least %0.3f ns before, last loaded %0.3f to %0.3f ns before",
             third_changed, third_loaded_least, third_loaded_most);
    if (longest >= 0) begin
      $display("COLLISIONS %0d of %0d swept trials, the longest colliding pulse %0.3f ns", collisions, length_count,
               pulse_lengths[longest]);
    end else begin
      $display("COLLISIONS none of %0d swept trials", length_count);
    end

    if (takes == 0 || pulse_takes == 0 || port_checks == 0) begin
      report_error("no take or port read was checked");
    end
    if (errors == 0) begin
      $display("reg_file_tb: PASS");
      $finish;
    end else begin
      $display("reg_file_tb: FAIL with %0d errors", errors);
      $fatal(1, "reg_file_tb: %0d errors", errors);
    end
  endtask

  // a trial takes a few microseconds
  initial begin
    int seen;
    seen = -2;
    forever begin
      #50_000.0;
      if (trial == seen) begin
        report_error($sformatf("no progress after trial %0d", trial));
        finish_run();
      end
      seen = trial;
    end
  end

  initial begin
    int period_ps;
    realtime directed_phase;
    realtime directed_offset;
    realtime directed_length;
    int index;

    if (!$value$plusargs("clk_period_ps=%d", period_ps)) begin
      period_ps = 10000;
    end
    clk_period = period_ps / 1000.0;
    for (int l = 0; l < LENGTHS; l++) begin
      length_worst[l] = 1.0e9;
    end
    fork
      run_clk();
    join_none

    #110.0 hk_rst_n = 1'b1;

    // the case as first seen: reloaded 1 ns before H3 at 100 MHz, 0.75 ns at 80 MHz
    if (period_ps == 12500) begin
      directed_phase  = 4.25;
      directed_offset = 15.0;
      directed_length = 6.0;
    end else begin
      directed_phase  = 9.0;
      directed_offset = 30.0;
      directed_length = 3.0;
    end
    run_trial(0, directed_phase, directed_offset, directed_length);
    $display("DIRECTED %s: stat_held last changed %0.3f ns and last loaded %0.3f ns before the take at H3, changed at least %0.3f ns before the %0d later takes",
             trial_text(), trial_third, trial_third_load, trial_later, trial_takes - 1);

    index = 1;
    for (int p = 0; p * PHASE_STEP < clk_period; p++) begin
      for (int o = 1; o <= OFFSETS; o++) begin
        for (int l = 0; l < LENGTHS; l++) begin
          run_trial(index, (p + 0.5) * PHASE_STEP, o * OFFSET_STEP, pulse_lengths[l]);
          length_trials[l]++;
          if (trial_worst < clk_period) begin
            length_collisions[l]++;
          end
          if (trial_third < clk_period) begin
            length_third[l]++;
          end
          if (trial_third < third_changed) begin
            third_changed = trial_third;
          end
          if (trial_third_load < third_loaded_least) begin
            third_loaded_least = trial_third_load;
          end
          if (trial_third_load > third_loaded_most) begin
            third_loaded_most = trial_third_load;
          end
          if (trial_later < clk_period) begin
            length_later[l]++;
          end
          if (trial_worst < length_worst[l]) begin
            length_worst[l] = trial_worst;
          end
          index++;
        end
      end
    end

    finish_run();
  end

endmodule
