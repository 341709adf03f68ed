// Distance tile: evaluates every pixel of a bin against the bin's segments
// and turns the result into a 10-bit alpha. The segment units give d2 and w
// per segment, the min tree and the pass combine reduce them to d2min and
// the winding, and the square root and alpha stages finish the pixel. A
// valid bit and a few tags travel beside each slot, and each stage group
// runs on its own gated clock, which the registered stall closes.
module sdm_tile
  import sdm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stall,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [127:0] rec_data,
  input  logic         rec_valid,
  input  logic         rec_header,
  input  logic [15:0]  rec_scale,
  output logic         rec_ready,
  output logic [9:0]   alpha_value,
  output logic         alpha_valid,
  output logic         alpha_start
);

  // Scan chains are stitched in layout. Record bits 127:121 hold zero and
  // the header marker, which rec_header repeats.
  logic unused_inputs;

  assign scan_out = 2'b00;
  assign unused_inputs = ^{scan_in, rec_data[127:121]};

  // reset and stall
  logic reset;
  logic stall_q;

  always_ff @(posedge clk)
    reset <= ~rst_n;

  always_ff @(posedge clk) begin
    if (reset)
      stall_q <= 1'b0;
    else
      stall_q <= stall;
  end

  // Input register. The top sends records only while rec_ready is high at
  // the pin, so the register sleeps otherwise.
  logic         clk_input;
  logic         in_header;
  logic [120:0] in_record;
  logic [15:0]  in_scale;

  sdm_clock_gate u_gate_input (
    .clk(clk),
    .enable((rec_ready & ~stall_q) | reset),
    .scan_en(scan_en),
    .gated_clk(clk_input)
  );

  always_ff @(posedge clk_input) begin
    in_header <= rec_header;
    in_record <= rec_data[120:0];
    in_scale <= rec_scale;
  end

  // sequencer
  logic [MAX_SEGMENTS-1:0] write;
  logic        load;
  logic [3:0]  count;
  logic [15:0] scale;
  logic        issue;
  logic        slot_final;
  logic        slot_merge;
  logic        slot_start;
  logic [5:0]  slot_backdrop;

  sdm_tile_sequencer u_sequencer (
    .clk(clk),
    .scan_en(scan_en),
    .reset(reset),
    .stall(stall_q),
    .rec_valid(rec_valid),
    .in_header(in_header),
    .in_count(in_record[19:16]),
    .in_backdrop(in_record[119:24]),
    .in_scale(in_scale),
    .rec_ready(rec_ready),
    .write(write),
    .load(load),
    .count(count),
    .scale(scale),
    .issue(issue),
    .slot_final(slot_final),
    .slot_merge(slot_merge),
    .slot_start(slot_start),
    .slot_backdrop(slot_backdrop)
  );

  // segment units, stages 1 to 7
  logic        clk_units;
  logic [7:1]  unit_valid;
  logic [7:1]  unit_final;
  logic [7:1]  unit_merge;
  logic [7:1]  unit_start;
  logic [5:0]  unit_backdrop [1:7];
  logic        unit_active;
  logic [31:0] unit_d2 [SEGMENT_UNITS];
  logic [1:0]  unit_w [SEGMENT_UNITS];

  assign unit_active = (unit_valid != '0) & ~stall_q;

  for (genvar unit = 0; unit < SEGMENT_UNITS; unit++) begin : g_unit
    sdm_segment_unit #(
      .INDEX(unit)
    ) u_unit (
      .clk(clk),
      .scan_en(scan_en),
      .reset(reset),
      .record(in_record),
      .write({write[unit+SEGMENT_UNITS], write[unit]}),
      .load(load),
      .count(count),
      .issue(issue),
      .active(unit_active),
      .d2(unit_d2[unit]),
      .w(unit_w[unit])
    );
  end

  sdm_clock_gate u_gate_units (
    .clk(clk),
    .enable(load | issue | unit_active | reset),
    .scan_en(scan_en),
    .gated_clk(clk_units)
  );

  always_ff @(posedge clk_units) begin
    if (reset)
      unit_valid <= '0;
    else
      unit_valid <= {unit_valid[6:1], issue};
    unit_final <= {unit_final[6:1], slot_final};
    unit_merge <= {unit_merge[6:1], slot_merge};
    unit_start <= {unit_start[6:1], slot_start};
    unit_backdrop[1] <= slot_backdrop;
    for (int stage = 2; stage <= 7; stage++)
      unit_backdrop[stage] <= unit_backdrop[stage-1];
  end

  // min tree, stages 8 and 9, and pass combine, stage 10
  logic        clk_tree;
  logic [9:8]  tree_valid;
  logic [9:8]  tree_final;
  logic [9:8]  tree_merge;
  logic [9:8]  tree_start;
  logic [5:0]  tree_backdrop [8:9];
  logic [31:0] tree_d2;
  logic [3:0]  tree_w;
  logic [31:0] combined_d2;
  logic [6:0]  winding;
  logic        combined_valid;
  logic        combined_start;

  sdm_clock_gate u_gate_tree (
    .clk(clk),
    .enable(((unit_valid[7] | (tree_valid != '0) | combined_valid) & ~stall_q) | reset),
    .scan_en(scan_en),
    .gated_clk(clk_tree)
  );

  sdm_min_tree u_min_tree (
    .clk(clk_tree),
    .d2(unit_d2),
    .w(unit_w),
    .d2_min(tree_d2),
    .w_sum(tree_w)
  );

  always_ff @(posedge clk_tree) begin
    if (reset)
      tree_valid <= '0;
    else
      tree_valid <= {tree_valid[8], unit_valid[7]};
    tree_final <= {tree_final[8], unit_final[7]};
    tree_merge <= {tree_merge[8], unit_merge[7]};
    tree_start <= {tree_start[8], unit_start[7]};
    tree_backdrop[8] <= unit_backdrop[7];
    tree_backdrop[9] <= tree_backdrop[8];
  end

  // A long bin's bank-0 slot leaves its partial result here, and the bank-1
  // slot right behind it merges into it. Every other slot adds the backdrop.
  always_ff @(posedge clk_tree) begin
    if (tree_merge[9]) begin
      combined_d2 <= (tree_d2 < combined_d2) ? tree_d2 : combined_d2;
      winding <= winding + 7'($signed(tree_w));
    end else begin
      combined_d2 <= tree_d2;
      winding <= 7'($signed(tree_w)) + 7'($signed(tree_backdrop[9]));
    end
  end

  always_ff @(posedge clk_tree) begin
    if (reset)
      combined_valid <= 1'b0;
    else
      combined_valid <= tree_valid[9] & tree_final[9];
    combined_start <= tree_start[9];
  end

  // square root, stages 11 to 18
  logic        clk_root;
  logic [18:11] root_valid;
  logic [18:11] root_start;
  logic [18:11] root_nonzero;
  logic [15:0] root;
  logic [15:0] scale_current;

  sdm_clock_gate u_gate_root (
    .clk(clk),
    .enable(((combined_valid | (root_valid != '0)) & ~stall_q) | reset),
    .scan_en(scan_en),
    .gated_clk(clk_root)
  );

  sdm_sqrt u_sqrt (
    .clk(clk_root),
    .radicand(combined_d2),
    .root(root)
  );

  always_ff @(posedge clk_root) begin
    if (reset)
      root_valid <= '0;
    else
      root_valid <= {root_valid[17:11], combined_valid};
    root_start <= {root_start[17:11], combined_start};
    root_nonzero <= {root_nonzero[17:11], winding != '0};
  end

  // The staged header still holds this bin's scale here, because the next
  // header comes more than 200 issue cycles after the bin starts.
  always_ff @(posedge clk_root) begin
    if (root_valid[17] & root_start[17])
      scale_current <= scale;
  end

  // alpha, stages 19 to 23
  logic        clk_alpha;
  logic [23:19] shade_valid;
  logic [23:19] shade_start;
  logic [9:0]  shade;

  sdm_clock_gate u_gate_alpha (
    .clk(clk),
    .enable(((root_valid[18] | (shade_valid != '0)) & ~stall_q) | reset),
    .scan_en(scan_en),
    .gated_clk(clk_alpha)
  );

  sdm_alpha u_alpha (
    .clk(clk_alpha),
    .distance(root),
    .nonzero(root_nonzero[18]),
    .scale(scale_current),
    .alpha(shade)
  );

  always_ff @(posedge clk_alpha) begin
    if (reset)
      shade_valid <= '0;
    else
      shade_valid <= {shade_valid[22:19], root_valid[18]};
    shade_start <= {shade_start[22:19], root_start[18]};
  end

  // Output register, stage 24. alpha_valid must be low in every cycle in
  // which the registered stall is high, so the register looks at the stall
  // pin, which the stall register takes at the same edge. A pixel that leaves
  // stage 23 into a frozen cycle waits in the hold register until the next
  // unstalled cycle, when the pipeline itself has not moved yet.
  logic       clk_output;
  logic       ready_valid;
  logic       ready_start;
  logic [9:0] ready_alpha;
  logic       held_valid;
  logic       held_start;
  logic [9:0] held_alpha;

  always_comb begin
    if (stall_q) begin
      ready_valid = held_valid;
      ready_start = held_start;
      ready_alpha = held_alpha;
    end else begin
      ready_valid = shade_valid[23];
      ready_start = shade_start[23];
      ready_alpha = shade;
    end
  end

  sdm_clock_gate u_gate_output (
    .clk(clk),
    .enable(ready_valid | alpha_valid | reset),
    .scan_en(scan_en),
    .gated_clk(clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (reset) begin
      held_valid <= 1'b0;
      alpha_valid <= 1'b0;
      alpha_start <= 1'b0;
      alpha_value <= '0;
    end else begin
      held_valid <= ready_valid & stall;
      alpha_valid <= ready_valid & ~stall;
      alpha_start <= ready_valid & ~stall & ready_start;
      alpha_value <= (ready_valid & ~stall) ? ready_alpha : '0;
    end
    held_start <= ready_start;
    held_alpha <= ready_alpha;
  end

endmodule
