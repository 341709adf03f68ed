// Minimum d2 and crossing sum over the segment units, in two stages
module sdm_min_tree
  import sdm_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] d2 [SEGMENT_UNITS],
  input  logic [1:0]  w [SEGMENT_UNITS],
  output logic [31:0] d2_min,
  output logic [3:0]  w_sum
);

  localparam int PAIRS = (SEGMENT_UNITS + 1) / 2;

  // stage 1: pairs
  logic [31:0] pair_d2 [PAIRS];
  logic [3:0]  pair_w [PAIRS];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (2 * pair + 1 < SEGMENT_UNITS) begin
        pair_d2[pair] <= (d2[2*pair+1] < d2[2*pair]) ? d2[2*pair+1] : d2[2*pair];
        pair_w[pair] <= 4'($signed(w[2*pair])) + 4'($signed(w[2*pair+1]));
      end else begin
        pair_d2[pair] <= d2[2*pair];
        pair_w[pair] <= 4'($signed(w[2*pair]));
      end
    end
  end

  // stage 2: over the pairs
  logic [31:0] least;
  logic [3:0]  total;

  always_comb begin
    least = pair_d2[0];
    total = pair_w[0];
    for (int pair = 1; pair < PAIRS; pair++) begin
      if (pair_d2[pair] < least)
        least = pair_d2[pair];
      total = total + pair_w[pair];
    end
  end

  always_ff @(posedge clk) begin
    d2_min <= least;
    w_sum <= total;
  end

endmodule
