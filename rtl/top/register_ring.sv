// ----------------------------------------------------------------------------
// register_ring.sv : register ring node with configuration and status
// ----------------------------------------------------------------------------
module register_ring
  import voq_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [7:0]  ring_out_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  control_enable,
  output logic [7:0]  hash_seed,
  output logic        bist_arm_pulse,
  input  logic [15:0] status_word,
  input  logic [15:0] occupancy,
  input  logic [15:0] parity_errors
);

  // ==========================================================================
  // Frame fields and register map
  // ==========================================================================
  localparam logic [1:0] OP_READ  = 2'b01;
  localparam logic [1:0] OP_WRITE = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  localparam logic [7:0] ADDR_ID            = 8'h00;
  localparam logic [7:0] ADDR_CONTROL       = 8'h01;
  localparam logic [7:0] ADDR_HASH_SEED     = 8'h02;
  localparam logic [7:0] ADDR_BIST_ARM      = 8'h03;
  localparam logic [7:0] ADDR_STATUS        = 8'h08;
  localparam logic [7:0] ADDR_OCCUPANCY     = 8'h09;
  localparam logic [7:0] ADDR_PARITY_ERRORS = 8'h0A;

  localparam logic [15:0] ID_VALUE          = {12'h760, 4'(BANKS_PER_PARTITION)};
  localparam logic [3:0]  CONTROL_DEFAULT   = 4'hF;
  localparam logic [7:0]  HASH_SEED_DEFAULT = 8'h00;

  // Configuration word to the core: {fresh, arm toggle, seed, control}
  localparam int CONFIG_W = 14;
  localparam int FRESH    = 13;
  localparam int ARM      = 12;
  localparam logic [CONFIG_W-1:0] CONFIG_DEFAULT = {1'b0, 1'b0, HASH_SEED_DEFAULT, CONTROL_DEFAULT};

  logic        in_accept;
  logic        out_accept;
  logic [1:0]  byte_index_q;
  logic [5:0]  hop_count;
  logic [1:0]  operation;
  logic        request_header;
  logic        local_read_q;
  logic        local_write_q;
  logic [7:0]  address_q;
  logic [7:0]  read_low_q;
  logic [15:0] read_word;
  logic [7:0]  node_byte;

  logic        out_valid_q;
  logic [7:0]  out_data_q;
  logic        skid_valid_q;
  logic [7:0]  skid_data_q;

  logic [3:0]  control_q;
  logic [7:0]  hash_seed_q;
  logic        arm_toggle_q;
  logic        fresh_q;
  logic [CONFIG_W-1:0] config_word;
  logic        config_launch;
  logic        config_valid;
  logic        arm_seen_q;
  logic        config_synced_q;

  logic [47:0] status_ring;

  // ==========================================================================
  // Byte handshake
  // ==========================================================================
  assign ring_in_ready  = ring_rst_n && !skid_valid_q;
  assign ring_out_valid = ring_rst_n && out_valid_q;
  assign ring_out_data  = out_data_q;

  assign in_accept  = ring_in_valid && ring_in_ready;
  assign out_accept = out_valid_q && ring_out_ready;

  // Output and skid registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (!out_valid_q || out_accept) begin
      out_valid_q  <= skid_valid_q || in_accept;
      skid_valid_q <= 1'b0;
    end else if (in_accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if ((!out_valid_q || out_accept) && (skid_valid_q || in_accept)) begin
      out_data_q <= skid_valid_q ? skid_data_q : node_byte;
    end
    if (in_accept) begin
      skid_data_q <= node_byte;
    end
  end

  // ==========================================================================
  // Frame decode
  // ==========================================================================
  assign operation      = ring_in_data[7:6];
  assign hop_count      = ring_in_data[5:0];
  assign request_header = (operation == OP_READ) || (operation == OP_WRITE);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      byte_index_q  <= 2'd0;
      local_read_q  <= 1'b0;
      local_write_q <= 1'b0;
    end else if (in_accept) begin
      byte_index_q <= byte_index_q + 2'd1;
      if (byte_index_q == 2'd0) begin
        local_read_q  <= (operation == OP_READ) && (hop_count == 6'd0);
        local_write_q <= (operation == OP_WRITE) && (hop_count == 6'd0);
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_accept && byte_index_q == 2'd1) begin
      address_q <= ring_in_data;
    end
    if (in_accept && byte_index_q == 2'd2) begin
      read_low_q <= read_word[7:0];
    end
  end

  // Read value
  always_comb begin
    case (address_q)
      ADDR_ID:            read_word = ID_VALUE;
      ADDR_CONTROL:       read_word = {12'h000, control_q};
      ADDR_HASH_SEED:     read_word = {8'h00, hash_seed_q};
      ADDR_STATUS:        read_word = status_ring[15:0];
      ADDR_OCCUPANCY:     read_word = status_ring[31:16];
      ADDR_PARITY_ERRORS: read_word = status_ring[47:32];
      default:            read_word = 16'h0000;
    endcase
  end

  // Forwarded byte
  always_comb begin
    node_byte = ring_in_data;
    case (byte_index_q)
      2'd0: begin
        if (request_header && hop_count != 6'd0) begin
          node_byte = {operation, hop_count - 6'd1};
        end else if (request_header) begin
          node_byte = {OP_DONE, 6'd0};
        end
      end
      2'd2: begin
        if (local_read_q) begin
          node_byte = read_word[15:8];
        end
      end
      2'd3: begin
        if (local_read_q) begin
          node_byte = read_low_q;
        end
      end
      default: begin
        node_byte = ring_in_data;
      end
    endcase
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      control_q    <= CONTROL_DEFAULT;
      hash_seed_q  <= HASH_SEED_DEFAULT;
      arm_toggle_q <= 1'b0;
    end else if (in_accept && byte_index_q == 2'd3 && local_write_q) begin
      case (address_q)
        ADDR_CONTROL: begin
          control_q <= ring_in_data[3:0];
        end
        ADDR_HASH_SEED: begin
          hash_seed_q <= ring_in_data;
        end
        ADDR_BIST_ARM: begin
          arm_toggle_q <= arm_toggle_q ^ ring_in_data[0];
        end
        default: begin
        end
      endcase
    end
  end

  // The first word after a ring reset is marked fresh. The core loads the arm
  // toggle from it without arming, because the reset may have flipped it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fresh_q <= 1'b1;
    end else if (config_launch) begin
      fresh_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Ring to core
  // ==========================================================================
  // The word is sent again as soon as the previous one is acknowledged, so
  // every change and every reset of either side reaches the core.
  word_crossing #(
    .WIDTH       (CONFIG_W),
    .RESET_VALUE (CONFIG_DEFAULT),
    .HOLD_CYCLES (2)
  ) u_config_crossing (
    .source_clk        (ring_clk),
    .source_rst_n      (ring_rst_n),
    .source_data       ({fresh_q, arm_toggle_q, hash_seed_q, control_q}),
    .source_launch     (config_launch),
    .destination_clk   (clk),
    .destination_rst_n (rst_n),
    .destination_data  (config_word),
    .destination_valid (config_valid)
  );

  assign control_enable = config_word[3:0];
  assign hash_seed      = config_word[11:4];

  // BIST arm pulse
  // The first word after a core reset only loads the toggle, so a reset of
  // either domain never arms BIST by itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_seen_q      <= 1'b0;
      config_synced_q <= 1'b0;
      bist_arm_pulse  <= 1'b0;
    end else begin
      bist_arm_pulse <= config_valid && config_synced_q && !config_word[FRESH]
                        && (config_word[ARM] != arm_seen_q);
      if (config_valid) begin
        arm_seen_q      <= config_word[ARM];
        config_synced_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Core to ring
  // ==========================================================================
  // A core reset withdraws a request that the ring side may take up to three
  // ring cycles to see, hence the 32-cycle hold.
  word_crossing #(
    .WIDTH       (48),
    .RESET_VALUE (48'h0),
    .HOLD_CYCLES (32)
  ) u_status_crossing (
    .source_clk        (clk),
    .source_rst_n      (rst_n),
    .source_data       ({parity_errors, occupancy, status_word}),
    .source_launch     (),
    .destination_clk   (ring_clk),
    .destination_rst_n (ring_rst_n),
    .destination_data  (status_ring),
    .destination_valid ()
  );

endmodule
