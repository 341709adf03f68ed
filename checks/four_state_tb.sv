`timescale 1ns / 1ps

// Control outputs of the top after both resets, in four states
module four_state_tb;

  localparam int RESET_CYCLES = 16;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 256;
  localparam int READY_WITHIN = 8;
  localparam int MAX_REPORTS = 20;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic s_axis_seg_tready;
  logic [127:0] m_axis_alpha_tdata;
  logic m_axis_alpha_tvalid;
  logic s_axil_awready;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic [16:0] scan_out;

  taree_sdm dut (
    .clk(clk),
    .cfg_clk(cfg_clk),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .s_axis_seg_tdata(128'd0),
    .s_axis_seg_tvalid(1'b0),
    .s_axis_seg_tlast(1'b0),
    .s_axis_seg_tready(s_axis_seg_tready),
    .m_axis_alpha_tdata(m_axis_alpha_tdata),
    .m_axis_alpha_tvalid(m_axis_alpha_tvalid),
    .m_axis_alpha_tready(1'b1),
    .s_axil_awaddr(12'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(12'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .scan_en(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // The clocks keep the design's 1:2 ratio with rising edges aligned, at a
  // slow period because nothing here is timed.
  always #5 clk = !clk;
  always #10 cfg_clk = !cfg_clk;

  // control outputs by name, lanes' valid and start bits last
  localparam int CONTROLS = 7 + 16;

  function automatic logic control(int index);
    case (index)
      0: return s_axis_seg_tready;
      1: return m_axis_alpha_tvalid;
      2: return s_axil_awready;
      3: return s_axil_wready;
      4: return s_axil_bvalid;
      5: return s_axil_arready;
      6: return s_axil_rvalid;
      default: return m_axis_alpha_tdata[16 * ((index - 7) / 2) + 10 + (index - 7) % 2];
    endcase
  endfunction

  function automatic string control_name(int index);
    string names [7] = '{"s_axis_seg_tready", "m_axis_alpha_tvalid", "s_axil_awready",
                         "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};
    if (index < 7)
      return names[index];
    return $sformatf("m_axis_alpha_tdata[%0d] (lane %0d %s)", 16 * ((index - 7) / 2) + 10 + (index - 7) % 2,
                     (index - 7) / 2, (index - 7) % 2 ? "start" : "valid");
  endfunction

  initial begin
    automatic int unknown = 0;
    automatic int reports = 0;
    automatic int ready_cycle = -1;
    automatic int unknown_at_start = 0;
    int bad_cycles [CONTROLS];

    // Registers start unknown in a four-state run, so some controls must be
    // unknown before the first edge, or the run could not show an X at all.
    #1;
    for (int index = 0; index < CONTROLS; index++)
      unknown_at_start += $isunknown(control(index));
    $display("four-state: %0d of %0d control outputs unknown before the first clock edge",
             unknown_at_start, CONTROLS);
    if (unknown_at_start == 0)
      $fatal(1, "four-state: FAILED, nothing starts unknown, which a four-state run must show");

    // Both resets start together and end together at their minimum lengths.
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++)
        if ($isunknown(control(index))) begin
          if (reports < MAX_REPORTS)
            $display("%s is %b in clk cycle %0d after reset", control_name(index), control(index), cycle);
          reports++;
          bad_cycles[index]++;
        end
      if (ready_cycle < 0 && s_axis_seg_tready === 1'b1)
        ready_cycle = cycle;
    end

    // summary
    for (int index = 0; index < CONTROLS; index++)
      if (bad_cycles[index]) begin
        unknown++;
        $display("FAIL %s unknown in %0d of %0d cycles", control_name(index), bad_cycles[index], CHECK_CYCLES);
      end
    if (ready_cycle < 0 || ready_cycle >= READY_WITHIN) begin
      unknown++;
      $display("FAIL s_axis_seg_tready did not rise within %0d clk cycles of reset", READY_WITHIN);
    end
    if (unknown)
      $fatal(1, "four-state: %0d control outputs FAILED after reset", unknown);
    $display("four-state: all %0d control outputs known for %0d clk cycles after reset, tready high in cycle %0d",
             CONTROLS, CHECK_CYCLES, ready_cycle);
    $finish;
  end

endmodule
