// Shared sizes of VOLTRI-LAG
package voltri_pkg;

  // traffic classes per port (2 to 8)
  localparam int NUM_TC = 2;

  localparam int NUM_PORTS = 4;
  localparam int NUM_MEMBERS = 4;
  localparam int NUM_GROUPS = 4;
  localparam int NUM_QUEUES = NUM_PORTS * NUM_TC;
  localparam int QUEUE_BITS = $clog2(NUM_QUEUES);
  localparam int TC_BITS = 3;

  // cell buffer
  localparam int NUM_CELLS = 128;
  localparam int CELL_BITS = 7;
  localparam int CELL_WORDS = 16;
  localparam int NUM_BANKS = 4;

  // frame sizes in bytes, as the MAC delivers them (no FCS)
  localparam int MIN_FRAME_BYTES = 60;
  localparam int MAX_FRAME_BYTES = 1518;
  localparam int TAG_BYTES = 8;
  localparam int MAX_FRAME_WORDS = (MAX_FRAME_BYTES + TAG_BYTES + 3) / 4;
  localparam int MAX_FRAME_CELLS = (MAX_FRAME_WORDS + CELL_WORDS - 1) / CELL_WORDS;
  localparam int WORD_COUNT_BITS = 9;
  localparam int CELL_COUNT_BITS = 5;

  // credits, in cells
  localparam int CREDIT_BITS = 12;

  // member table entry
  localparam int BUCKET_BITS = 8;
  localparam int INFLIGHT_BITS = 11;

  // member FIFO slots for each partition
  localparam int LANE_FIFO_WORDS = 8;

  // partition egress lane buffer, and the fill at which a lane asks for a row
  localparam int LANE_BUFFER_WORDS = 16;
  localparam int LANE_REQUEST_WORDS = 12;

  localparam logic [15:0] ETAG_TPID = 16'h893F;

endpackage
