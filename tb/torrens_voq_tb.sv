// ----------------------------------------------------------------------------
// torrens_voq_tb.sv : self-checking top-level testbench of the cell buffer
// ----------------------------------------------------------------------------
module torrens_voq_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import voq_pkg::BANKS_PER_PARTITION;

  // ==========================================================================
  // Sizes, limits and timing rules
  // ==========================================================================

  localparam int  PORTS           = 4;
  localparam int  LANES           = 4;
  localparam int  QUEUES          = 256;
  localparam int  BANKS           = 4 * BANKS_PER_PARTITION;
  localparam int  CAPACITY        = BANKS * 256 - 256;
  localparam int  LANE_FIFO_CELLS = 12;
  localparam int  QUEUE_LOOP      = 8;
  localparam int  BIST_WRITES     = 5 * 256;
  localparam real TARGET_RATE     = 0.95;
  localparam real HOT_RATE_FLOOR  = 0.115;
  localparam logic [5:0] HOT_DEST = 6'h25;
  localparam int  HOT_LANE        = 2;

  // Ready and lane valid may still be high at the first two clk edges that
  // sample rst_n low (the two synchronizer stages) and must be low from the
  // third edge on. The ring node follows the same rule on ring_clk. A gate
  // copy may resolve one edge late and pass a transfer at the third edge only
  // when rst_n falls close to a clk edge, which this testbench never does.
  localparam int  RESET_OPEN_EDGES = 2;

  // Every edge that samples rst_n low puts the units and partitions in reset
  // at the fifth edge counted from it, so ports and lanes must be closed from
  // its third to its fifth edge. That reaches the fourth edge after release,
  // and a single low sample closes them at edges 3 to 5.
  localparam int  RESET_UNIT_EDGE = 5;

  // A single-edge reset meets the scheduler in one cycle only, at one queue
  // per lane, so 128 are run to meet most of the 64 queues of each lane there.
  localparam int  SHORT_RESETS    = 128;
  localparam int  SHORT_RESET_GAP = 24;

  // Ports and lanes close within this many clk edges of the TCK edge that
  // leaves Update-DR with an armed BIST request (toggle synchronizer and gate).
  localparam int  BIST_CLOSE_EDGES = 8;

  // A configuration word takes effect within 64 core cycles of the last byte
  // of its frame. The slack covers the port's own ready pipeline.
  localparam int  CONFIG_CYCLES = 64;
  localparam int  CONFIG_SLACK  = 8;

  // OCCUPANCY before each ring reset of the status run, low enough that one
  // port can add a cell every cycle for the whole run of reads
  localparam int  OCCUPANCY_START = 1500;

  localparam real RING_PERIOD_NS = 8.0;
  localparam real TCK_PERIOD_NS  = 20.0;
  localparam int  RING_TIMEOUT   = 400;
  localparam int  HISTORY        = 8192;
  localparam int  PRINT_LIMIT    = 30;

  // Hash seeds kept across the core resets that start an initialization sweep
  localparam logic [15:0] SWEEP_SEEDS [3] = '{16'h009C, 16'h0037, 16'h00E1};

  // Hash seeds of the repeated fills from all ports
  localparam logic [15:0] FILL_SEEDS [3] = '{16'h0036, 16'h005B, 16'h00CD};

  localparam logic [31:0] IDCODE_VALUE = 32'h1760_0A4F;
  localparam logic [15:0] ID_VALUE     = {12'h760, 4'(BANKS_PER_PARTITION)};

  // Ring registers and operations
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_CONTROL       = 8'h01;
  localparam logic [7:0] REG_HASH_SEED     = 8'h02;
  localparam logic [7:0] REG_BIST_ARM      = 8'h03;
  localparam logic [7:0] REG_STATUS        = 8'h08;
  localparam logic [7:0] REG_OCCUPANCY     = 8'h09;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h0A;

  localparam logic [1:0] OP_PASS  = 2'b00;
  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  localparam int STATUS_INITIALIZED = 0;
  localparam int STATUS_FATAL       = 1;
  localparam int STATUS_ARMED       = 2;
  localparam int STATUS_RUNNING     = 3;
  localparam int STATUS_DONE        = 4;
  localparam int STATUS_FAIL        = 5;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE      = 4'h1;
  localparam logic [3:0] IR_BIST_START  = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS      = 4'hF;

  // Destination choice of an ingress port
  localparam int DEST_UNIFORM = 0;
  localparam int DEST_FIXED   = 1;
  localparam int DEST_BURST   = 2;
  localparam int DEST_SCRIPT  = 3;
  localparam int DEST_SET     = 4;

  localparam longint UNLIMITED = 64'd1 << 40;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic               clk;
  logic               rst_n;
  logic [PORTS-1:0]   in_valid;
  logic [PORTS-1:0]   in_ready;
  logic [255:0]       in_cell [PORTS];
  logic [31:0]        in_desc [PORTS];
  logic [LANES-1:0]   lane_valid;
  logic [LANES-1:0]   lane_ready;
  logic [255:0]       lane_cell [LANES];
  logic [31:0]        lane_desc [LANES];
  logic               ring_clk;
  logic               ring_rst_n;
  logic               ring_in_valid;
  logic               ring_in_ready;
  logic [7:0]         ring_in_data;
  logic               ring_out_valid;
  logic               ring_out_ready;
  logic [7:0]         ring_out_data;
  logic               tck;
  logic               trst_n;
  logic               tms;
  logic               tdi;
  logic               tdo;
  logic               test_mode;
  logic               scan_en;
  logic [11:0]        scan_in;
  logic [11:0]        scan_out;

  torrens_voq dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in0_valid      (in_valid[0]),
    .in0_ready      (in_ready[0]),
    .in0_cell       (in_cell[0]),
    .in0_desc       (in_desc[0]),
    .in1_valid      (in_valid[1]),
    .in1_ready      (in_ready[1]),
    .in1_cell       (in_cell[1]),
    .in1_desc       (in_desc[1]),
    .in2_valid      (in_valid[2]),
    .in2_ready      (in_ready[2]),
    .in2_cell       (in_cell[2]),
    .in2_desc       (in_desc[2]),
    .in3_valid      (in_valid[3]),
    .in3_ready      (in_ready[3]),
    .in3_cell       (in_cell[3]),
    .in3_desc       (in_desc[3]),
    .lane0_valid    (lane_valid[0]),
    .lane0_ready    (lane_ready[0]),
    .lane0_cell     (lane_cell[0]),
    .lane0_desc     (lane_desc[0]),
    .lane1_valid    (lane_valid[1]),
    .lane1_ready    (lane_ready[1]),
    .lane1_cell     (lane_cell[1]),
    .lane1_desc     (lane_desc[1]),
    .lane2_valid    (lane_valid[2]),
    .lane2_ready    (lane_ready[2]),
    .lane2_cell     (lane_cell[2]),
    .lane2_desc     (lane_desc[2]),
    .lane3_valid    (lane_valid[3]),
    .lane3_ready    (lane_ready[3]),
    .lane3_cell     (lane_cell[3]),
    .lane3_desc     (lane_desc[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  bit     tck_enable;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.067;
    end
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    clk = 1'b0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Ring clock and TCK start at odd phases because they are asynchronous to clk
  initial begin
    ring_clk = 1'b0;
    #(2.9);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // TCK stops low when tck_enable falls, to test the TAP reset without it
  initial begin
    tck = 1'b0;
    #(7.3);
    forever begin
      if (tck_enable) begin
        #(TCK_PERIOD_NS / 2.0) tck = 1'b1;
        #(TCK_PERIOD_NS / 2.0) tck = 1'b0;
      end else begin
        #(1.0);
      end
    end
  end

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  string  test_name;
  int     seed;
  int     errors;
  longint watchdog_limit;

  function automatic void fail(string message);
    errors++;
    if (errors <= PRINT_LIMIT) begin
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    $display("note: cycles %0d, accepted %0d, delivered %0d, lost to resets %0d, outstanding %0d",
             cycle, accepted_total, delivered_total, lost_total, expected_total);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  typedef struct packed {
    logic [63:0]  cycle;
    logic [31:0]  desc;
    logic [255:0] payload;
  } entry_t;

  entry_t expected [QUEUES][$];
  longint expected_total;
  longint lost_total;

  function automatic int queue_of(int port, logic [5:0] dest);
    return port * 64 + int'(dest);
  endfunction

  function automatic void flush_expected(string reason);
    longint count;
    count = expected_total;
    for (int q = 0; q < QUEUES; q++) begin
      expected[q].delete();
    end
    lost_total += count;
    expected_total = 0;
    for (int l = 0; l < LANES; l++) begin
      lane_match[l] = -1;
    end
    note($sformatf("%0d buffered cells dropped from the scoreboard by %s", count, reason));
  endfunction

  // Finds the queue whose oldest cell is the one presented on a lane
  function automatic int match_cell(int lane, logic [287:0] data, output string why);
    logic [5:0] dest;
    int         q;
    dest = data[256 +: 6];
    why = "";
    if (int'(dest[5:4]) != lane) begin
      why = $sformatf("destination 0x%02h belongs to lane %0d", dest, dest[5:4]);
      return -1;
    end
    for (int p = 0; p < PORTS; p++) begin
      q = queue_of(p, dest);
      if (expected[q].size() > 0 && {expected[q][0].desc, expected[q][0].payload} == data) begin
        return q;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      q = queue_of(p, dest);
      for (int i = 1; i < expected[q].size(); i++) begin
        if ({expected[q][i].desc, expected[q][i].payload} == data) begin
          why = $sformatf("out of order, %0d older cells of queue (port %0d, dest 0x%02h) still wait",
                          i, p, dest);
          return -1;
        end
      end
    end
    why = $sformatf("cell with desc 0x%08h was never accepted or was already delivered", data[287:256]);
    return -1;
  endfunction

  // ==========================================================================
  // Core monitor
  // ==========================================================================

  longint cycle;
  bit     checking;
  bit     [RESET_UNIT_EDGE-1:0] reset_low_history;
  bit     was_closed;
  bit     bist_pending;
  bit     bist_closed;
  longint bist_request_cycle;
  longint bist_ready_last;
  longint bist_valid_last;
  bit     [PORTS-1:0] port_closed;
  bit     [PORTS-1:0] port_taken;
  longint accepted [PORTS];
  longint delivered [LANES];
  longint accepted_total;
  longint delivered_total;
  longint last_accept_cycle [PORTS];
  longint last_deliver_cycle [LANES];
  longint last_latency;
  bit     lane_held [LANES];
  logic   [287:0] lane_held_data [LANES];
  int     lane_match [LANES];
  longint occupancy_history [HISTORY];

  always @(posedge clk) begin
    bit           reset_closed;
    bit           core_closed;
    bit           lane_exempt;
    bit           lane_taken;
    logic [287:0] lane_data;
    entry_t       entry;
    string        why;

    cycle++;

    // Reset and BIST closure
    reset_low_history = {reset_low_history[RESET_UNIT_EDGE-2:0], !rst_n};
    reset_closed      = reset_low_history[RESET_UNIT_EDGE-1:RESET_OPEN_EDGES] != '0;
    if ((bist_pending || bist_closed) && in_ready != '0) begin
      bist_ready_last = cycle;
    end
    if ((bist_pending || bist_closed) && lane_valid != '0) begin
      bist_valid_last = cycle;
    end
    if (bist_pending && cycle > bist_request_cycle + BIST_CLOSE_EDGES) begin
      bist_pending = 1'b0;
      bist_closed  = 1'b1;
    end
    if (reset_closed) begin
      bist_pending = 1'b0;
      bist_closed  = 1'b0;
    end
    core_closed = checking && (reset_closed || bist_closed);
    if (core_closed && !was_closed) begin
      flush_expected(bist_closed ? "BIST" : "core reset");
    end
    was_closed = core_closed;
    lane_exempt = !rst_n || reset_closed || bist_pending || bist_closed;

    // Ready and lane valid change only just after a rising edge, so they
    // must not move between the falling edge and the next rising edge.
    if (checking && cycle > 1 && in_ready != ready_mid_cycle) begin
      fail($sformatf("in_ready changed between clock edges, 0b%04b to 0b%04b", ready_mid_cycle, in_ready));
    end
    if (checking && cycle > 1 && lane_valid != valid_mid_cycle) begin
      fail($sformatf("lane valid changed between clock edges, 0b%04b to 0b%04b", valid_mid_cycle, lane_valid));
    end

    // Ingress ports
    for (int p = 0; p < PORTS; p++) begin
      port_taken[p] = in_valid[p] && in_ready[p];
      if (checking) begin
        if (in_ready[p] && core_closed) begin
          fail($sformatf("in%0d_ready is high while the core is closed (reset or BIST)", p));
        end else if (in_ready[p] && port_closed[p]) begin
          fail($sformatf("in%0d_ready is high while CONTROL disables the port", p));
        end
        if (port_taken[p]) begin
          entry.cycle = 64'(cycle);
          entry.desc  = in_desc[p];
          entry.payload = in_cell[p];
          expected[queue_of(p, in_desc[p][5:0])].push_back(entry);
          expected_total++;
          accepted[p]++;
          accepted_total++;
          last_accept_cycle[p] = cycle;
        end
      end
    end

    // Departure lanes
    for (int l = 0; l < LANES; l++) begin
      lane_data  = {lane_desc[l], lane_cell[l]};
      lane_taken = lane_valid[l] && lane_ready[l];
      if (checking) begin
        if (lane_valid[l] && core_closed) begin
          fail($sformatf("lane%0d_valid is high while the core is closed (reset or BIST)", l));
        end else if (lane_held[l] && !lane_exempt && !lane_valid[l]) begin
          fail($sformatf("lane%0d_valid fell before its cell was taken", l));
        end else if (lane_held[l] && !lane_exempt && lane_data != lane_held_data[l]) begin
          fail($sformatf("lane%0d cell or descriptor changed before it was taken", l));
        end
        if (lane_valid[l] && !core_closed && (!lane_held[l] || lane_data != lane_held_data[l])) begin
          lane_match[l] = match_cell(l, lane_data, why);
          if (lane_match[l] < 0) begin
            fail($sformatf("lane%0d presents an unexpected cell: %s", l, why));
          end
        end
        if (lane_taken && !core_closed && lane_match[l] >= 0) begin
          entry = expected[lane_match[l]].pop_front();
          expected_total--;
          delivered[l]++;
          delivered_total++;
          last_deliver_cycle[l] = cycle;
          last_latency = cycle - longint'(entry.cycle);
          lane_match[l] = -1;
        end
        lane_held[l]      = lane_valid[l] && !lane_ready[l];
        lane_held_data[l] = lane_data;
      end
    end

    occupancy_history[cycle % HISTORY] = expected_total;

    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, watchdog_limit));
      finish_run();
    end
  end

  // ==========================================================================
  // Ingress drivers
  // ==========================================================================

  typedef struct packed {
    logic [63:0] due;
    logic [5:0]  dest;
  } scripted_t;

  int         dest_mode [PORTS];
  logic [5:0] dest_fixed [PORTS];
  logic [5:0] dest_set [$];
  int         offer_pct [PORTS];
  longint     send_budget [PORTS];
  bit         port_withdraw [PORTS];
  int         burst_left [PORTS];
  int         gap_left [PORTS];
  logic [5:0] burst_dest [PORTS];
  scripted_t  script [PORTS][$];
  int         lane_ready_pct [LANES];
  logic [PORTS-1:0] ready_mid_cycle;
  logic [LANES-1:0] valid_mid_cycle;

  function automatic logic [5:0] next_dest(int p);
    logic [5:0] dest;
    case (dest_mode[p])
      DEST_FIXED: begin
        dest = dest_fixed[p];
      end
      DEST_BURST: begin
        if (burst_left[p] == 0) begin
          burst_dest[p] = dest_set[$urandom_range(dest_set.size() - 1)];
          burst_left[p] = 1 + $urandom_range(3);
        end
        dest = burst_dest[p];
        burst_left[p]--;
        if (burst_left[p] == 0) begin
          gap_left[p] = $urandom_range(5);
        end
      end
      DEST_SCRIPT: begin
        dest = script[p][0].dest;
        void'(script[p].pop_front());
      end
      DEST_SET: begin
        dest = dest_set[$urandom_range(dest_set.size() - 1)];
      end
      default: begin
        dest = 6'($urandom_range(63));
      end
    endcase
    return dest;
  endfunction

  function automatic bit wants_cell(int p);
    if (send_budget[p] <= 0 || port_withdraw[p]) begin
      return 1'b0;
    end
    if (dest_mode[p] == DEST_SCRIPT) begin
      return script[p].size() > 0 && longint'(script[p][0].due) <= cycle;
    end
    if (gap_left[p] > 0) begin
      gap_left[p]--;
      return 1'b0;
    end
    return $urandom_range(99) < offer_pct[p];
  endfunction

  always @(negedge clk) begin
    logic [5:0] dest;
    ready_mid_cycle = in_ready;
    valid_mid_cycle = lane_valid;
    for (int p = 0; p < PORTS; p++) begin
      if (port_taken[p] || port_withdraw[p]) begin
        in_valid[p] = 1'b0;
      end
      if (!in_valid[p] && wants_cell(p)) begin
        dest = next_dest(p);
        for (int w = 0; w < 8; w++) begin
          in_cell[p][32*w +: 32] = $urandom;
        end
        in_desc[p]      = $urandom;
        in_desc[p][5:0] = dest;
        in_valid[p]     = 1'b1;
        send_budget[p]--;
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_ready_pct[l] >= 100) begin
        lane_ready[l] = 1'b1;
      end else if (lane_ready_pct[l] <= 0) begin
        lane_ready[l] = 1'b0;
      end else begin
        lane_ready[l] = $urandom_range(99) < lane_ready_pct[l];
      end
    end
  end

  // ==========================================================================
  // Ring monitor and driver
  // ==========================================================================

  bit         ring_checking;
  int         ring_reset_edges;
  longint     ring_in_count;
  longint     ring_in_core_cycle;
  logic [7:0] ring_rx [$];
  int         ring_out_ready_pct;
  longint     ring_byte_cycle [4];

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      ring_reset_edges = 0;
    end else if (ring_reset_edges < 1_000_000) begin
      ring_reset_edges++;
    end
    if (ring_checking && ring_reset_edges > RESET_OPEN_EDGES) begin
      if (ring_in_ready) begin
        fail("ring_in_ready is high while the ring node is in reset");
      end
      if (ring_out_valid) begin
        fail("ring_out_valid is high while the ring node is in reset");
      end
    end
    if (ring_in_valid && ring_in_ready) begin
      ring_in_count++;
      ring_in_core_cycle = cycle;
    end
    if (!ring_rst_n) begin
      ring_rx.delete();
    end else if (ring_out_valid && ring_out_ready) begin
      ring_rx.push_back(ring_out_data);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_out_ready_pct >= 100) begin
      ring_out_ready = 1'b1;
    end else begin
      ring_out_ready = $urandom_range(99) < ring_out_ready_pct;
    end
  end

  // Sends one frame and returns the frame that the node forwards for it
  task automatic ring_transfer(input logic [31:0] frame, output logic [31:0] reply,
                               output longint first_cycle, output longint last_cycle);
    longint count;
    int     waited;
    for (int b = 0; b < 4; b++) begin
      if (b == 0) begin
        @(negedge ring_clk);
      end
      ring_in_valid = 1'b1;
      ring_in_data  = frame[31 - 8*b -: 8];
      count  = ring_in_count;
      waited = 0;
      do begin
        @(negedge ring_clk);
        waited++;
      end while (ring_in_count == count && waited < RING_TIMEOUT);
      if (ring_in_count == count) begin
        fail($sformatf("ring node did not accept byte %0d of frame 0x%08h", b, frame));
        ring_in_valid = 1'b0;
        reply = 32'hx;
        return;
      end
      ring_byte_cycle[b] = ring_in_core_cycle;
      if (b == 0) begin
        first_cycle = ring_in_core_cycle;
      end
    end
    last_cycle = ring_in_core_cycle;
    ring_in_valid = 1'b0;
    waited = 0;
    while (ring_rx.size() < 4 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx.size() < 4) begin
      fail($sformatf("ring node did not forward frame 0x%08h", frame));
      reply = 32'hx;
      return;
    end
    for (int b = 0; b < 4; b++) begin
      reply[31 - 8*b -: 8] = ring_rx.pop_front();
    end
  endtask

  // Bytes with no reply expected, most significant first
  task automatic ring_send_bytes(input logic [31:0] bytes, input int count);
    longint taken;
    int     waited;
    for (int b = 0; b < count; b++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[31 - 8*b -: 8];
      taken  = ring_in_count;
      waited = 0;
      while (ring_in_count == taken && waited < RING_TIMEOUT) begin
        @(negedge ring_clk);
        waited++;
      end
      ring_in_valid = 1'b0;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    logic [31:0] reply;
    longint      first_cycle;
    longint      last_cycle;
    ring_transfer({OP_READ, 6'd0, address, 16'h0000}, reply, first_cycle, last_cycle);
    if (reply[31:16] !== {OP_DONE, 6'd0, address}) begin
      fail($sformatf("read of register 0x%02h returned frame 0x%08h", address, reply));
    end
    value = reply[15:0];
  endtask

  task automatic ring_check(input logic [7:0] address, input logic [15:0] value, input string name);
    logic [15:0] actual;
    ring_read(address, actual);
    if (actual !== value) begin
      fail($sformatf("register %s reads 0x%04h, expected 0x%04h", name, actual, value));
    end
  endtask

  // Returns the core cycle at which the node took the frame's last byte
  task automatic ring_write(input logic [7:0] address, input logic [15:0] value, output longint last_cycle);
    logic [31:0] reply;
    longint      first_cycle;
    ring_transfer({OP_WRITE, 6'd0, address, value}, reply, first_cycle, last_cycle);
    if (reply !== {OP_DONE, 6'd0, address, value}) begin
      fail($sformatf("write of 0x%04h to register 0x%02h returned frame 0x%08h", value, address, reply));
    end
  endtask

  // ==========================================================================
  // TAP driver
  // ==========================================================================

  // TMS and TDI change at the falling edge of TCK. TDO is sampled there too,
  // before the drive, because the TAP launches it on the rising edge.
  task automatic tap_step(input bit mode, input bit data, output bit sampled);
    @(negedge tck);
    sampled = tdo;
    tms = mode;
    tdi = data;
  endtask

  task automatic tap_reset_by_tms();
    bit sampled;
    repeat (5) tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit sampled;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], sampled);
      captured[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle. Returns the core cycle of the
  // rising TCK edge that leaves Update-DR.
  task automatic tap_dr(input int length, input logic [31:0] data, output logic [31:0] captured,
                        output longint update_cycle);
    bit sampled;
    captured = '0;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data[i], sampled);
      captured[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    @(posedge tck);
    update_cycle = cycle;
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("instruction register captured 0b%04b, IEEE 1149.1 requires 0b..01", captured));
    end
  endtask

  task automatic tap_read_idcode(input string when);
    logic [31:0] captured;
    longint      update_cycle;
    tap_dr(32, 32'h0, captured, update_cycle);
    if (captured !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %s reads 0x%08h, expected 0x%08h", when, captured, IDCODE_VALUE));
    end
  endtask

  // Returns {fail, done, running, armed}
  task automatic tap_bist_status(output logic [3:0] status);
    logic [31:0] captured;
    longint      update_cycle;
    tap_dr(4, 32'h0, captured, update_cycle);
    status = captured[3:0];
  endtask

  task automatic tap_bist_start(output longint update_cycle);
    logic [31:0] captured;
    tap_instruction(IR_BIST_START);
    tap_dr(1, 32'h1, captured, update_cycle);
  endtask

  // Armed request: the monitor closes the ports and notes when they fell
  task automatic request_bist(output longint update_cycle);
    tap_bist_start(update_cycle);
    bist_request_cycle = update_cycle;
    bist_ready_last    = update_cycle;
    bist_valid_last    = update_cycle;
    bist_pending       = 1'b1;
    wait_cycles(BIST_CLOSE_EDGES + 40);
    note($sformatf("after the BIST request, ready was last high %0d cycles and lane valid %0d cycles later",
                   bist_ready_last - update_cycle, bist_valid_last - update_cycle));
  endtask

  // ==========================================================================
  // TAP reference model
  // ==========================================================================

  typedef enum logic [3:0] {
    TAP_RESET,
    TAP_IDLE,
    TAP_SELECT_DR,
    TAP_CAPTURE_DR,
    TAP_SHIFT_DR,
    TAP_EXIT1_DR,
    TAP_PAUSE_DR,
    TAP_EXIT2_DR,
    TAP_UPDATE_DR,
    TAP_SELECT_IR,
    TAP_CAPTURE_IR,
    TAP_SHIFT_IR,
    TAP_EXIT1_IR,
    TAP_PAUSE_IR,
    TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t  tap_model_state;
  logic [3:0]  tap_model_ir;
  logic [3:0]  tap_model_capture;
  logic [3:0]  tap_model_ir_shift;
  logic [31:0] tap_model_dr_shift;
  logic [31:0] tap_model_dr_known;
  int          tap_model_dr_length;
  logic        tap_model_tdo;
  bit          tap_model_tdo_known;
  bit          tap_arc_seen [16][2];
  int          tap_mismatches;

  function automatic tap_state_t tap_next(tap_state_t state, bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET     : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR  : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR  : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET     : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR  : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR  : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // BIST_START captures a value that the interface leaves open, so that bit
  // is unknown and never compared. A mask marks it rather than an x, because
  // an x assigned under --x-assign unique holds a random 0 or 1, and no value
  // matches 1'bx in a two-state simulator. BIST is not armed while the model
  // runs.
  function automatic void tap_model_capture_dr();
    tap_model_dr_shift = '0;
    tap_model_dr_known = '1;
    case (tap_model_ir)
      IR_IDCODE: begin
        tap_model_dr_length = 32;
        tap_model_dr_shift  = IDCODE_VALUE;
      end
      IR_BIST_START: begin
        tap_model_dr_length   = 1;
        tap_model_dr_known[0] = 1'b0;
      end
      IR_BIST_STATUS: begin
        tap_model_dr_length = 4;
      end
      default: begin
        tap_model_dr_length = 1;
      end
    endcase
  endfunction

  // Starts the model in Run-Test/Idle with IDCODE selected
  task automatic tap_model_start();
    logic [3:0] captured;
    tap_reset_by_tms();
    tap_ir(IR_IDCODE, captured);
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("instruction register captured 0b%04b, IEEE 1149.1 requires 0b..01", captured));
    end
    tap_model_capture   = captured;
    tap_model_ir_shift  = captured;
    tap_model_ir        = IR_IDCODE;
    tap_model_state     = TAP_IDLE;
    tap_model_tdo       = 1'b0;
    tap_model_tdo_known = 1'b1;
    tap_mismatches      = 0;
    for (int s = 0; s < 16; s++) begin
      tap_arc_seen[s][0] = 1'b0;
      tap_arc_seen[s][1] = 1'b0;
    end
  endtask

  // One TCK cycle: TDO is checked against the model at the falling edge, then
  // TMS and TDI are driven and the model takes the next rising edge
  task automatic tap_model_step(input bit mode, input bit data);
    logic observed;
    @(negedge tck);
    observed = tdo;
    tms = mode;
    tdi = data;
    if (tap_model_tdo_known && observed !== tap_model_tdo) begin
      tap_mismatches++;
      fail($sformatf("TDO is %b in TAP state %s, expected %b", observed, tap_model_state.name(), tap_model_tdo));
    end
    tap_arc_seen[tap_model_state][mode] = 1'b1;

    case (tap_model_state)
      TAP_CAPTURE_DR: begin
        tap_model_capture_dr();
      end
      TAP_SHIFT_DR: begin
        tap_model_dr_shift = tap_model_dr_shift >> 1;
        tap_model_dr_shift[tap_model_dr_length - 1] = data;
        tap_model_dr_known = tap_model_dr_known >> 1;
        tap_model_dr_known[tap_model_dr_length - 1] = 1'b1;
      end
      TAP_CAPTURE_IR: begin
        tap_model_ir_shift = tap_model_capture;
      end
      TAP_SHIFT_IR: begin
        tap_model_ir_shift = {data, tap_model_ir_shift[3:1]};
      end
      TAP_UPDATE_IR: begin
        tap_model_ir = tap_model_ir_shift;
      end
      default: begin
      end
    endcase

    tap_model_state = tap_next(tap_model_state, mode);
    if (tap_model_state == TAP_RESET) begin
      tap_model_ir = IR_IDCODE;
    end
    tap_model_tdo_known = 1'b1;
    case (tap_model_state)
      TAP_SHIFT_DR: begin
        tap_model_tdo       = tap_model_dr_shift[0];
        tap_model_tdo_known = tap_model_dr_known[0];
      end
      TAP_SHIFT_IR: tap_model_tdo = tap_model_ir_shift[0];
      default:      tap_model_tdo = 1'b0;
    endcase
  endtask

  // TMS in time order as a string of 0 and 1, TDI from data, bit 0 first
  task automatic tap_model_walk(input string modes, input logic [63:0] data);
    for (int i = 0; i < modes.len(); i++) begin
      tap_model_step(modes[i] == "1", data[i]);
    end
  endtask

  // trst_n pulsed between TCK edges, across one rising edge
  task automatic tap_model_trst();
    @(negedge tck);
    #(TCK_PERIOD_NS * 0.15);
    trst_n = 1'b0;
    #(TCK_PERIOD_NS * 1.5);
    trst_n = 1'b1;
    tap_model_state     = TAP_RESET;
    tap_model_ir        = IR_IDCODE;
    tap_model_tdo       = 1'b0;
    tap_model_tdo_known = 1'b1;
  endtask

  // Directed arcs first, then a random walk until every transition was taken
  task automatic tap_state_walk(input int steps, input int limit);
    bit         mode;
    bit         missing;
    int         taken;
    tap_state_t state;

    // IDCODE, Update-IR to Select-DR, and Update-DR to Select-DR
    tap_model_walk("1100", 64'h0);
    tap_model_walk("000111", 64'h1);
    tap_model_walk("0000000000000000000000000000000001", 64'h0);
    tap_model_walk("11", 64'h0);
    tap_model_walk("0000000000000000000000000000000001", {30'h0, 32'hA5C3_0F96, 2'b00});

    // Pause and Exit2 on both sides, back to shifting, then BIST_STATUS
    tap_model_walk("0010010110", 64'h30);
    tap_model_walk("1100010010010110", 64'h810);
    tap_model_walk("100000110", 64'h28);

    // Capture straight to Exit1, the captured instruction, and Select-IR to reset
    tap_model_walk("10111101111110", 64'h0);

    // Random walk with two asynchronous resets on the way
    taken = 0;
    missing = 1'b1;
    while (taken < limit && (taken < steps || missing)) begin
      if (taken == steps / 3 || taken == 2 * steps / 3) begin
        tap_model_trst();
      end
      if (tap_model_state inside {TAP_SHIFT_DR, TAP_SHIFT_IR, TAP_PAUSE_DR, TAP_PAUSE_IR}) begin
        mode = $urandom_range(99) < 25;
      end else begin
        mode = $urandom_range(1);
      end
      tap_model_step(mode, 1'($urandom_range(1)));
      taken++;
      missing = 1'b0;
      for (int s = 0; s < 16; s++) begin
        if (!tap_arc_seen[s][0] || !tap_arc_seen[s][1]) begin
          missing = 1'b1;
        end
      end
    end
    for (int s = 0; s < 16; s++) begin
      for (int m = 0; m < 2; m++) begin
        if (!tap_arc_seen[s][m]) begin
          state = tap_state_t'(s);
          fail($sformatf("TAP walk never left %s with TMS %0d", state.name(), m));
        end
      end
    end
    note($sformatf("TAP walk of %0d random steps, %0d TDO mismatches", taken, tap_mismatches));
    tap_reset_by_tms();
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic set_traffic(input int mode, input int percent);
    for (int p = 0; p < PORTS; p++) begin
      dest_mode[p]     = mode;
      offer_pct[p]     = percent;
      send_budget[p]   = UNLIMITED;
      port_withdraw[p] = 1'b0;
    end
  endtask

  task automatic set_lanes(input int percent);
    for (int l = 0; l < LANES; l++) begin
      lane_ready_pct[l] = percent;
    end
  endtask

  task automatic stop_ports();
    for (int p = 0; p < PORTS; p++) begin
      send_budget[p]   = 0;
      port_withdraw[p] = 1'b1;
      script[p].delete();
    end
    @(negedge clk);
  endtask

  task automatic wait_ports_ready(input logic [PORTS-1:0] mask, input int timeout, input string when);
    int waited;
    waited = 0;
    while ((in_ready & mask) != mask && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if ((in_ready & mask) != mask) begin
      fail($sformatf("in_ready is 0b%04b %0d cycles %s, expected 0b%04b", in_ready, timeout, when, mask));
    end
  endtask

  // Sends exactly count cells from one port to one destination
  task automatic send_cells(input int p, input logic [5:0] dest, input int count, input int timeout);
    longint target;
    int     waited;
    target           = accepted[p] + count;
    dest_mode[p]     = DEST_FIXED;
    dest_fixed[p]    = dest;
    offer_pct[p]     = 100;
    port_withdraw[p] = 1'b0;
    send_budget[p]   = count;
    waited = 0;
    while (accepted[p] < target && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (accepted[p] < target) begin
      fail($sformatf("port %0d accepted %0d of %0d cells in %0d cycles", p, count - (target - accepted[p]),
                     count, timeout));
    end
  endtask

  // Stops the ports, opens the lanes and waits until every accepted cell left
  task automatic drain(input int timeout, input string when);
    int waited;
    int shown;
    stop_ports();
    set_lanes(100);
    waited = 0;
    while ((expected_total > 0 || lane_valid != '0) && waited < timeout) begin
      @(negedge clk);
      waited++;
    end
    if (expected_total > 0) begin
      fail($sformatf("%0d cells never left %s (waited %0d cycles)", expected_total, when, timeout));
      shown = 0;
      for (int q = 0; q < QUEUES && shown < 5; q++) begin
        if (expected[q].size() > 0) begin
          note($sformatf("missing: %0d cells of queue (port %0d, dest 0x%02h), oldest accepted at cycle %0d",
                         expected[q].size(), q / 64, q % 64, expected[q][0].cycle));
          shown++;
        end
      end
    end

    // Nothing may appear once the buffer is empty
    wait_cycles(40);
    if (lane_valid != '0) begin
      fail($sformatf("lane valid 0b%04b after the buffer drained %s", lane_valid, when));
    end
  endtask

  // Core reset applied and released between clock edges
  task automatic assert_core_reset();
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input int low_cycles);
    assert_core_reset();
    wait_cycles(low_cycles - 1);
    release_core_reset();
  endtask

  // Called at the first negedge at which the ports are ready again. Every
  // port that offers a cell must have it taken at the next edge.
  task automatic check_first_access(input string when);
    logic   [PORTS-1:0] offered;
    longint accepted_before [PORTS];
    offered = in_valid & in_ready;
    for (int p = 0; p < PORTS; p++) begin
      accepted_before[p] = accepted[p];
    end
    @(negedge clk);
    for (int p = 0; p < PORTS; p++) begin
      if (offered[p] && accepted[p] != accepted_before[p] + 1) begin
        fail($sformatf("port %0d did not take the cell offered at the first ready edge %s", p, when));
      end
    end
    if (offered == '0) begin
      fail($sformatf("no port offered a cell at the first ready edge %s", when));
    end
  endtask

  // Writes a hash seed and resets the core, so that the initialization sweep
  // and every later allocation use it
  task automatic reseed_core(input logic [15:0] seed);
    longint write_cycle;
    ring_write(REG_HASH_SEED, seed, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    pulse_core_reset(4);
    stop_ports();
    wait_ports_ready(4'b1111, 300, $sformatf("after the core reset with hash seed 0x%02h", seed));
  endtask

  // Counts acceptances until no port has accepted for quiet cycles
  task automatic fill_until_full(input int quiet, input int timeout, output longint filled);
    longint start;
    int     idle;
    int     waited;
    longint previous;
    start = accepted_total;
    idle = 0;
    waited = 0;
    previous = accepted_total;
    while (idle < quiet && waited < timeout) begin
      @(negedge clk);
      waited++;
      if (accepted_total == previous) begin
        idle++;
      end else begin
        idle = 0;
      end
      previous = accepted_total;
    end
    if (idle < quiet) begin
      fail($sformatf("ports still accepting after %0d cycles with the lanes blocked", timeout));
    end
    filled = accepted_total - start;
  endtask

  task automatic check_fill(input longint filled, input string when);
    if (filled < CAPACITY || filled > CAPACITY + LANES * LANE_FIFO_CELLS) begin
      fail($sformatf("%s accepted %0d cells with the lanes blocked, expected %0d to %0d",
                     when, filled, CAPACITY, CAPACITY + LANES * LANE_FIFO_CELLS));
    end else begin
      note($sformatf("%s accepted %0d cells before ready fell", when, filled));
    end
  endtask

  // Each port sends back-to-back copies to every one of its 64 queues, in an
  // order of its own
  task automatic send_every_queue(input int copies, input int timeout, input string when);
    longint target [PORTS];
    int     waited;
    logic [5:0] dest;
    for (int p = 0; p < PORTS; p++) begin
      target[p]        = accepted[p] + 64 * copies;
      dest_mode[p]     = DEST_SCRIPT;
      send_budget[p]   = 64 * copies;
      port_withdraw[p] = 1'b0;
      script[p].delete();
      for (int i = 0; i < 64; i++) begin
        dest = 6'((i * 37 + p * 11) % 64);
        repeat (copies) script[p].push_back('{due: 64'(cycle), dest: dest});
      end
    end
    waited = 0;
    while (waited < timeout) begin
      @(negedge clk);
      waited++;
      if (accepted[0] >= target[0] && accepted[1] >= target[1] && accepted[2] >= target[2] &&
          accepted[3] >= target[3]) begin
        break;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p] < target[p]) begin
        fail($sformatf("port %0d took %0d of its %0d cells for every queue %s", p,
                       64 * copies - (target[p] - accepted[p]), 64 * copies, when));
      end
    end
  endtask

  // In each of 64 rounds every port sends cells to one queue of its own lane,
  // so that each lane holds one queue, and the round ends when all have left
  task automatic send_each_queue_alone(input int copies);
    logic [5:0] dest;
    int         waited;
    for (int round = 0; round < 64; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        dest             = {2'(p + round / 16), 4'(round)};
        dest_mode[p]     = DEST_SCRIPT;
        send_budget[p]   = copies;
        port_withdraw[p] = 1'b0;
        script[p].delete();
        repeat (copies) script[p].push_back('{due: 64'(cycle), dest: dest});
      end
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while ((send_budget[0] > 0 || send_budget[1] > 0 || send_budget[2] > 0 || send_budget[3] > 0 ||
                  in_valid != '0 || expected_total > 0) && waited < 200);
      if (expected_total > 0 || in_valid != '0) begin
        fail($sformatf("round %0d of single queues per lane: %0d cells still held after %0d cycles",
                       round, expected_total, waited));
        break;
      end
    end
    drain(200, "after single queues per lane");
  endtask

  // Cells of one port for the 16 queues of one lane, so that only one lane
  // FIFO can hold cells and the banks' share of the count is known to 12 cells
  task automatic offer_one_lane(input int port, input int lane, input int percent);
    dest_set.delete();
    for (int d = 0; d < 16; d++) begin
      dest_set.push_back({lane[1:0], d[3:0]});
    end
    set_traffic(DEST_SET, 0);
    offer_pct[port] = percent;
  endtask

  // Waits until no lane has delivered for quiet cycles, counted from now at
  // the earliest, else reports a timeout
  task automatic wait_lanes_quiet(input int quiet, input int timeout, output bit stopped);
    longint start;
    longint last;
    int     waited;
    start  = cycle;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      last = last_deliver_any() > start ? last_deliver_any() : start;
    end while (cycle - last < quiet && waited < timeout);
    stopped = cycle - last >= quiet;
  endtask

  function automatic longint last_accept_any();
    longint last;
    last = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (last_accept_cycle[p] > last) begin
        last = last_accept_cycle[p];
      end
    end
    return last;
  endfunction

  function automatic longint last_deliver_any();
    longint last;
    last = 0;
    for (int l = 0; l < LANES; l++) begin
      if (last_deliver_cycle[l] > last) begin
        last = last_deliver_cycle[l];
      end
    end
    return last;
  endfunction

  // ==========================================================================
  // Power-on
  // ==========================================================================

  task automatic power_on();
    rst_n              = 1'b0;
    ring_rst_n         = 1'b0;
    trst_n             = 1'b0;
    tms                = 1'b1;
    tdi                = 1'b0;
    test_mode          = 1'b0;
    scan_en            = 1'b0;
    scan_in            = '0;
    in_valid           = '0;
    lane_ready         = '0;
    ring_in_valid      = 1'b0;
    ring_in_data       = '0;
    ring_out_ready     = 1'b1;
    ring_out_ready_pct = 100;
    tck_enable         = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      in_cell[p]            = '0;
      in_desc[p]            = '0;
      dest_mode[p]          = DEST_UNIFORM;
      dest_fixed[p]         = '0;
      offer_pct[p]          = 0;
      send_budget[p]        = 0;
      port_withdraw[p]      = 1'b0;
      burst_left[p]         = 0;
      gap_left[p]           = 0;
      burst_dest[p]         = '0;
      accepted[p]           = 0;
      last_accept_cycle[p]  = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_ready_pct[l]     = 100;
      delivered[l]          = 0;
      last_deliver_cycle[l] = 0;
      lane_held[l]          = 1'b0;
      lane_held_data[l]     = '0;
      lane_match[l]         = -1;
    end
    port_closed        = '0;
    port_taken         = '0;
    ready_mid_cycle    = '0;
    valid_mid_cycle    = '0;
    checking           = 1'b0;
    ring_checking      = 1'b0;
    was_closed         = 1'b0;
    bist_pending       = 1'b0;
    bist_closed        = 1'b0;
    bist_request_cycle = 0;
    bist_ready_last    = 0;
    bist_valid_last    = 0;
    reset_low_history  = '0;
    ring_reset_edges   = 0;
    ring_in_count      = 0;
    ring_in_core_cycle = 0;
    expected_total     = 0;
    lost_total         = 0;
    accepted_total     = 0;
    delivered_total    = 0;
    last_latency       = 0;

    // Ring and TAP leave reset first, so the core starts with the defaults
    #(40.0);
    ring_rst_n = 1'b1;
    #(10.0);
    trst_n = 1'b1;
    ring_checking = 1'b1;
    wait_cycles(30);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    checking = 1'b1;
    tap_reset_by_tms();
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Peak traffic, measured over a steady window
  task automatic run_workload();
    longint in_start;
    longint out_start;
    real    ingress_rate;
    real    egress_rate;
    real    rate;
    real    port_rate;
    longint port_start [PORTS];
    int     warmup;
    int     window;
    warmup = 400;
    window = 2000;
    watchdog_limit = 8000;
    set_lanes(100);
    set_traffic(DEST_UNIFORM, 100);
    wait_cycles(warmup);
    in_start  = accepted_total;
    out_start = delivered_total;
    for (int p = 0; p < PORTS; p++) begin
      port_start[p] = accepted[p];
    end
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    ingress_rate = real'(accepted_total - in_start) / real'(PORTS * window);
    egress_rate  = real'(delivered_total - out_start) / real'(LANES * window);
    rate = (ingress_rate < egress_rate) ? ingress_rate : egress_rate;
    $display("FIGURE ingress_cells_per_port_cycle %0.4f", ingress_rate);
    $display("FIGURE egress_cells_per_port_cycle %0.4f", egress_rate);
    $display("FIGURE cells_per_port_cycle %0.4f", rate);
    if (rate < TARGET_RATE) begin
      fail($sformatf("sustained rate %0.4f cells per port per cycle is below %0.2f", rate, TARGET_RATE));
    end

    // The rate holds for every port, not only on average
    for (int p = 0; p < PORTS; p++) begin
      port_rate = real'(accepted[p] - port_start[p]) / real'(window);
      if (port_rate < TARGET_RATE) begin
        fail($sformatf("port %0d sustained %0.4f cells per cycle, below %0.2f", p, port_rate, TARGET_RATE));
      end
    end
    drain(3000, "after the workload");
  endtask

  // Single cells, back-to-back cells, cells meeting an emptying queue, bursts
  task automatic run_order();
    longint start;
    watchdog_limit = 14000;
    set_lanes(100);

    // Every queue once, then twice back to back
    send_every_queue(1, 400, "after power-on");
    drain(400, "after one cell for every queue");
    send_every_queue(2, 800, "after power-on");
    drain(600, "after two cells for every queue");

    // One cell into an empty queue on an idle lane
    for (int l = 0; l < LANES; l++) begin
      send_cells(l, {l[1:0], 4'h5}, 1, 200);
      start = delivered_total;
      wait_cycles(1);
      while (delivered_total == start && cycle < watchdog_limit) begin
        wait_cycles(1);
      end
      if (l == 0) begin
        $display("FIGURE latency_cycles %0d", last_latency);
      end
    end
    drain(200, "after single cells");

    // Two and then eight back-to-back cells of one queue
    for (int p = 0; p < PORTS; p++) begin
      dest_mode[p]     = DEST_FIXED;
      dest_fixed[p]    = {p[1:0], 4'h1};
      offer_pct[p]     = 100;
      port_withdraw[p] = 1'b0;
      send_budget[p]   = 2;
    end
    wait_cycles(10);
    drain(300, "after pairs");
    for (int p = 0; p < PORTS; p++) begin
      dest_mode[p]     = DEST_FIXED;
      dest_fixed[p]    = {2'(p + 1), 4'h2};
      offer_pct[p]     = 100;
      port_withdraw[p] = 1'b0;
      send_budget[p]   = 8;
    end
    wait_cycles(20);
    drain(400, "after bursts of eight");

    // Runs of 24 cells of one queue at every port, all four queues on one
    // lane, with that lane free and then stalling
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        dest_mode[p]     = DEST_FIXED;
        dest_fixed[p]    = 6'h2B;
        offer_pct[p]     = 100;
        port_withdraw[p] = 1'b0;
        send_budget[p]   = 24;
      end
      lane_ready_pct[2] = round == 0 ? 100 : 40;
      wait_cycles(40);
      drain(600, $sformatf("after runs of one queue, round %0d", round));
    end

    // A second cell arrives 1 to 24 cycles after the first, while the queue empties
    for (int round = 0; round < 6; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        dest_mode[p]     = DEST_SCRIPT;
        send_budget[p]   = 2;
        port_withdraw[p] = 1'b0;
        script[p].push_back('{due: 64'(cycle + 2), dest: {p[1:0], 4'h7}});
        script[p].push_back('{due: 64'(cycle + 3 + 4 * round + p), dest: {p[1:0], 4'h7}});
      end
      wait_cycles(40);
      drain(300, $sformatf("after emptying round %0d", round));
    end

    // Short bursts to few queues on every lane, so that writes and reads meet on banks
    dest_set.delete();
    for (int l = 0; l < LANES; l++) begin
      dest_set.push_back({l[1:0], 4'h0});
      dest_set.push_back({l[1:0], 4'h9});
    end
    set_traffic(DEST_BURST, 80);
    wait_cycles(1200);
    set_lanes(70);
    wait_cycles(400);
    drain(2000, "after bursts");

    // Every queue alone on its lane with three cells, so that no other queue
    // of the lane can hide a wrong head or a lost request
    send_each_queue_alone(3);
  endtask

  // Lanes blocked until the banks are full, from all ports and then one
  task automatic run_fill();
    longint filled;
    longint start;
    int     lane;
    int     other;
    watchdog_limit = 52000;

    set_lanes(0);
    set_traffic(DEST_UNIFORM, 100);
    fill_until_full(100, 3000, filled);
    check_fill(filled, "all ports");
    $display("FIGURE fill_cells_all_ports %0d", filled);
    drain(3000, "after the fill from all ports");

    // Again under other hash seeds, so that the queues of every lane pile up
    // in other banks before they drain
    foreach (FILL_SEEDS[i]) begin
      reseed_core(FILL_SEEDS[i]);
      set_lanes(0);
      set_traffic(DEST_UNIFORM, 100);
      fill_until_full(100, 3000, filled);
      check_fill(filled, $sformatf("all ports with hash seed 0x%02h", FILL_SEEDS[i]));
      drain(3000, $sformatf("after the fill with hash seed 0x%02h", FILL_SEEDS[i]));
    end
    reseed_core(16'h0000);

    set_lanes(0);
    set_traffic(DEST_UNIFORM, 0);
    offer_pct[1] = 100;
    fill_until_full(100, 6000, filled);
    check_fill(filled, "port 1 alone");
    $display("FIGURE fill_cells_single_port %0d", filled);
    drain(3000, "after the fill from port 1");

    // Each port alone fills the banks to the last slot. The cells go to one
    // lane, so at most 12 of them can wait in a lane FIFO. Then cells leave,
    // and the next port, alone, must take every freed slot.
    for (int p = 0; p < PORTS; p++) begin
      lane  = (p + 1) % LANES;
      other = (p + 1) % PORTS;
      set_lanes(0);
      offer_one_lane(p, lane, 100);
      fill_until_full(100, 6000, filled);
      if (filled < CAPACITY || filled > CAPACITY + LANE_FIFO_CELLS) begin
        fail($sformatf("port %0d alone placed %0d cells for lane %0d, expected %0d to %0d", p, filled, lane,
                       CAPACITY, CAPACITY + LANE_FIFO_CELLS));
      end
      stop_ports();
      start = delivered[lane];
      lane_ready_pct[lane] = 100;
      wait_cycles(150);
      lane_ready_pct[lane] = 0;
      note($sformatf("lane %0d delivered %0d cells in 150 cycles from 16 queues with a backlog", lane,
                     delivered[lane] - start));
      offer_one_lane(other, lane, 100);
      fill_until_full(100, 1000, filled);
      if (expected_total < CAPACITY || expected_total > CAPACITY + LANE_FIFO_CELLS) begin
        fail($sformatf("after port %0d refilled alone, %0d cells are held, expected %0d to %0d", other,
                       expected_total, CAPACITY, CAPACITY + LANE_FIFO_CELLS));
      end
      note($sformatf("port %0d alone placed the banks' last cells, port %0d refilled %0d freed slots", p, other,
                     filled));

      // Clearing by core reset is faster than draining through one lane
      pulse_core_reset(10);
      stop_ports();
      wait_ports_ready(4'b1111, 300, "after the core reset that clears the fill");
    end
    set_lanes(100);
    send_every_queue(1, 400, "after the fills");
    drain(400, "after the fills");
  endtask

  // All cells to one queue: one cell every 8 cycles, and ready falls as it fills
  task automatic run_hot_queue();
    longint start;
    longint accepted_start;
    longint occupancy;
    int     window;
    int     waited;
    real    rate;
    real    lane_rate;
    longint lane_start [LANES];
    watchdog_limit = 12000;
    set_lanes(100);
    set_traffic(DEST_FIXED, 0);
    dest_fixed[0] = HOT_DEST;
    offer_pct[0]  = 100;

    // Rate of one queue with a backlog
    wait_cycles(200);
    window = 1600;
    start = delivered[HOT_LANE];
    wait_cycles(window);
    rate = real'(delivered[HOT_LANE] - start) / real'(window);
    $display("FIGURE hot_queue_cells_per_cycle %0.4f", rate);
    if (delivered[HOT_LANE] - start > window / QUEUE_LOOP + 1) begin
      fail($sformatf("one queue delivered %0d cells in %0d cycles, more than one every %0d cycles",
                     delivered[HOT_LANE] - start, window, QUEUE_LOOP));
    end
    if (rate < HOT_RATE_FLOOR) begin
      fail($sformatf("one queue drains at %0.4f cells per cycle, expected about %0.3f",
                     rate, 1.0 / QUEUE_LOOP));
    end
    if (delivered[HOT_LANE] - start < window / QUEUE_LOOP - 1) begin
      fail($sformatf("one queue delivered %0d cells in %0d cycles, fewer than one every %0d cycles",
                     delivered[HOT_LANE] - start, window, QUEUE_LOOP));
    end

    // The one queue takes the whole buffer
    waited = 0;
    while (expected_total < CAPACITY && waited < 6000) begin
      wait_cycles(1);
      waited++;
    end
    if (expected_total < CAPACITY) begin
      fail($sformatf("one queue holds %0d cells after %0d more cycles, expected %0d",
                     expected_total, waited, CAPACITY));
    end

    // Full: the port takes a cell only as one leaves
    accepted_start = accepted[0];
    start = delivered[HOT_LANE];
    window = 400;
    for (int i = 0; i < window; i++) begin
      wait_cycles(1);
      occupancy = expected_total;
      if (occupancy > CAPACITY + LANE_FIFO_CELLS) begin
        fail($sformatf("%0d cells held, more than the buffer's %0d", occupancy, CAPACITY + LANE_FIFO_CELLS));
        break;
      end
    end
    if (accepted[0] - accepted_start > delivered[HOT_LANE] - start + 1) begin
      fail($sformatf("full buffer took %0d cells while %0d left", accepted[0] - accepted_start,
                     delivered[HOT_LANE] - start));
    end
    note($sformatf("full: %0d cells held, %0d accepted and %0d delivered in %0d cycles", expected_total,
                   accepted[0] - accepted_start, delivered[HOT_LANE] - start, window));

    // Too long to drain at one cell every 8 cycles, so a core reset clears it
    pulse_core_reset(10);
    wait_ports_ready(4'b0001, 300, "after the core reset");
    wait_cycles(1);
    stop_ports();
    send_cells(0, HOT_DEST, 3, 100);
    drain(200, "after the hot queue");

    // One hot queue at every port, each on its own lane, so that the tail
    // bypass of every port carries a cell every cycle
    watchdog_limit = cycle + 3000;
    set_traffic(DEST_FIXED, 100);
    for (int p = 0; p < PORTS; p++) begin
      dest_fixed[p] = {2'(p + 3), 4'(3 * p + 1)};
    end
    wait_cycles(200);
    window = 800;
    for (int l = 0; l < LANES; l++) begin
      lane_start[l] = delivered[l];
    end
    wait_cycles(window);
    for (int l = 0; l < LANES; l++) begin
      lane_rate = real'(delivered[l] - lane_start[l]) / real'(window);
      $display("FIGURE hot_queue_lane%0d_cells_per_cycle %0.4f", l, lane_rate);
      if (delivered[l] - lane_start[l] > window / QUEUE_LOOP + 1) begin
        fail($sformatf("queue of lane %0d delivered %0d cells in %0d cycles, more than one every %0d cycles",
                       l, delivered[l] - lane_start[l], window, QUEUE_LOOP));
      end
    end
    pulse_core_reset(10);
    stop_ports();
    wait_ports_ready(4'b1111, 300, "after the core reset that clears the hot queues");
  endtask

  // Lanes stalled for 20 cycles, at random and for long, under load
  task automatic run_backpressure();
    watchdog_limit = 10000;
    set_lanes(100);
    set_traffic(DEST_UNIFORM, 95);

    for (int i = 0; i < 10; i++) begin
      wait_cycles(60);
      set_lanes(0);
      wait_cycles(20);
      set_lanes(100);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_ready_pct[l] = 100;
      wait_cycles(30);
      lane_ready_pct[l] = 0;
      wait_cycles(20);
      lane_ready_pct[l] = 100;
    end
    set_lanes(50);
    wait_cycles(800);
    set_lanes(100);
    lane_ready_pct[3] = 0;
    wait_cycles(300);
    lane_ready_pct[3] = 100;
    set_lanes(30);
    wait_cycles(200);
    drain(3000, "after backpressure");
  endtask

  // Core reset in mid-traffic and again during the initialization sweep
  task automatic run_reset_core();
    longint write_cycle;
    longint release_cycle;
    longint accepted_before [PORTS];
    watchdog_limit = 14000 + SHORT_RESETS * 300;
    set_lanes(70);
    set_traffic(DEST_UNIFORM, 100);
    wait_cycles(200);

    // Port 3 disabled through the ring, which a core reset must keep
    ring_write(REG_CONTROL, 16'h0007, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    port_closed[3] = 1'b1;
    wait_cycles(200);

    pulse_core_reset(12);
    wait_cycles(30);
    pulse_core_reset(6);
    release_cycle = cycle;
    for (int p = 0; p < PORTS; p++) begin
      accepted_before[p] = accepted[p];
    end

    // The cell offered in the first cycle after release is taken at the first ready
    wait_ports_ready(4'b0111, 300, "after the core reset");
    wait_cycles(2);
    for (int p = 0; p < 3; p++) begin
      if (accepted[p] == accepted_before[p]) begin
        fail($sformatf("port %0d offered a cell from the first cycle but has not accepted it", p));
      end
    end
    note($sformatf("ports reopened %0d cycles after release", cycle - release_cycle));
    wait_cycles(200);
    if (accepted[3] != accepted_before[3]) begin
      fail("port 3 accepted cells after the core reset although CONTROL disables it");
    end

    // Port 3 enabled again
    port_closed[3] = 1'b0;
    accepted_before[3] = accepted[3];
    ring_write(REG_CONTROL, 16'h000F, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    if (accepted[3] == accepted_before[3]) begin
      fail($sformatf("port 3 accepted nothing within %0d cycles of being enabled", CONFIG_CYCLES + CONFIG_SLACK));
    end
    wait_cycles(300);
    drain(3000, "after the core resets");

    // Single-edge core resets in full traffic, each followed by a cell for
    // every queue that must leave before the next reset
    set_lanes(100);
    for (int pulse = 0; pulse < SHORT_RESETS; pulse++) begin
      set_traffic(DEST_UNIFORM, 100);
      wait_cycles(SHORT_RESET_GAP + $urandom_range(SHORT_RESET_GAP));
      pulse_core_reset(1);
      wait_cycles(RESET_UNIT_EDGE);
      wait_ports_ready(4'b1111, 300, "after a single-edge core reset");
      check_first_access("after a single-edge core reset");
      stop_ports();
      send_every_queue(1, 300, "after a single-edge core reset");
      drain(300, "after a single-edge core reset");
    end

    // The initialization sweep runs with the kept hash seed, and every queue
    // of every port works after it
    foreach (SWEEP_SEEDS[i]) begin
      reseed_core(SWEEP_SEEDS[i]);
      ring_check(REG_HASH_SEED, SWEEP_SEEDS[i], "HASH_SEED after a core reset");
      send_every_queue(2, 800, $sformatf("after the core reset with seed 0x%02h", SWEEP_SEEDS[i]));
      drain(600, $sformatf("after every queue with seed 0x%02h", SWEEP_SEEDS[i]));
    end
  endtask

  // Ring reset in mid-traffic, and configuration writes during traffic
  task automatic run_reset_ring();
    longint      write_cycle;
    longint      release_cycle;
    longint      accepted_before;
    logic [31:0] reply;
    longint      first_cycle;
    longint      last_cycle;
    watchdog_limit = 8000;
    set_lanes(100);
    set_traffic(DEST_UNIFORM, 60);
    offer_pct[0] = 100;
    wait_cycles(100);

    // Port 0 disabled and a new seed, both undone by the ring reset
    ring_write(REG_HASH_SEED, 16'h005A, write_cycle);
    ring_write(REG_CONTROL, 16'h000E, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    port_closed[0] = 1'b1;
    ring_check(REG_HASH_SEED, 16'h005A, "HASH_SEED");
    ring_check(REG_CONTROL, 16'h000E, "CONTROL");
    wait_cycles(100);

    // Half a frame is left in the node, then a reset between ring clock
    // edges, then a frame offered in the first cycle after release
    ring_send_bytes({OP_WRITE, 6'd0, REG_CONTROL}, 2);
    repeat (6) @(negedge ring_clk);
    #(RING_PERIOD_NS * 0.15);
    ring_rst_n = 1'b0;
    port_closed[0] = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {OP_READ, 6'd0};
    #(RING_PERIOD_NS * 0.2);
    ring_rst_n = 1'b1;
    release_cycle = cycle;
    accepted_before = accepted[0];
    ring_transfer({OP_READ, 6'd0, REG_ID, 16'h0000}, reply, first_cycle, last_cycle);
    if (reply !== {OP_DONE, 6'd0, REG_ID, ID_VALUE}) begin
      fail($sformatf("first frame after the ring reset returned 0x%08h", reply));
    end
    note($sformatf("first ring byte after reset taken %0d core cycles after release",
                   first_cycle - release_cycle));

    // Defaults reach the core within 64 cycles
    while (cycle < release_cycle + CONFIG_CYCLES + CONFIG_SLACK) begin
      wait_cycles(1);
    end
    if (accepted[0] == accepted_before) begin
      fail("port 0 is still closed 72 cycles after the ring reset restored CONTROL");
    end
    ring_check(REG_CONTROL, 16'h000F, "CONTROL after ring reset");
    ring_check(REG_HASH_SEED, 16'h0000, "HASH_SEED after ring reset");
    ring_check(REG_ID, ID_VALUE, "ID after ring reset");

    // Configuration writes during traffic
    ring_write(REG_HASH_SEED, 16'h00C3, write_cycle);
    ring_write(REG_CONTROL, 16'h000D, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    port_closed[1] = 1'b1;
    wait_cycles(200);
    port_closed[1] = 1'b0;
    accepted_before = accepted[1];
    ring_write(REG_CONTROL, 16'h000F, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    if (accepted[1] == accepted_before) begin
      fail("port 1 accepted nothing after CONTROL enabled it again");
    end
    ring_write(REG_HASH_SEED, 16'h0011, write_cycle);
    wait_cycles(300);
    drain(3000, "after the ring reset");

    // Cells held behind blocked lanes, so that every status register is set
    set_lanes(0);
    set_traffic(DEST_UNIFORM, 100);
    for (int p = 0; p < PORTS; p++) begin
      send_budget[p] = 10;
    end
    wait_cycles(100 + CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_STATUS, 16'h0001, "STATUS with cells held");
    ring_check(REG_OCCUPANCY, 16'(expected_total), "OCCUPANCY with cells held");

    // Ring reset while the core is held in reset. The status registers take
    // their reset value and keep it, because no status word leaves a core in reset.
    stop_ports();
    assert_core_reset();
    wait_cycles(40);
    @(negedge ring_clk);
    #(RING_PERIOD_NS * 0.15);
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_check(REG_STATUS, 16'h0000, "STATUS after a ring reset with the core in reset");
    ring_check(REG_OCCUPANCY, 16'h0000, "OCCUPANCY after a ring reset with the core in reset");
    ring_check(REG_PARITY_ERRORS, 16'h0000, "PARITY_ERRORS after a ring reset with the core in reset");
    ring_check(REG_CONTROL, 16'h000F, "CONTROL after a ring reset with the core in reset");

    // The core starts again and reports itself
    release_core_reset();
    wait_ports_ready(4'b1111, 300, "after the core reset that spans a ring reset");
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_STATUS, 16'h0001, "STATUS after the core left reset");
    ring_check(REG_OCCUPANCY, 16'h0000, "OCCUPANCY after the core left reset");
    send_every_queue(1, 400, "after the core reset that spans a ring reset");
    drain(400, "after the core reset that spans a ring reset");
  endtask

  // Ring reset of a given length with OCCUPANCY rising by one cell a cycle,
  // then two reads of OCCUPANCY. The first is offered 6 cycles after
  // ring_in_ready rises, or with immediate set, already before the release.
  task automatic ring_reset_then_read(input int edges, input bit immediate);
    logic [31:0] reply;
    logic [15:0] value;
    longint      first_cycle;
    longint      last_cycle;
    longint      release_cycle;
    longint      address_cycle;
    longint      held_cycle;
    string       when;
    bit          recent;
    bit          rising;
    int          waited;

    // Occupancy brought back to its start value
    rising = expected_total < OCCUPANCY_START;
    set_traffic(DEST_UNIFORM, rising ? 100 : 0);
    set_lanes(rising ? 0 : 100);
    waited = 0;
    while (rising == (expected_total < OCCUPANCY_START) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end

    // One port accepting every cycle with the lanes held
    set_traffic(DEST_UNIFORM, 0);
    offer_pct[0] = 100;
    set_lanes(0);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);

    // Reset between ring clock edges, low for exactly edges rising edges
    @(negedge ring_clk);
    #(RING_PERIOD_NS * 0.15);
    ring_rst_n = 1'b0;
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    if (immediate) begin
      ring_in_valid = 1'b1;
      ring_in_data  = {OP_READ, 6'd0};
    end
    #(RING_PERIOD_NS * 0.2);
    ring_rst_n = 1'b1;
    release_cycle = cycle;
    if (!immediate) begin
      waited = 0;
      while (!ring_in_ready && waited < RING_TIMEOUT) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(6);
    end

    for (int read = 0; read < 2; read++) begin
      when = $sformatf("in read %0d after a ring reset of %0d ring_clk edges", read, edges);
      if (immediate) begin
        when = {when, " with the first read offered at release"};
      end
      ring_transfer({OP_READ, 6'd0, REG_OCCUPANCY, 16'h0000}, reply, first_cycle, last_cycle);
      address_cycle = ring_byte_cycle[1];
      value = reply[15:0];
      if (reply[31:16] !== {OP_DONE, 6'd0, REG_OCCUPANCY}) begin
        fail($sformatf("frame 0x%08h returned %s", reply, when));
        return;
      end

      // Zero, or a count that the buffer held in the 64 cycles before the address byte
      recent = value == 16'h0000;
      for (longint c = address_cycle - CONFIG_CYCLES; c <= last_cycle && !recent; c++) begin
        recent = occupancy_history[c % HISTORY] == longint'(value);
      end
      if (!recent) begin
        held_cycle = -1;
        for (longint c = address_cycle; c > address_cycle - HISTORY + 1 && held_cycle < 0; c--) begin
          if (occupancy_history[c % HISTORY] == longint'(value)) begin
            held_cycle = c;
          end
        end
        fail($sformatf("OCCUPANCY is %0d %s, held %0d cycles before the address byte, expected 0 or %0d to %0d",
                       value, when, held_cycle < 0 ? -1 : address_cycle - held_cycle,
                       occupancy_history[(address_cycle - CONFIG_CYCLES) % HISTORY],
                       occupancy_history[last_cycle % HISTORY]));
      end
      note($sformatf("OCCUPANCY is %0d %s, address byte taken %0d cycles after release",
                     value, when, address_cycle - release_cycle));
    end
  endtask

  // OCCUPANCY read in the first cycles after ring resets of several lengths
  task automatic run_ring_reset_status();
    watchdog_limit = cycle + 8000;
    ring_reset_then_read(14, 1'b0);
    ring_reset_then_read(3, 1'b0);
    ring_reset_then_read(53, 1'b0);
    ring_reset_then_read(14, 1'b1);

    // Status follows the core again
    set_traffic(DEST_UNIFORM, 0);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_OCCUPANCY, 16'(expected_total), "OCCUPANCY once the ring resets are over");
    ring_check(REG_STATUS, 16'h0001, "STATUS once the ring resets are over");
    drain(3000, "after the ring resets");
  endtask

  // BIST runs with one faulty link word each, before any cell is written.
  // Every run writes each link memory BIST_WRITES times, and link memory k
  // takes its faulty writes at N + k*stride and L + k*stride, so a stride of
  // BIST_WRITES per faulty write gives each run exactly one faulty word.
  // Write 1,025 of a run is the first of the fifth March element, at the top
  // address, and only the last read of the March sees it again. It is placed
  // in the first run of each pair so that it also meets the engines straight
  // from power-up.
  task automatic bist_single_faults();
    logic [3:0]  status;
    logic [15:0] value;
    longint      write_cycle;
    longint      update_cycle;
    longint      done_cycle;
    int          first;
    int          late;
    int          faults;
    int          stride;
    int          faulty_write;
    first  = link_fault_write();
    late   = link_fault_late();
    faults = (late > 0) ? 2 : 1;
    if (!$value$plusargs("link_fault_stride=%d", stride) || stride != faults * BIST_WRITES ||
        first > stride || late > stride ||
        (late > 0 && (first - 1) / BIST_WRITES == (late - 1) / BIST_WRITES)) begin
      fail($sformatf("this run needs +link_fault_stride=%0d and each faulty write of 1 to %0d in its own run of %0d writes",
                     faults * BIST_WRITES, faults * BIST_WRITES, BIST_WRITES));
      return;
    end

    for (int run = 0; run < faults * BANKS; run++) begin
      faulty_write = first;
      if (late > 0 && (late - 1) / BIST_WRITES == run % faults) begin
        faulty_write = late;
      end
      ring_write(REG_BIST_ARM, 16'h0001, write_cycle);
      wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
      request_bist(update_cycle);
      tap_instruction(IR_BIST_STATUS);
      wait_bist_done(update_cycle, status, done_cycle);
      if (done_cycle == 0) begin
        fail($sformatf("BIST run %0d shows no done bit 8000 cycles after the request (0b%04b)", run, status));
      end else if (status[3] !== 1'b1) begin
        fail($sformatf("BIST run %0d passed, but one link memory held a faulty word from write %0d of %0d (0b%04b)",
                       run, (faulty_write - 1) % BIST_WRITES + 1, BIST_WRITES, status));
      end
      ring_read(REG_STATUS, value);
      if (value[STATUS_DONE] !== 1'b1 || value[STATUS_FAIL] !== 1'b1) begin
        fail($sformatf("STATUS is 0x%04h after BIST run %0d over one faulty link memory, expected done and fail",
                       value, run));
      end
      pulse_core_reset(10);
      wait_ports_ready(4'b1111, 300, "after the core reset that ends a BIST run");
      wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
      ring_check(REG_STATUS, 16'h0001, "STATUS after the core reset that ends a BIST run");
    end
    note($sformatf("%0d BIST runs, each with one faulty link word", faults * BANKS));
  endtask

  // Polls BIST_STATUS, with the instruction already selected, until done
  task automatic wait_bist_done(input longint update_cycle, output logic [3:0] status, output longint done_cycle);
    done_cycle = 0;
    while (cycle < update_cycle + 8000) begin
      tap_bist_status(status);
      if (status[2]) begin
        done_cycle = cycle;
        break;
      end
    end
  endtask

  // TAP reset without TCK, BIST ignored unless armed, BIST during traffic
  task automatic run_bist();
    logic [31:0] captured;
    logic [3:0]  status;
    logic [15:0] value;
    longint      update_cycle;
    longint      accepted_before [PORTS];
    longint      delivered_before [LANES];
    longint      write_cycle;
    longint      done_cycle;
    bit          seen_running;
    bit          sampled;
    longint      walk_start;
    watchdog_limit = 36000 + (link_fault_late() > 0 ? 2 : 1) * BANKS * 4500;
    bist_single_faults();
    set_lanes(100);
    set_traffic(DEST_UNIFORM, 50);

    // Every TAP transition against the IEEE 1149.1 state machine, with traffic
    // running throughout
    walk_start = cycle;
    tap_model_start();
    tap_state_walk(600, 1500);
    for (int p = 0; p < PORTS; p++) begin
      if (last_accept_cycle[p] < cycle - 100) begin
        fail($sformatf("port %0d stopped during the TAP walk, last cell at cycle %0d", p, last_accept_cycle[p]));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (last_deliver_cycle[l] < cycle - 100) begin
        fail($sformatf("lane %0d stopped during the TAP walk, last cell at cycle %0d", l, last_deliver_cycle[l]));
      end
    end
    note($sformatf("TAP walk took %0d core cycles", cycle - walk_start));

    // BYPASS is one bit long and captures 0
    tap_instruction(IR_BYPASS);
    tap_dr(9, 32'h0000_0165, captured, update_cycle);
    if (captured[8:0] !== {8'h65, 1'b0}) begin
      fail($sformatf("BYPASS shifted out 0x%03h, expected 0x%03h", captured[8:0], {8'h65, 1'b0}));
    end

    // An unused code acts as BYPASS, and a TMS reset selects IDCODE
    tap_instruction(4'h3);
    tap_dr(6, 32'h0000_002D, captured, update_cycle);
    if (captured[5:0] !== {5'h0D, 1'b0}) begin
      fail($sformatf("instruction 0x3 shifted out 0x%02h, expected BYPASS 0x%02h", captured[5:0], {5'h0D, 1'b0}));
    end
    tap_reset_by_tms();
    tap_read_idcode("after a TMS reset");
    tap_instruction(IR_IDCODE);
    tap_read_idcode("selected by its code");
    tap_instruction(IR_BYPASS);

    // TAP reset with TCK stopped in Shift-DR of BYPASS, then IDCODE at once
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    @(negedge tck);
    tck_enable = 1'b0;
    #(TCK_PERIOD_NS * 2.0);
    trst_n = 1'b0;
    #(TCK_PERIOD_NS * 3.0);
    trst_n = 1'b1;
    tms = 1'b0;
    #(TCK_PERIOD_NS * 0.6);
    tck_enable = 1'b1;
    tap_read_idcode("in the first TCK cycles after trst_n");

    // BIST requested while not armed is ignored
    for (int p = 0; p < PORTS; p++) begin
      accepted_before[p] = accepted[p];
    end
    for (int l = 0; l < LANES; l++) begin
      delivered_before[l] = delivered[l];
    end
    tap_bist_start(update_cycle);
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++) begin
      if (accepted[p] == accepted_before[p] || last_accept_cycle[p] < update_cycle + 200) begin
        fail($sformatf("port %0d stopped after a BIST request without BIST_ARM", p));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (delivered[l] == delivered_before[l] || last_deliver_cycle[l] < update_cycle + 200) begin
        fail($sformatf("lane %0d stopped after a BIST request without BIST_ARM", l));
      end
    end
    tap_instruction(IR_BIST_STATUS);
    tap_bist_status(status);
    if (status !== 4'b0000) begin
      fail($sformatf("BIST_STATUS is 0b%04b after an unarmed request, expected 0b0000", status));
    end

    // Armed through the ring
    ring_write(REG_BIST_ARM, 16'h0001, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    ring_read(REG_STATUS, value);
    if (value[STATUS_ARMED] !== 1'b1 || value[STATUS_RUNNING] !== 1'b0) begin
      fail($sformatf("STATUS is 0x%04h after BIST_ARM, expected armed and not running", value));
    end
    tap_bist_status(status);
    if (status !== 4'b0001) begin
      fail($sformatf("BIST_STATUS is 0b%04b after BIST_ARM, expected 0b0001", status));
    end

    // Requested during traffic: ports and lanes close, the run ends without a fault
    request_bist(update_cycle);
    tap_instruction(IR_BIST_STATUS);
    seen_running = 1'b0;
    done_cycle = 0;
    while (cycle < update_cycle + 8000) begin
      tap_bist_status(status);
      if (status[1]) begin
        seen_running = 1'b1;
      end
      if (status[2]) begin
        done_cycle = cycle;
        break;
      end
    end
    if (done_cycle == 0) begin
      fail($sformatf("BIST_STATUS shows no done bit 8000 cycles after the request (0b%04b)", status));
    end else begin
      $display("FIGURE bist_cycles %0d", done_cycle - update_cycle);
      if (status[3]) begin
        fail("BIST reports a failing memory");
      end
      if (!seen_running) begin
        note("BIST finished before the first status poll saw it running");
      end
    end
    ring_read(REG_STATUS, value);
    if (value[STATUS_DONE] !== 1'b1 || value[STATUS_FAIL] !== 1'b0 || value[STATUS_ARMED] !== 1'b0 ||
        value[STATUS_RUNNING] !== 1'b0) begin
      fail($sformatf("STATUS is 0x%04h after BIST, expected done, no fail, not armed, not running", value));
    end

    // The result can still be read while the core is held in reset
    assert_core_reset();
    wait_cycles(400);
    tap_bist_status(status);
    if (status !== 4'b0100) begin
      fail($sformatf("BIST_STATUS is 0b%04b while the core is held in reset after BIST, expected 0b0100", status));
    end
    ring_read(REG_STATUS, value);
    if (value[STATUS_FAIL:STATUS_ARMED] !== 4'b0100) begin
      fail($sformatf("STATUS is 0x%04h while the core is held in reset after BIST, expected done", value));
    end

    // Releasing the core reset reopens the ports and clears the result
    release_core_reset();
    wait_ports_ready(4'b1111, 300, "after the core reset that ends BIST");
    wait_cycles(300);
    ring_read(REG_STATUS, value);
    if (value[STATUS_ARMED] !== 1'b0 || value[STATUS_INITIALIZED] !== 1'b1 || value[STATUS_FATAL] !== 1'b0) begin
      fail($sformatf("STATUS is 0x%04h after the core reset, expected initialized, not armed, no fatal error", value));
    end
    tap_bist_status(status);
    if (status !== 4'b0000) begin
      fail($sformatf("BIST_STATUS is 0b%04b after the core reset that ends BIST, expected 0b0000", status));
    end

    // A TAP reset stops a BIST run, and the ports stay closed until a core reset
    ring_write(REG_BIST_ARM, 16'h0001, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    request_bist(update_cycle);
    wait_cycles(400);
    #(1.7);
    trst_n = 1'b0;
    #(TCK_PERIOD_NS * 2.0);
    trst_n = 1'b1;
    tap_reset_by_tms();
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_read(REG_STATUS, value);
    if (value[STATUS_RUNNING] !== 1'b0) begin
      fail($sformatf("STATUS is 0x%04h after a TAP reset, expected BIST not running", value));
    end
    tap_read_idcode("after a TAP reset during BIST");
    wait_cycles(200);
    pulse_core_reset(10);
    wait_ports_ready(4'b1111, 300, "after the core reset that follows the stopped BIST");
    wait_cycles(300);
    drain(3000, "after BIST");
  endtask

  // BIST run with tck stopped from the request until the core is in reset,
  // then BIST_STATUS read while rst_n holds the core
  task automatic run_bist_tck_stopped();
    logic [3:0]  status;
    logic [3:0]  result;
    logic [15:0] value;
    longint      write_cycle;
    longint      update_cycle;
    bit          sampled;
    watchdog_limit = cycle + 14000;
    set_lanes(100);
    set_traffic(DEST_UNIFORM, 50);
    wait_cycles(200);

    // Armed through the ring
    ring_write(REG_BIST_ARM, 16'h0001, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    ring_read(REG_STATUS, value);
    if (value[STATUS_ARMED] !== 1'b1 || value[STATUS_RUNNING] !== 1'b0) begin
      fail($sformatf("STATUS is 0x%04h after BIST_ARM, expected armed and not running", value));
    end

    // Requested, then tck held low in Run-Test/Idle
    tap_bist_start(update_cycle);
    bist_request_cycle = update_cycle;
    bist_ready_last    = update_cycle;
    bist_valid_last    = update_cycle;
    bist_pending       = 1'b1;
    @(negedge tck);
    tck_enable = 1'b0;
    while (cycle < update_cycle + 8000) begin
      wait_cycles(1);
    end
    note($sformatf("after the BIST request, ready was last high %0d cycles and lane valid %0d cycles later",
                   bist_ready_last - update_cycle, bist_valid_last - update_cycle));
    // Done, with fail where a memory failed
    ring_read(REG_STATUS, value);
    if (value !== 16'h0011 && value !== 16'h0031) begin
      fail($sformatf("STATUS is 0x%04h 8000 cycles after a BIST request with tck stopped, expected 0x0011 or 0x0031",
                     value));
    end
    result = {value[STATUS_FAIL], 3'b100};

    // tck runs again 40 cycles into a core reset
    assert_core_reset();
    wait_cycles(40);
    tck_enable = 1'b1;
    repeat (6) tap_step(1'b0, 1'b0, sampled);
    tap_instruction(IR_BIST_STATUS);
    for (int scan = 0; scan < 4; scan++) begin
      tap_bist_status(status);
      if (status !== result) begin
        fail($sformatf("BIST_STATUS scan %0d reads 0b%04b in reset after a BIST run with tck stopped, expected 0b%04b",
                       scan, status, result));
      end
    end
    ring_read(REG_STATUS, value);
    if (value[STATUS_FAIL:STATUS_ARMED] !== result) begin
      fail($sformatf("STATUS is 0x%04h with the core in reset after a BIST run, expected BIST bits 0b%04b",
                     value, result));
    end

    // Ports reopen and take the cells offered at once
    release_core_reset();
    wait_ports_ready(4'b1111, 300, "after the core reset that ends the BIST run");
    check_first_access("after the core reset that ends the BIST run");
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_STATUS, 16'h0001, "STATUS after the core reset that ends the BIST run");
    tap_bist_status(status);
    if (status !== 4'b0000) begin
      fail($sformatf("BIST_STATUS is 0b%04b after the core reset that ends the BIST run, expected 0b0000", status));
    end
    stop_ports();
    send_every_queue(1, 400, "after the core reset that ends the BIST run");
    drain(400, "after the core reset that ends the BIST run");
  endtask

  // Registers, frame forwarding, and OCCUPANCY under known traffic
  task automatic run_status();
    logic [31:0] reply;
    logic [15:0] value;
    longint      first_cycle;
    longint      last_cycle;
    longint      write_cycle;
    longint      low;
    longint      high;
    watchdog_limit = 12000;
    ring_out_ready_pct = 60;
    set_lanes(100);

    // Reset values
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_ID, ID_VALUE, "ID");
    ring_check(REG_CONTROL, 16'h000F, "CONTROL");
    ring_check(REG_HASH_SEED, 16'h0000, "HASH_SEED");
    ring_check(REG_STATUS, 16'h0001, "STATUS");
    ring_check(REG_OCCUPANCY, 16'h0000, "OCCUPANCY");
    ring_check(REG_PARITY_ERRORS, 16'h0000, "PARITY_ERRORS");
    ring_check(8'h05, 16'h0000, "unused 0x05");
    ring_check(8'h3F, 16'h0000, "unused 0x3F");

    // Writes to read-only and unused addresses have no effect
    ring_write(REG_ID, 16'h1234, write_cycle);
    ring_write(8'h07, 16'hBEEF, write_cycle);
    ring_write(REG_STATUS, 16'h00FF, write_cycle);
    ring_check(REG_ID, ID_VALUE, "ID after a write");
    ring_check(8'h07, 16'h0000, "unused 0x07 after a write");
    ring_check(REG_STATUS, 16'h0001, "STATUS after a write");
    ring_write(REG_HASH_SEED, 16'h00A5, write_cycle);
    ring_check(REG_HASH_SEED, 16'h00A5, "HASH_SEED");

    // Frames for other nodes, and frames that only pass
    ring_transfer({OP_READ, 6'd3, REG_ID, 16'h0000}, reply, first_cycle, last_cycle);
    if (reply !== {OP_READ, 6'd2, REG_ID, 16'h0000}) begin
      fail($sformatf("read frame with hop count 3 forwarded as 0x%08h", reply));
    end
    ring_transfer({OP_WRITE, 6'd1, REG_HASH_SEED, 16'h0077}, reply, first_cycle, last_cycle);
    if (reply !== {OP_WRITE, 6'd0, REG_HASH_SEED, 16'h0077}) begin
      fail($sformatf("write frame with hop count 1 forwarded as 0x%08h", reply));
    end
    ring_check(REG_HASH_SEED, 16'h00A5, "HASH_SEED after a frame for another node");
    ring_transfer({OP_PASS, 6'd0, REG_CONTROL, 16'h0000}, reply, first_cycle, last_cycle);
    if (reply !== {OP_PASS, 6'd0, REG_CONTROL, 16'h0000}) begin
      fail($sformatf("frame of operation 00 forwarded as 0x%08h", reply));
    end
    ring_transfer({OP_DONE, 6'd5, REG_CONTROL, 16'h0000}, reply, first_cycle, last_cycle);
    if (reply !== {OP_DONE, 6'd5, REG_CONTROL, 16'h0000}) begin
      fail($sformatf("frame of operation 11 forwarded as 0x%08h", reply));
    end
    ring_check(REG_CONTROL, 16'h000F, "CONTROL after passing frames");

    // A known number of cells held behind blocked lanes
    set_lanes(0);
    set_traffic(DEST_UNIFORM, 100);
    for (int p = 0; p < PORTS; p++) begin
      send_budget[p] = 40 + 10 * p;
    end
    wait_cycles(200);
    if (expected_total != 220) begin
      fail($sformatf("%0d cells accepted, expected 220", expected_total));
    end
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_OCCUPANCY, 16'(expected_total), "OCCUPANCY with blocked lanes");
    drain(1000, "after the OCCUPANCY count");
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_OCCUPANCY, 16'h0000, "OCCUPANCY after draining");

    // OCCUPANCY while it rises, within the values of its 64-cycle window
    set_lanes(0);
    set_traffic(DEST_UNIFORM, 0);
    offer_pct[2] = 50;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(100);
      ring_transfer({OP_READ, 6'd0, REG_OCCUPANCY, 16'h0000}, reply, first_cycle, last_cycle);
      low  = occupancy_history[(first_cycle - CONFIG_CYCLES - CONFIG_SLACK) % HISTORY];
      high = expected_total;
      if (reply[31:16] !== {OP_DONE, 6'd0, REG_OCCUPANCY} || longint'(reply[15:0]) < low ||
          longint'(reply[15:0]) > high) begin
        fail($sformatf("OCCUPANCY read 0x%08h during traffic, expected %0d to %0d", reply, low, high));
      end
    end
    drain(1000, "after OCCUPANCY during traffic");
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_OCCUPANCY, 16'h0000, "OCCUPANCY at the end");
    ring_check(REG_STATUS, 16'h0001, "STATUS at the end");
    ring_check(REG_PARITY_ERRORS, 16'h0000, "PARITY_ERRORS at the end");
  endtask

  // Random rates, hot spots, stalls and configuration writes
  task automatic run_mixed();
    longint write_cycle;
    logic [15:0] value;
    watchdog_limit = 12000;
    for (int phase = 0; phase < 8; phase++) begin
      dest_set.delete();
      repeat (1 + $urandom_range(7)) dest_set.push_back(6'($urandom_range(63)));
      for (int p = 0; p < PORTS; p++) begin
        dest_mode[p]     = $urandom_range(1) ? DEST_BURST : DEST_UNIFORM;
        offer_pct[p]     = 20 + $urandom_range(80);
        send_budget[p]   = UNLIMITED;
        port_withdraw[p] = 1'b0;
      end
      for (int l = 0; l < LANES; l++) begin
        case ($urandom_range(3))
          0:       lane_ready_pct[l] = 100;
          1:       lane_ready_pct[l] = 0;
          default: lane_ready_pct[l] = 10 + $urandom_range(89);
        endcase
      end
      ring_out_ready_pct = 30 + $urandom_range(70);
      if (phase == 3) begin
        ring_write(REG_HASH_SEED, 16'($urandom_range(255)), write_cycle);
      end
      if (phase == 5) begin
        ring_read(REG_OCCUPANCY, value);
      end
      wait_cycles(300 + $urandom_range(200));
    end
    drain(4000, "after the mixed traffic");
  endtask

  // The link memory model stores its Nth write with the lowest next-slot bit
  // inverted (+link_fault_write=N), once in every bank
  function automatic int link_fault_write();
    int count;
    if (!$value$plusargs("link_fault_write=%d", count) || count < 1) begin
      fail("this run needs +link_fault_write=N with N of 1 or more");
      count = 1;
    end
    return count;
  endfunction

  // Second faulty write of the model (+link_fault_late=L), or none
  function automatic int link_fault_late();
    int count;
    if (!$value$plusargs("link_fault_late=%d", count) || count < 0) begin
      count = 0;
    end
    return count;
  endfunction

  // Link parity error in mid-traffic: the buffer stops until a core reset
  task automatic run_link_error();
    longint      target;
    longint      stop_cycle;
    longint      accepted_before;
    logic [15:0] value;
    int          waited;
    bit          stopped;
    bit          valid_seen;
    watchdog_limit = 12000;
    target = 4 * BANKS * link_fault_write();
    if (target > CAPACITY / 2) begin
      target = CAPACITY / 2;
    end

    // Every link memory takes its faulty write while the lanes are blocked
    // and their FIFOs are full, so no faulty cell is read yet
    set_lanes(0);
    set_traffic(DEST_UNIFORM, 100);
    for (int p = 0; p < PORTS; p++) begin
      send_budget[p] = target / PORTS;
    end
    waited = 0;
    while (accepted_total < target && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (accepted_total < target) begin
      fail($sformatf("ports took %0d of %0d cells with the lanes blocked and the buffer not full",
                     accepted_total, target));
    end
    wait_cycles(50);

    // Lanes open with every port offering, and the first faulty link read stops the buffer
    set_traffic(DEST_UNIFORM, 100);
    set_lanes(100);
    wait_lanes_quiet(200, 4000, stopped);
    if (!stopped) begin
      fail("lanes still deliver 4000 cycles after they opened, so the link parity errors were not acted on");
    end
    stop_cycle = last_deliver_any();
    note($sformatf("lanes stopped at cycle %0d with %0d cells held, last cell accepted at cycle %0d",
                   stop_cycle, expected_total, last_accept_any()));
    if (expected_total == 0) begin
      fail("the buffer emptied before the link parity error, so the stop of the reads was not seen");
    end
    if (last_accept_any() > stop_cycle) begin
      fail($sformatf("a cell was accepted at cycle %0d, after the last delivery at cycle %0d",
                     last_accept_any(), stop_cycle));
    end

    // Nothing is accepted or read while the error stands
    accepted_before = accepted_total;
    valid_seen = 1'b0;
    repeat (400) begin
      wait_cycles(1);
      valid_seen |= lane_valid != '0;
    end
    if (accepted_total != accepted_before) begin
      fail($sformatf("%0d cells accepted after the link parity error", accepted_total - accepted_before));
    end
    if (valid_seen) begin
      fail("a lane presented a cell after the link parity error had stopped the reads");
    end
    ring_read(REG_STATUS, value);
    if (value[STATUS_FATAL] !== 1'b1 || value[STATUS_RUNNING] !== 1'b0) begin
      fail($sformatf("STATUS is 0x%04h after a link parity error, expected fatal", value));
    end
    ring_check(REG_PARITY_ERRORS, 16'h0000, "PARITY_ERRORS after a link parity error");
    ring_check(REG_OCCUPANCY, 16'(expected_total), "OCCUPANCY while the link parity error stands");

    // A core reset clears the error, and the ports take a cell at the first ready
    pulse_core_reset(10);
    accepted_before = accepted_total;
    wait_ports_ready(4'b1111, 300, "after the core reset that follows the link parity error");
    wait_cycles(2);
    if (accepted_total < accepted_before + PORTS) begin
      fail("the ports did not take their waiting cells at the first ready after the link parity error");
    end
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_read(REG_STATUS, value);
    if (value[STATUS_FATAL] !== 1'b0 || value[STATUS_INITIALIZED] !== 1'b1) begin
      fail($sformatf("STATUS is 0x%04h after the core reset, expected initialized and no fatal error", value));
    end
    wait_cycles(600);
    drain(3000, "after the link parity error");
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_STATUS, 16'h0001, "STATUS at the end");
    ring_check(REG_OCCUPANCY, 16'h0000, "OCCUPANCY at the end");
    ring_check(REG_PARITY_ERRORS, 16'h0000, "PARITY_ERRORS at the end");
  endtask

  // Cells one at a time until a faulty link is read: that cell still leaves,
  // and no cell is taken after it. BIST then finds the other faulty words.
  task automatic run_link_error_cell();
    logic [15:0] value;
    logic [5:0]  dest;
    logic [3:0]  status;
    longint      accepted_before;
    longint      sent;
    longint      limit;
    longint      write_cycle;
    longint      update_cycle;
    longint      done_cycle;
    int          port;
    int          waited;
    bit          closed;
    bit          valid_seen;
    watchdog_limit = 24000;
    limit = BANKS * (link_fault_write() - 1) + 1;
    set_lanes(100);
    set_traffic(DEST_SCRIPT, 0);
    sent   = 0;
    closed = 1'b0;
    while (!closed && sent <= limit) begin
      port = int'(sent % PORTS);
      dest = 6'((sent * 23 + sent / 64) % 64);
      accepted_before = accepted_total;
      script[port].push_back('{due: 64'(cycle), dest: dest});
      send_budget[port] = 1;
      waited = 0;
      while (accepted_total == accepted_before && waited < 40) begin
        wait_cycles(1);
        waited++;
      end
      if (accepted_total == accepted_before) begin
        closed = 1'b1;
      end else begin
        sent++;
        waited = 0;
        while (expected_total > 0 && waited < 100) begin
          wait_cycles(1);
          waited++;
        end
        if (expected_total > 0) begin
          fail($sformatf("cell %0d (port %0d, dest 0x%02h) did not leave within 100 cycles", sent, port, dest));
          break;
        end
        wait_cycles(3);
      end
    end
    if (!closed) begin
      fail($sformatf("%0d cells passed one at a time without a link parity error stopping the buffer", sent));
    end
    note($sformatf("the ports closed after cell %0d, which was delivered", sent));

    // The cell stays offered and is never taken
    valid_seen = 1'b0;
    repeat (300) begin
      wait_cycles(1);
      valid_seen |= lane_valid != '0;
    end
    if (accepted_total != accepted_before) begin
      fail("a cell was accepted after the link parity error");
    end
    if (valid_seen) begin
      fail("a lane presented a cell after the link parity error");
    end
    ring_read(REG_STATUS, value);
    if (value[STATUS_FATAL] !== 1'b1) begin
      fail($sformatf("STATUS is 0x%04h after a link parity error, expected fatal", value));
    end
    ring_check(REG_OCCUPANCY, 16'h0000, "OCCUPANCY after the faulty cell left");
    ring_check(REG_PARITY_ERRORS, 16'h0000, "PARITY_ERRORS after a link parity error");

    // Other link memories still hold faulty words, so no cell follows the reset
    stop_ports();
    pulse_core_reset(10);
    wait_ports_ready(4'b1111, 300, "after the core reset that follows the link parity error");
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_check(REG_STATUS, 16'h0001, "STATUS after the core reset");

    // The other link memories take their faulty write during a BIST run,
    // which must then report a failing memory
    ring_write(REG_BIST_ARM, 16'h0001, write_cycle);
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK - int'(cycle - write_cycle));
    request_bist(update_cycle);
    tap_instruction(IR_BIST_STATUS);
    wait_bist_done(update_cycle, status, done_cycle);
    if (done_cycle == 0) begin
      fail($sformatf("BIST_STATUS shows no done bit 8000 cycles after the request (0b%04b)", status));
    end else if (status[3] !== 1'b1) begin
      fail($sformatf("BIST_STATUS is 0b%04b after a run over faulty link memories, expected fail and done",
                     status));
    end
    ring_read(REG_STATUS, value);
    if (value[STATUS_DONE] !== 1'b1 || value[STATUS_FAIL] !== 1'b1 || value[STATUS_RUNNING] !== 1'b0) begin
      fail($sformatf("STATUS is 0x%04h after a BIST run over faulty link memories, expected done and fail",
                     value));
    end
    pulse_core_reset(10);
    wait_ports_ready(4'b1111, 300, "after the core reset that ends the failing BIST run");
    wait_cycles(CONFIG_CYCLES + CONFIG_SLACK);
    ring_read(REG_STATUS, value);
    if (value[STATUS_ARMED] !== 1'b0 || value[STATUS_INITIALIZED] !== 1'b1 || value[STATUS_FATAL] !== 1'b0) begin
      fail($sformatf("STATUS is 0x%04h after the core reset, expected initialized, not armed, no fatal error",
                     value));
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    errors         = 0;
    cycle          = 0;
    watchdog_limit = 20000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("note: run %s, seed %0d, %0d banks", test_name, seed, BANKS);

    power_on();
    wait_ports_ready(4'b1111, 300, "after power-on reset");

    case (test_name)
      "workload":          run_workload();
      "order":             run_order();
      "fill":              run_fill();
      "hot_queue":         run_hot_queue();
      "backpressure":      run_backpressure();
      "reset_core":        run_reset_core();
      "reset_ring": begin
        run_reset_ring();
        run_ring_reset_status();
      end
      "bist": begin
        run_bist();
        run_bist_tck_stopped();
      end
      "status":            run_status();
      "mixed":             run_mixed();
      "link_error":        run_link_error();
      "link_error_cell":   run_link_error_cell();
      "bist_tck_stopped":  run_bist_tck_stopped();
      "ring_reset_status": run_ring_reset_status();
      default:             fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
