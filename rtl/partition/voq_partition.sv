// ----------------------------------------------------------------------------
// voq_partition.sv : four cell banks with their crossbars
// ----------------------------------------------------------------------------
module voq_partition
  import voq_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic [1:0]                             partition_id,

  input  logic                                   test_mode,
  input  logic                                   scan_en,
  input  logic [PARTITION_SCAN_CHAINS-1:0]       scan_in,
  output logic [PARTITION_SCAN_CHAINS-1:0]       scan_out,

  input  logic                                   bist_start,
  output logic                                   bist_done,
  output logic                                   bist_fail,

  input  logic                                   wr0_valid,
  input  logic [SLOT_W-1:0]                      wr0_slot,
  input  logic [SLOT_W-1:0]                      wr0_next,
  input  logic [CELL_W-1:0]                      wr0_cell,
  input  logic [DESC_W-1:0]                      wr0_desc,

  input  logic                                   wr1_valid,
  input  logic [SLOT_W-1:0]                      wr1_slot,
  input  logic [SLOT_W-1:0]                      wr1_next,
  input  logic [CELL_W-1:0]                      wr1_cell,
  input  logic [DESC_W-1:0]                      wr1_desc,

  input  logic                                   wr2_valid,
  input  logic [SLOT_W-1:0]                      wr2_slot,
  input  logic [SLOT_W-1:0]                      wr2_next,
  input  logic [CELL_W-1:0]                      wr2_cell,
  input  logic [DESC_W-1:0]                      wr2_desc,

  input  logic                                   wr3_valid,
  input  logic [SLOT_W-1:0]                      wr3_slot,
  input  logic [SLOT_W-1:0]                      wr3_next,
  input  logic [CELL_W-1:0]                      wr3_cell,
  input  logic [DESC_W-1:0]                      wr3_desc,

  input  logic                                   rd0_valid,
  input  logic [SLOT_W-1:0]                      rd0_slot,
  input  logic                                   rd1_valid,
  input  logic [SLOT_W-1:0]                      rd1_slot,
  input  logic                                   rd2_valid,
  input  logic [SLOT_W-1:0]                      rd2_slot,
  input  logic                                   rd3_valid,
  input  logic [SLOT_W-1:0]                      rd3_slot,

  output logic                                   ret0_valid,
  output logic [CELL_W-1:0]                      ret0_cell,
  output logic [DESC_W-1:0]                      ret0_desc,
  output logic [SLOT_W-1:0]                      ret0_next,
  output logic [1:0]                             ret0_error,

  output logic                                   ret1_valid,
  output logic [CELL_W-1:0]                      ret1_cell,
  output logic [DESC_W-1:0]                      ret1_desc,
  output logic [SLOT_W-1:0]                      ret1_next,
  output logic [1:0]                             ret1_error,

  output logic                                   ret2_valid,
  output logic [CELL_W-1:0]                      ret2_cell,
  output logic [DESC_W-1:0]                      ret2_desc,
  output logic [SLOT_W-1:0]                      ret2_next,
  output logic [1:0]                             ret2_error,

  output logic                                   ret3_valid,
  output logic [CELL_W-1:0]                      ret3_cell,
  output logic [DESC_W-1:0]                      ret3_desc,
  output logic [SLOT_W-1:0]                      ret3_next,
  output logic [1:0]                             ret3_error,

  output logic [BANKS_PER_PARTITION-1:0]         free_valid,
  output logic [ENTRY_W*BANKS_PER_PARTITION-1:0] free_entry,
  input  logic [BANKS_PER_PARTITION-1:0]         free_credit
);

  // ---------------------------------------------------------------------------
  // Reset, identity and BIST request
  // ---------------------------------------------------------------------------
  // The reset is synchronized in the top and only registered at the pin.
  logic local_rst_n;
  logic [1:0] partition_number;
  logic bist_request;
  logic [BANKS_PER_PARTITION-1:0][BANK_W-1:0] bank_number;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    partition_number <= partition_id;
    for (int k = 0; k < BANKS_PER_PARTITION; k++) begin
      bank_number[k] <= BANK_W'(partition_number * BANKS_PER_PARTITION + k);
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      bist_request <= 1'b0;
    end else begin
      bist_request <= bist_start;
    end
  end

  // This flop alone hands every macro of the partition to the BIST engine,
  // so that the constraints of each mode can fix it by name.
  logic collar_select;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      collar_select <= 1'b0;
    end else begin
      collar_select <= bist_request;
    end
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Port packing
  // ---------------------------------------------------------------------------
  logic [PORTS-1:0]             wr_valid;
  logic [PORTS-1:0][SLOT_W-1:0] wr_slot;
  logic [PORTS-1:0][SLOT_W-1:0] wr_next;
  logic [PORTS-1:0][CELL_W-1:0] wr_cell;
  logic [PORTS-1:0][DESC_W-1:0] wr_desc;

  assign wr_valid = {wr3_valid, wr2_valid, wr1_valid, wr0_valid};
  assign wr_slot  = {wr3_slot,  wr2_slot,  wr1_slot,  wr0_slot};
  assign wr_next  = {wr3_next,  wr2_next,  wr1_next,  wr0_next};
  assign wr_cell  = {wr3_cell,  wr2_cell,  wr1_cell,  wr0_cell};
  assign wr_desc  = {wr3_desc,  wr2_desc,  wr1_desc,  wr0_desc};

  logic [LANES-1:0]             rd_valid;
  logic [LANES-1:0][SLOT_W-1:0] rd_slot;

  assign rd_valid = {rd3_valid, rd2_valid, rd1_valid, rd0_valid};
  assign rd_slot  = {rd3_slot,  rd2_slot,  rd1_slot,  rd0_slot};

  logic [LANES-1:0]             ret_valid;
  logic [LANES-1:0][CELL_W-1:0] ret_cell;
  logic [LANES-1:0][DESC_W-1:0] ret_desc;
  logic [LANES-1:0][SLOT_W-1:0] ret_next;
  logic [LANES-1:0][1:0]        ret_error;

  assign {ret3_valid, ret2_valid, ret1_valid, ret0_valid} = ret_valid;
  assign {ret3_cell,  ret2_cell,  ret1_cell,  ret0_cell}  = ret_cell;
  assign {ret3_desc,  ret2_desc,  ret1_desc,  ret0_desc}  = ret_desc;
  assign {ret3_next,  ret2_next,  ret1_next,  ret0_next}  = ret_next;
  assign {ret3_error, ret2_error, ret1_error, ret0_error} = ret_error;

  // ---------------------------------------------------------------------------
  // Crossbars
  // ---------------------------------------------------------------------------
  logic [BANKS_PER_PARTITION-1:0]              write_valid;
  logic [BANKS_PER_PARTITION-1:0][ENTRY_W-1:0] write_entry;
  logic [BANKS_PER_PARTITION-1:0][CELL_W-1:0]  write_cell;
  logic [BANKS_PER_PARTITION-1:0][LINK_W-1:0]  write_link;
  logic [BANKS_PER_PARTITION-1:0]              read_request;
  logic [BANKS_PER_PARTITION-1:0]              read_valid;
  logic [BANKS_PER_PARTITION-1:0][ENTRY_W-1:0] read_entry;
  logic [BANKS_PER_PARTITION-1:0][CELL_W-1:0]  read_cell;
  logic [BANKS_PER_PARTITION-1:0][LINK_W-1:0]  read_link;

  write_crossbar u_write_crossbar (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .bank_number (bank_number),
    .wr_valid    (wr_valid),
    .wr_slot     (wr_slot),
    .wr_next     (wr_next),
    .wr_cell     (wr_cell),
    .wr_desc     (wr_desc),
    .write_valid (write_valid),
    .write_entry (write_entry),
    .write_cell  (write_cell),
    .write_link  (write_link)
  );

  read_crossbar u_read_crossbar (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .bank_number  (bank_number),
    .rd_valid     (rd_valid),
    .rd_slot      (rd_slot),
    .write_valid  (write_valid),
    .read_request (read_request),
    .read_valid   (read_valid),
    .read_entry   (read_entry),
    .read_cell    (read_cell),
    .read_link    (read_link),
    .ret_valid    (ret_valid),
    .ret_cell     (ret_cell),
    .ret_desc     (ret_desc),
    .ret_next     (ret_next),
    .ret_error    (ret_error)
  );

  // ---------------------------------------------------------------------------
  // BIST engine
  // ---------------------------------------------------------------------------
  logic                           bist_enable;
  logic                           bist_write;
  logic [ENTRY_W-1:0]             bist_address;
  logic                           bist_data;
  logic                           bist_check;
  logic                           bist_expect;
  logic [BANKS_PER_PARTITION-1:0] bist_mismatch;

  bist_engine u_bist_engine (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .bist_request  (bist_request),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Banks and free lists
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < BANKS_PER_PARTITION; k++) begin : g_bank
    cell_bank u_cell_bank (
      .clk           (clk),
      .rst_n         (local_rst_n),
      .write_valid   (write_valid[k]),
      .write_entry   (write_entry[k]),
      .write_cell    (write_cell[k]),
      .write_link    (write_link[k]),
      .read_request  (read_request[k]),
      .read_entry    (read_entry[k]),
      .read_cell     (read_cell[k]),
      .read_link     (read_link[k]),
      .collar_select (collar_select),
      .bist_enable   (bist_enable),
      .bist_write    (bist_write),
      .bist_address  (bist_address),
      .bist_data     (bist_data),
      .bist_check    (bist_check),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[k])
    );

    free_list u_free_list (
      .clk           (clk),
      .rst_n         (local_rst_n),
      .hold          (collar_select),
      .release_valid (read_valid[k]),
      .release_entry (read_entry[k]),
      .free_valid    (free_valid[k]),
      .free_entry    (free_entry[ENTRY_W*k +: ENTRY_W]),
      .free_credit   (free_credit[k])
    );
  end

endmodule
