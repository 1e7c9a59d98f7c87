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
  output logic                                  deliver
);

  // The output register is one entry of the FIFO
  localparam int STORE_DEPTH   = LANE_FIFO_DEPTH - 1;
  localparam int STORE_COUNT_W = $clog2(STORE_DEPTH + 1);
  localparam int ENTRY_BITS    = CELL_W + DESC_W;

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
  logic [STORE_COUNT_W-1:0]               store_count;
  logic [ENTRY_BITS-1:0]                  store_head;

  logic output_open;
  logic store_empty;
  logic load_from_store;
  logic load_from_return;
  logic push;

  assign deliver          = lane_valid & lane_ready;
  assign output_open      = ~lane_valid | lane_ready;
  assign store_empty      = (store_count == '0);
  assign load_from_store  = output_open & ~store_empty;
  assign load_from_return = output_open & store_empty & held_cell_valid;
  assign push             = held_cell_valid & ~load_from_return;

  always_comb begin
    store_head = '0;
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      store_head = store_head | ({ENTRY_BITS{read_pointer[entry]}} & store[entry]);
    end
  end

  // Storage and output data
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < STORE_DEPTH; entry++) begin
      if (push && write_pointer[entry]) begin
        store[entry] <= {held_cell, held_desc};
      end
    end
    if (load_from_store) begin
      {lane_cell, lane_desc} <= store_head;
    end else if (load_from_return) begin
      {lane_cell, lane_desc} <= {held_cell, held_desc};
    end
  end

  // Pointers and valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= STORE_DEPTH'(1);
      read_pointer  <= STORE_DEPTH'(1);
      store_count   <= '0;
      lane_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[STORE_DEPTH-2:0], write_pointer[STORE_DEPTH-1]};
      end
      if (load_from_store) begin
        read_pointer <= {read_pointer[STORE_DEPTH-2:0], read_pointer[STORE_DEPTH-1]};
      end
      store_count <= store_count + STORE_COUNT_W'(push) - STORE_COUNT_W'(load_from_store);
      if (output_open) begin
        lane_valid <= ~store_empty | held_cell_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!push || load_from_store || store_count < STORE_COUNT_W'(STORE_DEPTH));
    end
  end

endmodule
