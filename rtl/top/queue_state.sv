// ----------------------------------------------------------------------------
// queue_state.sv : count, head bank and busy bit of every queue
// ----------------------------------------------------------------------------
module queue_state
  import voq_pkg::*;
#(
  localparam int LANE_QUEUES  = QUEUES / LANES,
  localparam int LANE_QUEUE_W = $clog2(LANE_QUEUES),
  localparam int TALLY_W      = $clog2(LANE_QUEUES + 1)
) (
  input  logic                                          clk,
  input  logic                                          rst_n,

  input  logic [PORTS-1:0]                              enqueue_valid,
  input  logic [PORTS-1:0][5:0]                         enqueue_dest,

  input  logic [PORTS-1:0]                              init_valid,
  input  logic [PORTS-1:0][5:0]                         init_dest,
  input  logic [PORTS-1:0][SLOT_W-1:0]                  init_slot,

  input  logic [LANES-1:0]                              pick_valid,
  input  logic [LANES-1:0][LANE_QUEUES-1:0]             pick_queue,
  input  logic [LANES-1:0][BANK_W-1:0]                  pick_bank,

  input  logic [LANES-1:0]                              drain_valid,
  input  logic [LANES-1:0][LANE_QUEUE_W-1:0]            drain_queue,

  input  logic [LANES-1:0]                              update_valid,
  input  logic [LANES-1:0][LANE_QUEUE_W-1:0]            update_queue,
  input  logic [LANES-1:0][BANK_W-1:0]                  update_bank,

  output logic [LANES-1:0][LANE_QUEUES-1:0]             queue_eligible,
  output logic [LANES-1:0][LANE_QUEUES-1:0][BANK_W-1:0] queue_head_bank,
  output logic [LANES-1:0][BANKS-1:0]                   bank_has_queue,
  output logic [LANES-1:0][BANKS-1:0]                   bank_has_two
);

  // Queues are held per lane. Queue {p, d} of lane d[5:4] sits at index
  // {p, d[3:0]}, which is also its head table address. The flat vectors
  // are indexed by {lane, index}.
  logic [LANES-1:0][LANE_QUEUES-1:0]    occupied;
  logic [LANES-1:0][LANE_QUEUES-1:0]    busy;
  logic [LANES-1:0][LANE_QUEUES-1:0]    enqueue_hit;
  logic [LANES*LANE_QUEUES-1:0]         occupied_flat;
  logic [LANES*LANE_QUEUES-1:0]         busy_flat;
  logic [LANES*LANE_QUEUES*BANK_W-1:0]  head_bank_flat;

  assign occupied_flat  = occupied;
  assign busy_flat      = busy;
  assign head_bank_flat = queue_head_bank;
  assign queue_eligible = occupied & ~busy;

  // --------------------------------------------------------------------------
  // Decoders
  // --------------------------------------------------------------------------

  logic [PORTS-1:0][LANES*16-1:0]    enqueue_line;
  logic [PORTS-1:0][LANES*16-1:0]    init_line;
  logic [LANES-1:0][LANE_QUEUES-1:0] update_line;
  logic [LANES-1:0][LANE_QUEUES-1:0] drain_line;

  for (genvar port = 0; port < PORTS; port++) begin : g_port_decode
    one_hot_decoder #(.WIDTH(6)) u_enqueue (
      .enable  (enqueue_valid[port]),
      .code    (enqueue_dest[port]),
      .one_hot (enqueue_line[port])
    );

    one_hot_decoder #(.WIDTH(6)) u_init (
      .enable  (init_valid[port]),
      .code    (init_dest[port]),
      .one_hot (init_line[port])
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_decode
    one_hot_decoder #(.WIDTH(LANE_QUEUE_W)) u_update (
      .enable  (update_valid[lane]),
      .code    (update_queue[lane]),
      .one_hot (update_line[lane])
    );

    one_hot_decoder #(.WIDTH(LANE_QUEUE_W)) u_drain (
      .enable  (drain_valid[lane]),
      .code    (drain_queue[lane]),
      .one_hot (drain_line[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Per-queue state
  // --------------------------------------------------------------------------

  // The busy bit is set by the pick itself. The count falls one cycle later,
  // from the registered pick, to keep the counter off the pick's path. Only
  // a queue that is not busy is judged by its count, so the late decrement
  // is never seen.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar index = 0; index < LANE_QUEUES; index++) begin : g_queue
      localparam int PORT = index / 16;
      localparam int DEST = lane * 16 + index % 16;

      logic [COUNT_W-1:0] count;
      logic               queue_occupied;
      logic               queue_busy;
      logic [BANK_W-1:0]  head_bank;
      logic               init_hit;
      logic               update_hit;
      logic               pick_hit;
      logic               drain_hit;

      assign occupied[lane][index]    = queue_occupied;
      assign enqueue_hit[lane][index] = enqueue_line[PORT][DEST];
      assign init_hit                 = init_line[PORT][DEST];
      assign update_hit               = update_line[lane][index];
      assign pick_hit                 = pick_queue[lane][index];
      assign drain_hit                = drain_line[lane][index];

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count          <= '0;
          queue_occupied <= 1'b0;
          queue_busy     <= 1'b0;
        end else begin
          if (enqueue_hit[lane][index] && !drain_hit) begin
            count          <= count + 1'b1;
            queue_occupied <= 1'b1;
          end else if (drain_hit && !enqueue_hit[lane][index]) begin
            count          <= count - 1'b1;
            queue_occupied <= (count != COUNT_W'(1));
          end
          if (pick_hit) begin
            queue_busy <= 1'b1;
          end else if (update_hit) begin
            queue_busy <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        if (init_hit) begin
          head_bank <= init_slot[PORT][SLOT_W-1:ENTRY_W];
        end else if (update_hit) begin
          head_bank <= update_bank[lane];
        end
      end

      assign busy[lane][index]            = queue_busy;
      assign queue_head_bank[lane][index] = head_bank;

      always @(posedge clk) begin
        if (rst_n) begin
          assert (!pick_hit || (occupied[lane][index] && !queue_busy));
          assert (!drain_hit || occupied[lane][index]);
          assert (queue_occupied == (count != '0));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Eligible queues per lane and bank
  // --------------------------------------------------------------------------

  // An enqueue adds a queue only when it was empty and not busy, and it is
  // counted one cycle late to keep the lookup off the tally's path. The
  // queue cannot be picked before then. A head update adds its queue back
  // at once when cells remain, and a pick removes one.
  logic [PORTS-1:0]             joins;
  logic [PORTS-1:0][1:0]        join_lane;
  logic [PORTS-1:0][BANK_W-1:0] join_bank;
  logic [LANES-1:0]             rejoins;

  for (genvar port = 0; port < PORTS; port++) begin : g_join
    logic [LANE_QUEUE_W+1:0] flat_index;

    assign flat_index = {enqueue_dest[port][5:4], 2'(port), enqueue_dest[port][3:0]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        joins[port] <= 1'b0;
      end else begin
        joins[port] <= enqueue_valid[port] && !occupied_flat[flat_index] && !busy_flat[flat_index];
      end
    end

    always_ff @(posedge clk) begin
      join_lane[port] <= enqueue_dest[port][5:4];
      join_bank[port] <= head_bank_flat[flat_index * BANK_W +: BANK_W];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rejoin
    assign rejoins[lane] = update_valid[lane]
                           && (occupied[lane][update_queue[lane]] || enqueue_hit[lane][update_queue[lane]]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tally_lane
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_tally
      logic [TALLY_W-1:0] tally;
      logic [PORTS-1:0]   join_hit;
      logic               rejoin_hit;
      logic               removed;
      logic [2:0]         added;

      for (genvar port = 0; port < PORTS; port++) begin : g_port
        assign join_hit[port] = joins[port] && (join_lane[port] == 2'(lane)) && (join_bank[port] == BANK_W'(bank));
      end

      assign rejoin_hit = rejoins[lane] && (update_bank[lane] == BANK_W'(bank));
      assign removed    = pick_valid[lane] && (pick_bank[lane] == BANK_W'(bank));

      logic [TALLY_W-1:0] tally_plus;
      logic [TALLY_W-1:0] tally_less;

      always_comb begin
        added = 3'(rejoin_hit);
        for (int port = 0; port < PORTS; port++) begin
          added = added + 3'(join_hit[port]);
        end
      end

      // The decrement is written bit by bit so that synthesis does not fold
      // the late pick into the adder's carry chain.
      assign tally_plus = tally + TALLY_W'(added);

      for (genvar bit_index = 0; bit_index < TALLY_W; bit_index++) begin : g_less
        if (bit_index == 0) begin : g_low
          assign tally_less[bit_index] = ~tally_plus[bit_index];
        end else begin : g_high
          assign tally_less[bit_index] = tally_plus[bit_index] ^ ~|tally_plus[bit_index-1:0];
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          tally <= '0;
        end else begin
          tally <= removed ? tally_less : tally_plus;
        end
      end

      assign bank_has_queue[lane][bank] = (tally != '0);
      assign bank_has_two[lane][bank]   = (tally > TALLY_W'(1));

      always @(posedge clk) begin
        if (rst_n) begin
          assert (!removed || tally_plus != '0);
        end
      end
    end
  end

endmodule
