// Sum of unsigned squares in carry-save form
module sdm_tile_square #(
  parameter int IN_WIDTH = 16,
  parameter int COUNT = 1,
  parameter int WIDTH = 2 * IN_WIDTH
) (
  input  logic [IN_WIDTH-1:0] values [COUNT],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Per value one diagonal row (x_i at 2i) and one row for each i holding
  // x_i & x_j at i+j+1 for j > i, since x_i x_j appears twice in the square.
  localparam int ROWS = COUNT * IN_WIDTH;

  function automatic logic [ROWS*WIDTH-1:0] present();
    logic [ROWS*WIDTH-1:0] mask;
    mask = '0;
    for (int value = 0; value < COUNT; value++) begin
      for (int i = 0; i < IN_WIDTH; i++)
        if (2 * i < WIDTH)
          mask[value*IN_WIDTH*WIDTH + 2*i] = 1'b1;
      for (int i = 0; i + 1 < IN_WIDTH; i++)
        for (int j = i + 1; j < IN_WIDTH; j++)
          if (i + j + 1 < WIDTH)
            mask[(value*IN_WIDTH + i + 1)*WIDTH + i + j + 1] = 1'b1;
    end
    return mask;
  endfunction

  logic [WIDTH-1:0] rows [ROWS];

  for (genvar value = 0; value < COUNT; value++) begin : g_value
    for (genvar column = 0; column < WIDTH; column++) begin : g_diagonal
      if (column % 2 == 0 && column / 2 < IN_WIDTH) begin : g_bit
        assign rows[value*IN_WIDTH][column] = values[value][column/2];
      end else begin : g_empty
        assign rows[value*IN_WIDTH][column] = 1'b0;
      end
    end
    for (genvar i = 0; i + 1 < IN_WIDTH; i++) begin : g_row
      for (genvar column = 0; column < WIDTH; column++) begin : g_bit
        if (column >= 2*i + 2 && column - i - 1 < IN_WIDTH) begin : g_product
          assign rows[value*IN_WIDTH + i + 1][column] = values[value][i] & values[value][column-i-1];
        end else begin : g_empty
          assign rows[value*IN_WIDTH + i + 1][column] = 1'b0;
        end
      end
    end
  end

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
