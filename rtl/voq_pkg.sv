// ----------------------------------------------------------------------------
// voq_pkg.sv : sizes shared by the buffer and its partitions
// ----------------------------------------------------------------------------
package voq_pkg;

  // Banks and slots
  localparam int BANKS_PER_PARTITION = 3;
  localparam int PARTITIONS          = 4;
  localparam int BANKS               = PARTITIONS * BANKS_PER_PARTITION;
  localparam int BANK_W              = $clog2(BANKS);
  localparam int ENTRIES             = 256;
  localparam int ENTRY_W             = 8;
  localparam int SLOT_W              = BANK_W + ENTRY_W;
  localparam int COUNT_W             = SLOT_W;

  // Ports, lanes and queues
  localparam int PORTS               = 4;
  localparam int LANES               = 4;
  localparam int QUEUES              = 256;
  localparam int QUEUE_W             = 8;
  localparam int CELL_W              = 256;
  localparam int DESC_W              = 32;
  localparam int LINK_W              = 64;
  localparam int SEQUENCE_W          = 16;

  // Buffer depths
  localparam int WRITE_QUEUE_DEPTH   = 10;
  localparam int LANE_FIFO_DEPTH     = 12;
  localparam int TOKEN_CREDITS       = 4;

  // Scan chains
  localparam int TOP_SCAN_CHAINS       = 12;
  localparam int PARTITION_SCAN_CHAINS = 2;

  // Link word fields
  localparam int LINK_NEXT_LSB       = 32;
  localparam int LINK_PARITY_LSB     = 48;
  localparam int LINK_CHECK_BIT      = 56;

endpackage
