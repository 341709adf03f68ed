// Alpha from distance: sign from the nonzero winding, feather scale, smoothstep
// and rounding to 10 bits, over five stages. The scale product is split
// over two stages, the square of Q takes one, and Q2*T is split again.
module sdm_alpha (
  input  logic        clk,
  input  logic [15:0] distance,
  input  logic        nonzero,
  input  logic [15:0] scale,
  output logic [9:0]  alpha
);

  // stage 1: distance * scale in carry-save
  logic [31:0] scaled_sum_1;
  logic [31:0] scaled_carry_1;
  logic        nonzero_1;

  logic [31:0] scaled_sum;
  logic [31:0] scaled_carry;

  sdm_tile_multiply #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .WIDTH(32)
  ) u_scale (
    .a(distance),
    .b(scale),
    .addend('0),
    .sum(scaled_sum),
    .carry(scaled_carry)
  );

  always_ff @(posedge clk) begin
    scaled_sum_1 <= scaled_sum;
    scaled_carry_1 <= scaled_carry;
    nonzero_1 <= nonzero;
  end

  // stage 2: u and the clamped ramp position Q
  logic [11:0] q_2;

  logic [19:0] u;
  logic        beyond;

  assign u = 20'((scaled_sum_1 + scaled_carry_1) >> 12);
  assign beyond = u[19:11] != '0;

  always_ff @(posedge clk) begin
    if (nonzero_1)
      q_2 <= beyond ? 12'd4095 : {1'b1, u[10:0]};
    else
      q_2 <= beyond ? 12'd0 : 12'd2048 - {1'b0, u[10:0]};
  end

  // stage 3: Q2 = (Q*Q) >> 12 and T = 12288 - 2Q
  logic [11:0] q2_3;
  logic [13:0] t_3;

  logic [11:0] q_values [1];
  logic [23:0] square_sum;
  logic [23:0] square_carry;

  assign q_values[0] = q_2;

  sdm_tile_square #(
    .IN_WIDTH(12)
  ) u_square (
    .values(q_values),
    .sum(square_sum),
    .carry(square_carry)
  );

  always_ff @(posedge clk) begin
    q2_3 <= 12'((square_sum + square_carry) >> 12);
    t_3 <= 14'd12288 - {1'b0, q_2, 1'b0};
  end

  // stage 4: Q2 * T in carry-save, below 2^24 for every Q
  logic [23:0] smooth_sum_4;
  logic [23:0] smooth_carry_4;

  logic [23:0] smooth_sum;
  logic [23:0] smooth_carry;

  sdm_tile_multiply #(
    .A_WIDTH(14),
    .B_WIDTH(12),
    .WIDTH(24)
  ) u_smooth (
    .a(t_3),
    .b(q2_3),
    .addend('0),
    .sum(smooth_sum),
    .carry(smooth_carry)
  );

  always_ff @(posedge clk) begin
    smooth_sum_4 <= smooth_sum;
    smooth_carry_4 <= smooth_carry;
  end

  // stage 5: S, then (S*1023 + 2048) >> 12
  logic [11:0] s;

  assign s = 12'((smooth_sum_4 + smooth_carry_4) >> 12);

  always_ff @(posedge clk)
    alpha <= 10'(({s, 10'b0} - {10'b0, s} + 22'd2048) >> 12);

endmodule
