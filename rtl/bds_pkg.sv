package bds_pkg;

  // sizing
  localparam int PREFETCH_DEPTH = 24;
  localparam int PORTS = 4;
  localparam int DESTS = 16;
  localparam int LANES = 4;

  // packet buffer and descriptor rings
  localparam int RING_WORDS = 256;
  localparam int DESC_ENTRIES = 64;
  localparam int MIN_PACKET_BYTES = 64;
  localparam int MAX_PACKET_BYTES = 1536;

  // schedule and slot
  localparam int SCHEDULE_ENTRIES = 64;
  localparam int GUARD_RESET_WORDS = 8;
  localparam int MIN_BUDGET_WORDS = 3;
  // payload words read ahead of slot start, a full word buffer: a live read
  // reaches the fifo some 12 cycles after its request, later when ports meet
  // in one bank group
  localparam int PREFETCH_WORDS = 16;

  // partition request channels
  localparam int DESC_CREDITS = 4;
  localparam int WORD_CREDITS = 16;

  // port fifo
  localparam int FIFO_DEPTH = 32;
  localparam int LANE_WORD_BITS = 65;

  // burst framing
  localparam logic [7:0] HEADER_SYNC = 8'hA5;
  localparam logic [7:0] TRAILER_SYNC = 8'h5A;
  localparam logic [31:0] BLOCK_ID = 32'h4B42_4453;

  // descriptor fields
  function automatic logic [7:0] desc_offset(input logic [31:0] desc);
    return desc[7:0];
  endfunction

  function automatic logic [10:0] desc_bytes(input logic [31:0] desc);
    return desc[18:8];
  endfunction

  // schedule entry fields
  function automatic logic sched_enable(input logic [27:0] entry, input int port);
    return entry[port * 5 + 4];
  endfunction

  function automatic logic [3:0] sched_dest(input logic [27:0] entry, input int port);
    return entry[port * 5 +: 4];
  endfunction

  function automatic logic [7:0] sched_slot_words(input logic [27:0] entry);
    return entry[27:20];
  endfunction

endpackage
