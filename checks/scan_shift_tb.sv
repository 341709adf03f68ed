`timescale 1ns / 1ps

// Scan shift through every chain of a routed netlist, tile or top
module scan_shift_tb;

  `include "chains.svh"

  localparam int CODE_BITS = $clog2(LONGEST);
  localparam int SEGMENTS = 3 + CODE_BITS + 1;
  localparam int CYCLES = SEGMENTS * LONGEST;
  localparam int MAX_REPORTS = 3;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic out_history [CHAINS][CYCLES];

  // block under test, every functional input held
`ifdef SCAN_TOP
  taree_sdm dut (
    .clk(clock),
    .cfg_clk(clock),
    .rst_n(1'b1),
    .cfg_rst_n(1'b1),
    .s_axis_seg_tdata(128'd0),
    .s_axis_seg_tvalid(1'b0),
    .s_axis_seg_tlast(1'b0),
    .s_axis_seg_tready(),
    .m_axis_alpha_tdata(),
    .m_axis_alpha_tvalid(),
    .m_axis_alpha_tready(1'b1),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(),
    .s_axil_bresp(),
    .s_axil_bvalid(),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(),
    .s_axil_rdata(),
    .s_axil_rresp(),
    .s_axil_rvalid(),
    .s_axil_rready(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  sdm_tile dut (
    .clk(clock),
    .rst_n(1'b1),
    .stall(1'b0),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .rec_data(128'd0),
    .rec_valid(1'b0),
    .rec_header(1'b0),
    .rec_scale(16'd0),
    .rec_ready(),
    .alpha_value(),
    .alpha_valid(),
    .alpha_start()
  );
`endif

  // Shift stream of one chain. Segment 0 flushes, 1 walks a one, 2 alternates,
  // and each later segment but the last leaves one bit of every flop's position
  // in that flop, so that a swap shows. Each segment is inverted on the chain
  // whose number has the matching bit set, which tells crossed chains apart.
  function automatic logic stream_bit(int chain, int cycle);
    int segment = cycle / LONGEST;
    int offset = cycle % LONGEST;
    int position = LONGEST - 1 - offset;
    logic value;
    if (segment == 0 || segment == SEGMENTS - 1)
      value = 1'b0;
    else if (segment == 1)
      value = offset == 0;
    else if (segment == 2)
      value = offset[0];
    else
      value = position[segment - 3];
    return value ^ chain[segment % 5];
  endfunction

  // Every flop has only QN, so a bit is inverted once per flop it passes.
  function automatic logic expected_out(int chain, int cycle);
    int length = CHAIN_LENGTH[chain];
    return stream_bit(chain, cycle - length) ^ length[0];
  endfunction

  function automatic logic expected_state(int chain, int position, int cycle);
    return stream_bit(chain, cycle - position) ^ !position[0];
  endfunction

  function automatic string flop_name(int chain, int position);
    string list = "flops.txt";
    int file;
    int number;
    int index;
    string name;
    void'($value$plusargs("flops=%s", list));
    file = $fopen(list, "r");
    if (file == 0)
      return "?";
    while ($fscanf(file, "%d %d %s\n", number, index, name) == 3)
      if (number == chain && index == position) begin
        $fclose(file);
        return name;
      end
    $fclose(file);
    return "?";
  endfunction

  int out_errors [CHAINS];
  int state_errors [CHAINS];

  task automatic check_state(int cycle);
    capture_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong = 0;
      string where = "";
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        if (chain_state[chain][position] !== expected_state(chain, position, cycle)) begin
          if (wrong < 3 && state_errors[chain] < MAX_REPORTS)
            where = {where, $sformatf("\n  position %0d %s is %b, expected %b", position,
                     flop_name(chain, position), chain_state[chain][position],
                     expected_state(chain, position, cycle))};
          wrong++;
        end
      if (wrong > 0) begin
        if (state_errors[chain] < MAX_REPORTS)
          $display("chain %0d: %0d of %0d flops hold the wrong bit after cycle %0d%s",
                   chain, wrong, CHAIN_LENGTH[chain], cycle, where);
        state_errors[chain]++;
      end
    end
  endtask

  // A failing chain is matched against every other length, inverted or not,
  // on the coded segments, to say how far off it is.
  task automatic diagnose(int chain);
    for (int length = 1; length < 3 * LONGEST; length++)
      for (int inverted = 0; inverted < 2; inverted++) begin
        bit fits = 1;
        for (int cycle = 3 * LONGEST + length; cycle < CYCLES && fits; cycle++)
          fits = out_history[chain][cycle] === (stream_bit(chain, cycle - length) ^ inverted[0]);
        if (fits) begin
          $display("chain %0d: scan_out follows scan_in after %0d cycles%s, the chain has %0d flops",
                   chain, length, inverted[0] == length[0] ? "" : " with the wrong inversion",
                   CHAIN_LENGTH[chain]);
          return;
        end
      end
    $display("chain %0d: scan_out follows scan_in at no length up to %0d, the chain is broken",
             chain, 3 * LONGEST - 1);
  endtask

  initial begin
    automatic int failed = 0;

    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, LONGEST, CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_history[chain][cycle] = scan_out[chain];
        if (cycle >= CHAIN_LENGTH[chain] && scan_out[chain] !== expected_out(chain, cycle)) begin
          if (out_errors[chain] < MAX_REPORTS)
            $display("chain %0d: scan_out is %b before cycle %0d, expected %b",
                     chain, scan_out[chain], cycle, expected_out(chain, cycle));
          out_errors[chain]++;
        end
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      if ((cycle + 1) % LONGEST == 0)
        check_state(cycle);
    end

    // summary
    for (int chain = 0; chain < CHAINS; chain++)
      if (out_errors[chain] || state_errors[chain]) begin
        failed++;
        $display("FAIL chain %0d (%0d flops): %0d wrong scan_out bits, %0d loads with wrong flops",
                 chain, CHAIN_LENGTH[chain], out_errors[chain], state_errors[chain]);
        if (out_errors[chain])
          diagnose(chain);
      end
    if (failed)
      $fatal(1, "scan shift: %0d of %0d chains FAILED", failed, CHAINS);
    $display("scan shift: all %0d chains PASS (%0d cycles)", CHAINS, CYCLES);
    $finish;
  end

endmodule
