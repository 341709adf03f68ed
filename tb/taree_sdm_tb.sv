`timescale 1ns / 1ps

// Top-level bench: plays a program from tests/cases and checks taree_sdm at its ports
module taree_sdm_tb;
  import sdm_pkg::*;

  localparam int TILES = 8;
  localparam int COLUMNS = 4;
  localparam int PIXELS = 256;

  // program image, as written by tests/gen_top_cases.py
  localparam int IMAGE_WORDS = 'h10000;
  localparam int BIN_BASE = 'h4000;
  localparam int BIN_WORDS = 32;
  localparam int ALPHA_BASE = 10;
  localparam int ALPHAS_PER_WORD = 12;
  localparam logic [31:0] MAGIC = 32'h544F_5031;
  localparam int NO_LANE = 15;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND_BIN = 8'h01;
  localparam logic [7:0] OP_SEND_RAW = 8'h02;
  localparam logic [7:0] OP_WAIT_STREAM = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_WRITE = 8'h06;
  localparam logic [7:0] OP_READ = 8'h07;
  localparam logic [7:0] OP_WRITE_READ = 8'h08;
  localparam logic [7:0] OP_TREADY = 8'h0A;
  localparam logic [7:0] OP_PACE = 8'h0B;
  localparam logic [7:0] OP_RESET = 8'h0C;
  localparam logic [7:0] OP_SCAN = 8'h0D;
  localparam logic [7:0] OP_ALIGN = 8'h0E;
  localparam logic [7:0] OP_PULSE = 8'h0F;
  localparam logic [7:0] OP_ACCESS_RESET = 8'h10;
  localparam logic [7:0] OP_QUIET = 8'h11;
  localparam logic [7:0] OP_BLOCKED = 8'h12;
  localparam logic [7:0] OP_RATE_BEGIN = 8'h13;
  localparam logic [7:0] OP_RATE_END = 8'h14;
  localparam logic [7:0] OP_WITHDRAWN = 8'h15;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_AFTER_VALID = 3;

  localparam int CORE = 1;
  localparam int CONFIG = 2;

  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  localparam int WRITE = 0;
  localparam int READ = 1;
  localparam int WRITE_AND_READ = 2;

  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] TILE_ENABLE = 12'h008;
  localparam logic [11:0] FEATHER_WIDTH = 12'h040;
  localparam logic [11:0] STALL_CYCLES = 12'h108;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // reset windows, in clk cycles from the edge that drives the reset
  localparam int RESET_CYCLES = 16;
  // tvalid falls in the second cycle of reset counted from the input register,
  // so beats may still be seen in the first two sampled cycles
  localparam int ALPHA_QUIET_AFTER = 3;
  // tready is allowed the input register, the two-level tree and its own register
  localparam int STREAM_QUIET_AFTER = 5;
  // the slave sees the core in reset two cfg_clk edges after the tree
  localparam int AXI_QUIET_AFTER = 8;
  // cfg_rst_n passes its input register and a two-level tree before the slave
  localparam int CONFIG_QUIET_AFTER = 10;
  localparam int STREAM_READY_WITHIN = 8;
  localparam int CORE_ACCESS_WITHIN = 8;
  localparam int CONFIG_ACCESS_WITHIN = 4;
  // a write to FEATHER_WIDTH cut by cfg_rst_n still runs the divider
  localparam int DIVIDER_CFG_CYCLES = 16;
  // the shortest cfg_rst_n, in cfg_clk cycles
  localparam int CONFIG_RESET_CYCLES = 8;
  // CONTROL, STATUS, TILE_ENABLE, the 16 widths and the 4 counters
  localparam int REGISTERS = 23;

  // A stall requested in the last cycle of a low tready lands STALL_DELAY
  // cycles later and takes the lane's pipeline tail to reach the port, so
  // timing is not judged for this long after tready was low.
  localparam int STALL_SETTLE = STALL_DELAY + 9;

  localparam int STREAM_DEPTH = 8192;
  localparam int LANE_DEPTH = 64;
  localparam int MAX_ERRORS = 20;
  localparam int STREAM_TIMEOUT = 40000;
  localparam int DRAIN_TIMEOUT = 4000;
  localparam int ALIGN_TIMEOUT = 4000;
  localparam int AXI_TIMEOUT = 600;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic [127:0] s_axis_seg_tdata = '0;
  logic s_axis_seg_tvalid = 1'b0;
  logic s_axis_seg_tlast = 1'b0;
  logic s_axis_seg_tready;
  logic [127:0] m_axis_alpha_tdata;
  logic m_axis_alpha_tvalid;
  logic m_axis_alpha_tready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  taree_sdm dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_seg_tdata(s_axis_seg_tdata),
    .s_axis_seg_tvalid(s_axis_seg_tvalid),
    .s_axis_seg_tlast(s_axis_seg_tlast),
    .s_axis_seg_tready(s_axis_seg_tready),
    .m_axis_alpha_tdata(m_axis_alpha_tdata),
    .m_axis_alpha_tvalid(m_axis_alpha_tvalid),
    .m_axis_alpha_tready(m_axis_alpha_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // cfg_clk toggles on every clk rise, so it is set before clk and reads 1
  // at exactly the clk edges that are also cfg_clk edges.
  real period_ns = 0.943;
  realtime high_time;
  realtime low_time;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time);
      cycle = cycle + 1;
      cfg_clk = ~cfg_clk;
      clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // random numbers, independent of the simulator's seeding
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  // program and bins
  logic [127:0] image [IMAGE_WORDS];

  function automatic int bin_word(int bin, int word);
    return BIN_BASE + bin * BIN_WORDS + word;
  endfunction

  function automatic logic [9:0] expected_alpha(int bin, int pixel);
    logic [127:0] word;
    word = image[bin_word(bin, ALPHA_BASE + pixel / ALPHAS_PER_WORD)];
    return word[(pixel % ALPHAS_PER_WORD) * 10 +: 10];
  endfunction

  function automatic bit bin_long(int bin);
    logic [127:0] word;
    word = image[bin_word(bin, 0)];
    return word[8];
  endfunction

  function automatic int stated_latency(int tile);
    return PORT_LATENCY[tile % COLUMNS];
  endfunction

  function automatic logic [31:0] reset_value(logic [11:0] addr);
    if (addr[11:2] == TILE_ENABLE[11:2]) return 32'hFF;
    if (addr >= FEATHER_WIDTH && addr < FEATHER_WIDTH + 64) return 32'h10;
    return 32'h0;
  endfunction

  // run state
  string test_name = "";
  int seed = 1;
  longint watchdog_limit = 0;
  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(string message);
    if (finished) return;
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  // reset state, kept by the program and read by the monitors
  bit armed = 1'b0;
  bit axi_armed = 1'b0;
  bit core_reset_active = 1'b0;
  longint core_reset_edge = 0;
  longint core_release_edge = -1000;
  bit config_reset_active = 1'b0;
  longint config_reset_edge = 0;
  bit stream_ready_due = 1'b0;
  bit first_access_due = 1'b0;
  longint first_access_release = 0;
  longint first_access_limit = 0;

  // stream side
  logic [127:0] stream_data [STREAM_DEPTH];
  bit stream_last [STREAM_DEPTH];
  int stream_lane [STREAM_DEPTH];
  int stream_bin [STREAM_DEPTH];
  int stream_head = 0;
  int stream_tail = 0;
  int pace_permille = 0;
  int pace_longest = 1;
  int gap_left = 0;
  longint blocked_until = -1;
  int beats_sent = 0;
  int lists_sent = 0;

  // receiver
  int ready_mode = READY_HIGH;
  int ready_permille = 0;
  int ready_longest = 1;
  int ready_run = 0;
  bit ready_level = 1'b1;
  longint pulse_start = -1;
  longint pulse_end = -1;

  // lanes: bins expected in order, and where each lane stands
  int lane_bin [TILES][LANE_DEPTH];
  longint lane_handshake [TILES][LANE_DEPTH];
  bit lane_idle [TILES][LANE_DEPTH];
  int lane_head [TILES];
  int lane_count [TILES];
  int pixel_index [TILES];
  longint last_pixel [TILES];
  longint bin_first [TILES];
  longint previous_first [TILES];
  int previous_length [TILES];
  bit have_previous [TILES];
  int start_count [TILES];
  longint start_cycle [TILES];

  // output side
  bit hold_pending = 1'b0;
  logic [127:0] held_data = '0;
  bit backlog = 1'b1;
  longint last_ready_low = 0;
  longint steady_since = NEVER;
  longint quiet_until = -1;
  longint stall_cycles = 0;
  bit selector = 1'b0;

  // results
  int bins_checked = 0;
  longint pixels_checked = 0;
  int latency_checks [COLUMNS];
  int latency_low [COLUMNS];
  int latency_high [COLUMNS];
  int gapless_checks = 0;
  longint cadence_checks = 0;
  int resets_done = 0;
  int accesses_done = 0;

  // throughput window
  bit rate_on = 1'b0;
  longint rate_alphas = 0;
  realtime rate_first = 0.0;
  realtime rate_last = 0.0;

  task automatic clear_lanes();
    for (int t = 0; t < TILES; t++) begin
      lane_head[t] = 0;
      lane_count[t] = 0;
      pixel_index[t] = 0;
      last_pixel[t] = -1000;
      bin_first[t] = -1000;
      previous_first[t] = -1000;
      previous_length[t] = 0;
      have_previous[t] = 1'b0;
    end
    hold_pending = 1'b0;
  endtask

  initial begin
    clear_lanes();
    for (int t = 0; t < TILES; t++) begin
      start_count[t] = 0;
      start_cycle[t] = 0;
    end
    for (int c = 0; c < COLUMNS; c++) begin
      latency_checks[c] = 0;
      latency_low[c] = 0;
      latency_high[c] = 0;
    end
  end

  function automatic bit lanes_empty();
    for (int t = 0; t < TILES; t++) if (lane_count[t] != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit stream_idle();
    return stream_head == stream_tail;
  endfunction

  // expectations enter a lane when the list's tlast beat is taken
  task automatic expect_bin(int lane, int bin);
    int slot;
    if (lane_count[lane] == LANE_DEPTH) begin
      fail($sformatf("bench: lane %0d expects more than %0d bins", lane, LANE_DEPTH));
      return;
    end
    slot = (lane_head[lane] + lane_count[lane]) % LANE_DEPTH;
    lane_bin[lane][slot] = bin;
    lane_handshake[lane][slot] = cycle;
    lane_idle[lane][slot] = lane_count[lane] == 0;
    lane_count[lane]++;
  endtask

  task automatic enqueue_beat(logic [127:0] data, bit last, int lane, int bin);
    int slot;
    if (stream_tail - stream_head >= STREAM_DEPTH) begin
      fail("bench: stream queue overflow");
      finish_run();
    end
    slot = stream_tail % STREAM_DEPTH;
    stream_data[slot] = data;
    stream_last[slot] = last;
    stream_lane[slot] = last ? lane : NO_LANE;
    stream_bin[slot] = bin;
    stream_tail++;
  endtask

  // pixel checks on one lane of a transferred beat
  task automatic check_pixel(int lane, logic [15:0] field);
    int slot;
    int bin;
    int pixel;
    int spacing;
    int latency;
    int column;
    bit is_long;
    logic [9:0] want;

    if (lane_count[lane] == 0) begin
      fail($sformatf("lane %0d: alpha %0d start %0d with no bin expected",
                     lane, field[9:0], field[11]));
      return;
    end
    slot = lane_head[lane];
    bin = lane_bin[lane][slot];
    pixel = pixel_index[lane];
    is_long = bin_long(bin);
    spacing = is_long ? 2 : 1;
    column = lane % COLUMNS;

    if (pixel == 0) begin
      if (lane_idle[lane][slot] && steady_since <= lane_handshake[lane][slot]) begin
        // presented one edge before the transfer
        latency = int'(cycle - 1 - lane_handshake[lane][slot]) - (is_long ? 1 : 0);
        if (latency_checks[column] == 0 || latency < latency_low[column]) latency_low[column] = latency;
        if (latency_checks[column] == 0 || latency > latency_high[column]) latency_high[column] = latency;
        latency_checks[column]++;
        if (latency != stated_latency(lane))
          fail($sformatf("lane %0d: first alpha of a %s bin %0d cycles after its last beat, PORT_LATENCY[%0d] states %0d%s",
                         lane, is_long ? "long" : "short", latency + (is_long ? 1 : 0), column,
                         stated_latency(lane), is_long ? " + 1" : ""));
      end else if (have_previous[lane] && steady_since <= previous_first[lane] &&
                   lane_handshake[lane][slot] + stated_latency(lane) <=
                   previous_first[lane] + previous_length[lane] - READY_LEAD) begin
        gapless_checks++;
        if (cycle - last_pixel[lane] != spacing)
          fail($sformatf("lane %0d: %0d cycles from the last alpha of a bin to the first of a queued %s bin, expected %0d",
                         lane, cycle - last_pixel[lane], is_long ? "long" : "short", spacing));
      end
      start_count[lane]++;
      start_cycle[lane] = cycle;
      bin_first[lane] = cycle;
    end else if (steady_since <= last_pixel[lane]) begin
      cadence_checks++;
      if (cycle - last_pixel[lane] != spacing)
        fail($sformatf("lane %0d: pixel %0d of a %s bin %0d cycles after the one before",
                       lane, pixel, is_long ? "long" : "short", cycle - last_pixel[lane]));
    end

    want = expected_alpha(bin, pixel);
    if (field[11] != (pixel == 0))
      fail($sformatf("lane %0d: start flag %0d on pixel %0d (%0d,%0d)", lane, field[11], pixel,
                     pixel % 16, pixel / 16));
    if (field[9:0] != want)
      fail($sformatf("lane %0d: bin %0d pixel %0d (%0d,%0d) alpha %0d, expected %0d",
                     lane, bin, pixel, pixel % 16, pixel / 16, field[9:0], want));

    pixels_checked++;
    last_pixel[lane] = cycle;
    pixel_index[lane]++;
    if (pixel_index[lane] == PIXELS) begin
      pixel_index[lane] = 0;
      lane_head[lane] = (lane_head[lane] + 1) % LANE_DEPTH;
      lane_count[lane]--;
      have_previous[lane] = 1'b1;
      previous_first[lane] = bin_first[lane];
      previous_length[lane] = is_long ? 2 * PIXELS : PIXELS;
      bins_checked++;
    end
  endtask

  // alpha stream monitor
  task automatic sample_alphas();
    logic [127:0] data;
    logic [15:0] field;
    bit valid;
    bit ready;
    int lanes_valid;

    data = m_axis_alpha_tdata;
    valid = m_axis_alpha_tvalid;
    ready = m_axis_alpha_tready;

    if (!armed) return;

    // The first two sampled cycles of rst_n may still carry beats in flight,
    // which are lost, so they are neither checked nor counted.
    if (core_reset_active) begin
      hold_pending = 1'b0;
      backlog = 1'b0;
      steady_since = NEVER;
      if (cycle < core_reset_edge + ALPHA_QUIET_AFTER) return;
      if (valid !== 1'b0)
        fail($sformatf("m_axis_alpha_tvalid %b in reset cycle %0d", valid, cycle - core_reset_edge));
    end

    lanes_valid = 0;
    for (int t = 0; t < TILES; t++) begin
      field = data[16 * t +: 16];
      if (field[10] === 1'b1) lanes_valid++;
      else if (field !== 16'h0) fail($sformatf("lane %0d: %h while not valid", t, field));
      if (field[15:12] !== 4'h0) fail($sformatf("lane %0d: %h has zero bits set", t, field));
    end
    if (valid !== (lanes_valid != 0))
      fail($sformatf("m_axis_alpha_tvalid %b with %0d valid lanes", valid, lanes_valid));
    if (hold_pending && (valid !== 1'b1 || data !== held_data))
      fail("m_axis_alpha changed while tvalid waited for tready");
    if (valid && cycle <= quiet_until)
      fail("m_axis_alpha_tvalid high while no alpha may be pending");

    // A queue left with beats by a low tready hides gaps, so timing is only
    // judged once tvalid has been seen low with tready high since.
    if (!ready) begin
      backlog = 1'b1;
      last_ready_low = cycle;
    end else if (!valid) begin
      backlog = 1'b0;
    end
    if (backlog || cycle <= last_ready_low + STALL_SETTLE) steady_since = NEVER;
    else if (steady_since == NEVER) steady_since = cycle;

    if (core_reset_active) return;

    if (valid && ready) begin
      for (int t = 0; t < TILES; t++) begin
        field = data[16 * t +: 16];
        if (field[10]) check_pixel(t, field);
      end
      if (rate_on) begin
        if (rate_alphas == 0) rate_first = $realtime;
        rate_last = $realtime;
        rate_alphas += lanes_valid;
      end
    end
    if (valid && !ready) stall_cycles++;
    hold_pending = valid && !ready;
    held_data = data;
  endtask

  // segment stream master
  task automatic drive_stream();
    int slot;

    if (stream_ready_due) begin
      if (s_axis_seg_tready === 1'b1) stream_ready_due = 1'b0;
      else if (cycle > core_release_edge + 1 + STREAM_READY_WITHIN) begin
        fail($sformatf("s_axis_seg_tready still low %0d cycles after rst_n rose", STREAM_READY_WITHIN));
        stream_ready_due = 1'b0;
      end
    end
    if (core_reset_active && cycle >= core_reset_edge + STREAM_QUIET_AFTER && s_axis_seg_tready !== 1'b0)
      fail($sformatf("s_axis_seg_tready %b in reset cycle %0d", s_axis_seg_tready, cycle - core_reset_edge));

    if (s_axis_seg_tvalid && s_axis_seg_tready === 1'b1) begin
      slot = stream_head % STREAM_DEPTH;
      if (cycle <= blocked_until) fail("beat taken while s_axis_seg_tready must stay low");
      if (stream_last[slot]) begin
        lists_sent++;
        if (stream_lane[slot] != NO_LANE) expect_bin(stream_lane[slot], stream_bin[slot]);
      end
      stream_head++;
      beats_sent++;
      if (pace_permille > 0 && random_below(1000) < pace_permille) gap_left = 1 + random_below(pace_longest);
      s_axis_seg_tvalid <= 1'b0;
    end else if (s_axis_seg_tvalid) begin
      return;
    end

    if (gap_left > 0) begin
      gap_left--;
    end else if (!stream_idle()) begin
      slot = stream_head % STREAM_DEPTH;
      s_axis_seg_tdata <= stream_data[slot];
      s_axis_seg_tlast <= stream_last[slot];
      s_axis_seg_tvalid <= 1'b1;
    end else begin
      s_axis_seg_tlast <= 1'b0;
    end
  endtask

  // alpha stream receiver
  task automatic drive_ready();
    bit want;
    case (ready_mode)
      READY_LOW: want = 1'b0;
      READY_RANDOM: begin
        if (ready_run > 0) begin
          ready_run--;
        end else begin
          ready_level = random_below(1000) >= ready_permille;
          ready_run = random_below(ready_longest);
        end
        want = ready_level;
      end
      READY_AFTER_VALID: begin
        if (m_axis_alpha_tready) want = m_axis_alpha_tvalid === 1'b1 && random_below(4) != 0;
        else want = m_axis_alpha_tvalid === 1'b1;
      end
      default: want = 1'b1;
    endcase
    if (cycle >= pulse_start && cycle < pulse_end) want = 1'b0;
    m_axis_alpha_tready <= want;
  endtask

  always @(posedge clk) begin
    if (!finished) begin
      if (watchdog_limit > 0 && cycle > watchdog_limit) begin
        fail($sformatf("watchdog: %0d cycles", watchdog_limit));
        finish_run();
      end
      sample_alphas();
      drive_stream();
      drive_ready();
    end
  end

  // AXI4-Lite monitor
  int writes_taken = 0;
  int reads_taken = 0;
  bit b_hold = 1'b0;
  bit r_hold = 1'b0;
  logic [1:0] held_bresp = '0;
  logic [1:0] held_rresp = '0;
  logic [31:0] held_rdata = '0;

  always @(posedge cfg_clk) begin
    if (!finished && axi_armed) check_axi();
  end

  task automatic check_axi();
    if (config_reset_active) begin
      writes_taken = 0;
      reads_taken = 0;
      b_hold = 1'b0;
      r_hold = 1'b0;
      if (cycle >= config_reset_edge + CONFIG_QUIET_AFTER &&
          {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
        fail($sformatf("AXI4-Lite ready or valid high in cfg_rst_n, cycle %0d of reset",
                       cycle - config_reset_edge));
      return;
    end

    if (s_axil_awready !== s_axil_wready)
      fail($sformatf("AWREADY %b and WREADY %b differ", s_axil_awready, s_axil_wready));
    if (s_axil_awready === 1'b1 && !(s_axil_awvalid && s_axil_wvalid))
      fail("AWREADY high without AWVALID and WVALID");
    if (s_axil_arready === 1'b1 && !s_axil_arvalid)
      fail("ARREADY high without ARVALID");
    if (core_reset_active && cycle >= core_reset_edge + AXI_QUIET_AFTER &&
        {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b0)
      fail($sformatf("AXI4-Lite ready high in rst_n, cycle %0d of reset", cycle - core_reset_edge));

    if (b_hold && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_bresp))
      fail("write response changed before BREADY");
    if (r_hold && (s_axil_rvalid !== 1'b1 || s_axil_rresp !== held_rresp || s_axil_rdata !== held_rdata))
      fail("read response changed before RREADY");
    if (s_axil_bvalid === 1'b1 && writes_taken == 0) fail("BVALID with no write taken");
    if (s_axil_rvalid === 1'b1 && reads_taken == 0) fail("RVALID with no read taken");
    if (s_axil_bvalid === 1'b1 && s_axil_bresp != OKAY && s_axil_bresp != SLVERR)
      fail($sformatf("BRESP %b", s_axil_bresp));
    if (s_axil_rvalid === 1'b1 && s_axil_rresp != OKAY && s_axil_rresp != SLVERR)
      fail($sformatf("RRESP %b", s_axil_rresp));

    if (s_axil_awvalid && s_axil_awready === 1'b1) writes_taken++;
    if (s_axil_arvalid && s_axil_arready === 1'b1) reads_taken++;
    if (s_axil_bvalid === 1'b1 && s_axil_bready) writes_taken--;
    if (s_axil_rvalid === 1'b1 && s_axil_rready) reads_taken--;
    b_hold = s_axil_bvalid === 1'b1 && !s_axil_bready;
    r_hold = s_axil_rvalid === 1'b1 && !s_axil_rready;
    held_bresp = s_axil_bresp;
    held_rresp = s_axil_rresp;
    held_rdata = s_axil_rdata;
  endtask

  // clocking for the program
  // The program wakes at the falling edge, reads what was sampled at the
  // rising edge before it and drives with blocking assignments. Verilator runs
  // <= in initial blocks as =, so driving at the rising edge would race the DUT.
  logic seen_awready = 1'b0;
  logic seen_arready = 1'b0;
  logic seen_bvalid = 1'b0;
  logic [1:0] seen_bresp = '0;
  logic seen_rvalid = 1'b0;
  logic [1:0] seen_rresp = '0;
  logic [31:0] seen_rdata = '0;
  logic seen_tvalid = 1'b0;

  always @(posedge clk) begin
    seen_awready = s_axil_awready;
    seen_arready = s_axil_arready;
    seen_bvalid = s_axil_bvalid;
    seen_bresp = s_axil_bresp;
    seen_rvalid = s_axil_rvalid;
    seen_rresp = s_axil_rresp;
    seen_rdata = s_axil_rdata;
    seen_tvalid = m_axis_alpha_tvalid;
  end

  task automatic next_cycle();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic next_cfg_edge();
    do next_cycle(); while (cfg_clk !== 1'b1);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) next_cycle();
  endtask

  // AXI4-Lite master
  // only an access presented in the first cfg_clk cycle after a reset is timed
  task automatic access_presented();
    if (first_access_due && cycle > first_access_release + 2) first_access_due = 1'b0;
  endtask

  task automatic access_taken(longint taken);
    if (!first_access_due) return;
    first_access_due = 1'b0;
    if (taken > first_access_limit)
      fail($sformatf("first access after reset taken %0d cycles after its limit", taken - first_access_limit));
  endtask

  task automatic drop_master();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int order,
                           int skew, int ready_delay, output logic [1:0] response);
    longint start;
    bit taken;
    int edges;
    int waited;

    next_cfg_edge();
    start = cycle;
    access_presented();
    if (order != DATA_FIRST) begin
      s_axil_awaddr = addr;
      s_axil_awvalid = 1'b1;
    end
    if (order != ADDRESS_FIRST) begin
      s_axil_wdata = data;
      s_axil_wstrb = strb;
      s_axil_wvalid = 1'b1;
    end
    taken = 1'b0;
    edges = 0;
    waited = 0;
    response = 2'bxx;
    forever begin
      next_cfg_edge();
      edges++;
      if (!taken && s_axil_awvalid && seen_awready === 1'b1) begin
        if (!s_axil_wvalid) fail("write taken without WVALID");
        taken = 1'b1;
        access_taken(cycle);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = ready_delay == 0;
      end else if (taken) begin
        if (s_axil_bready && seen_bvalid === 1'b1) begin
          response = seen_bresp;
          s_axil_bready = 1'b0;
          break;
        end
        if (waited >= ready_delay - 1) s_axil_bready = 1'b1;
        waited++;
      end else if (edges == skew) begin
        s_axil_awaddr = addr;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strb;
        s_axil_wvalid = 1'b1;
      end
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("write to %h: no %s", addr, taken ? "response" : "AWREADY"));
        drop_master();
        break;
      end
    end
    accesses_done++;
  endtask

  task automatic axi_read(logic [11:0] addr, int ready_delay, output logic [31:0] data,
                          output logic [1:0] response);
    bit taken;
    int edges;
    int waited;

    next_cfg_edge();
    access_presented();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    taken = 1'b0;
    edges = 0;
    waited = 0;
    data = 'x;
    response = 2'bxx;
    forever begin
      next_cfg_edge();
      edges++;
      if (!taken && s_axil_arvalid && seen_arready === 1'b1) begin
        taken = 1'b1;
        access_taken(cycle);
        s_axil_arvalid = 1'b0;
        s_axil_rready = ready_delay == 0;
      end else if (taken) begin
        if (s_axil_rready && seen_rvalid === 1'b1) begin
          data = seen_rdata;
          response = seen_rresp;
          s_axil_rready = 1'b0;
          break;
        end
        if (waited >= ready_delay - 1) s_axil_rready = 1'b1;
        waited++;
      end
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("read of %h: no %s", addr, taken ? "response" : "ARREADY"));
        drop_master();
        break;
      end
    end
    accesses_done++;
  endtask

  // a write and a read presented in the same cycle
  task automatic axi_write_read(logic [11:0] addr, logic [31:0] data, logic [31:0] want);
    longint write_taken;
    longint read_taken;
    bit write_done;
    bit read_done;
    int edges;

    next_cfg_edge();
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    write_taken = -1;
    read_taken = -1;
    write_done = 1'b0;
    read_done = 1'b0;
    edges = 0;
    while (!(write_done && read_done)) begin
      next_cfg_edge();
      edges++;
      if (write_taken < 0 && s_axil_awvalid && seen_awready === 1'b1) begin
        write_taken = cycle;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (read_taken < 0 && s_axil_arvalid && seen_arready === 1'b1) begin
        read_taken = cycle;
        s_axil_arvalid = 1'b0;
        if (write_taken < 0 || write_taken == cycle) fail("read taken ahead of the write waiting with it");
      end
      if (!write_done && seen_bvalid === 1'b1 && s_axil_bready) begin
        write_done = 1'b1;
        s_axil_bready = 1'b0;
        if (seen_bresp != OKAY) fail($sformatf("write to %h: BRESP %b", addr, seen_bresp));
      end
      if (!read_done && seen_rvalid === 1'b1 && s_axil_rready) begin
        read_done = 1'b1;
        s_axil_rready = 1'b0;
        if (seen_rresp != OKAY || seen_rdata !== want)
          fail($sformatf("read of %h waiting with a write: %h %b, expected the new value %h",
                         addr, seen_rdata, seen_rresp, want));
      end
      if (edges > AXI_TIMEOUT) begin
        fail($sformatf("write and read of %h: no answer", addr));
        drop_master();
        break;
      end
    end
    accesses_done += 2;
  endtask

  // resets
  task automatic assert_core();
    if (!stream_idle() || s_axis_seg_tvalid) fail("bench: stream busy at rst_n");
    rst_n = 1'b0;
    core_reset_edge = cycle;
    core_reset_active = 1'b1;
    stream_ready_due = 1'b0;
    clear_lanes();
  endtask

  task automatic release_core();
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_edge = cycle;
    clear_lanes();
    backlog = 1'b0;
    steady_since = NEVER;
    stall_cycles = 0;
    stream_ready_due = 1'b1;
    armed = 1'b1;
    resets_done++;
  endtask

  task automatic assert_config();
    drop_master();
    cfg_rst_n = 1'b0;
    config_reset_edge = cycle;
    config_reset_active = 1'b1;
  endtask

  task automatic release_config();
    cfg_rst_n = 1'b1;
    config_reset_active = 1'b0;
    axi_armed = 1'b1;
    resets_done++;
  endtask

  task automatic expect_first_access(int kind, int extra_cfg_cycles);
    // the reset is first sampled high one edge on, and the handshake comes one
    // cfg_clk edge after the ready rises
    first_access_due = 1'b1;
    first_access_release = cycle;
    first_access_limit = cycle + 4 + 2 * (((kind & CORE) != 0) ? CORE_ACCESS_WITHIN : CONFIG_ACCESS_WITHIN)
                         + 2 * extra_cfg_cycles;
  endtask

  task automatic run_reset(int kind, int core_cycles, int config_cycles);
    longint core_release;
    longint config_release;

    if ((kind & CONFIG) != 0) next_cfg_edge();
    else next_cycle();
    core_release = cycle + core_cycles;
    config_release = cycle + 2 * config_cycles;
    if ((kind & CORE) != 0) assert_core();
    if ((kind & CONFIG) != 0) assert_config();
    while (core_reset_active || config_reset_active) begin
      next_cycle();
      if (core_reset_active && cycle == core_release) release_core();
      if (config_reset_active && cycle == config_release) release_config();
    end
    expect_first_access(kind, 0);
  endtask

  // an access cut by a reset `offset` clk cycles after it was presented
  task automatic access_reset(logic [127:0] op);
    int access;
    int kind;
    int offset;
    logic [11:0] addr;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] settled;
    logic [31:0] value;
    logic [31:0] read_data;
    logic [1:0] response;
    logic [1:0] read_response;
    longint start;
    longint assert_at;
    longint release_at;
    longint taken;
    longint answered;
    bit abandoned;
    bit first;
    bit may_change;
    bit must_change;
    string label;

    access = int'(op[3:0]);
    kind = int'(op[7:4]);
    offset = int'(op[15:8]);
    addr = op[27:16];
    new_value = op[63:32];
    old_value = op[95:64];
    label = $sformatf("%s %h, %s at +%0d", access == 0 ? "write" : "read", addr,
                      kind == CORE ? "rst_n" : kind == CONFIG ? "cfg_rst_n" : "both resets", offset);

    next_cfg_edge();
    start = cycle;
    if (access == 0) begin
      s_axil_awaddr = addr;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = new_value;
      s_axil_wstrb = 4'hF;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
    end else begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
    end
    assert_at = start + offset;
    if (((kind & CONFIG) != 0) && offset % 2 != 0) assert_at++;
    release_at = assert_at + RESET_CYCLES;
    taken = -1;
    answered = -1;
    abandoned = 1'b0;
    response = 2'bxx;
    read_data = 'x;

    first = 1'b1;
    while (cycle < release_at || !(abandoned || answered >= 0)) begin
      if (!first) next_cycle();
      first = 1'b0;

      // An access is taken only at an edge with its valid and ready both
      // high. cfg_rst_n drops the valids, so a ready that the slave raised
      // at the edge before the reset meets no valid and takes nothing.
      if (cfg_clk && !abandoned && cycle > start) begin
        if (taken < 0 && access == 0 && s_axil_awvalid && seen_awready === 1'b1) begin
          taken = cycle;
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
        end
        if (taken < 0 && access == 1 && s_axil_arvalid && seen_arready === 1'b1) begin
          taken = cycle;
          s_axil_arvalid = 1'b0;
        end
        if (answered < 0 && access == 0 && s_axil_bready && seen_bvalid === 1'b1) begin
          answered = cycle;
          response = seen_bresp;
          s_axil_bready = 1'b0;
        end
        if (answered < 0 && access == 1 && s_axil_rready && seen_rvalid === 1'b1) begin
          answered = cycle;
          response = seen_rresp;
          read_data = seen_rdata;
          s_axil_rready = 1'b0;
        end
      end
      if (cycle == assert_at) begin
        if ((kind & CORE) != 0) assert_core();
        if ((kind & CONFIG) != 0) begin
          assert_config();
          abandoned = 1'b1;
        end
      end
      if (cycle == release_at) begin
        if ((kind & CORE) != 0) release_core();
        if ((kind & CONFIG) != 0) release_config();
      end
      if (cycle > start + 2 * AXI_TIMEOUT) begin
        fail($sformatf("%s: no response", label));
        drop_master();
        break;
      end
    end

    // what the access may have done
    settled = ((kind & CORE) != 0) ? reset_value(addr) : old_value;
    may_change = 1'b0;
    must_change = 1'b0;
    if (kind == CORE) begin
      if (taken > release_at) begin
        if (response != OKAY) fail($sformatf("%s: taken after the reset, answered %b", label, response));
        if (access == 1 && read_data !== settled)
          fail($sformatf("%s: taken after the reset, read %h, expected %h", label, read_data, settled));
        must_change = access == 0;
      end else if (answered > assert_at + AXI_QUIET_AFTER && response != SLVERR) begin
        fail($sformatf("%s: answered %b after the reset, expected SLVERR", label, response));
      end
      if (access == 1 && response == SLVERR && read_data !== 32'h0)
        fail($sformatf("%s: SLVERR with read data %h", label, read_data));
      if (access == 1 && response == OKAY && taken <= release_at &&
          read_data !== old_value && read_data !== settled)
        fail($sformatf("%s: read %h, expected %h or %h", label, read_data, old_value, settled));
    end else if (answered >= 0) begin
      if (response != OKAY) fail($sformatf("%s: answered %b before the reset", label, response));
      if (access == 1 && read_data !== old_value)
        fail($sformatf("%s: read %h before the reset, expected %h", label, read_data, old_value));
      must_change = access == 0 && kind == CONFIG;
    end else begin
      may_change = access == 0 && kind == CONFIG && taken >= 0;
    end

    // the first access after the reset
    expect_first_access(kind, (kind == CONFIG && access == 0 && taken >= 0 &&
                               addr >= FEATHER_WIDTH)
                                ? DIVIDER_CFG_CYCLES : 0);
    axi_read(addr, 0, value, read_response);
    if (read_response != OKAY) fail($sformatf("%s: read back answered %b", label, read_response));
    if (must_change && value !== new_value)
      fail($sformatf("%s: reads %h, expected the written %h", label, value, new_value));
    else if (!must_change && !(value === settled || (may_change && value === new_value)))
      fail($sformatf("%s: reads %h, expected %h%s", label, value, settled,
                     may_change ? $sformatf(" or %h", new_value) : ""));
    selector = access == 0 && value === new_value && new_value != settled;
  endtask

  // program
  int pc = 1;

  // registers read around withdrawn accesses, by index: CONTROL, STATUS,
  // TILE_ENABLE, FEATHER_WIDTH[0..15], then the four counters
  logic [31:0] held_registers [REGISTERS];
  logic [31:0] read_back [REGISTERS];
  int registers_held_at = -1;
  int withdrawn_done [3] = '{0, 0, 0};
  int withdrawn_ready [3] = '{0, 0, 0};

  function automatic logic [11:0] register_address(int index);
    if (index < 3) return 12'(4 * index);
    if (index < 19) return FEATHER_WIDTH + 12'(4 * (index - 3));
    return 12'h100 + 12'(4 * (index - 19));
  endfunction

  task automatic read_registers(string label);
    logic [31:0] value;
    logic [1:0] response;
    for (int i = 0; i < REGISTERS; i++) begin
      axi_read(register_address(i), 0, value, response);
      read_back[i] = value;
      if (response != OKAY)
        fail($sformatf("%s: read of %h answered %b", label, register_address(i), response));
    end
  endtask

  // An access that the master's reset withdraws before its handshake. It is
  // presented after a cfg_clk edge, and cfg_rst_n falls `offset` clk cycles
  // later, for its shortest length. The master shares the reset: it drops its
  // valids at once and either keeps the address, data and strobes or drives
  // the other ones. A transfer needs VALID and READY high at one edge, so the
  // slave must not take the access: no response, and every register reads
  // back what it held before. The block is idle, so nothing else moves them.
  task automatic withdrawn_access(logic [127:0] op);
    logic [11:0] addr;
    logic [3:0] strobe;
    int access;
    int order;
    int offset;
    logic [31:0] data;
    logic [31:0] other_data;
    logic [11:0] other_addr;
    logic [3:0] other_strobe;
    bit other;
    string kind_name;
    string alone;
    string buses;
    bit readys_up;
    bit b_seen;
    bit r_seen;
    int low_edges;
    longint start;
    string label;
    string problems;

    addr = op[11:0];
    strobe = op[15:12];
    access = int'(op[17:16]);
    order = int'(op[21:20]);
    offset = int'(op[31:24]);
    data = op[63:32];
    other_data = op[95:64];
    other_addr = op[107:96];
    other_strobe = op[111:108];
    other = op[112];
    kind_name = access == WRITE ? "write" : access == READ ? "read" : "write and read";
    alone = order == ADDRESS_FIRST ? " (AWVALID alone)" : order == DATA_FIRST ? " (WVALID alone)" : "";
    buses = other ? $sformatf("then %h %h %b", other_addr, other_data, other_strobe) : "buses kept";
    label = $sformatf("withdrawn %s %h%s, %s, cfg_rst_n at +%0d", kind_name, addr, alone, buses, offset);

    // what the registers hold, unless the op before was one of these
    if (registers_held_at != pc - 1) begin
      read_registers(label);
      held_registers = read_back;
    end

    next_cfg_edge();
    start = cycle;
    if (access != READ) begin
      if (order != DATA_FIRST) begin
        s_axil_awaddr = addr;
        s_axil_awvalid = 1'b1;
      end
      if (order != ADDRESS_FIRST) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
      end
    end
    if (access != WRITE) begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
    end
    // AXI leaves BREADY and RREADY free in reset, so the master holds them
    // high throughout: any response would be a beat
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    problems = "";
    readys_up = 1'b0;
    b_seen = 1'b0;
    r_seen = 1'b0;
    low_edges = 0;

    while (low_edges < CONFIG_RESET_CYCLES) begin
      if (cycle > start) begin
        // the sweep ends before the handshake edge
        if (cfg_clk && !config_reset_active) begin
          if (s_axil_awvalid && s_axil_wvalid && seen_awready === 1'b1)
            fail($sformatf("bench: %s: the write was taken before the reset", label));
          if (s_axil_arvalid && seen_arready === 1'b1)
            fail($sformatf("bench: %s: the read was taken before the reset", label));
        end
        if (cfg_clk && seen_bvalid === 1'b1 && !b_seen) begin
          b_seen = 1'b1;
          problems = {problems, $sformatf(" BVALID (BRESP %b) at edge %0d;", seen_bresp, (cycle - start) / 2)};
        end
        if (cfg_clk && seen_rvalid === 1'b1 && !r_seen) begin
          r_seen = 1'b1;
          problems = {problems, $sformatf(" RVALID (RDATA %h RRESP %b) at edge %0d;", seen_rdata, seen_rresp,
                                          (cycle - start) / 2)};
        end
        if (cfg_clk && config_reset_active) low_edges++;
      end
      if (cycle == start + offset) begin
        // the ready the slave raised at the last edge would make the next one
        // the handshake edge
        readys_up = access == READ ? s_axil_arready === 1'b1 : s_axil_awready === 1'b1;
        assert_config();
        s_axil_bready = 1'b1;
        s_axil_rready = 1'b1;
        if (other) begin
          s_axil_awaddr = other_addr;
          s_axil_wdata = other_data;
          s_axil_wstrb = other_strobe;
          s_axil_araddr = other_addr;
        end
      end
      if (low_edges < CONFIG_RESET_CYCLES) next_cycle();
    end
    release_config();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    if (order != ADDRESS_FIRST && order != DATA_FIRST) begin
      withdrawn_done[access]++;
      if (readys_up) withdrawn_ready[access]++;
    end
    if (readys_up) label = {label, ", readys up"};

    // the first access after the reset is timed, and every register must hold
    // what it held before
    expect_first_access(CONFIG, 0);
    read_registers(label);
    for (int i = 0; i < REGISTERS; i++)
      if (read_back[i] !== held_registers[i])
        problems = {problems, $sformatf(" %h reads %h, held %h;", register_address(i), read_back[i],
                                        held_registers[i])};
    if (problems != "") fail({label, ":", problems.substr(0, problems.len() - 2)});
    held_registers = read_back;
    registers_held_at = pc;
  endtask

  task automatic run_program();
    logic [127:0] op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [23:0] d;
    logic [31:0] data;
    logic [1:0] response;
    int bin;
    int beats;
    int lane;
    longint since;
    longint progress;
    int beats_progress;
    int quiet;
    int n;

    forever begin
      op = image[pc];
      a = op[31:0];
      b = op[63:32];
      c = op[95:64];
      d = op[119:96];
      pc++;
      case (op[127:120])
        OP_END: return;

        OP_SEND_BIN: begin
          bin = int'(a[15:0]);
          lane = int'(b[3:0]);
          beats = int'(image[bin_word(bin, 0)][7:0]);
          if (b[4] && selector) bin = int'(a[31:16]);
          for (int i = 0; i < beats; i++)
            enqueue_beat(image[bin_word(bin, 1 + i)], i == beats - 1, lane, bin);
        end

        OP_SEND_RAW: begin
          bin = (b[4] && selector) ? int'(a[31:16]) : int'(a[15:0]);
          lane = int'(b[3:0]);
          beats = int'(c);
          for (int i = 0; i < beats; i++)
            enqueue_beat(image[pc + i], b[5] && i == beats - 1, lane, bin);
          pc += beats;
        end

        OP_WAIT_STREAM: begin
          since = cycle;
          while (!stream_idle()) begin
            next_cycle();
            if (cycle > since + STREAM_TIMEOUT) begin
              fail($sformatf("stream stuck with %0d beats left", stream_tail - stream_head));
              finish_run();
            end
          end
        end

        OP_DRAIN: begin
          since = cycle;
          progress = pixels_checked;
          beats_progress = beats_sent;
          quiet = 0;
          while (!(stream_idle() && lanes_empty() && quiet >= int'(a))) begin
            next_cycle();
            if (stream_idle() && lanes_empty() && seen_tvalid !== 1'b1) quiet++;
            else quiet = 0;
            if (pixels_checked != progress || beats_sent != beats_progress) begin
              progress = pixels_checked;
              beats_progress = beats_sent;
              since = cycle;
            end
            if (cycle > since + DRAIN_TIMEOUT) begin
              for (int t = 0; t < TILES; t++)
                if (lane_count[t] != 0)
                  $display("lane %0d: %0d bins outstanding, at pixel %0d", t, lane_count[t], pixel_index[t]);
              fail($sformatf("drain: no progress in %0d cycles, %0d beats unsent", DRAIN_TIMEOUT,
                             stream_tail - stream_head));
              finish_run();
            end
          end
        end

        OP_WAIT: wait_cycles(int'(a));

        OP_QUIET: begin
          quiet_until = cycle + a;
          wait_cycles(int'(a));
        end

        // the hold starts once b more beats have been taken
        OP_BLOCKED: begin
          n = beats_sent + int'(b);
          since = cycle;
          while (beats_sent < n) begin
            next_cycle();
            if (cycle > since + STREAM_TIMEOUT) begin
              fail($sformatf("stream stuck with %0d beats left", stream_tail - stream_head));
              finish_run();
            end
          end
          blocked_until = cycle + a;
          wait_cycles(int'(a));
        end

        OP_WRITE: begin
          axi_write(a[11:0], b, a[15:12], int'(a[21:20]), int'(a[31:24]), int'(c), response);
          if (response !== a[17:16])
            fail($sformatf("write %h to %h strobe %b: BRESP %b, expected %b", b, a[11:0], a[15:12],
                           response, a[17:16]));
          if (a[11:2] == CONTROL[11:2] && a[12] && b[0] && response == OKAY) stall_cycles = 0;
        end

        OP_READ: begin
          axi_read(a[11:0], int'(d), data, response);
          if (a[18]) b = 32'(stall_cycles);
          if (response !== a[17:16])
            fail($sformatf("read of %h: RRESP %b, expected %b", a[11:0], response, a[17:16]));
          if ((data & c) !== (b & c))
            fail($sformatf("read of %h: %h, expected %h (mask %h)", a[11:0], data, b, c));
        end

        OP_WRITE_READ: axi_write_read(a[11:0], b, c);

        OP_TREADY: begin
          ready_mode = int'(a);
          ready_permille = int'(b);
          ready_longest = int'(c);
          ready_run = 0;
        end

        OP_PACE: begin
          pace_permille = int'(a);
          pace_longest = int'(b);
        end

        OP_RESET: run_reset(int'(a[1:0]), int'(b), int'(c));

        OP_SCAN: begin
          // scan scrambles both domains, so the next reset must be both
          armed = 1'b0;
          axi_armed = 1'b0;
          clear_lanes();
          repeat (a) begin
            next_cycle();
            scan_en = 1'b1;
            scan_in = 17'(random32());
          end
          next_cycle();
          scan_en = 1'b0;
          scan_in = '0;
        end

        OP_ALIGN: begin
          lane = int'(a[3:0]);
          n = start_count[lane];
          since = cycle;
          while (start_count[lane] == n) begin
            next_cycle();
            if (cycle > since + ALIGN_TIMEOUT) begin
              fail($sformatf("align: no bin started on lane %0d", lane));
              finish_run();
            end
          end
          while (cycle < start_cycle[lane] + b) next_cycle();
        end

        OP_PULSE: begin
          pulse_start = cycle + a;
          pulse_end = cycle + a + b;
        end

        OP_ACCESS_RESET: access_reset(op);

        OP_WITHDRAWN: withdrawn_access(op);

        OP_RATE_BEGIN: begin
          rate_on = 1'b1;
          rate_alphas = 0;
        end

        OP_RATE_END: begin
          rate_on = 1'b0;
          // alphas over the cycles from the first alpha to the last, both counted
          if (rate_alphas > 0)
            $display("FIGURE gpixels_per_s %.3f",
                     real'(rate_alphas) / (rate_last - rate_first + period_ns));
          else
            fail("no alphas in the throughput window");
        end

        default: begin
          fail($sformatf("bench: unknown op %h at word %0d", op[127:120], pc - 1));
          finish_run();
        end
      endcase
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("top bench: test=%s seed=%0d cycles=%0d lists=%0d bins=%0d pixels=%0d resets=%0d accesses=%0d",
             test_name, seed, cycle, lists_sent, bins_checked, pixels_checked, resets_done, accesses_done);
    $display("top bench: gapless starts=%0d cadence checks=%0d", gapless_checks, cadence_checks);
    for (int c = 0; c < COLUMNS; c++)
      if (latency_checks[c] > 0)
        $display("top bench: column %0d latency %0d to %0d over %0d bins, PORT_LATENCY %0d",
                 c, latency_low[c], latency_high[c], latency_checks[c], PORT_LATENCY[c]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin : main
    string path;
    string what;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ {32'(seed), 32'(seed * 7919)};
    path = {"tests/cases/top_", test_name, ".hex"};
    $readmemh(path, image);
    if (image[0][127:96] !== MAGIC) begin
      $display("ERROR: %s is missing or not a program", path);
      $display("BENCH FAIL");
      $finish;
    end
    watchdog_limit = longint'(image[0][31:0]);

    run_program();

    if (!stream_idle()) fail($sformatf("%0d beats never taken", stream_tail - stream_head));
    for (int t = 0; t < TILES; t++)
      if (lane_count[t] != 0) fail($sformatf("lane %0d: %0d bins never finished", t, lane_count[t]));
    // the sweeps of withdrawn accesses must reach the cycle before the handshake edge
    for (int a = WRITE; a <= WRITE_AND_READ; a++) begin
      what = a == WRITE ? "writes" : a == READ ? "reads" : "writes and reads";
      if (withdrawn_done[a] > 0)
        $display("top bench: withdrawn %s %0d, %0d of them with the readys up", what, withdrawn_done[a],
                 withdrawn_ready[a]);
      if (withdrawn_done[a] > 0 && withdrawn_ready[a] == 0)
        fail("bench: no withdrawn access reached the cycle before its handshake edge");
    end
    finish_run();
  end

endmodule
