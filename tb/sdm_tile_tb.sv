`timescale 1ns / 1ps

// Tile partition bench: plays the top's feeder and checks every alpha
module sdm_tile_tb;
  import sdm_pkg::*;

  localparam int PIXELS = 256;
  localparam int BLOCK_WORDS = 32;
  localparam int MAX_BINS = 64;
  localparam int QUEUE_DEPTH = 4;

  // header capture to the first alpha at the output register (short bin)
  localparam int CAPTURE_TO_ALPHA = 26;
  localparam int HEADER_TO_ALPHA = CAPTURE_TO_ALPHA + 1;
  localparam int RISE_TO_ALPHA = FEED_DELAY + HEADER_TO_ALPHA;

  // A header on the pins in cycle H is in staging from H+2, so rec_ready must
  // be low by H+3.
  localparam int HEADER_TO_READY_LOW = 3;

  localparam int RESET_CYCLES = 16;
  // The top spends three of the sixteen reset cycles ahead of the tile pins, so
  // alpha_valid must be low from the thirteenth reset cycle at the pins on.
  localparam int RESET_QUIET = 13;

  localparam int START_WINDOW = 64;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int TAIL_CYCLES = 64;
  localparam int MAX_ERRORS = 20;
  localparam longint CYCLE_LIMIT = 100000;

  logic clk = 1'b0;
  logic rst_n;
  logic stall;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic [127:0] rec_data;
  logic rec_valid;
  logic rec_header;
  logic [15:0] rec_scale;
  logic rec_ready;
  logic [9:0] alpha_value;
  logic alpha_valid;
  logic alpha_start;

  sdm_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rec_data(rec_data),
    .rec_valid(rec_valid),
    .rec_header(rec_header),
    .rec_scale(rec_scale),
    .rec_ready(rec_ready),
    .alpha_value(alpha_value),
    .alpha_valid(alpha_valid),
    .alpha_start(alpha_start)
  );

  // clock
  real period_ns;
  realtime high_time;
  realtime low_time;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = $floor(period_ns * 1000.0 / 2.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // random numbers, independent of the simulator's seeding
  logic [63:0] random_state;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  // bins and expected alphas
  logic [127:0] cases [MAX_BINS * BLOCK_WORDS];
  int bins_in_file;

  function automatic int bin_count(int bin);
    return int'(cases[bin * BLOCK_WORDS][3:0]);
  endfunction

  function automatic bit bin_long(int bin);
    return bin_count(bin) > SEGMENT_UNITS;
  endfunction

  function automatic int bin_length(int bin);
    return bin_long(bin) ? 2 * PIXELS : PIXELS;
  endfunction

  function automatic logic [9:0] expected_alpha(int bin, int pixel);
    logic [127:0] word;
    word = cases[bin * BLOCK_WORDS + 10 + pixel / 12];
    return word[(pixel % 12) * 10 +: 10];
  endfunction

  // test settings
  string test_name;
  int seed;
  int first_bin;
  int end_bin;
  int hold_mode;
  int stall_permille;
  int stall_longest;
  bit noise_start;

  // run state
  longint cycle;
  int unstalled_cycle;
  int errors;
  int pixels_checked;
  int bins_checked;
  int bins_lost;
  int quiet_cycles;
  int stalled_cycles;
  int tail_left;
  bit judging;
  bit started;
  bit finished;
  bit stall_driven;
  bit stall_hold;
  int stall_run;
  int reset_left;
  int reset_age;
  int reset_delay;
  int resets_done;
  bit reset_driven;
  bit ready_previous;

  // feeder
  bit request_pending;
  bit burst_active;
  int burst_bin;
  int header_time;
  int header_sent;
  int next_bin;
  int available_time;
  bit have_last;
  int last_end;

  // bins sent and not yet out
  int queue_bin [QUEUE_DEPTH];
  int queue_base [QUEUE_DEPTH];
  int queue_pixel [QUEUE_DEPTH];
  int queue_header [QUEUE_DEPTH];
  int queue_head;
  int queue_count;

  // what happened in this cycle, for the scenarios
  int event_bin;
  int event_pixel;
  int event_record;
  bit event_rise;

  task automatic fail(string message);
    if (finished) return;
    $display("ERROR cycle %0d (unstalled %0d): %s", cycle, unstalled_cycle, message);
    errors++;
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("tile bench: test=%s seed=%0d bins=%0d lost_to_reset=%0d pixels=%0d cycles=%0d stalled=%0d resets=%0d errors=%0d",
             test_name, seed, bins_checked, bins_lost, pixels_checked, cycle, stalled_cycles,
             resets_done, errors);
    if (test_name == "workload" && errors == 0) begin
      $display("FIGURE tile_alphas %0d", pixels_checked);
      $display("FIGURE cycles %0d", cycle);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // the schedule of the head bin
  function automatic int due_time(int slot);
    int pixel;
    pixel = queue_pixel[slot];
    return bin_long(queue_bin[slot]) ? queue_base[slot] + 1 + 2 * pixel
                                     : queue_base[slot] + pixel;
  endfunction

  function automatic int start_latency(int slot, int first);
    return first - queue_header[slot] - 1;
  endfunction

  task automatic pop_bin();
    queue_head = (queue_head + 1) % QUEUE_DEPTH;
    queue_count--;
    bins_checked++;
  endtask

  task automatic clear_queue();
    bins_lost += queue_count;
    queue_count = 0;
  endtask

  // output checks
  task automatic check_alphas(bit frozen, int now);
    bit want_valid;
    bit want_start;
    logic [9:0] want_value;
    int slot;
    int bin;
    int pixel;
    int due;

    want_valid = 1'b0;
    want_start = 1'b0;
    want_value = '0;

    if (queue_count > 0) begin
      slot = queue_head;
      bin = queue_bin[slot];
      pixel = queue_pixel[slot];
      due = due_time(slot);

      // a first alpha at the wrong time is reported with its latency, and the
      // bin is checked on from there
      if (pixel == 0 && !frozen && alpha_valid === 1'b1 && alpha_start === 1'b1 && due != now) begin
        fail($sformatf("bin %0d: first alpha %0d cycles after the header's capture, expected %0d",
                       bin, start_latency(slot, now), start_latency(slot, due)));
        queue_base[slot] = now - (bin_long(bin) ? 1 : 0);
        if (queue_count == 1) last_end = queue_base[slot] + bin_length(bin);
        due = now;
      end
      if (pixel == 0 && due < now - START_WINDOW) begin
        fail($sformatf("bin %0d: no first alpha within %0d cycles of its due time", bin, START_WINDOW));
        pop_bin();
        return;
      end

      if (!frozen && due == now) begin
        want_valid = 1'b1;
        want_start = pixel == 0;
        want_value = expected_alpha(bin, pixel);
      end
    end

    // a late first alpha is left to the resynchronisation above
    if (want_valid && want_start && alpha_valid !== 1'b1) want_valid = 1'b0;

    if (want_valid) begin
      if (alpha_valid !== 1'b1) begin
        fail($sformatf("bin %0d: pixel %0d (%0d,%0d) missing", bin, pixel, pixel % 16, pixel / 16));
      end else if (alpha_value !== want_value || alpha_start !== want_start) begin
        fail($sformatf("bin %0d: pixel %0d (%0d,%0d) alpha %0d start %0d, expected %0d start %0d",
                       bin, pixel, pixel % 16, pixel / 16, alpha_value, alpha_start,
                       want_value, want_start));
      end
      pixels_checked++;
      event_bin = bin;
      event_pixel = pixel;
      queue_pixel[slot]++;
      if (queue_pixel[slot] == PIXELS) pop_bin();
    end else if (alpha_valid !== 1'b0 || alpha_value !== '0 || alpha_start !== 1'b0) begin
      fail($sformatf("%s: alpha_valid %0d alpha_value %0d alpha_start %0d, expected all low",
                     frozen ? "frozen cycle" : "no pixel due", alpha_valid, alpha_value,
                     alpha_start));
    end
  endtask

  // requests
  task automatic check_ready(int now);
    bit rise;
    rise = rec_ready === 1'b1 && !ready_previous;
    ready_previous = rec_ready === 1'b1;
    if (header_sent >= 0 && now >= header_sent + HEADER_TO_READY_LOW) begin
      if (rec_ready !== 1'b0)
        fail($sformatf("rec_ready still high %0d cycles after the header", now - header_sent));
      header_sent = -1;
    end
    if (!rise) return;
    event_rise = 1'b1;
    if (request_pending) begin
      fail("rec_ready rose again before the requested bin's header was sent");
    end else if (have_last && now != last_end - RISE_TO_ALPHA) begin
      fail($sformatf("rec_ready rose %0d cycles %0s", now - (last_end - RISE_TO_ALPHA),
                     now > last_end - RISE_TO_ALPHA ? "late" : "early"));
    end
    request_pending = 1'b1;
  endtask

  function automatic int hold_for_bin();
    case (hold_mode)
      1: return 2 * PIXELS + 200;
      2: begin
        case (random_below(6))
          0: return 0;
          1: return random_below(40);
          2: return 2 * PIXELS + random_below(100);
          3: return PIXELS + random_below(60);
          default: return random_below(PIXELS);
        endcase
      end
      default: return 0;
    endcase
  endfunction

  task automatic drive_records(bit frozen, int now);
    int index;
    int word;
    int base;

    rec_valid = 1'b0;
    rec_header = random32() > 32'h8000_0000;
    rec_data = random128();
    rec_scale = 16'(random32() >> 16);

    if (!started) begin
      if (noise_start) rec_valid = random32() > 32'h8000_0000;
      return;
    end
    if (reset_left > 0) return;

    // The tile takes nothing while rec_ready is low, so those cycles carry
    // random records, some of them marked valid.
    if (rec_ready === 1'b0) rec_valid = rec_data[127];

    if (!burst_active && request_pending && next_bin < end_bin && now >= available_time) begin
      burst_active = 1'b1;
      burst_bin = next_bin;
      next_bin++;
      header_time = now + FEED_DELAY;
    end
    if (!burst_active || frozen || now < header_time - MAX_SEGMENTS) return;

    // words MAX_SEGMENTS down to 1, then the header
    index = now - (header_time - MAX_SEGMENTS);
    base = burst_bin * BLOCK_WORDS;
    rec_valid = 1'b1;
    event_bin = burst_bin;
    event_record = index;
    if (index < MAX_SEGMENTS) begin
      word = MAX_SEGMENTS - index;
      rec_header = 1'b0;
      if (word <= bin_count(burst_bin)) rec_data = cases[base + 1 + word];
      return;
    end

    rec_header = 1'b1;
    rec_data = cases[base + 1];
    rec_scale = cases[base][31:16];
    burst_active = 1'b0;
    request_pending = 1'b0;
    header_sent = now;

    queue_bin[(queue_head + queue_count) % QUEUE_DEPTH] = burst_bin;
    queue_header[(queue_head + queue_count) % QUEUE_DEPTH] = now;
    queue_pixel[(queue_head + queue_count) % QUEUE_DEPTH] = 0;
    queue_base[(queue_head + queue_count) % QUEUE_DEPTH] =
        (have_last && last_end > now + HEADER_TO_ALPHA) ? last_end : now + HEADER_TO_ALPHA;
    last_end = queue_base[(queue_head + queue_count) % QUEUE_DEPTH] + bin_length(burst_bin);
    have_last = 1'b1;
    queue_count++;
    available_time = now + hold_for_bin();
  endtask

  // reset
  task automatic start_reset(bit hold_stall);
    if (started) $display("reset at cycle %0d, stall %0s, %0d bins in the tile, burst %0s", cycle,
                          hold_stall ? "held high" : "low", queue_count,
                          burst_active ? "cut" : "idle");
    reset_left = RESET_CYCLES;
    reset_age = 0;
    judging = 1'b0;
    started = 1'b1;
    stall_hold = hold_stall;
    clear_queue();
    if (burst_active) bins_lost++;
    burst_active = 1'b0;
    request_pending = 1'b0;
    header_sent = -1;
    have_last = 1'b0;
    resets_done++;
  endtask

  task automatic drive_reset(int now);
    if (reset_delay > 0) begin
      reset_delay--;
      if (reset_delay == 0) start_reset(stall_hold);
    end
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      reset_age++;
      if (reset_left == 0) begin
        stall_hold = 1'b0;
        available_time = now;
      end
    end else begin
      rst_n = 1'b1;
    end
  endtask

  // stall
  task automatic drive_stall();
    bit value;
    value = 1'b0;
    if (!started) begin
      value = noise_start && random32() > 32'h8000_0000;
    end else if (reset_left > 0 || reset_delay > 0) begin
      value = stall_hold;
    end else if (stall_run > 0) begin
      value = 1'b1;
      stall_run--;
    end else if (stall_permille > 0 && random_below(1000) < stall_permille) begin
      case (random_below(4))
        0: stall_run = random_below(stall_longest);
        default: stall_run = random_below(3);
      endcase
      value = 1'b1;
    end
    stall = value;
    stall_driven = value;
  endtask

  // scripted long stalls and resets
  task automatic run_scenarios(int now);
    if (test_name == "stall_long") begin
      if (event_pixel == 100 && event_bin == first_bin + 1) stall_run = 1000;
      if (event_record == 3 && event_bin == first_bin + 3) stall_run = 700;
      if (event_rise && next_bin == first_bin + 5) stall_run = 300;
      if (event_record == MAX_SEGMENTS && event_bin == first_bin + 6) stall_run = 50;
      if (event_pixel == 255 && event_bin == first_bin + 7) stall_run = 40;
    end

    if (test_name == "reset" && reset_left == 0 && reset_delay == 0) begin
      // mid-bin, with stall high before and through the reset
      if (resets_done == 1 && event_pixel == 100) begin
        stall_hold = 1'b1;
        reset_delay = 4;
      end
      // mid-burst
      if (resets_done == 2 && event_record == 4 && event_bin >= first_bin + 2) start_reset(1'b0);
      // a bin running and the next header just sent
      if (resets_done == 3 && event_record == MAX_SEGMENTS && queue_count == 2) reset_delay = 3;
      // on the first alpha of a bin
      if (resets_done == 4 && event_pixel == 0 && event_bin >= first_bin + 7) start_reset(1'b0);
    end

    if (test_name == "reset_random" && resets_done == 1 && event_pixel == 180 &&
        event_bin >= first_bin + 3) begin
      stall_hold = random32() > 32'h8000_0000;
      start_reset(stall_hold);
    end
  endtask

  // One cycle, run at the falling edge: judge the outputs, then drive the inputs
  // that the tile takes at the next rising edge.
  task automatic step();
    bit frozen;
    int now;

    // The tile registers stall on entry, so it is frozen in the cycle after the
    // one in which stall was driven high. Records, alphas and rec_ready are all
    // timed in unstalled cycles, and a frozen cycle carries no record.
    if (finished) return;
    frozen = stall_driven;
    now = unstalled_cycle;
    event_bin = -1;
    event_pixel = -1;
    event_record = -1;
    event_rise = 1'b0;

    if (reset_left > 0 && reset_age >= RESET_QUIET) judging = 1'b1;
    if (judging) check_alphas(frozen, now);
    if (judging && reset_driven && reset_left == 0) check_ready(now);
    else ready_previous = 1'b0;

    drive_records(frozen, now);
    run_scenarios(now);
    drive_reset(now);
    reset_driven = rst_n;
    drive_stall();
    if (!frozen) unstalled_cycle++;
    else stalled_cycles++;
    cycle++;

    // progress and the end of the run
    if (!started && cycle >= 24) start_reset(1'b0);
    if (event_pixel >= 0 || event_record >= 0 || reset_left > 0) quiet_cycles = 0;
    else if (!frozen) quiet_cycles++;
    if (quiet_cycles > PROGRESS_LIMIT) begin
      fail($sformatf("no alpha or record for %0d cycles (next bin %0d, request %0d, rec_ready %0d)",
                     PROGRESS_LIMIT, next_bin, request_pending, rec_ready));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit reached");
      finish_run();
    end
    if (judging && next_bin >= end_bin && !burst_active && queue_count == 0 && reset_left == 0 &&
        reset_delay == 0) begin
      if (tail_left == 0) begin
        if (rec_ready !== 1'b1 || !request_pending) fail("idle tile is not asking for a bin");
        finish_run();
      end
      tail_left--;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(random32());

    for (int word = 0; word < MAX_BINS * BLOCK_WORDS; word++) cases[word] = '0;

    hold_mode = 0;
    stall_permille = 0;
    stall_longest = 1;
    noise_start = 1'b0;
    first_bin = 0;
    end_bin = MAX_BINS;
    case (test_name)
      "basic": begin
        $readmemh("tests/cases/tile_basic.hex", cases);
        hold_mode = 1;
      end
      "transitions": $readmemh("tests/cases/tile_transitions.hex", cases);
      "workload": $readmemh("tests/cases/tile_workload.hex", cases);
      "edges": $readmemh("tests/cases/tile_edges.hex", cases);
      "raw": $readmemh("tests/cases/tile_raw.hex", cases);
      "stall": begin
        $readmemh("tests/cases/tile_workload.hex", cases);
        end_bin = 24;
        stall_permille = 150;
        stall_longest = 12;
      end
      "stall_long": begin
        $readmemh("tests/cases/tile_workload.hex", cases);
        first_bin = 24;
        end_bin = 34;
        stall_permille = 10;
        stall_longest = 4;
      end
      "reset": begin
        $readmemh("tests/cases/tile_workload.hex", cases);
        first_bin = 34;
        end_bin = 48;
      end
      "reset_random": begin
        $readmemh("tests/cases/tile_transitions.hex", cases);
        noise_start = 1'b1;
        end_bin = 8;
        stall_permille = 40;
        stall_longest = 6;
      end
      "idle": begin
        $readmemh("tests/cases/tile_transitions.hex", cases);
        hold_mode = 2;
        stall_permille = 20;
        stall_longest = 8;
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    bins_in_file = 0;
    while (bins_in_file < MAX_BINS && cases[bins_in_file * BLOCK_WORDS][127]) bins_in_file++;
    if (end_bin > bins_in_file) end_bin = bins_in_file;
    if (bins_in_file == 0 || first_bin >= end_bin) begin
      $display("ERROR no bins for test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    cycle = 0;
    unstalled_cycle = 0;
    errors = 0;
    pixels_checked = 0;
    bins_checked = 0;
    bins_lost = 0;
    quiet_cycles = 0;
    stalled_cycles = 0;
    tail_left = TAIL_CYCLES;
    judging = 1'b0;
    started = 1'b0;
    finished = 1'b0;
    stall_driven = 1'b0;
    stall_hold = 1'b0;
    stall_run = 0;
    reset_left = 0;
    reset_age = 0;
    reset_delay = 0;
    resets_done = 0;
    reset_driven = 1'b0;
    ready_previous = 1'b0;
    request_pending = 1'b0;
    burst_active = 1'b0;
    burst_bin = 0;
    header_time = 0;
    header_sent = -1;
    next_bin = first_bin;
    available_time = 0;
    have_last = 1'b0;
    last_end = 0;
    queue_head = 0;
    queue_count = 0;
    scan_en = 1'b0;
    scan_in = '0;

    // the random start runs 24 cycles of noise before its first reset
    if (!noise_start) start_reset(1'b0);
    $display("tile bench: test=%s seed=%0d bins %0d to %0d, period %0.3f ns", test_name, seed,
             first_bin, end_bin - 1, period_ns);
    step();
    forever begin
      @(negedge clk);
      step();
    end
  end

endmodule
