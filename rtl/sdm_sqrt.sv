// Floor square root of a 32-bit value, two result bits a stage over eight
// stages. Each stage runs two steps of the restoring digit recurrence. The
// remainder never needs more than one bit over the partial root, and the
// radicand bits not used yet travel down with it.
module sdm_sqrt (
  input  logic        clk,
  input  logic [31:0] radicand,
  output logic [15:0] root
);

  localparam int STAGES = 8;

  // one step: bring down two bits, subtract 4*root + 1 where it fits
  function automatic logic [16:0] recurrence(input logic [15:0] remainder, input logic [15:0] partial, input logic [1:0] digits);
    if ({remainder, digits} < {partial, 2'b01})
      return {remainder[13:0], digits, 1'b0};
    else
      return {16'({remainder, digits} - {partial, 2'b01}), 1'b1};
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int ROOT_BITS = 2 * stage + 2;
    localparam int REST_BITS = 28 - 4 * stage;
    localparam int KEEP = (stage < STAGES - 1) ? ROOT_BITS + 2 : 1;

    logic [15:0] root_in;
    logic [15:0] remainder_in;
    logic [3:0]  digits;
    logic [16:0] first;
    logic [KEEP-1:0] second;
    logic [ROOT_BITS-1:0] root_q;

    if (stage == 0) begin : g_first
      assign root_in = '0;
      assign remainder_in = '0;
      assign digits = radicand[31:28];
    end else begin : g_next
      assign root_in = 16'(g_stage[stage-1].root_q);
      assign remainder_in = 16'(g_stage[stage-1].g_carry.remainder_q);
      assign digits = g_stage[stage-1].g_carry.rest_q[31-4*stage:28-4*stage];
    end

    assign first = recurrence(remainder_in, root_in, digits[3:2]);
    assign second = KEEP'(recurrence(first[16:1], {root_in[14:0], first[0]}, digits[1:0]));

    always_ff @(posedge clk)
      root_q <= ROOT_BITS'({root_in, first[0], second[0]});

    if (stage < STAGES - 1) begin : g_carry
      logic [ROOT_BITS:0] remainder_q;
      logic [REST_BITS-1:0] rest_q;
      logic [REST_BITS-1:0] rest;

      if (stage == 0) begin : g_first
        assign rest = radicand[REST_BITS-1:0];
      end else begin : g_next
        assign rest = g_stage[stage-1].g_carry.rest_q[REST_BITS-1:0];
      end

      always_ff @(posedge clk) begin
        remainder_q <= second[ROOT_BITS+1:1];
        rest_q <= rest;
      end
    end
  end

  assign root = g_stage[STAGES-1].root_q;

endmodule
