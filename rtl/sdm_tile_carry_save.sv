// Dadda reduction of a dot diagram to two rows. The caller hands over its
// rows and, as a parameter, which of their bits are live. Full and half
// adders for every column and level are planned at elaboration, and the two
// bits left in each column give sum and carry, modulo 2^WIDTH.
module sdm_tile_carry_save #(
  parameter int WIDTH = 16,
  parameter int ROWS = 3,
  // bit r*WIDTH+c marks that row r has a live bit in column c
  parameter logic [ROWS*WIDTH-1:0] PRESENT = '1
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  localparam int FIELD = 8;
  // twelve levels reduce up to 141 rows
  localparam int MAX_LEVELS = 12;
  localparam int TABLE_BITS = FIELD * (MAX_LEVELS + 1) * WIDTH;

  function automatic int live_bits(input int column);
    int total;
    total = 0;
    for (int row = 0; row < ROWS; row++)
      total += int'(PRESENT[row*WIDTH + column]);
    return total;
  endfunction

  // row that holds the n-th live bit of a column
  function automatic int row_of(input int column, input int n);
    int seen;
    int found;
    seen = 0;
    found = 0;
    for (int row = 0; row < ROWS; row++) begin
      if (PRESENT[row*WIDTH + column]) begin
        if (seen == n)
          found = row;
        seen++;
      end
    end
    return found;
  endfunction

  // Heights, full adders and half adders for every level and column. Each
  // level aims at the next lower Dadda height and counts the carries coming
  // in from the column below, so no carry ripples within a level.
  function automatic logic [TABLE_BITS-1:0] plan(input int kind);
    logic [TABLE_BITS-1:0] result;
    int height [WIDTH];
    int fulls [WIDTH];
    int halves [WIDTH];
    int targets [12];
    int tallest;
    int step;
    int target;
    int carry_in;
    int need;
    result = '0;
    targets = '{2, 3, 4, 6, 9, 13, 19, 28, 42, 63, 94, 141};
    tallest = 0;
    for (int column = 0; column < WIDTH; column++) begin
      height[column] = live_bits(column);
      if (height[column] > tallest)
        tallest = height[column];
    end
    step = 0;
    while (step < 11 && targets[step + 1] < tallest)
      step++;
    for (int level = 0; level <= MAX_LEVELS; level++) begin
      target = (step >= level) ? targets[step - level] : 2;
      carry_in = 0;
      for (int column = 0; column < WIDTH; column++) begin
        fulls[column] = 0;
        halves[column] = 0;
        need = height[column] + carry_in - target;
        if (need > 0) begin
          fulls[column] = need / 2;
          if (3 * fulls[column] > height[column])
            fulls[column] = height[column] / 3;
          need = need - 2 * fulls[column];
          halves[column] = need;
          if (3 * fulls[column] + 2 * halves[column] > height[column])
            halves[column] = (height[column] - 3 * fulls[column]) / 2;
        end
        carry_in = fulls[column] + halves[column];
      end
      for (int column = 0; column < WIDTH; column++) begin
        case (kind)
          0: result[FIELD*(level*WIDTH + column) +: FIELD] = FIELD'(height[column]);
          1: result[FIELD*(level*WIDTH + column) +: FIELD] = FIELD'(fulls[column]);
          default: result[FIELD*(level*WIDTH + column) +: FIELD] = FIELD'(halves[column]);
        endcase
      end
      for (int column = WIDTH - 1; column >= 0; column--) begin
        height[column] = height[column] - 2 * fulls[column] - halves[column];
        if (column > 0)
          height[column] = height[column] + fulls[column - 1] + halves[column - 1];
      end
    end
    return result;
  endfunction

  localparam logic [TABLE_BITS-1:0] HEIGHTS = plan(0);
  localparam logic [TABLE_BITS-1:0] FULLS = plan(1);
  localparam logic [TABLE_BITS-1:0] HALVES = plan(2);

  function automatic int entry(input logic [TABLE_BITS-1:0] table_bits, input int level, input int column);
    return int'(table_bits[FIELD*(level*WIDTH + column) +: FIELD]);
  endfunction

  function automatic int level_count();
    int levels;
    int tallest;
    levels = MAX_LEVELS;
    for (int level = MAX_LEVELS; level >= 0; level--) begin
      tallest = 0;
      for (int column = 0; column < WIDTH; column++)
        if (entry(HEIGHTS, level, column) > tallest)
          tallest = entry(HEIGHTS, level, column);
      if (tallest <= 2)
        levels = level;
    end
    return levels;
  endfunction

  function automatic int max_height();
    int tallest;
    tallest = 2;
    for (int level = 0; level <= MAX_LEVELS; level++)
      for (int column = 0; column < WIDTH; column++)
        if (entry(HEIGHTS, level, column) > tallest)
          tallest = entry(HEIGHTS, level, column);
    return tallest;
  endfunction

  // bits that a column keeps from its own level, ahead of the carries from below
  function automatic int kept(input int level, input int column);
    return entry(HEIGHTS, level, column) - 2 * entry(FULLS, level, column) - entry(HALVES, level, column);
  endfunction

  localparam int LEVELS = level_count();
  localparam int DEPTH = max_height();

  // one block a level, each with its own dots, and level 0 taken from the rows
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [DEPTH-1:0] dots [WIDTH];

    if (level == 0) begin : g_input
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        for (genvar n = 0; n < DEPTH; n++) begin : g_dot
          if (n < live_bits(column)) begin : g_live
            assign dots[column][n] = rows[row_of(column, n)][column];
          end else begin : g_empty
            assign dots[column][n] = 1'b0;
          end
        end
      end
    end else begin : g_reduce
      for (genvar column = 0; column < WIDTH; column++) begin : g_column
        localparam int HEIGHT = entry(HEIGHTS, level - 1, column);
        localparam int FULL = entry(FULLS, level - 1, column);
        localparam int HALF = entry(HALVES, level - 1, column);
        localparam int NEXT = entry(HEIGHTS, level, column);
        localparam int OWN = kept(level - 1, column);
        localparam int BELOW_FULL = (column > 0) ? entry(FULLS, level - 1, column - 1) : 0;
        localparam int BELOW_HALF = (column > 0) ? entry(HALVES, level - 1, column - 1) : 0;

        // sums of this column
        for (genvar n = 0; n < FULL; n++) begin : g_full
          assign dots[column][n] = ^g_level[level-1].dots[column][3*n +: 3];
        end
        for (genvar n = 0; n < HALF; n++) begin : g_half
          assign dots[column][FULL+n] = ^g_level[level-1].dots[column][3*FULL+2*n +: 2];
        end
        for (genvar n = 3*FULL + 2*HALF; n < HEIGHT; n++) begin : g_pass
          assign dots[column][n-2*FULL-HALF] = g_level[level-1].dots[column][n];
        end

        // carries from the column below
        for (genvar n = 0; n < BELOW_FULL; n++) begin : g_full_carry
          logic [2:0] inputs;
          assign inputs = g_level[level-1].dots[column-1][3*n +: 3];
          assign dots[column][OWN+n] = (inputs[0] & inputs[1]) | (inputs[2] & (inputs[0] | inputs[1]));
        end
        for (genvar n = 0; n < BELOW_HALF; n++) begin : g_half_carry
          assign dots[column][OWN+BELOW_FULL+n] = &g_level[level-1].dots[column-1][3*BELOW_FULL+2*n +: 2];
        end

        for (genvar n = NEXT; n < DEPTH; n++) begin : g_empty
          assign dots[column][n] = 1'b0;
        end
      end
    end
  end

  for (genvar column = 0; column < WIDTH; column++) begin : g_output
    assign sum[column] = g_level[LEVELS].dots[column][0];
    assign carry[column] = g_level[LEVELS].dots[column][1];
  end

endmodule
