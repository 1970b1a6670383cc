`timescale 1ns / 1ps

module reg_file_tb;

  localparam realtime HK_PERIOD = 40.0;
  localparam int      SHOWN_ERRORS = 20;

  localparam logic [15:0] OLD_COUNT = 16'h1234;

  localparam logic [5:0] ADDR_CTRL        = 6'd1;
  localparam logic [5:0] ADDR_BUDGET      = 6'd2;
  localparam logic [5:0] ADDR_PLANES      = 6'd3;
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

  // Configuration sweep: clk phase at H1, rst_n fall from 37.5 ns before H1
  // (request open, no copy yet) to 37.5 ns after it, the pulse lengths above,
  // and a later write whose reg_ack rises at H3 to H6, or none.
  localparam int CONFIG_OFFSETS = 15;
  localparam int LATE_SLOTS     = 5;
  localparam int CONFIG_AFTER   = 32;

  localparam logic [10:0] RESET_CONFIG = {1'b0, 6'd63, 4'd0};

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

  // Both resets start high and fall just after time 0 through the test-mode
  // bypass of their synchronizers, so that a two-state simulator also resets
  // the registers on gated clocks, whose reset values the checks rely on.
  logic hk_rst_n = 1'b1;
  logic rst_n = 1'b1;
  logic power_up = 1'b1;
  logic hk_core_rst_n;
  logic core_rst_n;

  reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (power_up),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_hk_rst (
    .clk       (hk_clk),
    .rst_in_n  (hk_rst_n),
    .test_mode (power_up),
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

  int      config_errors;
  int      copies;
  int      sweep_copies;
  int      closes;
  int      closes_unanswered;
  int      closes_early;
  int      closes_early_copied;
  int      config_ends;
  int      pulses_open;
  int      pulses_copied;
  int      pulses_acknowledged;
  realtime copy_margin = 1.0e9;
  realtime copy_loaded = 1.0e9;
  string   copy_where = "no copy";
  string   early_where = "";
  realtime latency_slack = 1.0e9;
  string   latency_where = "no trial";
  int      config_length_trials [LENGTHS];
  int      config_length_early [LENGTHS];
  realtime config_length_margin [LENGTHS];

  function automatic void report_error(string text);
    errors++;
    if (errors <= SHOWN_ERRORS) begin
      $display("ERROR: %s", text);
    end
  endfunction

  function automatic void report_config_error(string text);
    config_errors++;
    if (config_errors <= SHOWN_ERRORS) begin
      $display("ERROR: configuration: %s", text);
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
  int      progress;

  function automatic string trial_text();
    return $sformatf("trial %0d: clk phase %0.3f ns at H1, rst_n low %0.3f ns after H1 for %0.3f ns",
                     trial, trial_phase, trial_offset, trial_length);
  endfunction

  // the configuration trial under way
  logic    config_sweep = 1'b0;
  logic    config_pulsed = 1'b0;
  int      config_trial = -1;
  realtime config_phase;
  realtime config_offset;
  realtime config_length;
  int      config_slot;
  int      config_early;
  realtime config_margin;

  // strings are chosen with if, since a conditional of two literals pads the shorter one
  function automatic string config_text();
    string pulse;
    string late;
    if (config_offset < 0.0) begin
      pulse = $sformatf("%0.3f ns before H1", -config_offset);
    end else begin
      pulse = $sformatf("%0.3f ns after H1", config_offset);
    end
    if (config_slot == 0) begin
      late = "no later write";
    end else begin
      late = $sformatf("later write at H%0d", config_slot + 2);
    end
    return $sformatf("configuration trial %0d: clk phase %0.3f ns at H1, rst_n low %s for %0.3f ns, %s",
                     config_trial, config_phase, pulse, config_length, late);
  endfunction

  function automatic string answer_text(logic copy);
    if (copy) begin
      return "with a copy";
    end
    return "without a copy";
  endfunction

  function automatic string context_text();
    return config_sweep ? config_text() : trial_text();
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

    if (config_sweep) begin
      where = $sformatf("take in the configuration sweep; %s", config_text());
    end else if (at > trial_hold) begin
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

  // configuration registers as written through the port, oldest first, and the core's copy
  logic [10:0] written [$];
  realtime     last_write;
  logic [10:0] core_config;
  realtime     core_reset_fall = 0.0;

  assign core_config = {cfg_enable, cfg_budget, cfg_min_plane};

  function automatic logic [10:0] after_write(logic [10:0] value, logic [5:0] address, logic [5:0] data);
    case (address)
      ADDR_CTRL:   value[10]  = data[0];
      ADDR_BUDGET: value[9:4] = data;
      ADDR_PLANES: value[3:0] = data[3:0];
      default:     ;
    endcase
    return value;
  endfunction

  always @(posedge reg_ack) begin
    if (reg_we && (reg_addr == ADDR_CTRL || reg_addr == ADDR_BUDGET || reg_addr == ADDR_PLANES)) begin
      written.push_back(after_write(written[written.size() - 1], reg_addr, reg_wdata[5:0]));
      last_write = $realtime;
    end
  end

  // every load and change of the shadow, every answer of the core and the
  // acknowledge's way through u_cfg_ack_sync, by the answer that raised it
  realtime shadow_changes [$];
  realtime shadow_loads [$];
  realtime request_rise = 0.0;
  realtime core_leave = 0.0;
  logic    core_leaving = 1'b0;
  int      answers;
  int      ack_owner = -1;
  int      ack_stage [2] = '{-1, -1};
  realtime answer_time [8];
  logic    answer_copy [8];
  realtime answer_leave [8];
  realtime copy_time;
  logic    copy_seen = 1'b0;
  logic [10:0] shadow_expected;
  logic [10:0] copy_expected;
  realtime edge_time;
  logic    request_before = 1'b0;
  int      close_owner;

  always @(u_reg_file.shadow) begin
    shadow_changes.push_back($realtime);
  end

  always @(negedge core_rst_n) begin
    core_leaving = 1'b1;
  end

  // the core leaves reset at the first clk edge that its synchronizers take
  always @(posedge clk) begin
    if (core_leaving && core_rst_n) begin
      core_leaving = 1'b0;
      core_leave   = $realtime;
    end
    if (u_reg_file.cfg_answer) begin
      answers++;
      answer_time[answers % 8]  = $realtime;
      answer_copy[answers % 8]  = u_reg_file.cfg_copy;
      answer_leave[answers % 8] = core_leave;
      ack_owner = answers;
    end
    if (u_reg_file.cfg_copy) begin
      copy_time     = $realtime;
      copy_seen     = 1'b1;
      copy_expected = shadow_expected;
    end
  end

  always @(posedge hk_clk) begin
    edge_time      = $realtime;
    request_before = u_reg_file.cfg_req === 1'b1 && hk_core_rst_n;
    close_owner    = ack_stage[1];
    if (!hk_core_rst_n) begin
      ack_stage = '{-1, -1};
    end else begin
      if (u_reg_file.shadow_load) begin
        shadow_loads.push_back($realtime);
        request_rise    = $realtime;
        shadow_expected = written[written.size() - 1];
      end
      ack_stage[1] = ack_stage[0];
      ack_stage[0] = u_reg_file.cfg_ack === 1'b1 ? ack_owner : -1;
    end
  end

  // a fall of cfg_req is checked half a cycle later, on the acknowledge that stood in the second stage
  always @(negedge hk_clk) begin
    if (request_before && !u_reg_file.cfg_req && hk_core_rst_n) begin
      check_close(edge_time, close_owner);
    end
    if ((ack_stage[0] >= 0) !== u_reg_file.u_cfg_ack_sync.stage[0] ||
        (ack_stage[1] >= 0) !== u_reg_file.u_cfg_ack_sync.stage[1]) begin
      report_config_error($sformatf("the bench lost the acknowledge's way through u_cfg_ack_sync at %0.3f ns; %s",
                                    $realtime, context_text()));
    end
  end

  always @(negedge clk) begin
    if (copy_seen) begin
      copy_seen = 1'b0;
      check_copy(copy_time);
    end
  end

  // The register side may close a transfer only on the answer to that
  // request: a copy, or an answer without a copy when the request was open as
  // the core left reset. An answer from before the request rose is stale.
  task automatic check_close(realtime at, int owner);
    int slot;
    string where;

    closes++;
    slot = owner % 8;
    where = $sformatf("the request raised at %0.3f ns falls at %0.3f ns", request_rise, at);
    if (owner < 0 || owner + 8 <= answers) begin
      report_config_error($sformatf("%s on no answer of the core that the bench saw; %s", where, context_text()));
    end else if (answer_time[slot] < request_rise) begin
      closes_early++;
      config_early++;
      if (answer_copy[answers % 8] && answer_time[answers % 8] > request_rise) begin
        closes_early_copied++;
      end
      if (early_where == "") begin
        early_where = $sformatf("%s on the answer %s at %0.3f ns; %s", where,
                                answer_text(answer_copy[slot]), answer_time[slot], context_text());
      end
      report_config_error($sformatf("%s on the core's answer %s at %0.3f ns, %0.3f ns before the request rose; %s",
                                    where, answer_text(answer_copy[slot]), answer_time[slot],
                                    request_rise - answer_time[slot], context_text()));
    end else if (!answer_copy[slot]) begin
      closes_unanswered++;
      if (request_rise >= answer_leave[slot]) begin
        report_config_error($sformatf("%s on an answer without a copy at %0.3f ns, although the request rose after the core left reset at %0.3f ns; %s",
                                      where, answer_time[slot], answer_leave[slot], context_text()));
      end
    end
  endtask

  task automatic check_copy(realtime at);
    realtime margin;
    realtime loaded;
    string where;

    margin = since(shadow_changes, at);
    loaded = since(shadow_loads, at);
    copies++;
    where = $sformatf("copy at %0.3f ns; %s", at, context_text());
    if (config_pulsed) begin
      sweep_copies++;
      if (margin < config_margin) begin
        config_margin = margin;
      end
    end
    if (margin < copy_margin) begin
      copy_margin = margin;
      copy_where  = where;
    end
    if (loaded < copy_loaded) begin
      copy_loaded = loaded;
    end
    if (margin < clk_period) begin
      report_config_error($sformatf("the shadow changed %0.3f ns before the core's copy, less than one clk period (%0.3f ns); %s",
                                    margin, clk_period, where));
    end
    if (core_config !== copy_expected && core_reset_fall < at) begin
      report_config_error($sformatf("the core took %03h, the shadow was loaded with %03h; %s", core_config, copy_expected, where));
    end
  endtask

  // The core must hold the reset values or a configuration that the
  // registers held, never an older one than it held before, nor one older
  // than the registers held at its last reset.
  logic [10:0] core_seen = RESET_CONFIG;
  logic        core_reset_seen = 1'b0;
  int          config_floor = 0;
  realtime     core_changed = 0.0;

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
    core_reset_fall = $realtime;
    config_floor    = written.size() - 1;
  end

  always @(negedge clk) begin
    int index;
    if (core_config !== core_seen) begin
      if (core_reset_seen && core_config === RESET_CONFIG) begin
        core_changed = core_reset_fall;
      end else begin
        core_changed = $realtime - clk_period / 2.0;
        index = config_floor;
        while (index < written.size() && written[index] !== core_config) begin
          index++;
        end
        if (index == written.size()) begin
          report_config_error($sformatf("the core holds %03h at %0.3f ns, which the registers have not held since %03h; %s",
                                        core_config, $realtime, written[config_floor], context_text()));
        end else begin
          config_floor = index;
        end
      end
      core_seen = core_config;
    end
    core_reset_seen = 1'b0;
  end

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

  // called at a falling edge of hk_clk, so reg_ack and the register rise 1.5 cycles later
  task automatic write_register(input logic [5:0] address, input logic [5:0] value);
    int cycles;
    reg_addr  = address;
    reg_we    = 1'b1;
    reg_wdata = {26'd0, value};
    reg_req   = 1'b1;
    cycles    = 0;
    do begin
      @(negedge hk_clk);
      cycles++;
    end while (!reg_ack && cycles < 16);
    if (!reg_ack) begin
      report_config_error($sformatf("no acknowledge for a write of address %0d; %s", address, context_text()));
    end
    reg_req = 1'b0;
    do begin
      @(negedge hk_clk);
    end while (reg_ack);
    reg_we = 1'b0;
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

  // One configuration trial: the core leaves reset and takes its fresh copy,
  // then a write of BUDGET opens a transfer whose copy the first stage of
  // u_cfg_ack_sync takes at H1, and rst_n pulses around H1. A later write
  // of PLANES or CTRL may land while the handshake recovers. At the end the
  // core must hold the registers' last value, within the bound from the last
  // write and from the release, and CFG_PENDING must read 0.
  task automatic run_config_trial(int index, realtime phase, realtime offset, realtime length, int slot);
    realtime h1;
    realtime released;
    realtime deadline;
    logic [31:0] word;
    logic [10:0] current;
    int rounds;

    clk_grid = wrap(HK_PERIOD / 2.0 + phase, clk_period);
    repeat (2) @(negedge hk_clk);
    #7.0 rst_n = 1'b1;
    wait (cfg_valid);
    repeat (8) @(negedge hk_clk);

    config_trial  = index;
    config_phase  = phase;
    config_offset = offset;
    config_length = length;
    config_slot   = slot;
    config_early  = 0;
    config_margin = 1.0e9;
    if (u_reg_file.cfg_req || u_reg_file.cfg_ack_sync || u_reg_file.cfg_ack) begin
      report_config_error($sformatf("a transfer is still open before the write; %s", config_text()));
    end

    // the write starts at this falling edge, the shadow loads 2.5 cycles later and H1 follows
    rounds = 0;
    forever begin
      h1 = $realtime + 3.5 * HK_PERIOD;
      if (next_rise(h1) - h1 == phase) begin
        break;
      end
      rounds++;
      if (rounds == 8) begin
        report_config_error($sformatf("no hk_clk edge meets clk phase %0.3f ns in %0d cycles; %s", phase, rounds, config_text()));
        break;
      end
      @(negedge hk_clk);
    end

    current = written[written.size() - 1];
    fork
      begin
        write_register(ADDR_BUDGET, current[9:4] + 6'd1 + 6'(index % 62));
        if (slot > 0) begin
          #((slot - 1) * HK_PERIOD);
          current = written[written.size() - 1];
          if (index % 2 == 0) begin
            write_register(ADDR_PLANES, {2'b00, current[3:0] + 4'd1 + 4'(index % 14)});
          end else begin
            write_register(ADDR_CTRL, {5'd0, ~current[10]});
          end
        end
      end
      begin
        #(h1 + offset - $realtime);
        if (!u_reg_file.cfg_req || request_rise != h1 - HK_PERIOD) begin
          report_config_error($sformatf("the write's transfer is not open at the reset; %s", config_text()));
        end else if (offset > 0.0) begin
          if (u_reg_file.u_cfg_ack_sync.stage[0] !== 1'b1 || u_reg_file.cfg_ack !== 1'b1) begin
            report_config_error($sformatf("the acknowledge of the copy is not on its way at the reset; %s", config_text()));
          end
          pulses_acknowledged++;
        end else if (u_reg_file.u_cfg_ack_sync.stage[0] !== 1'b0) begin
          report_config_error($sformatf("the first stage of u_cfg_ack_sync is already high before H1; %s", config_text()));
        end else if (u_reg_file.cfg_ack) begin
          pulses_copied++;
        end else begin
          pulses_open++;
        end
        config_pulsed = 1'b1;
        rst_n = 1'b0;
        #(length) rst_n = 1'b1;
        released = $realtime;
      end
    join

    #(h1 + CONFIG_AFTER * HK_PERIOD + 10.0 - $realtime);
    config_ends++;
    deadline = last_write + 20.0 * HK_PERIOD + 10.0 * clk_period;
    if (released + 20.0 * HK_PERIOD > deadline) begin
      deadline = released + 20.0 * HK_PERIOD;
    end
    if (core_config !== written[written.size() - 1]) begin
      report_config_error($sformatf("the core holds %03h, the registers %03h; %s", core_config,
                                    written[written.size() - 1], config_text()));
    end else begin
      if (core_changed > deadline) begin
        report_config_error($sformatf("the last value reached the core at %0.3f ns, %0.3f ns after the bound from the last write at %0.3f ns and the release at %0.3f ns; %s",
                                      core_changed, core_changed - deadline, last_write, released, config_text()));
      end
      if (deadline - core_changed < latency_slack) begin
        latency_slack = deadline - core_changed;
        latency_where = config_text();
      end
    end
    read_register(ADDR_STATUS, word);
    if (word[0] !== 1'b0) begin
      report_config_error($sformatf("CFG_PENDING reads 1 long after the last write; %s", config_text()));
    end

    rst_n = 1'b0;
    config_pulsed = 1'b0;
    repeat (HOLD_SETTLE) @(negedge hk_clk);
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

    // configuration side
    collisions = 0;
    length_count = 0;
    for (int l = 0; l < LENGTHS; l++) begin
      collisions += config_length_early[l];
      length_count += config_length_trials[l];
      $display("CONFIG PULSE %0.3f ns: %0d of %0d trials close a transfer on an earlier answer, copies after the pulse at least %0.3f ns after the shadow changed",
               pulse_lengths[l], config_length_early[l], config_length_trials[l], config_length_margin[l]);
    end
    $display("CONFIG COVERAGE clk %0.3f ns: %0d trials, clk phase at H1 %0.3f to %0.3f ns in steps of %0.3f ns, rst_n falling %0.3f ns before to %0.3f ns after H1, pulses %0.3f to %0.3f ns in %0d lengths, %0d later write slots; at the pulse %0d requests open without a copy, %0d copied, %0d acknowledged into u_cfg_ack_sync",
             clk_period, config_trial + 1, PHASE_STEP / 2.0, clk_period - PHASE_STEP / 2.0, PHASE_STEP,
             OFFSET_STEP * CONFIG_OFFSETS, OFFSET_STEP * CONFIG_OFFSETS, pulse_lengths[0], pulse_lengths[LENGTHS - 1], LENGTHS,
             LATE_SLOTS, pulses_open, pulses_copied, pulses_acknowledged);
    $display("CONFIG COUNTS %0d copies (%0d after a swept pulse), %0d transfers closed (%0d on an answer without a copy, %0d on an earlier answer), %0d writes, %0d trial ends",
             copies, sweep_copies, closes, closes_unanswered, closes_early, written.size() - 1, config_ends);
    $display("CONFIG STILL the shadow changed at least %0.3f ns and was loaded at least %0.3f ns before a copy (limit %0.3f ns): %s",
             copy_margin, copy_loaded, clk_period, copy_where);
    $display("CONFIG REACH the last value reached the core at least %0.3f ns within its bound: %s", latency_slack, latency_where);
    if (closes_early > 0) begin
      $display("CONFIG CLOSE %0d transfers closed on an earlier answer, %0d of them after the core had copied their shadow; %0d of %0d swept trials collide; first: %s",
               closes_early, closes_early_copied, collisions, length_count, early_where);
    end else begin
      $display("CONFIG CLOSE every transfer closed on its own answer");
    end

    if (takes == 0 || pulse_takes == 0 || port_checks == 0) begin
      report_error("no take or port read was checked");
    end
    if (copies == 0 || sweep_copies == 0 || closes == 0 || config_ends == 0) begin
      report_config_error("no copy, close or trial end was checked");
    end
    $display("reg_file_tb status: %s", errors == 0 ? "PASS" : $sformatf("FAIL with %0d errors", errors));
    $display("reg_file_tb configuration: %s", config_errors == 0 ? "PASS" : $sformatf("FAIL with %0d errors", config_errors));
    if (errors + config_errors == 0) begin
      $display("reg_file_tb: PASS");
      $finish;
    end else begin
      $display("reg_file_tb: FAIL with %0d errors", errors + config_errors);
      $fatal(1, "reg_file_tb: %0d errors", errors + config_errors);
    end
  endtask

  // a trial takes a few microseconds
  initial begin
    int seen;
    seen = -1;
    forever begin
      #50_000.0;
      if (progress == seen) begin
        if (config_sweep) begin
          report_config_error($sformatf("no progress in %s", config_text()));
        end else begin
          report_error($sformatf("no progress after trial %0d", trial));
        end
        finish_run();
      end
      seen = progress;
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
      config_length_margin[l] = 1.0e9;
    end
    written.push_back(RESET_CONFIG);
    fork
      run_clk();
    join_none

    #0.5 {hk_rst_n, rst_n} = 2'b00;
    #0.5 power_up = 1'b0;
    #109.0 hk_rst_n = 1'b1;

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
          progress++;
        end
      end
    end

    // the status case's pulse against a configuration transfer
    config_sweep = 1'b1;
    run_config_trial(0, directed_phase, directed_offset, directed_length, 0);
    progress++;
    $display("CONFIG DIRECTED %s: %0d transfers closed on an earlier answer, copies after the pulse at least %0.3f ns after the shadow changed",
             config_text(), config_early, config_margin);

    index = 1;
    for (int p = 0; p * PHASE_STEP < clk_period; p++) begin
      for (int o = -CONFIG_OFFSETS; o <= CONFIG_OFFSETS; o++) begin
        if (o == 0) begin
          continue;
        end
        for (int l = 0; l < LENGTHS; l++) begin
          run_config_trial(index, (p + 0.5) * PHASE_STEP, o * OFFSET_STEP, pulse_lengths[l], index % LATE_SLOTS);
          config_length_trials[l]++;
          if (config_early > 0) begin
            config_length_early[l]++;
          end
          if (config_margin < config_length_margin[l]) begin
            config_length_margin[l] = config_margin;
          end
          index++;
          progress++;
        end
      end
    end

    finish_run();
  end

endmodule
