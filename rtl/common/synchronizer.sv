// ----------------------------------------------------------------------------
// synchronizer.sv : two-flop synchronizer for single-bit crossings
// ----------------------------------------------------------------------------
module synchronizer #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0,
  parameter bit   ASYNC_RESET = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage;

  generate
    if (ASYNC_RESET) begin : g_async
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage <= {STAGES{RESET_VALUE}};
        end else begin
          stage <= {stage[STAGES-2:0], data_in};
        end
      end
    end else begin : g_sync
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage <= {STAGES{RESET_VALUE}};
        end else begin
          stage <= {stage[STAGES-2:0], data_in};
        end
      end
    end
  endgenerate

  assign data_out = stage[STAGES-1];

endmodule
