// ----------------------------------------------------------------------------
// one_hot_decoder.sv : binary to one-hot decoder with enable
// ----------------------------------------------------------------------------
module one_hot_decoder #(
  parameter int WIDTH = 6
) (
  input  logic                    enable,
  input  logic [WIDTH-1:0]        code,
  output logic [(1 << WIDTH)-1:0] one_hot
);

  localparam int GROUPS = (WIDTH + 1) / 2;

  // Predecode in pairs of bits
  logic [GROUPS-1:0][3:0] group_line;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [1:0] digit;

    if (2 * group + 1 < WIDTH) begin : g_pair
      assign digit = code[2*group +: 2];
    end else begin : g_single
      assign digit = {1'b0, code[2*group]};
    end

    for (genvar value = 0; value < 4; value++) begin : g_value
      assign group_line[group][value] = (digit == 2'(value));
    end
  end

  for (genvar line = 0; line < (1 << WIDTH); line++) begin : g_line
    logic [GROUPS-1:0] terms;

    for (genvar group = 0; group < GROUPS; group++) begin : g_term
      assign terms[group] = group_line[group][(line >> (2 * group)) & 3];
    end

    assign one_hot[line] = enable & (&terms);
  end

endmodule
