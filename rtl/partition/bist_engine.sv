// ----------------------------------------------------------------------------
// bist_engine.sv : March C- sequencer for the partition macros
// ----------------------------------------------------------------------------
module bist_engine
  import voq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           bist_request,

  output logic                           bist_enable,
  output logic                           bist_write,
  output logic [ENTRY_W-1:0]             bist_address,
  output logic                           bist_data,
  output logic                           bist_check,
  output logic                           bist_expect,
  input  logic [BANKS_PER_PARTITION-1:0] bist_mismatch,

  output logic                           bist_done,
  output logic                           bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    RUN,
    DRAIN,
    FINISHED
  } engine_state_t;

  // ---------------------------------------------------------------------------
  // March element decode
  // ---------------------------------------------------------------------------
  // Elements 0 to 5 are w0, r0w1 up, r1w0 up, r0w1 down, r1w0 down, r0.
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  engine_state_t      state;
  logic [2:0]         element;
  logic [ENTRY_W-1:0] address;
  logic               phase;
  logic [1:0]         drain_count;

  logic op_write;
  logic op_data;
  logic address_done;
  logic descending;
  logic next_descending;
  logic last_address;

  always_comb begin
    op_write        = (element == 3'd0) || ((element != LAST_ELEMENT) && phase);
    op_data         = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
    address_done    = (element == 3'd0) || (element == LAST_ELEMENT) || phase;
    descending      = (element == 3'd3) || (element == 3'd4);
    next_descending = (element == 3'd2) || (element == 3'd3);
    last_address    = descending ? (address == '0) : (address == '1);
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      phase       <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_request) begin
            state <= SETTLE;
          end
        end

        SETTLE: begin
          state <= RUN;
        end

        RUN: begin
          if (!address_done) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 1'b1 : address + 1'b1;
            end else if (element == LAST_ELEMENT) begin
              state <= DRAIN;
            end else begin
              element <= element + 1'b1;
              address <= next_descending ? '1 : '0;
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 1'b1;
          if (drain_count == 2'd3) begin
            state <= FINISHED;
          end
        end

        default: begin
          state <= FINISHED;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Macro operation and check registers
  // ---------------------------------------------------------------------------
  // A read sampled at edge n shows its word after that edge. The check flag
  // and expected value therefore trail the operation by one register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_enable  <= 1'b0;
      bist_write   <= 1'b0;
      bist_address <= '0;
      bist_data    <= 1'b0;
      bist_check   <= 1'b0;
      bist_expect  <= 1'b0;
    end else begin
      bist_enable  <= (state == RUN);
      bist_write   <= (state == RUN) && op_write;
      bist_address <= address;
      bist_data    <= op_data;
      bist_check   <= bist_enable && !bist_write;
      bist_expect  <= bist_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= (state == FINISHED);
      bist_fail <= bist_fail || (|bist_mismatch);
    end
  end

endmodule
