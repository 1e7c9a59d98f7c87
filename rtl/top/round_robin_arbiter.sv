// ----------------------------------------------------------------------------
// round_robin_arbiter.sv : one-hot round-robin pick from a priority mask
// ----------------------------------------------------------------------------
module round_robin_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] priority_mask,
  output logic [WIDTH-1:0] grant,
  output logic [WIDTH-1:0] next_mask
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_prefix  [0:LEVELS];
  logic [WIDTH-1:0] request_prefix [0:LEVELS];
  logic [WIDTH-1:0] masked_above;
  logic [WIDTH-1:0] request_above;

  assign masked = request & priority_mask;

  // Inclusive prefix OR in log depth, for the requests at or above the
  // pointer and for all requests. Both run in parallel so that the choice
  // between them comes last.
  always_comb begin
    masked_prefix[0]  = masked;
    request_prefix[0] = request;
    for (int level = 0; level < LEVELS; level++) begin
      masked_prefix[level+1]  = masked_prefix[level]  | (masked_prefix[level]  << (1 << level));
      request_prefix[level+1] = request_prefix[level] | (request_prefix[level] << (1 << level));
    end
  end

  assign masked_above  = masked_prefix[LEVELS]  << 1;
  assign request_above = request_prefix[LEVELS] << 1;

  // The next search starts just above the grant. An empty mask after a
  // grant at the top bit means a search from bit 0.
  always_comb begin
    if (|masked) begin
      grant     = masked & ~masked_above;
      next_mask = masked_above;
    end else begin
      grant     = request & ~request_above;
      next_mask = request_above;
    end
  end

endmodule
