// Sizes shared by every level of the record scheduler.
package wgs_pkg;

  // NODE TABLE
  localparam int NODES      = 32;  // active nodes, 32 to 64; 32 comes nearest the planned size
  localparam int NODE_BITS  = 6;

  // RECORDS
  localparam int PAYLOAD_BITS = 256;
  localparam int PARITY_BITS  = 10;
  localparam int LINK_BITS    = PARITY_BITS + NODE_BITS + PAYLOAD_BITS;
  localparam int LANES        = 4;

  // QUEUE BANK
  localparam int BANK_SRAMS   = 8;
  localparam int SRAM_ROWS    = 64;
  localparam int ROW_BITS     = 6;
  localparam int SLOT_BITS    = 9;   // slot within one node's region in one bank
  localparam int OCC_BITS     = 10;  // 0 to 512 records of one node in one bank
  localparam int WBUF_ENTRIES = 24;
  // Besides its reads, a command holds its slot for about six cycles in transit,
  // so three slots are lost at one launch every two cycles. Keep the depth below
  // 16 for the batch builder's 4-bit command count.
  localparam int CMD_DEPTH    = 12;  // read commands queued in each bank

  // LEDGER AND BATCHES
  localparam int COUNT_BITS   = 12;  // free, reserved, committed
  localparam int POS_BITS     = 11;  // record position within a node's queue, modulo 2048
  localparam int BATCH_BITS   = 7;
  localparam int SIZE_BITS    = 7;   // launch size 1 to 64
  localparam int SHARE_BITS   = 5;   // records of one batch in one bank, 0 to 16
  localparam int TIMEOUT_BITS = 10;
  localparam int DESC_BITS    = 96;

  // REGISTER BUS
  localparam int ADDR_BITS    = 12;
  localparam int DATA_BITS    = 32;

endpackage
