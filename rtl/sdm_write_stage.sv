// Write bus register stage at one tile column of the spine
module sdm_write_stage #(
  parameter int COLUMN = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [2:0]   in_tile,
  input  logic [7:0]   in_address,
  input  logic [127:0] in_data,
  output logic         out_valid,
  output logic [2:0]   out_tile,
  output logic [7:0]   out_address,
  output logic [127:0] out_data
);

  // beats for columns west of this one stop at the previous stage
  logic take;
  assign take = in_valid && (32'(in_tile[1:0]) >= COLUMN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_tile <= in_tile;
      out_address <= in_address;
      out_data <= in_data;
    end
  end

endmodule
