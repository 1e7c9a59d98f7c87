// ----------------------------------------------------------------------------
// fakeram_256x128.v : simulation model of the single-port 256x128 SRAM
// ----------------------------------------------------------------------------
module fakeram_256x128 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [127:0] wd_in,
  output reg [127:0] rd_out
);

  reg [127:0] mem [0:255];

  // A write leaves the read port unchanged, unlike the kit model, which ORs
  // the new word into the old one.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
