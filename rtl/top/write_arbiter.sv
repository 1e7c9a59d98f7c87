// ----------------------------------------------------------------------------
// write_arbiter.sv : one write per port and per bank
// ----------------------------------------------------------------------------
module write_arbiter
  import voq_pkg::*;
#(
  parameter int LOOKAHEAD = 2
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic [PORTS-1:0][LOOKAHEAD-1:0]               candidate_valid,
  input  logic [PORTS-1:0][LOOKAHEAD-1:0][BANK_W-1:0]   candidate_bank,
  output logic [PORTS-1:0]                              grant_valid,
  output logic [PORTS-1:0][LOOKAHEAD-1:0]               grant_position,
  output logic [BANKS-1:0]                              write_bank_mask
);

  localparam int PORT_W      = $clog2(PORTS);
  localparam int CANDIDATES  = PORTS * LOOKAHEAD;
  localparam int CANDIDATE_W = $clog2(CANDIDATES);

  logic [PORT_W-1:0]     pointer;
  logic [CANDIDATES-1:0] valid;
  logic [BANK_W-1:0]     bank [CANDIDATES];
  logic [CANDIDATES-1:0] same_bank [CANDIDATES];
  logic [CANDIDATES-1:0] chosen [PORTS];
  logic [CANDIDATES-1:0] granted;
  logic [BANKS-1:0]      taken;
  logic [BANKS-1:0]      committed;

  // Candidate c is entry c % LOOKAHEAD of port c / LOOKAHEAD
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar j = 0; j < LOOKAHEAD; j++) begin : g_entry
      assign valid[p*LOOKAHEAD+j] = candidate_valid[p][j];
      assign bank[p*LOOKAHEAD+j]  = candidate_bank[p][j];
    end
  end

  // Bank conflicts between candidates do not depend on the order
  for (genvar c = 0; c < CANDIDATES; c++) begin : g_conflict
    for (genvar d = 0; d < CANDIDATES; d++) begin : g_other
      assign same_bank[c][d] = bank[c] == bank[d];
    end
  end

  // --------------------------------------------------------------------------
  // One pass per priority order
  // --------------------------------------------------------------------------
  // Every rotation of the port order is resolved at once and the pointer
  // picks one at the end, which keeps the pointer off the port chain. Each
  // port in turn takes its oldest candidate whose bank is still free.
  for (genvar r = 0; r < PORTS; r++) begin : g_rotation
    always_comb begin
      chosen[r] = '0;
      for (int n = 0; n < PORTS; n++) begin
        logic port_done;
        port_done = 1'b0;
        for (int j = 0; j < LOOKAHEAD; j++) begin
          logic                   blocked;
          logic [CANDIDATE_W-1:0] c;
          c       = CANDIDATE_W'(((r + n) % PORTS) * LOOKAHEAD + j);
          blocked = |(chosen[r] & same_bank[c]);
          if (!port_done && valid[c] && !blocked) begin
            chosen[r][c] = 1'b1;
            port_done    = 1'b1;
          end
        end
      end
    end
  end

  assign granted = chosen[pointer];

  for (genvar p = 0; p < PORTS; p++) begin : g_grant
    assign grant_position[p] = granted[p*LOOKAHEAD +: LOOKAHEAD];
    assign grant_valid[p]    = |granted[p*LOOKAHEAD +: LOOKAHEAD];
  end

  always_comb begin
    taken = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      if (granted[c]) begin
        taken[bank[c]] = 1'b1;
      end
    end
  end

  // Bank mask: committed at E-6, shown to the read scheduler in cycle E-4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer         <= '0;
      committed       <= '0;
      write_bank_mask <= '0;
    end else begin
      pointer         <= pointer + 1'b1;
      committed       <= taken;
      write_bank_mask <= committed;
    end
  end

endmodule
