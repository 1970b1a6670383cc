module xform_tb;

  parameter int LANES = 4;

  localparam int MAX_CASES = 32;
  localparam int TIMEOUT   = 2_000_000;

  // transform and pyramid cycles after a tile's last beat, by lane count
  localparam int T_POST = (LANES == 4) ? 819 : (LANES == 3) ? 955 : (LANES == 2) ? 1155 : 0;

  logic               clk = 1'b0;
  logic               rst_n = 1'b1;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;

  logic [15:0]        pix_tdata = 16'd0;
  logic               pix_tvalid = 1'b0;
  logic               pix_tready;
  logic               pix_tlast = 1'b0;
  logic               pix_tuser = 1'b0;

  logic               cfg_valid = 1'b0;
  logic               cfg_enable = 1'b0;
  logic [5:0]         cfg_budget = 6'd0;
  logic [3:0]         cfg_min_plane = 4'd0;
  logic [15:0]        stat_tiles_in;
  logic [15:0]        stat_frame_err;

  logic               half_free;
  logic               px_valid;
  logic signed [11:0] px_data;
  logic               px_first;
  logic               px_last;
  logic               px_abort;
  logic [5:0]         px_budget;
  logic [3:0]         px_min_plane;
  logic [4:0]         px_seq;

  logic [3:0]         tb_cs0;
  logic [3:0]         tb_we0;
  logic [15:0]        tb_wmask0;
  logic [31:0]        tb_addr0;
  logic [127:0]       tb_wdata0;
  logic [127:0]       tb_rdata0;
  logic [3:0]         tb_xf_cs1;
  logic [31:0]        tb_xf_addr1;
  logic [3:0]         tb_cs1;
  logic [127:0]       tb_rdata1;
  logic               py_cs0;
  logic [9:0]         py_addr0;
  logic [7:0]         py_wdata0;
  logic               up_we;
  logic               up_half;
  logic [6:0]         up_node;
  logic [3:0]         up_idx;
  logic [1:0]         half_coder;
  logic [1:0]         tile_release = 2'b00;
  logic [11:0]        half_budget;
  logic [7:0]         half_min_plane;
  logic [9:0]         half_seq;
  logic [7:0]         py_rdata1;

  always #6.25 clk = ~clk;

  pix_rx u_pix_rx (
    .clk            (clk),
    .rst_n          (rst_n),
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

  xform_ctrl #(
    .LANES (LANES)
  ) u_xform_ctrl (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .py_cs0         (py_cs0),
    .py_addr0       (py_addr0),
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

  // the coding side owns a half's read ports while it holds the half
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tb_cs1[m] = half_coder[m / 2] ? 1'b0 : tb_xf_cs1[m];
    end
  end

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
    .addr1     (tb_xf_addr1[7:0]),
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
    .addr1     (tb_xf_addr1[15:8]),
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
    .addr1     (tb_xf_addr1[23:16]),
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
    .addr1     (tb_xf_addr1[31:24]),
    .rdata1    (tb_rdata1[127:96])
  );

  sram_1024x8 u_py (
    .clk       (clk),
    .test_mode (test_mode),
    .cs0       (py_cs0),
    .we0       (1'b1),
    .addr0     (py_addr0),
    .wdata0    (py_wdata0),
    .rdata0    (),
    .cs1       (1'b0),
    .addr1     (10'd0),
    .rdata1    (py_rdata1)
  );

  // reference cases
  string       case_dir;
  string       case_name [MAX_CASES];
  int          case_count;
  logic [11:0] pix_ref  [MAX_CASES][1024];
  logic [15:0] coef_ref [MAX_CASES][1024];
  logic [7:0]  pyr_ref  [MAX_CASES][212];

  task automatic load_cases();
    int    fd;
    string list;
    string name;
    logic [11:0] pix_file  [1024];
    logic [15:0] coef_file [1024];
    logic [7:0]  pyr_file  [212];
    if (!$value$plusargs("cases=%s", list)) begin
      $fatal(1, "no +cases= list");
    end
    if (!$value$plusargs("dir=%s", case_dir)) begin
      $fatal(1, "no +dir= folder");
    end
    fd = $fopen(list, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", list);
    end
    case_count = 0;
    while ($fscanf(fd, "%s", name) == 1) begin
      if (case_count == MAX_CASES) begin
        $fatal(1, "too many cases");
      end
      for (int i = 0; i < 1024; i++) begin
        pix_file[i]  = 'x;
        coef_file[i] = 'x;
      end
      for (int i = 0; i < 212; i++) begin
        pyr_file[i] = 'x;
      end
      $readmemh({case_dir, "/", name, ".pix"}, pix_file);
      $readmemh({case_dir, "/", name, ".coef"}, coef_file);
      $readmemh({case_dir, "/", name, ".pyr"}, pyr_file);
      for (int i = 0; i < 1024; i++) begin
        if ($isunknown(pix_file[i]) || $isunknown(coef_file[i])) begin
          $fatal(1, "case %s is short", name);
        end
        pix_ref[case_count][i]  = pix_file[i];
        coef_ref[case_count][i] = coef_file[i];
      end
      for (int i = 0; i < 212; i++) begin
        if ($isunknown(pyr_file[i])) begin
          $fatal(1, "case %s pyramid is short", name);
        end
        pyr_ref[case_count][i] = pyr_file[i];
      end
      case_name[case_count] = name;
      case_count++;
    end
    $fclose(fd);
    if (case_count == 0) begin
      $fatal(1, "empty case list");
    end
  endtask

  // expected tiles, in the order of their acceptance
  typedef struct {
    int          index;
    logic [5:0]  budget;
    logic [3:0]  min_plane;
    logic [4:0]  seq;
    longint      last_cycle;
  } tile_t;

  tile_t  expected [$];
  int     accepted;
  int     frame_errors;
  int     checked;
  int     total_checked;
  int     errors;
  longint cycle = 0;
  longint t_post;
  int     gap_percent;
  int     release_delay;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many failures");
    end
  endtask

  // the source drives at the falling edge, and a beat is taken at the rising edge after a
  // falling edge that sees the ready high
  longint taken_cycle;

  task automatic beat(input logic [11:0] data, input logic user, input logic last);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      pix_tvalid = 1'b0;
      pix_tdata  = 16'hdead;
      @(negedge clk);
    end
    pix_tdata  = {4'(~data[3:0]), data};
    pix_tvalid = 1'b1;
    pix_tuser  = user;
    pix_tlast  = last;
    while (!pix_tready) begin
      @(negedge clk);
    end
    taken_cycle = cycle;
    @(negedge clk);
    pix_tvalid = 1'b0;
    pix_tuser  = 1'b0;
    pix_tlast  = 1'b0;
  endtask

  // a whole tile; its settings go to the core before the first beat
  task automatic send_tile(input int index, input logic [5:0] budget, input logic [3:0] min_plane);
    tile_t tile;
    cfg_budget    = budget;
    cfg_min_plane = min_plane;
    for (int i = 0; i < 1024; i++) begin
      if (i == 512) begin
        cfg_budget    = ~budget;
        cfg_min_plane = ~min_plane;
      end
      beat(pix_ref[index][i], i == 0, i == 1023);
    end
    tile.index      = index;
    tile.budget     = budget;
    tile.min_plane  = min_plane;
    tile.seq        = 5'(accepted);
    tile.last_cycle = taken_cycle;
    expected.push_back(tile);
    accepted++;
  endtask

  // framing errors
  task automatic send_broken(input int index, input int beats, input int kind);
    for (int i = 0; i < beats; i++) begin
      case (kind)
        0:       beat(pix_ref[index][i], i == 0, 1'b0);
        1:       beat(pix_ref[index][i], i == 0, i == beats - 1);
        default: beat(pix_ref[index][i], i == 0, 1'b0);
      endcase
    end
    if (kind != 0) begin
      frame_errors++;
    end
  endtask

  // the coding side checks each finished half and releases it
  logic [3:0] up_value [2][84];
  int         up_count [2][84];
  int         next_half;

  always @(posedge clk) begin
    if (up_we) begin
      if (up_node > 7'd83) begin
        fail($sformatf("upper node %0d out of range", up_node));
      end else begin
        up_value[up_half][up_node] <= up_idx;
        up_count[up_half][up_node] <= up_count[up_half][up_node] + 1;
      end
    end
  end

  // Port 0 of a half reads only for the pyramid scan, both macros at once, and the scan's first
  // read comes in the cycle after the half's last write select. From that read until the half is
  // handed over no write may be selected for the half. The write selects are taken ahead of the
  // port-0 multiplexer, because at the ports a read hides a write of the same cycle.
  int     scan_cycles [2];
  logic   scan_open [2];
  longint last_write [2];
  int     shared_cycles;

  always @(posedge clk) begin
    logic [1:0] port0_read;
    logic [1:0] port0_write;
    logic [1:0] write_select;
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        scan_cycles[h] = 0;
        scan_open[h]   = 1'b0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        port0_read   = tb_cs0[2*h +: 2] & ~tb_we0[2*h +: 2];
        port0_write  = tb_cs0[2*h +: 2] & tb_we0[2*h +: 2];
        write_select = u_xform_ctrl.wr_cs[2*h +: 2];
        if (port0_read != 2'b00 && port0_read != 2'b11) begin
          fail($sformatf("port-0 read of one macro of half %0d, %b", h, port0_read));
        end
        if (port0_read != 2'b00 && !scan_open[h] && cycle - last_write[h] != 1) begin
          fail($sformatf("half %0d scan starts %0d cycles after the last write select, expected 1", h,
                         cycle - last_write[h]));
        end
        if ((port0_read != 2'b00 || scan_open[h]) && (port0_write != 2'b00 || write_select != 2'b00)) begin
          fail($sformatf("port-0 write to half %0d during its scan, macros %b, selected %b", h, port0_write,
                         write_select));
        end
        if (port0_read != 2'b00) begin
          scan_open[h] = 1'b1;
          scan_cycles[h]++;
        end
        if (port0_write != 2'b00 || write_select != 2'b00) begin
          last_write[h] = cycle;
        end
      end
      if (tb_cs0[1:0] != 2'b00 && tb_cs0[3:2] != 2'b00 && tb_we0[1:0] != tb_we0[3:2]) begin
        shared_cycles++;
      end
    end
  end

  function automatic logic [15:0] coefficient(input int half, input int x, input int y);
    int          macro;
    int          word;
    logic [31:0] data;
    macro = 2 * half + (((x >> 1) ^ y) & 1);
    word  = 8 * y + (x >> 2);
    case (macro)
      0:       data = u_tb0.u_macro.mem[word];
      1:       data = u_tb1.u_macro.mem[word];
      2:       data = u_tb2.u_macro.mem[word];
      default: data = u_tb3.u_macro.mem[word];
    endcase
    return (x & 1) ? data[31:16] : data[15:0];
  endfunction

  task automatic check_half(input int half);
    tile_t tile;
    int    bad;
    if (expected.size() == 0) begin
      fail($sformatf("half %0d handed over with no tile expected", half));
      return;
    end
    tile = expected.pop_front();
    if (half != next_half) begin
      fail($sformatf("half %0d handed over, expected half %0d", half, next_half));
    end
    next_half = 1 - half;
    t_post = cycle - tile.last_cycle;
    if (t_post != T_POST) begin
      fail($sformatf("T_post %0d, expected %0d", t_post, T_POST));
    end
    if (scan_cycles[half] != 128) begin
      fail($sformatf("half %0d scanned in %0d port-0 reads, expected 128", half, scan_cycles[half]));
    end
    scan_cycles[half] = 0;
    scan_open[half]   = 1'b0;
    bad = 0;
    for (int i = 0; i < 1024; i++) begin
      if (coefficient(half, i % 32, i / 32) !== coef_ref[tile.index][i]) begin
        if (bad < 5) begin
          fail($sformatf("%s half %0d coefficient (%0d, %0d) %h, expected %h", case_name[tile.index], half, i % 32,
                         i / 32, coefficient(half, i % 32, i / 32), coef_ref[tile.index][i]));
        end
        bad++;
      end
    end
    for (int i = 0; i < 128; i++) begin
      if (u_py.u_macro.mem[512 * half + i] !== pyr_ref[tile.index][i]) begin
        if (bad < 5) begin
          fail($sformatf("%s half %0d pyramid byte %0d %h, expected %h", case_name[tile.index], half, i,
                         u_py.u_macro.mem[512 * half + i], pyr_ref[tile.index][i]));
        end
        bad++;
      end
    end
    for (int n = 0; n < 84; n++) begin
      if (up_count[half][n] != 1 || 8'(up_value[half][n]) !== pyr_ref[tile.index][128 + n]) begin
        if (bad < 5) begin
          fail($sformatf("%s half %0d node %0d written %0d times, %h, expected %h", case_name[tile.index], half, n,
                         up_count[half][n], up_value[half][n], pyr_ref[tile.index][128 + n]));
        end
        bad++;
      end
    end
    if (half_budget[6 * half +: 6] !== tile.budget || half_min_plane[4 * half +: 4] !== tile.min_plane
        || half_seq[5 * half +: 5] !== tile.seq) begin
      fail($sformatf("%s half %0d settings %0d %0d %0d, expected %0d %0d %0d", case_name[tile.index], half,
                     half_budget[6 * half +: 6], half_min_plane[4 * half +: 4], half_seq[5 * half +: 5],
                     tile.budget, tile.min_plane, tile.seq));
      bad++;
    end
    if (bad != 0) begin
      $display("case %s: %0d mismatches", case_name[tile.index], bad);
    end
    checked++;
    total_checked++;
  endtask

  initial begin
    next_half     = 0;
    t_post        = -1;
    shared_cycles = 0;
    for (int h = 0; h < 2; h++) begin
      for (int n = 0; n < 84; n++) begin
        up_count[h][n] = 0;
      end
    end
    for (int h = 0; h < 2; h++) begin
      fork
        automatic int half = h;
        forever begin
          @(negedge clk);
          if (half_coder[half]) begin
            check_half(half);
            repeat ($urandom_range(release_delay)) @(negedge clk);
            for (int n = 0; n < 84; n++) begin
              up_count[half][n] = 0;
            end
            tile_release[half] = 1'b1;
            @(negedge clk);
            tile_release[half] = 1'b0;
            if (half_coder[half]) begin
              fail($sformatf("half %0d still held after its release", half));
            end
          end
        end
      join_none
    end
  end

  // the ready stays high inside a tile
  logic in_tile;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_tile <= 1'b0;
      if (pix_tready) begin
        fail("ready during reset");
      end
    end else begin
      if (px_first) begin
        in_tile <= 1'b1;
      end
      if (px_last || px_abort) begin
        in_tile <= 1'b0;
      end
      if ((in_tile || px_first) && !(px_last || px_abort) && !pix_tready) begin
        fail("ready low inside a tile");
      end
      if (!cfg_valid && pix_tready) begin
        fail("ready before the configuration");
      end
      if (px_valid && px_abort) begin
        fail("abort with a pixel");
      end
    end
  end

  // stimulus
  initial begin
    int order [MAX_CASES];
    if (T_POST == 0) begin
      $fatal(1, "no T_post given for %0d lanes", LANES);
    end
    load_cases();
    accepted      = 0;
    frame_errors  = 0;
    checked       = 0;
    total_checked = 0;
    errors        = 0;
    gap_percent   = 0;
    release_delay = 0;
    // the reset must fall to reach the flops behind the clock gates
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // no configuration yet: the first beat waits
    cfg_enable = 1'b1;
    fork
      begin
        repeat (40) @(negedge clk);
        cfg_valid = 1'b1;
      end
      begin
        send_tile(0, 6'd63, 4'd0);
      end
    join

    // a stray beat, a restart, an early last, a missing last, each followed by a good tile
    beat(12'h123, 1'b0, 1'b0);
    frame_errors++;
    send_broken(1 % case_count, 100, 0);
    frame_errors++;
    send_tile(1 % case_count, 6'd5, 4'd3);
    send_broken(2 % case_count, 500, 1);
    send_tile(2 % case_count, 6'd17, 4'd15);
    send_broken(3 % case_count, 1024, 2);
    send_tile(3 % case_count, 6'd40, 4'd7);

    // every case back to back, then with gaps in the stream and slow releases
    for (int i = 0; i < case_count; i++) begin
      send_tile(i, 6'(i + 1), 4'(i));
    end
    gap_percent   = 20;
    release_delay = 5000;
    for (int i = case_count - 1; i >= 0; i--) begin
      send_tile(i, 6'(2 * i), 4'(15 - i));
    end

    // enable cleared between tiles holds the stream off
    gap_percent   = 0;
    release_delay = 0;
    while (expected.size() != 0) begin
      @(negedge clk);
    end
    cfg_enable = 1'b0;
    repeat (20) @(negedge clk);
    fork
      begin
        repeat (200) @(negedge clk);
        if (accepted != checked || stat_tiles_in != 16'(accepted) || pix_tready) begin
          fail("tile taken while disabled");
        end
        cfg_enable = 1'b1;
      end
      begin
        send_tile(0, 6'd9, 4'd2);
      end
    join

    while (expected.size() != 0) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    check_counters();

    // a core reset in the middle of a stream and another in the middle of a transform lose
    // both tiles, and the counters and the halves start again
    send_broken(4 % case_count, 300, 0);
    core_reset();
    send_tile(5 % case_count, 6'd33, 4'd1);
    repeat (300) @(negedge clk);
    core_reset();
    send_tile(6 % case_count, 6'd34, 4'd2);
    send_tile(7 % case_count, 6'd35, 4'd3);
    while (expected.size() != 0) begin
      @(negedge clk);
    end
    repeat (50) @(negedge clk);
    check_counters();
    if (stat_tiles_in != 16'd2) begin
      fail($sformatf("tiles in %0d after the reset, expected 2", stat_tiles_in));
    end
    // the scan must have met the next tile's writes into the other half
    if (shared_cycles == 0) begin
      fail("no cycle with a scan read in one half and a write in the other");
    end
    $display("LANES %0d: %0d tiles checked, T_post %0d cycles, %0d cycles with port 0 of both halves busy", LANES,
             total_checked, t_post, shared_cycles);
    if (errors != 0) begin
      $fatal(1, "%0d failures", errors);
    end
    $display("PASS");
    $finish;
  end

  task automatic check_counters();
    if (stat_tiles_in != 16'(accepted)) begin
      fail($sformatf("tiles in %0d, expected %0d", stat_tiles_in, accepted));
    end
    if (stat_frame_err != 16'(frame_errors)) begin
      fail($sformatf("framing errors %0d, expected %0d", stat_frame_err, frame_errors));
    end
    if (checked != accepted) begin
      fail($sformatf("%0d tiles checked, %0d accepted", checked, accepted));
    end
  endtask

  task automatic core_reset();
    rst_n     = 1'b0;
    cfg_valid = 1'b0;
    expected.delete();
    repeat (3) @(negedge clk);
    rst_n        = 1'b1;
    accepted     = 0;
    frame_errors = 0;
    checked      = 0;
    next_half    = 0;
    repeat (20) @(negedge clk);
    cfg_valid = 1'b1;
  endtask

  initial begin
    wait (cycle == TIMEOUT);
    $fatal(1, "timeout with %0d tiles checked of %0d accepted", checked, accepted);
  end

endmodule
