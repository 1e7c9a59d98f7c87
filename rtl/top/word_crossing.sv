// ----------------------------------------------------------------------------
// word_crossing.sv : whole-word transfer between asynchronous clock domains
// ----------------------------------------------------------------------------
module word_crossing #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int               HOLD_CYCLES = 2,
  parameter bit               NESTED      = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_launch,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_valid
);

  localparam int HOLD_W = (HOLD_CYCLES > 0) ? $clog2(HOLD_CYCLES + 1) : 1;

  logic              request_q;
  logic [WIDTH-1:0]  word_q;
  logic              acknowledge_sync;
  logic [HOLD_W-1:0] hold_count_q;
  logic              request_sync;
  logic              acknowledge_q;
  logic              capture;

  // ==========================================================================
  // Source side
  // ==========================================================================
  // The word register has no reset and changes only at a launch. After a
  // source reset the launch waits HOLD_CYCLES, so that the far side has taken
  // any request that the reset withdrew before the word moves again.
  assign source_launch = (request_q == acknowledge_sync) && (hold_count_q == '0);

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request_q    <= 1'b0;
      hold_count_q <= HOLD_W'(HOLD_CYCLES);
    end else begin
      if (hold_count_q != '0) begin
        hold_count_q <= hold_count_q - 1'b1;
      end
      if (source_launch) begin
        request_q <= ~request_q;
      end
    end
  end

  always_ff @(posedge source_clk) begin
    if (source_launch) begin
      word_q <= source_data;
    end
  end

  // The acknowledge is never reset, so that after a source reset the source
  // sees where the far side really is.
  synchronizer u_acknowledge_sync (
    .clk      (source_clk),
    .rst_n    (1'b1),
    .data_in  (acknowledge_q),
    .data_out (acknowledge_sync)
  );

  // ==========================================================================
  // Destination side
  // ==========================================================================
  // Any change of the request is a new word. The paths from word_q to
  // destination_data have no synchronizer and must be held to one destination
  // period.
  assign capture = request_sync != acknowledge_q;

  generate
    if (NESTED) begin : g_nested
      // For a destination clock that may stop during its reset. The reset is
      // asynchronous and clears the request synchronizer, and the source reset
      // must lie inside it, so that a withdrawn request is never seen here.
      synchronizer #(
        .ASYNC_RESET (1'b1)
      ) u_request_sync (
        .clk      (destination_clk),
        .rst_n    (destination_rst_n),
        .data_in  (request_q),
        .data_out (request_sync)
      );

      always_ff @(posedge destination_clk or negedge destination_rst_n) begin
        if (!destination_rst_n) begin
          acknowledge_q     <= 1'b0;
          destination_valid <= 1'b0;
          destination_data  <= RESET_VALUE;
        end else begin
          acknowledge_q     <= request_sync;
          destination_valid <= capture;
          if (capture) begin
            destination_data <= word_q;
          end
        end
      end
    end else begin : g_follow
      // A request that is pending while the destination is in reset is
      // acknowledged without taking its word, so the first word taken after
      // the release was launched after it.
      synchronizer u_request_sync (
        .clk      (destination_clk),
        .rst_n    (1'b1),
        .data_in  (request_q),
        .data_out (request_sync)
      );

      always_ff @(posedge destination_clk) begin
        acknowledge_q <= request_sync;
        if (!destination_rst_n) begin
          destination_valid <= 1'b0;
          destination_data  <= RESET_VALUE;
        end else begin
          destination_valid <= capture;
          if (capture) begin
            destination_data <= word_q;
          end
        end
      end
    end
  endgenerate

endmodule
