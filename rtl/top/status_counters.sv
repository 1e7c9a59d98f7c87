// ----------------------------------------------------------------------------
// status_counters.sv : occupancy, parity error count and fatal flag
// ----------------------------------------------------------------------------
module status_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  accept,
  input  logic [3:0]  deliver,
  input  logic [3:0]  payload_error,
  input  logic        link_error,
  output logic [15:0] occupancy,
  output logic [15:0] parity_errors,
  output logic        fatal
);

  logic [3:0]  accept_q;
  logic [3:0]  deliver_q;
  logic [3:0]  payload_error_q;
  logic [2:0]  accept_count;
  logic [2:0]  deliver_count;
  logic [2:0]  error_count;
  logic [16:0] error_sum;
  logic [15:0] occupancy_q;
  logic [15:0] parity_errors_q;
  logic        fatal_q;

  // Input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q        <= 4'h0;
      deliver_q       <= 4'h0;
      payload_error_q <= 4'h0;
    end else begin
      accept_q        <= accept;
      deliver_q       <= deliver;
      payload_error_q <= payload_error;
    end
  end

  // Pulse counts
  assign accept_count  = 3'(accept_q[0]) + 3'(accept_q[1]) + 3'(accept_q[2]) + 3'(accept_q[3]);
  assign deliver_count = 3'(deliver_q[0]) + 3'(deliver_q[1]) + 3'(deliver_q[2]) + 3'(deliver_q[3]);
  assign error_count   = 3'(payload_error_q[0]) + 3'(payload_error_q[1])
                         + 3'(payload_error_q[2]) + 3'(payload_error_q[3]);
  assign error_sum     = {1'b0, parity_errors_q} + 17'(error_count);

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q     <= 16'h0000;
      parity_errors_q <= 16'h0000;
      fatal_q         <= 1'b0;
    end else begin
      occupancy_q     <= occupancy_q + 16'(accept_count) - 16'(deliver_count);
      parity_errors_q <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
      if (link_error) begin
        fatal_q <= 1'b1;
      end
    end
  end

  assign occupancy     = occupancy_q;
  assign parity_errors = parity_errors_q;
  assign fatal         = fatal_q;

endmodule
