module tb_clock_gating;

  import gating_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 2;
  localparam int TILE_BEATS = 1024;
  localparam int BUDGET = 40;
  localparam int MIN_PLANE = 2;

  localparam real HK_PERIOD_NS = 40.0;
  localparam real HK_PHASE_NS = 3.1;

  // windows and bounds, in cycles of their own clock
  localparam int SETTLE_CYCLES = 500;
  localparam int IDLE_CYCLES = 2000;
  localparam int DISABLED_CYCLES = 1000;
  localparam int WATCHDOG_CYCLES = 100000;
  localparam int ACK_WAIT_CYCLES = 12;
  localparam int STATUS_POLLS = 40;

  localparam logic [5:0] REG_CTRL = 6'd1;
  localparam logic [5:0] REG_BUDGET = 6'd2;
  localparam logic [5:0] REG_PLANES = 6'd3;
  localparam logic [5:0] REG_STATUS = 6'd4;

  // gated clocks that must stop, then the pixel receiver's
  localparam int STOPPED = 11;
  localparam int RECEIVER = STOPPED;
  localparam int CLOCKS = STOPPED + 1;

  // ports
  logic        clk;
  logic        rst_n;
  logic        hk_clk;
  logic        hk_rst_n;
  logic [8:0]  scan_out;
  logic [15:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tready;
  logic        pix_tlast;
  logic        pix_tuser;
  logic [31:0] code_tdata;
  logic        code_tvalid;
  logic        code_tready;
  logic        code_tlast;
  logic        reg_req;
  logic        reg_we;
  logic [5:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  sepiolite_enc dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hk_clk      (hk_clk),
    .hk_rst_n    (hk_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out),
    .pix_tdata   (pix_tdata),
    .pix_tvalid  (pix_tvalid),
    .pix_tready  (pix_tready),
    .pix_tlast   (pix_tlast),
    .pix_tuser   (pix_tuser),
    .code_tdata  (code_tdata),
    .code_tvalid (code_tvalid),
    .code_tready (code_tready),
    .code_tlast  (code_tlast),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata)
  );

  // run state
  real         period_ns;
  logic [15:0] pixels [TILES * TILE_BEATS];
  bit          pixel_taken;
  int          records;
  int          words;
  int          late_words;
  int          record_words [TILES];
  logic [31:0] record_header [TILES];
  int          idle_clk_edges;
  int          disabled_clk_edges;
  int          faults;
  string       fault_list;

  function automatic string tile_file(int tile);
    return (tile == 0) ? "tests/cases/noise.pix" : "tests/cases/smooth1.pix";
  endfunction

  function automatic string unit_name(int index);
    case (index)
      0: return "transform controller";
      1: return "row unit";
      2: return "column lane 0";
      3: return "column lane 1";
      4: return "column lane 2";
      5: return "column lane 3";
      6: return "pyramid builder";
      7: return "set engine";
      8: return "coder";
      9: return "packer";
      10: return "output FIFO";
      default: return "pixel receiver";
    endcase
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  function automatic void fault(string reason);
    faults++;
    $display("fault: %s", reason);
    fault_list = (faults == 1) ? reason : {fault_list, ", ", reason};
  endfunction

  task automatic stop(string reason);
    $display("BENCH FAIL: %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // every gate cell carries a probe, which works on the flattened design too
  bind sky130_fd_sc_hd__sdlclkp_2 gate_probe u_probe (.gclk(GCLK));

  function automatic string unit_path(int index);
    case (index)
      0: return "u_xform_ctrl.u_gate";
      1: return "u_xform_ctrl.u_row.u_gate";
      2: return "u_xform_ctrl.g_lane[0].u_col.u_gate";
      3: return "u_xform_ctrl.g_lane[1].u_col.u_gate";
      4: return "u_xform_ctrl.g_lane[2].u_col.u_gate";
      5: return "u_xform_ctrl.g_lane[3].u_col.u_gate";
      6: return "u_xform_ctrl.u_pyr.u_gate";
      7: return "u_set_engine.u_clock_gate";
      8: return "u_arith_coder.u_clock_gate";
      9: return "u_code_pack.u_clock_gate";
      10: return "u_out_fifo.u_clock_gate";
      default: return "u_pix_rx.u_gate";
    endcase
  endfunction

  int traffic_count [CLOCKS];
  int idle_count [CLOCKS];
  int disabled_count [CLOCKS];

  always @(posedge clk) begin
    if (phase == IDLE) begin
      idle_clk_edges++;
    end
    if (phase == DISABLED) begin
      disabled_clk_edges++;
    end
  end

  // clocks
  task automatic run_clk();
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_hk_clk();
    #(HK_PHASE_NS);
    forever begin
      hk_clk = 1'b1;
      #(HK_PERIOD_NS / 2.0);
      hk_clk = 1'b0;
      #(HK_PERIOD_NS / 2.0);
    end
  endtask

  task automatic run_watchdog();
    #(WATCHDOG_CYCLES * period_ns);
    stop($sformatf("watchdog after %0d clk cycles, in phase %s with %0d records", WATCHDOG_CYCLES,
                   phase.name(), records));
  endtask

  // register port
  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int cycles;
    @(negedge hk_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    cycles = 0;
    do begin
      @(negedge hk_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_WAIT_CYCLES);
    if (reg_ack !== 1'b1) begin
      stop($sformatf("no acknowledge for register %0d", address));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    cycles = 0;
    do begin
      @(negedge hk_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < ACK_WAIT_CYCLES);
    if (reg_ack !== 1'b0) begin
      stop($sformatf("acknowledge of register %0d stays high", address));
    end
  endtask

  task automatic reg_write(logic [5:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  // STATUS is read until CFG_PENDING is 0 and CORE_CFG is 1
  task automatic wait_configuration();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_access(1'b0, REG_STATUS, 32'd0, status);
      polls++;
    end while (status[1:0] != 2'b10 && polls < STATUS_POLLS);
    if (status[1:0] != 2'b10) begin
      stop($sformatf("configuration not taken, STATUS reads %08h after %0d reads", status, polls));
    end
    $display("configuration taken after %0d STATUS reads", polls);
  endtask

  task automatic configure();
    reg_write(REG_BUDGET, 32'(BUDGET));
    reg_write(REG_PLANES, 32'(MIN_PLANE));
    reg_write(REG_CTRL, 32'd1);
    wait_configuration();
  endtask

  // pixel source
  task automatic load_pixels();
    logic [15:0] file_pixels [TILE_BEATS];
    for (int tile = 0; tile < TILES; tile++) begin

      // a marker wider than a pixel shows a missing file or line
      for (int i = 0; i < TILE_BEATS; i++) begin
        file_pixels[i] = 16'hffff;
      end
      $readmemh(tile_file(tile), file_pixels);
      for (int i = 0; i < TILE_BEATS; i++) begin
        if (file_pixels[i] > 16'h0fff) begin
          stop($sformatf("%s is missing or lacks line %0d", tile_file(tile), i + 1));
        end
        pixels[tile * TILE_BEATS + i] = file_pixels[i];
      end
    end
  endtask

  always @(posedge clk) begin
    pixel_taken <= pix_tvalid && pix_tready === 1'b1;
  end

  // both tiles back to back, driven on the falling edge
  task automatic send_tiles();
    int beat;
    beat = 0;
    while (beat < TILES * TILE_BEATS) begin
      pix_tvalid = 1'b1;
      pix_tdata = pixels[beat];
      pix_tuser = (beat % TILE_BEATS == 0);
      pix_tlast = (beat % TILE_BEATS == TILE_BEATS - 1);
      @(negedge clk);
      if (pixel_taken) begin
        beat++;
      end
    end
    pix_tvalid = 1'b0;
    pix_tuser = 1'b0;
    pix_tlast = 1'b0;
    pix_tdata = 16'd0;
  endtask

  // coded words
  always @(posedge clk) begin
    if (rst_n && code_tvalid === 1'b1 && code_tready) begin
      if (phase != TRAFFIC || records == TILES) begin
        late_words++;
      end else begin
        if (words == 0) begin
          record_header[records] = code_tdata;
        end
        words++;
        if (code_tlast) begin
          record_words[records] = words;
          words = 0;
          records++;
        end
      end
    end
  end

  // results
  task automatic check_records();
    logic [31:0] header;
    for (int tile = 0; tile < TILES; tile++) begin
      header = record_header[tile];
      $display("record %0d: %0d words, header %08h", tile, record_words[tile], header);
      if (record_words[tile] < 2 || record_words[tile] > BUDGET + 1) begin
        fault($sformatf("record %0d has %0d words", tile, record_words[tile]));
      end
      if (header[31:26] != 6'(BUDGET) || header[25:22] != 4'(MIN_PLANE) || header[17:13] != 5'(tile)) begin
        fault($sformatf("record %0d header %08h does not match its tile", tile, header));
      end
    end
    if (late_words != 0) begin
      fault($sformatf("%0d coded words after the second record", late_words));
    end
  endtask

  task automatic check_clocks();
    for (int index = 0; index < CLOCKS; index++) begin
      if (!gating_pkg::idle_edges.exists(unit_path(index))) begin
        stop($sformatf("no probe on the %s clock gate (%s); probes: %0d", unit_name(index), unit_path(index),
                       gating_pkg::idle_edges.num()));
      end
      traffic_count[index] = gating_pkg::traffic_edges[unit_path(index)];
      idle_count[index] = gating_pkg::idle_edges[unit_path(index)];
      disabled_count[index] = gating_pkg::disabled_edges[unit_path(index)];
    end

    $display("%s %8s %8s %8s", pad("gated clock", 22), "traffic", "idle", "disabled");
    for (int index = 0; index < CLOCKS; index++) begin
      $display("%s %8d %8d %8d", pad(unit_name(index), 22), traffic_count[index], idle_count[index],
               disabled_count[index]);
    end
    $display("%s %8s %8d %8d", pad("clk", 22), "", idle_clk_edges, disabled_clk_edges);

    for (int index = 0; index < STOPPED; index++) begin
      if (traffic_count[index] == 0) begin
        fault($sformatf("%s clock never ran during traffic", unit_name(index)));
      end
      if (idle_count[index] != 0) begin
        fault($sformatf("%s clock ran %0d edges in %0d idle cycles", unit_name(index), idle_count[index],
                        idle_clk_edges));
      end
    end

    // the receiver waits for a first beat, so its clock must run every idle cycle
    if (traffic_count[RECEIVER] == 0) begin
      fault("pixel receiver clock never ran during traffic");
    end
    if (idle_count[RECEIVER] != idle_clk_edges) begin
      fault($sformatf("pixel receiver clock ran %0d edges in %0d idle cycles", idle_count[RECEIVER],
                      idle_clk_edges));
    end

    // with CTRL.ENABLE at 0 no beat can come, so every clock stops, the receiver's included
    if (disabled_clk_edges == 0) begin
      fault("no clk cycle with CTRL.ENABLE at 0");
    end
    for (int index = 0; index < CLOCKS; index++) begin
      if (disabled_count[index] != 0) begin
        fault($sformatf("%s clock ran %0d edges in %0d cycles with CTRL.ENABLE at 0", unit_name(index),
                        disabled_count[index], disabled_clk_edges));
      end
    end
  endtask

  // start
  initial begin
    clk = 1'b0;
    hk_clk = 1'b0;
    rst_n = 1'b1;
    hk_rst_n = 1'b1;
    pix_tdata = 16'd0;
    pix_tvalid = 1'b0;
    pix_tlast = 1'b0;
    pix_tuser = 1'b0;
    code_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 6'd0;
    reg_wdata = 32'd0;
    phase = SETUP;
    records = 0;
    words = 0;
    late_words = 0;
    idle_clk_edges = 0;
    disabled_clk_edges = 0;
    faults = 0;
    fault_list = "";
    for (int tile = 0; tile < TILES; tile++) begin
      record_words[tile] = 0;
      record_header[tile] = 32'd0;
    end

    period_ns = 12.5;
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("clk period %0.3f ns, budget %0d, lowest plane %0d", period_ns, BUDGET, MIN_PLANE);
    load_pixels();

    fork
      run_clk();
      run_hk_clk();
      run_watchdog();
    join_none

    // A short pulse before the first clock edge resets a four-state simulation, whose synchronizer
    // outputs fall from X. A two-state simulator sees no edge there, so the resets fall again from 1
    // once the clocks have lifted the block's reset synchronizers.
    #(1.0);
    rst_n = 1'b0;
    hk_rst_n = 1'b0;
    #(1.0);
    rst_n = 1'b1;
    hk_rst_n = 1'b1;
    repeat (3) @(posedge hk_clk);
    @(negedge hk_clk);
    rst_n = 1'b0;
    hk_rst_n = 1'b0;
    repeat (4) @(posedge hk_clk);
    @(negedge hk_clk);
    hk_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    configure();

    @(negedge clk);
    phase = TRAFFIC;
    send_tiles();
    wait (records == TILES);
    @(negedge clk);
    phase = SETTLE;
    $display("second record taken at %0.1f ns", $realtime);

    repeat (SETTLE_CYCLES) @(negedge clk);
    phase = IDLE;
    repeat (IDLE_CYCLES) @(negedge clk);

    // the receiver stops waiting for a first beat once the core holds CTRL.ENABLE at 0
    phase = DISABLE;
    reg_write(REG_CTRL, 32'd0);
    wait_configuration();
    repeat (SETTLE_CYCLES) @(negedge clk);
    phase = DISABLED;
    repeat (DISABLED_CYCLES) @(negedge clk);
    phase = DONE;

    check_records();
    check_clocks();
    if (faults != 0) begin
      stop(fault_list);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
