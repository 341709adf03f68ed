// Tile sequencer: record intake, header staging, bin issue and rec_ready.
// Records are counted down from segment MAX_SEGMENTS-1 to the header, which
// is held in staging until the current bin has issued its last slot. Each
// issue cycle sends one slot into the pipeline with the tags the pass
// combine needs, and rec_ready asks for the next bin early enough for its
// header to reach the stepping registers in the cycle the bin must start.
module sdm_tile_sequencer
  import sdm_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,
  input  logic        stall,
  input  logic        rec_valid,
  input  logic        in_header,
  input  logic [3:0]  in_count,
  input  logic [95:0] in_backdrop,
  input  logic [15:0] in_scale,
  output logic        rec_ready,
  output logic [MAX_SEGMENTS-1:0] write,
  output logic        load,
  output logic [3:0]  count,
  output logic [15:0] scale,
  output logic        issue,
  output logic        slot_final,
  output logic        slot_merge,
  output logic        slot_start,
  output logic [5:0]  slot_backdrop
);

  localparam int SEGMENT_BITS = $clog2(MAX_SEGMENTS);

  // The decision shows at the pin a cycle later, the header follows
  // FEED_DELAY cycles after that and needs three more to reach the stepping
  // registers. Deciding with READY_LEAD + 2 issue cycles left, this one
  // counted, puts the header there in the cycle after the last slot.
  localparam logic [8:0] READY_SHORT = 9'(256 - 2 - READY_LEAD);
  localparam logic [8:0] READY_LONG = 9'(512 - 2 - READY_LEAD);

  logic clk_control;
  logic clk_header;
  logic clk_rows;

  logic        in_valid;
  logic [SEGMENT_BITS-1:0] next_segment;
  logic        staging_full;
  logic        busy;
  logic        long_bin;
  logic [8:0]  issue_count;
  logic [95:0] staged_backdrop;
  logic [95:0] rows;

  logic header_arrives;
  logic last_issue;
  logic bin_start;
  logic row_end;
  logic ready_next;

  assign header_arrives = in_valid & in_header;
  assign last_issue = busy & (issue_count == (long_bin ? 9'd511 : 9'd255));
  assign bin_start = staging_full & (~busy | last_issue);
  assign row_end = long_bin ? (issue_count[4:0] == 5'd31) : (issue_count[3:0] == 4'd15);

  always_comb begin
    if (staging_full | header_arrives)
      ready_next = 1'b0;
    else if (!busy)
      ready_next = 1'b1;
    else
      ready_next = issue_count >= (long_bin ? READY_LONG : READY_SHORT);
  end

  // control state, frozen by the stall
  sdm_clock_gate u_gate_control (
    .clk(clk),
    .enable(~stall | reset),
    .scan_en(scan_en),
    .gated_clk(clk_control)
  );

  always_ff @(posedge clk_control) begin
    if (reset) begin
      in_valid <= 1'b0;
      next_segment <= SEGMENT_BITS'(MAX_SEGMENTS - 1);
      staging_full <= 1'b0;
      busy <= 1'b0;
      long_bin <= 1'b0;
      issue_count <= '0;
      rec_ready <= 1'b0;
    end else begin
      in_valid <= rec_valid & rec_ready;
      rec_ready <= ready_next;

      // segment records count down to the header
      if (header_arrives)
        next_segment <= SEGMENT_BITS'(MAX_SEGMENTS - 1);
      else if (in_valid)
        next_segment <= next_segment - 1'b1;

      if (header_arrives)
        staging_full <= 1'b1;
      else if (bin_start)
        staging_full <= 1'b0;

      if (bin_start) begin
        busy <= 1'b1;
        long_bin <= count > 4'(SEGMENT_UNITS);
        issue_count <= '0;
      end else if (busy) begin
        issue_count <= issue_count + 1'b1;
        if (last_issue)
          busy <= 1'b0;
      end
    end
  end

  for (genvar segment = 0; segment < MAX_SEGMENTS; segment++) begin : g_write
    assign write[segment] = in_valid & ~in_header & ~stall & (next_segment == SEGMENT_BITS'(segment));
  end

  // header staging
  sdm_clock_gate u_gate_header (
    .clk(clk),
    .enable((header_arrives & ~stall) | reset),
    .scan_en(scan_en),
    .gated_clk(clk_header)
  );

  always_ff @(posedge clk_header) begin
    count <= in_count;
    scale <= in_scale;
    staged_backdrop <= in_backdrop;
  end

  // Backdrop of the bin in issue, one row shifted out at each row end. The
  // staged header can't serve here because the next header overwrites it
  // while the last row is still being issued.
  sdm_clock_gate u_gate_rows (
    .clk(clk),
    .enable(((bin_start | (busy & row_end)) & ~stall) | reset),
    .scan_en(scan_en),
    .gated_clk(clk_rows)
  );

  always_ff @(posedge clk_rows) begin
    if (bin_start)
      rows <= staged_backdrop;
    else
      rows <= {6'b0, rows[95:6]};
  end

  // slot issue
  assign load = bin_start & ~stall;
  assign issue = busy & ~stall;
  assign slot_final = ~long_bin | issue_count[0];
  assign slot_merge = long_bin & issue_count[0];
  assign slot_start = issue_count == (long_bin ? 9'd1 : 9'd0);
  assign slot_backdrop = rows[5:0];

endmodule
