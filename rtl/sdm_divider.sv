// Feather scale divider, one quotient bit a cycle
module sdm_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [10:0] width,
  output logic        busy,
  output logic        done,
  output logic [15:0] scale
);

  logic [10:0] remainder;
  logic [3:0]  bit_index;
  logic [11:0] doubled;
  logic [10:0] difference;
  logic        fits;

  // The width must hold from the cycle after start until done. Widths up to 16
  // give 2^20 / w >= 65536 and saturate, so 16 quotient bits are enough and the
  // partial remainder starts at 2^20 >> 16.
  assign doubled = {remainder, 1'b0};
  assign difference = 11'(doubled - {1'b0, width});
  assign fits = doubled >= {1'b0, width};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      bit_index <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        bit_index <= 4'd15;
      end else if (busy) begin
        bit_index <= bit_index - 4'd1;
        if (bit_index == 4'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      remainder <= 11'd16;
    end else if (busy) begin
      if (fits) begin
        remainder <= difference;
        scale <= {scale[14:0], 1'b1};
      end else begin
        remainder <= doubled[10:0];
        scale <= {scale[14:0], 1'b0};
      end
      if ((bit_index == 4'd0) && (width <= 11'd16)) begin
        scale <= 16'hFFFF;
      end
    end
  end

endmodule
