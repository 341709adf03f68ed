// Segment buffer of one tile: write register and the single-port SRAM
module sdm_segment_buffer #(
  parameter int TILE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bus_valid,
  input  logic [2:0]   bus_tile,
  input  logic [7:0]   bus_address,
  input  logic [127:0] bus_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,
  output logic         header_written
);

  logic         write_valid;
  logic [7:0]   write_address;
  logic [127:0] write_data;
  logic         take;

  assign take = bus_valid && (bus_tile == 3'(TILE));

  // write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      write_address <= bus_address;
      write_data <= bus_data;
    end
  end

  // word 0 of a slot is the header, written last
  assign header_written = write_valid && (write_address[3:0] == 4'd0);

  // The loader keeps writes out of every read burst, so the port never sees both.
  fakeram_256x128 u_ram (
    .rd_out  (read_data),
    .addr_in (read_enable ? read_address : write_address),
    .we_in   (write_valid),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_enable || write_valid)
  );

endmodule
