// ----------------------------------------------------------------------------
// cell_bank.sv : one bank of cell and link macros with BIST collar
// ----------------------------------------------------------------------------
module cell_bank
  import voq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               write_valid,
  input  logic [ENTRY_W-1:0] write_entry,
  input  logic [CELL_W-1:0]  write_cell,
  input  logic [LINK_W-1:0]  write_link,
  input  logic               read_request,
  input  logic [ENTRY_W-1:0] read_entry,
  output logic [CELL_W-1:0]  read_cell,
  output logic [LINK_W-1:0]  read_link,

  input  logic               collar_select,
  input  logic               bist_enable,
  input  logic               bist_write,
  input  logic [ENTRY_W-1:0] bist_address,
  input  logic               bist_data,
  input  logic               bist_check,
  input  logic               bist_expect,
  output logic               bist_mismatch
);

  localparam int HALF_W = CELL_W / 2;

  // ---------------------------------------------------------------------------
  // Macro inputs
  // ---------------------------------------------------------------------------
  logic               macro_enable;
  logic               macro_write;
  logic [ENTRY_W-1:0] macro_address;
  logic [CELL_W-1:0]  macro_cell;
  logic [LINK_W-1:0]  macro_link;

  always_comb begin
    if (collar_select) begin
      macro_enable  = bist_enable;
      macro_write   = bist_write;
      macro_address = bist_address;
      macro_cell    = {CELL_W{bist_data}};
      macro_link    = {LINK_W{bist_data}};
    end else begin
      macro_enable  = write_valid || read_request;
      macro_write   = write_valid;
      macro_address = write_valid ? write_entry : read_entry;
      macro_cell    = write_cell;
      macro_link    = write_link;
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  sram_256x128 u_cell_low (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_cell[HALF_W-1:0]),
    .read_data  (read_cell[HALF_W-1:0])
  );

  sram_256x128 u_cell_high (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_cell[CELL_W-1:HALF_W]),
    .read_data  (read_cell[CELL_W-1:HALF_W])
  );

  sram_256x64 u_link (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_link),
    .read_data  (read_link)
  );

  // ---------------------------------------------------------------------------
  // BIST compare
  // ---------------------------------------------------------------------------
  // The compare is registered per 32-bit word before the words are combined,
  // because one reduction over three macros does not fit the core cycle.
  localparam int WORDS = (CELL_W + LINK_W) / 32;

  logic [CELL_W+LINK_W-1:0] read_word;
  logic [WORDS-1:0]         word_mismatch;

  assign read_word = {read_cell, read_link};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_mismatch <= '0;
    end else begin
      for (int i = 0; i < WORDS; i++) begin
        word_mismatch[i] <= bist_check && (read_word[32*i +: 32] != {32{bist_expect}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mismatch <= 1'b0;
    end else begin
      bist_mismatch <= |word_mismatch;
    end
  end

endmodule
