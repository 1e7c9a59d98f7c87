// ----------------------------------------------------------------------------
// token_probe.sv : nearest held token from a start bank
// ----------------------------------------------------------------------------
module token_probe
  import voq_pkg::*;
(
  input  logic [BANKS-1:0]  held,
  input  logic [BANK_W-1:0] start_bank,
  output logic              found,
  output logic [BANK_W-1:0] bank
);

  // The answer for every start bank is built from the registered token map
  // while the tail table is still being read. Only the final select waits
  // for the hash.
  logic [BANK_W:0][BANKS-1:0]             level_found;
  logic [BANK_W:0][BANKS-1:0][BANK_W-1:0] level_bank;

  for (genvar b = 0; b < BANKS; b++) begin : g_start
    assign level_found[0][b] = held[b];
    assign level_bank[0][b]  = BANK_W'(b);
  end

  // Window doubling around the ring of banks
  for (genvar s = 0; s < BANK_W; s++) begin : g_level
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      localparam int NEIGHBOUR = (b + (1 << s)) % BANKS;

      assign level_found[s+1][b] = level_found[s][b] | level_found[s][NEIGHBOUR];
      assign level_bank[s+1][b]  = level_found[s][b] ? level_bank[s][b] : level_bank[s][NEIGHBOUR];
    end
  end

  assign found = level_found[BANK_W][start_bank];
  assign bank  = level_bank[BANK_W][start_bank];

endmodule
