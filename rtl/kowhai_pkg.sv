package kowhai_pkg;

  // bridge size
  localparam int NUM_PORTS = 8;
  localparam int RING_A_PORT = 0;
  localparam int RING_B_PORT = 7;

  // queues per egress port, 4 to 8
  localparam int QUEUES_PER_PORT = 4;
  localparam int QUEUE_DEPTH = 4;

  // shared cell buffer
  localparam int NUM_CELLS = 1024;
  localparam int CELL_BITS = 10;
  localparam int CELL_BYTES = 16;
  localparam int MAX_FRAME_BYTES = 1536;
  localparam int MAX_FRAME_CELLS = MAX_FRAME_BYTES / CELL_BYTES;

  // gate control lists
  localparam int GCL_ENTRIES = 128;

  // stream recovery
  localparam int FRER_ENTRIES = 512;
  localparam int FRER_HISTORY = 32;

endpackage
