// ----------------------------------------------------------------------------
// tap_controller.sv : test access port with BIST instructions
// ----------------------------------------------------------------------------
module tap_controller (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       bist_request_toggle,
  output logic       tap_reset,

  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] bist_status
);

  // ==========================================================================
  // States and instructions
  // ==========================================================================
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR        = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR        = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IDCODE      = 4'h1;
  localparam logic [3:0] BIST_START  = 4'h8;
  localparam logic [3:0] BIST_STATUS = 4'h9;

  localparam logic [31:0] IDCODE_VALUE = 32'h1760_0A4F;

  logic [3:0]  state_q;
  logic [3:0]  state_next;
  logic [3:0]  instruction_q;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_next;
  logic [31:0] dr_shift_q;
  logic [31:0] dr_next;
  logic        tdo_q;
  logic        request_toggle_q;
  logic        tap_reset_q;
  logic        core_tap_rst_n;
  logic [3:0]  status_held_q;
  logic [3:0]  status_tck;

  // ==========================================================================
  // State machine
  // ==========================================================================
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The TAP is kept out of scan and resets asynchronously, because tck may be
  // stopped while trst_n is low.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q     <= TEST_LOGIC_RESET;
      tap_reset_q <= 1'b1;
    end else begin
      state_q     <= state_next;
      tap_reset_q <= state_next == TEST_LOGIC_RESET;
    end
  end

  assign tap_reset = tap_reset_q;

  // ==========================================================================
  // Instruction register
  // ==========================================================================
  always_comb begin
    ir_next = ir_shift_q;
    if (state_q == CAPTURE_IR) begin
      ir_next = 4'b0001;
    end else if (state_q == SHIFT_IR) begin
      ir_next = {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(posedge tck) begin
    ir_shift_q <= ir_next;
  end

  // Update-IR and Update-DR take effect at the rising edge that leaves the
  // update state, half a cycle after the standard's falling edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_q <= IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      instruction_q <= IDCODE;
    end else if (state_q == UPDATE_IR) begin
      instruction_q <= ir_shift_q;
    end
  end

  // ==========================================================================
  // Data registers
  // ==========================================================================
  always_comb begin
    dr_next = dr_shift_q;
    if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        IDCODE:      dr_next = IDCODE_VALUE;
        BIST_STATUS: dr_next = {28'h0, status_tck};
        default:     dr_next = 32'h0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (instruction_q)
        IDCODE:      dr_next = {tdi, dr_shift_q[31:1]};
        BIST_STATUS: dr_next = {28'h0, tdi, dr_shift_q[3:1]};
        default:     dr_next = {31'h0, tdi};
      endcase
    end
  end

  always_ff @(posedge tck) begin
    dr_shift_q <= dr_next;
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request_toggle_q <= 1'b0;
    end else if (state_q == UPDATE_DR && instruction_q == BIST_START && dr_shift_q[0]) begin
      request_toggle_q <= ~request_toggle_q;
    end
  end

  assign bist_request_toggle = request_toggle_q;

  // ==========================================================================
  // Test data out
  // ==========================================================================
  // tdo is launched on the rising edge, half a cycle ahead of the standard,
  // because the 10 ns port budget leaves no time for a falling-edge launch.
  // It is 0 outside the shift states.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state_next == SHIFT_DR) begin
      tdo_q <= dr_next[0];
    end else if (state_next == SHIFT_IR) begin
      tdo_q <= ir_next[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

  // ==========================================================================
  // BIST status from the core
  // ==========================================================================
  reset_synchronizer u_core_tap_reset_sync (
    .clk       (clk),
    .rst_in_n  (trst_n),
    .rst_out_n (core_tap_rst_n)
  );

  // Status held through a core reset
  // The status is sent on during a core reset, so that a TAP whose tck was
  // stopped still reads the value that the core held when the reset began.
  always_ff @(posedge clk) begin
    if (!core_tap_rst_n) begin
      status_held_q <= 4'h0;
    end else if (rst_n) begin
      status_held_q <= bist_status;
    end
  end

  // Only a TAP reset restarts the handshake. trst_n clears the tck side at
  // once and the core side three core cycles later, so a request that the
  // core side withdraws is never seen, however slow or stopped tck is. This
  // holds for a trst_n pulse of four core cycles or more.
  word_crossing #(
    .WIDTH       (4),
    .RESET_VALUE (4'h0),
    .HOLD_CYCLES (0),
    .NESTED      (1'b1)
  ) u_status_crossing (
    .source_clk        (clk),
    .source_rst_n      (core_tap_rst_n),
    .source_data       (status_held_q),
    .source_launch     (),
    .destination_clk   (tck),
    .destination_rst_n (trst_n),
    .destination_data  (status_tck),
    .destination_valid ()
  );

endmodule
