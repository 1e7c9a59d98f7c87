// ----------------------------------------------------------------------------
// reset_synchronizer.sv : active-low reset sampled on both edges of reset
// ----------------------------------------------------------------------------
module reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Assertion is synchronous as well as release, so that ports gated by this
  // reset change only just after a clock edge and never inside the
  // neighbour's setup window.
  logic [STAGES-1:0] stage;

  // Kept, so that synthesis does not merge the copies that drive separate
  // groups of ports from one reset into a single register chain.
  (* keep *)
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_in_n};
  end

  assign rst_out_n = stage[STAGES-1];

endmodule
