// Shared widths of the ingress writer.
package ibw_pkg;

  // DATAPATH
  localparam int WORD_BITS  = 512;
  localparam int LANE_BITS  = 64;
  localparam int LANES      = 8;
  localparam int CHECK_BITS = 64;     // eight (72,64) codes, one per lane

  // PORTS AND CELLS
  localparam int GROUPS      = 4;     // partitions
  localparam int GROUP_PORTS = 8;
  localparam int PORT_BITS   = 3;
  localparam int SLOT_BITS   = 6;
  localparam int SLOTS       = 64;    // cells per bank
  localparam int CELL_BITS   = 10;    // {partition, bank, slot}
  localparam int LOCAL_CELL_BITS = 8; // {bank, slot}
  localparam int CELL_WORDS  = 4;
  localparam int CELL_BYTES  = 256;
  localparam int LENGTH_BITS = 14;
  localparam int TAG_BITS    = 8;

  // READY-CELL RECORD
  localparam int REC_BITS = 40;
  localparam int REC_PORT_LSB   = 0;
  localparam int REC_CELL       = 3;
  localparam int REC_WORDS_LSB  = 4;
  localparam int REC_SOP        = 6;
  localparam int REC_EOP        = 7;
  localparam int REC_BYTES_LSB  = 8;
  localparam int REC_LENGTH_LSB = 16;
  localparam int REC_FLAGS_LSB  = 30;
  localparam int REC_TAG_LSB    = 32;

  // FLOW CONTROL
  localparam int RECORD_CREDITS = 8;  // top FIFO depth per source
  localparam int BUFFER_WORDS   = 8;  // write buffer per bank, two full cells

  // RESPONSE STATUS BITS
  localparam int STATUS_CORRECTED   = 0;
  localparam int STATUS_UNCORRECTED = 1;
  localparam int STATUS_REFUSED     = 2;
  localparam int STATUS_UNALLOCATED = 3;

endpackage
