// ----------------------------------------------------------------------------
// queue_init.sv : reserved slot sweep after core reset
// ----------------------------------------------------------------------------
module queue_init
  import voq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [PORTS-1:0]      token_ok,
  output logic                  inject,
  output logic [PORTS-1:0][5:0] inject_dest,
  output logic                  init_done
);

  // Every port sweeps its own 64 queues in step with the others. Port p
  // takes lane (step + p) in each step, so that the four reserved slots of
  // one cycle go to four different head tables.
  localparam int STEPS  = QUEUES / PORTS;
  localparam int DRAIN  = 2;
  localparam int STEP_W = $clog2(STEPS + DRAIN + 1);

  logic [STEP_W-1:0] step;

  assign inject = (step < STEP_W'(STEPS)) && (&token_ok);

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign inject_dest[p] = {step[5:4] + 2'(p), step[3:0]};
  end

  // The last reserved slot leaves W2 two cycles after its step
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step      <= '0;
      init_done <= 1'b0;
    end else begin
      if (step < STEP_W'(STEPS)) begin
        step <= step + STEP_W'(inject);
      end else if (step < STEP_W'(STEPS + DRAIN)) begin
        step <= step + 1'b1;
      end
      init_done <= step == STEP_W'(STEPS + DRAIN);
    end
  end

endmodule
