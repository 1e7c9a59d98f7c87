// ----------------------------------------------------------------------------
// lane_output.sv : return merge and output FIFO of one lane
// ----------------------------------------------------------------------------
module lane_output
  import voq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [PARTITIONS-1:0]                 return_valid,
  input  logic [PARTITIONS-1:0][CELL_W-1:0]     return_cell,
  input  logic [PARTITIONS-1:0][DESC_W-1:0]     return_desc,
  input  logic [PARTITIONS-1:0][SLOT_W-1:0]     return_next,
  input  logic [PARTITIONS-1:0][1:0]            return_error,

  output logic                                  held_valid,
  output logic [SLOT_W-1:0]                     held_next,
  output logic [1:0]                            held_error,

  output logic                                  lane_valid,
  output logic [CELL_W-1:0]                     lane_cell,
  output logic [DESC_W-1:0]                     lane_desc,
  input  logic                                  lane_ready,
  output logic                                  delivered
);

  // Checks wait until the unit has seen a reset
  logic reset_seen;

  reset_monitor u_reset_monitor (
    .clk   (clk),
    .rst_n (rst_n),
    .seen  (reset_seen)
  );

  // The output register is one entry of the FIFO
  localparam int STORE_DEPTH = LANE_FIFO_DEPTH - 1;
  localparam int ENTRY_BITS  = CELL_W + DESC_W;

  // --------------------------------------------------------------------------
  // Return merge
  // --------------------------------------------------------------------------

  // Partitions drive zero when not valid. P0 and P2 lie west of the spine's
  // center, P1 and P3 east of it.
  logic              west_valid;
  logic [CELL_W-1:0] west_cell;
  logic [DESC_W-1:0] west_desc;
  logic [SLOT_W-1:0] west_next;
  logic [1:0]        west_error;
  logic              east_valid;
  logic [CELL_W-1:0] east_cell;
  logic [DESC_W-1:0] east_desc;
  logic [SLOT_W-1:0] east_next;
  logic [1:0]        east_error;

  assign west_valid = return_valid[0] | return_valid[2];
  assign west_cell  = return_cell[0]  | return_cell[2];
  assign west_desc  = return_desc[0]  | return_desc[2];
  assign west_next  = return_next[0]  | return_next[2];
  assign west_error = return_error[0] | return_error[2];
  assign east_valid = return_valid[1] | return_valid[3];
  assign east_cell  = return_cell[1]  | return_cell[3];
  assign east_desc  = return_desc[1]  | return_desc[3];
  assign east_next  = return_next[1]  | return_next[3];
  assign east_error = return_error[1] | return_error[3];

  logic              held_cell_valid;
  logic [CELL_W-1:0] held_cell;
  logic [DESC_W-1:0] held_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_cell_valid <= 1'b0;
    end else begin
      held_cell_valid <= west_valid | east_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_cell  <= west_cell  | east_cell;
    held_desc  <= west_desc  | east_desc;
    held_next  <= west_next  | east_next;
    held_error <= west_error | east_error;
  end

  assign held_valid = held_cell_valid;

  // --------------------------------------------------------------------------
  // Output FIFO
  // --------------------------------------------------------------------------

  logic [STORE_DEPTH-1:0][ENTRY_BITS-1:0] store;
  logic [STORE_DEPTH-1:0]                 write_pointer;
  logic [STORE_DEPTH-1:0]                 read_pointer;
  logic [STORE_DEPTH-1:0]                 store_fill;
  logic [ENTRY_BITS-1:0]                  store_head;

  logic                  store_empty;
  logic                  store_full;
  logic                  next_valid;
  logic [ENTRY_BITS-1:0] next_entry;

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      store_head = store_head | ({ENTRY_BITS{read_pointer[entry]}} & store[entry]);
    end
  end

  // Next output word, ahead of lane_ready
  assign store_empty = ~store_fill[0];
  assign store_full  = store_fill[STORE_DEPTH-1];
  assign next_valid  = ~store_empty | held_cell_valid;
  assign next_entry  = store_empty ? {held_cell, held_desc} : store_head;

  // The port register has a skid register behind it, so that lane_ready
  // reaches only the two registers at the port and never the FIFO (run 10
  // missed by 54.1 ps from lane1_ready through the FIFO's fill count). A word
  // leaves the FIFO side whenever the skid register is empty. It goes to the
  // port register if that is free or leaving at the edge, and to the skid
  // register otherwise. The lane's credits bound the words in the store and
  // both registers, so the store never overflows. A held return is written at
  // the write pointer even when it goes straight on.
  logic                  skid_valid;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic                  take;
  logic                  port_open;
  logic                  push;
  logic                  pop;

  assign take      = ~skid_valid & next_valid;
  assign pop       = ~skid_valid & ~store_empty;
  assign push      = held_cell_valid & ~(~skid_valid & store_empty);
  assign port_open = ~lane_valid | lane_ready;

  // The port register loads in every cycle, through hold multiplexers in
  // front of its data, and has no clock gate. lane_ready arrives 530 ps into
  // the cycle, from the mean clock arrival at the registers, and reaches the
  // register only through the multiplexers' selects, one slice of
  // HOLD_SLICE_BITS at a time. In a clock gate's enable it would have to
  // arrive ahead of the gate, which is clocked earlier than its registers by
  // its own subtree, and a gated register is clocked away from the mean.
  // The skid register takes the FIFO's next word whenever it is empty, so
  // lane_ready does not reach it: it goes valid only with the word that it
  // took at that edge.
  localparam int HOLD_SLICE_BITS = 36;
  localparam int HOLD_SLICES     = ENTRY_BITS / HOLD_SLICE_BITS;

  if (HOLD_SLICES * HOLD_SLICE_BITS != ENTRY_BITS) begin : g_slice_check
    $error("lane_output: ENTRY_BITS is not a multiple of HOLD_SLICE_BITS");
  end

  logic                  port_take;
  logic                  port_fill;
  logic [ENTRY_BITS-1:0] port_entry;
  logic [ENTRY_BITS-1:0] port_held;
  logic [ENTRY_BITS-1:0] port_word;

  assign port_take  = skid_valid | take;
  assign port_fill  = port_take & ~lane_valid;
  assign port_entry = skid_valid ? skid_entry : next_entry;
  assign port_held  = {lane_cell, lane_desc};

  for (genvar slice = 0; slice < HOLD_SLICES; slice++) begin : g_port_hold
    hold_mux #(
      .WIDTH (HOLD_SLICE_BITS)
    ) u_hold (
      .load_now     (port_fill),
      .load_if_late (port_take),
      .late         (lane_ready),
      .next_word    (port_entry[slice*HOLD_SLICE_BITS +: HOLD_SLICE_BITS]),
      .held_word    (port_held[slice*HOLD_SLICE_BITS +: HOLD_SLICE_BITS]),
      .word         (port_word[slice*HOLD_SLICE_BITS +: HOLD_SLICE_BITS])
    );
  end

  // Storage and the two output registers
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (held_cell_valid && write_pointer[entry]) begin
        store[entry] <= {held_cell, held_desc};
      end
    end
    {lane_cell, lane_desc} <= port_word;
    if (!skid_valid) begin
      skid_entry <= next_entry;
    end
  end

  // Pointers, fill and valids
  // The fill is a thermometer code (bit i set when more than i entries are
  // held). It shifts up on a push and down on a pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= STORE_DEPTH'(1);
      read_pointer  <= STORE_DEPTH'(1);
      store_fill    <= '0;
      lane_valid    <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[STORE_DEPTH-2:0], write_pointer[STORE_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[STORE_DEPTH-2:0], read_pointer[STORE_DEPTH-1]};
      end
      if (push && !pop) begin
        store_fill <= {store_fill[STORE_DEPTH-2:0], 1'b1};
      end else if (pop && !push) begin
        store_fill <= {1'b0, store_fill[STORE_DEPTH-1:1]};
      end
      if (port_open) begin
        lane_valid <= skid_valid | take;
      end
      skid_valid <= ~port_open & (skid_valid | take);
    end
  end

  // Delivery
  // lane_ready is registered on its own, with no logic in front, and the
  // delivery is the AND of that copy and a copy of the valid. The placer
  // pulls these registers towards the credit return and the status count at
  // the far end of the spine, and run 9 missed by 192.5 ps when the AND sat
  // in front of the register.
  logic ready_sample;
  logic valid_sample;

  always_ff @(posedge clk) begin
    ready_sample <= lane_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_sample <= 1'b0;
    end else begin
      valid_sample <= lane_valid;
    end
  end

  assign delivered = valid_sample & ready_sample;

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!push || pop || !store_full);
      assert (!skid_valid || lane_valid);
    end
  end

endmodule
