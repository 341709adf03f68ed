// Product plus addend in carry-save form, sum + carry = addend +/- a*b
module sdm_tile_multiply #(
  parameter int A_WIDTH = 16,
  parameter bit A_SIGNED = 1'b0,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b0,
  parameter int WIDTH = 32,
  parameter bit NEGATE = 1'b0,
  // live bits of the addend, the others must be zero
  parameter logic [WIDTH-1:0] ADDEND_BITS = '0
) (
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int ROWS = B_WIDTH + 2;

  // A partial product of a sign bit has negative weight. We send its
  // complement and put the -2^k of every such bit into one constant row.
  function automatic bit negative(input int i, input int j);
    return NEGATE ^ (A_SIGNED && i == A_WIDTH - 1) ^ (B_SIGNED && j == B_WIDTH - 1);
  endfunction

  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < B_WIDTH; j++)
      for (int i = 0; i < A_WIDTH; i++)
        if (i + j < WIDTH && negative(i, j))
          value = value - (WIDTH'(1) << (i + j));
    return value;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  function automatic logic [ROWS*WIDTH-1:0] present();
    logic [ROWS*WIDTH-1:0] mask;
    mask = '0;
    for (int j = 0; j < B_WIDTH; j++)
      for (int i = 0; i < A_WIDTH; i++)
        if (i + j < WIDTH)
          mask[j*WIDTH + i + j] = 1'b1;
    mask[B_WIDTH*WIDTH +: WIDTH] = ADDEND_BITS;
    mask[(B_WIDTH+1)*WIDTH +: WIDTH] = CORRECTION;
    return mask;
  endfunction

  logic [WIDTH-1:0] rows [ROWS];

  // partial products
  for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
    for (genvar column = 0; column < WIDTH; column++) begin : g_bit
      if (column >= j && column - j < A_WIDTH) begin : g_product
        if (negative(column - j, j)) begin : g_negative
          assign rows[j][column] = ~(a[column-j] & b[j]);
        end else begin : g_positive
          assign rows[j][column] = a[column-j] & b[j];
        end
      end else begin : g_empty
        assign rows[j][column] = 1'b0;
      end
    end
  end

  assign rows[B_WIDTH] = addend & ADDEND_BITS;
  assign rows[B_WIDTH+1] = CORRECTION;

  sdm_tile_carry_save #(
    .WIDTH(WIDTH),
    .ROWS(ROWS),
    .PRESENT(present())
  ) u_reduce (
    .rows(rows),
    .sum(sum),
    .carry(carry)
  );

endmodule
