// ----------------------------------------------------------------------------
// fakeram_256x64.v : simulation model of the single-port 256x64 SRAM
// ----------------------------------------------------------------------------
module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0]  wd_in,
  output reg [63:0]  rd_out
);

  reg [63:0] mem [0:255];

  // Fault injection for the link parity test: with +link_fault_write=N, the
  // Nth write into each instance stores bit 32 (the next slot's lowest bit)
  // inverted.
  integer fault_write;
  integer writes;

  initial begin
    writes = 0;
    if (!$value$plusargs("link_fault_write=%d", fault_write)) begin
      fault_write = 0;
    end
  end

  // A write leaves the read port unchanged, unlike the kit model, which ORs
  // the new word into the old one.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      writes = writes + 1;
      if (writes == fault_write) begin
        mem[addr_in] <= wd_in ^ (64'd1 << 32);
      end else begin
        mem[addr_in] <= wd_in;
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
