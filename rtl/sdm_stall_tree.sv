// Stall distribution, one register per tile column
module sdm_stall_tree (
  input  logic       clk,
  input  logic [3:0] rst_n,
  input  logic       stall_request,
  output logic [3:0] stall_column
);

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      if (!rst_n[column]) begin
        stall_column[column] <= 1'b0;
      end else begin
        stall_column[column] <= stall_request;
      end
    end
  end

endmodule
