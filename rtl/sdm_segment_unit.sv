// Segment unit: squared distance and row crossing of one segment per slot.
// The intake writes the unit's two segments into staging, and at bin start
// they move into two banks of stepping registers, which walk the pixels by
// addition. A short bin issues bank 0 every cycle, a long bin alternates bank
// 0 and bank 1 on the same pixel. Each slot takes seven stages to reach d2 and w.
module sdm_segment_unit
  import sdm_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         reset,
  input  logic [120:0] record,
  input  logic [1:0]   write,
  input  logic         load,
  input  logic [3:0]   count,
  input  logic         issue,
  input  logic         active,
  output logic [31:0]  d2,
  output logic [1:0]   w
);

  typedef struct packed {
    logic [25:0] cross0;
    logic [25:0] dot0;
    logic [4:0]  recip_e;
    logic [15:0] recip_m;
    logic [11:0] dy;
    logic [11:0] dx;
    logic [11:0] ay;
    logic [11:0] ax;
  } segment_t;

  typedef struct packed {
    logic [25:0] dot;
    logic [25:0] cross_pixel;
    logic [25:0] dot_row;
    logic [25:0] cross_row;
    logic [11:0] ax;
    logic [11:0] ay;
    logic [11:0] dx;
    logic [11:0] dy;
    logic [15:0] recip_m;
    logic [4:0]  recip_e;
    logic        valid;
  } bank_t;

  // pixel counter and bank toggle, with enables that the tile has already
  // cleared in stalled cycles
  logic       clk_pipe;
  logic [3:0] px;
  logic [3:0] py;
  logic       bank;
  logic       long_bin;

  sdm_clock_gate u_gate_pipe (
    .clk(clk),
    .enable(load | issue | active | reset),
    .scan_en(scan_en),
    .gated_clk(clk_pipe)
  );

  always_ff @(posedge clk_pipe) begin
    if (reset) begin
      px <= '0;
      py <= '0;
      bank <= 1'b0;
      long_bin <= 1'b0;
    end else if (load) begin
      px <= '0;
      py <= '0;
      bank <= 1'b0;
      long_bin <= count > 4'(SEGMENT_UNITS);
    end else if (issue) begin
      bank <= long_bin & ~bank;
      if (~long_bin | bank)
        {py, px} <= {py, px} + 8'd1;
    end
  end

  // staging and stepping banks
  logic  row_end;
  bank_t banks [2];

  assign row_end = px == 4'd15;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic     clk_staging;
    logic     clk_stepping;
    segment_t staging;
    bank_t    stepping;
    logic     step;
    logic [25:0] dot_next;
    logic [25:0] cross_next;

    sdm_clock_gate u_gate_staging (
      .clk(clk),
      .enable(write[b] | reset),
      .scan_en(scan_en),
      .gated_clk(clk_staging)
    );

    always_ff @(posedge clk_staging)
      staging <= segment_t'(record);

    // bank 1 only runs in long bins
    if (b == 0) begin : g_first
      assign step = load | (issue & ~bank);
    end else begin : g_second
      assign step = (load & (count > 4'(SEGMENT_UNITS))) | (issue & bank);
    end

    sdm_clock_gate u_gate_stepping (
      .clk(clk),
      .enable(step | reset),
      .scan_en(scan_en),
      .gated_clk(clk_stepping)
    );

    // next pixel, or the first pixel of the next row
    always_comb begin
      if (row_end) begin
        dot_next = stepping.dot_row + {{10{stepping.dy[11]}}, stepping.dy, 4'b0};
        cross_next = stepping.cross_row - {{10{stepping.dx[11]}}, stepping.dx, 4'b0};
      end else begin
        dot_next = stepping.dot + {{10{stepping.dx[11]}}, stepping.dx, 4'b0};
        cross_next = stepping.cross_pixel + {{10{stepping.dy[11]}}, stepping.dy, 4'b0};
      end
    end

    always_ff @(posedge clk_stepping) begin
      if (load) begin
        stepping.dot <= staging.dot0;
        stepping.cross_pixel <= staging.cross0;
        stepping.dot_row <= staging.dot0;
        stepping.cross_row <= staging.cross0;
        stepping.ax <= staging.ax;
        stepping.ay <= staging.ay;
        stepping.dx <= staging.dx;
        stepping.dy <= staging.dy;
        stepping.recip_m <= staging.recip_m;
        stepping.recip_e <= staging.recip_e;
        stepping.valid <= count > 4'(INDEX + b * SEGMENT_UNITS);
      end else begin
        stepping.dot <= dot_next;
        stepping.cross_pixel <= cross_next;
        if (row_end) begin
          stepping.dot_row <= dot_next;
          stepping.cross_row <= cross_next;
        end
      end
    end

    assign banks[b] = stepping;
  end

  // issue
  logic [25:0] dot;
  logic [25:0] cross_pixel;
  logic [25:0] cross_row;
  logic [11:0] ax;
  logic [11:0] ay;
  logic [11:0] dx;
  logic [11:0] dy;
  logic [15:0] recip_m;
  logic [4:0]  recip_e;
  logic        valid;
  logic [12:0] px_centre;
  logic [12:0] py_centre;

  assign dot = bank ? banks[1].dot : banks[0].dot;
  assign cross_pixel = bank ? banks[1].cross_pixel : banks[0].cross_pixel;
  assign cross_row = bank ? banks[1].cross_row : banks[0].cross_row;
  assign ax = bank ? banks[1].ax : banks[0].ax;
  assign ay = bank ? banks[1].ay : banks[0].ay;
  assign dx = bank ? banks[1].dx : banks[0].dx;
  assign dy = bank ? banks[1].dy : banks[0].dy;
  assign recip_m = bank ? banks[1].recip_m : banks[0].recip_m;
  assign recip_e = bank ? banks[1].recip_e : banks[0].recip_e;
  assign valid = bank ? banks[1].valid : banks[0].valid;
  assign px_centre = {5'b0, px, 4'b1000};
  assign py_centre = {5'b0, py, 4'b1000};

  // stage 1: dot * recip_m in carry-save, offsets, crossing
  logic [41:0] product_sum_1;
  logic [41:0] product_carry_1;
  logic [12:0] rx_1;
  logic [12:0] ry_1;
  logic [11:0] dx_1;
  logic [11:0] dy_1;
  logic [4:0]  recip_e_1;
  logic        valid_1;
  logic [1:0]  w_1;

  logic [41:0] product_sum;
  logic [41:0] product_carry;
  logic [13:0] by;
  logic [25:0] edge_value;
  logic        spans;
  logic        upward;
  logic        left;
  logic        right;
  logic        crossing;

  sdm_tile_multiply #(
    .A_WIDTH(26),
    .A_SIGNED(1'b1),
    .B_WIDTH(16),
    .WIDTH(42)
  ) u_projection (
    .a(dot),
    .b(recip_m),
    .addend('0),
    .sum(product_sum),
    .carry(product_carry)
  );

  // cross at x = 0 is the row's first cross moved back half a pixel
  assign edge_value = cross_row - {{11{dy[11]}}, dy, 3'b0};
  assign by = {{2{ay[11]}}, ay} + {{2{dy[11]}}, dy};
  assign spans = ($signed({{2{ay[11]}}, ay}) <= $signed({1'b0, py_centre}))
               != ($signed(by) <= $signed({1'b0, py_centre}));
  assign upward = ~dy[11] & (dy != 12'd0);
  assign left = upward ? (~cross_pixel[25] & (cross_pixel != 26'd0)) : cross_pixel[25];
  assign right = upward ? (edge_value[25] | (edge_value == 26'd0)) : ~edge_value[25];
  assign crossing = spans & left & right;

  always_ff @(posedge clk_pipe) begin
    product_sum_1 <= product_sum;
    product_carry_1 <= product_carry;
    rx_1 <= px_centre - {ax[11], ax};
    ry_1 <= py_centre - {ay[11], ay};
    dx_1 <= dx;
    dy_1 <= dy;
    recip_e_1 <= recip_e;
    valid_1 <= valid;
    w_1 <= {crossing & upward, crossing};
  end

  // stage 2: product
  logic [41:0] product_2;
  logic [12:0] rx_2;
  logic [12:0] ry_2;
  logic [11:0] dx_2;
  logic [11:0] dy_2;
  logic [4:0]  recip_e_2;
  logic        valid_2;
  logic [1:0]  w_2;

  always_ff @(posedge clk_pipe) begin
    product_2 <= product_sum_1 + product_carry_1;
    rx_2 <= rx_1;
    ry_2 <= ry_1;
    dx_2 <= dx_1;
    dy_2 <= dy_1;
    recip_e_2 <= recip_e_1;
    valid_2 <= valid_1;
    w_2 <= w_1;
  end

  // stage 3: t = clamp(product >> recip_e, 0, 32768)
  logic [15:0] t_3;
  logic [12:0] rx_3;
  logic [12:0] ry_3;
  logic [11:0] dx_3;
  logic [11:0] dy_3;
  logic        valid_3;
  logic [1:0]  w_3;

  logic [40:0] shifted;
  logic [15:0] t;

  // only a non-negative product survives the clamp, so the shift is logical
  assign shifted = product_2[40:0] >> recip_e_2;

  always_comb begin
    if (product_2[41])
      t = 16'd0;
    else if (shifted[40:15] != '0)
      t = 16'd32768;
    else
      t = {1'b0, shifted[14:0]};
  end

  always_ff @(posedge clk_pipe) begin
    t_3 <= t;
    rx_3 <= rx_2;
    ry_3 <= ry_2;
    dx_3 <= dx_2;
    dy_3 <= dy_2;
    valid_3 <= valid_2;
    w_3 <= w_2;
  end

  // stage 4: rx*32768 - t*dx and ry*32768 - t*dy in carry-save
  logic [28:0] ex_sum_4;
  logic [28:0] ex_carry_4;
  logic [28:0] ey_sum_4;
  logic [28:0] ey_carry_4;
  logic        valid_4;
  logic [1:0]  w_4;

  logic [28:0] ex_sum;
  logic [28:0] ex_carry;
  logic [28:0] ey_sum;
  logic [28:0] ey_carry;

  sdm_tile_multiply #(
    .A_WIDTH(16),
    .B_WIDTH(12),
    .B_SIGNED(1'b1),
    .WIDTH(29),
    .NEGATE(1'b1),
    .ADDEND_BITS({14'h3fff, 15'h0})
  ) u_offset_x (
    .a(t_3),
    .b(dx_3),
    .addend({rx_3[12], rx_3, 15'b0}),
    .sum(ex_sum),
    .carry(ex_carry)
  );

  sdm_tile_multiply #(
    .A_WIDTH(16),
    .B_WIDTH(12),
    .B_SIGNED(1'b1),
    .WIDTH(29),
    .NEGATE(1'b1),
    .ADDEND_BITS({14'h3fff, 15'h0})
  ) u_offset_y (
    .a(t_3),
    .b(dy_3),
    .addend({ry_3[12], ry_3, 15'b0}),
    .sum(ey_sum),
    .carry(ey_carry)
  );

  always_ff @(posedge clk_pipe) begin
    ex_sum_4 <= ex_sum;
    ex_carry_4 <= ex_carry;
    ey_sum_4 <= ey_sum;
    ey_carry_4 <= ey_carry;
    valid_4 <= valid_3;
    w_4 <= w_3;
  end

  // stage 5: ex, ey and their magnitudes
  logic [16:0] ex_magnitude_5;
  logic [16:0] ey_magnitude_5;
  logic        valid_5;
  logic [1:0]  w_5;

  logic [17:0] ex;
  logic [17:0] ey;
  logic [16:0] ex_magnitude;
  logic [16:0] ey_magnitude;

  assign ex = 18'((ex_sum_4 + ex_carry_4) >> 11);
  assign ey = 18'((ey_sum_4 + ey_carry_4) >> 11);
  assign ex_magnitude = ex[17] ? 17'(-ex) : ex[16:0];
  assign ey_magnitude = ey[17] ? 17'(-ey) : ey[16:0];

  always_ff @(posedge clk_pipe) begin
    ex_magnitude_5 <= ex_magnitude;
    ey_magnitude_5 <= ey_magnitude;
    valid_5 <= valid_4;
    w_5 <= w_4;
  end

  // stage 6: ex*ex + ey*ey in carry-save
  logic [33:0] square_sum_6;
  logic [33:0] square_carry_6;
  logic        valid_6;
  logic [1:0]  w_6;

  logic [16:0] magnitudes [2];
  logic [33:0] square_sum;
  logic [33:0] square_carry;

  assign magnitudes[0] = ex_magnitude_5;
  assign magnitudes[1] = ey_magnitude_5;

  sdm_tile_square #(
    .IN_WIDTH(17),
    .COUNT(2),
    .WIDTH(34)
  ) u_distance (
    .values(magnitudes),
    .sum(square_sum),
    .carry(square_carry)
  );

  always_ff @(posedge clk_pipe) begin
    square_sum_6 <= square_sum;
    square_carry_6 <= square_carry;
    valid_6 <= valid_5;
    w_6 <= w_5;
  end

  // stage 7: saturate, and mask segments beyond the count
  logic [33:0] distance;

  assign distance = square_sum_6 + square_carry_6;

  always_ff @(posedge clk_pipe) begin
    if (!valid_6) begin
      d2 <= '1;
      w <= 2'b00;
    end else begin
      d2 <= (distance[33:32] != 2'b00) ? '1 : distance[31:0];
      w <= w_6;
    end
  end

endmodule
