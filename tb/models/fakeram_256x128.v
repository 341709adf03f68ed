// Simulation model of the kit's fakeram_256x128 single-port SRAM
module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input  [7:0]       addr_in;
  input              we_in;
  input  [127:0]     wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer     word;

  // A write replaces the word, unlike the kit's model, which ORs it into the old
  // one. As in the kit's model, an unknown address or write enable corrupts the
  // whole array, and read data is unknown after a cycle without ce_in.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {128{1'bx}};
        rd_out <= {128{1'bx}};
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end
endmodule
