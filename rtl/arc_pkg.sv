// ARC shared constants

package arc_pkg;

  // Banks and steering
  localparam int BANK_COUNT = 8;
  localparam int BANK_INDEX_WIDTH = 3;

  // Port fields
  localparam int SOURCE_WIDTH = 10;
  localparam int SOURCE_HIGH_WIDTH = 7;
  localparam int PSN_WIDTH = 24;
  localparam int OPCODE_WIDTH = 2;
  localparam int KIND_WIDTH = 2;
  localparam int CONTEXT_WIDTH = 12;
  localparam int STATUS_WIDTH = 6;
  localparam int RESULT_WIDTH = 64;

  // Port widths
  localparam int REQUEST_WIDTH = 48;
  localparam int VERDICT_WIDTH = 48;
  localparam int INSERT_WIDTH = 104;
  localparam int REPLAY_WIDTH = 104;
  localparam int ACK_WIDTH = 34;

  // Bank port widths (source[2:0] dropped)
  localparam int BANK_REQUEST_WIDTH = 45;
  localparam int BANK_INSERT_WIDTH = 101;
  localparam int BANK_ACK_WIDTH = 31;
  localparam int BANK_ANSWER_WIDTH = 101;

  // Bank request fields
  localparam int BANK_REQUEST_SOURCE_LSB = 0;
  localparam int BANK_REQUEST_PSN_LSB = 7;
  localparam int BANK_REQUEST_OPCODE_LSB = 31;
  localparam int BANK_REQUEST_CONTEXT_LSB = 33;

  // Bank insert and replay answer fields
  localparam int BANK_INSERT_SOURCE_LSB = 0;
  localparam int BANK_INSERT_PSN_LSB = 7;
  localparam int BANK_INSERT_STATUS_LSB = 31;
  localparam int BANK_INSERT_RESULT_LSB = 37;

  // Bank verdict answer fields
  localparam int BANK_VERDICT_KIND_LSB = 31;
  localparam int BANK_VERDICT_CONTEXT_LSB = 33;
  localparam int BANK_VERDICT_WIDTH = 45;

  // Opcodes
  localparam logic [1:0] OPCODE_FETCH_ADD = 2'd0;
  localparam logic [1:0] OPCODE_SWAP = 2'd1;
  localparam logic [1:0] OPCODE_COMPARE_SWAP = 2'd2;
  localparam logic [1:0] OPCODE_CLOSE = 2'd3;

  // Verdict kinds
  localparam logic [1:0] KIND_EXECUTE = 2'd0;
  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_IN_PROGRESS = 2'd2;
  localparam logic [1:0] KIND_STALE = 2'd3;

  // Cache geometry
  localparam int WAY_COUNT = 4;
  localparam int SET_COUNT = 256;
  localparam int SET_INDEX_WIDTH = 8;
  localparam int SOURCES_PER_BANK = 128;
  localparam int OVERDUE_AGE = 4096;

  // Memory words
  localparam int RESULT_WORD_WIDTH = 64;
  localparam int TAG_WORD_WIDTH = 34;
  localparam int TAG_PSN_WIDTH = 23;
  localparam int TAG_STATUS_LSB = 23;
  localparam int WATERMARK_WORD_WIDTH = 64;
  localparam int WATERMARK_ADDRESS_WIDTH = 7;

  // Credits and FIFO depths
  localparam int REQUEST_CREDITS = 6;
  localparam int INSERT_CREDITS = 6;
  localparam int ANSWER_CREDITS = 8;
  localparam int ANSWER_FIFO_DEPTH = ANSWER_CREDITS;

  // Resets
  localparam int CORE_RESET_STRETCH = 32;

  // Register ring frame
  localparam int RING_FRAME_WIDTH = 40;
  localparam int RING_DATA_WIDTH = 32;
  localparam int RING_ADDRESS_LSB = 32;
  localparam int RING_ADDRESS_WIDTH = 3;
  localparam int RING_TARGET_LSB = 35;
  localparam int RING_TARGET_WIDTH = 4;
  localparam int RING_WRITE_BIT = 39;
  localparam logic [3:0] RING_TARGET_DONE = 4'd15;

  // Register ring addresses
  localparam logic [2:0] RING_ADDRESS_CONTROL = 3'd0;
  localparam logic [2:0] RING_ADDRESS_IDENTIFICATION = 3'd0;
  localparam logic [2:0] RING_ADDRESS_STATUS = 3'd1;
  localparam logic [2:0] RING_ADDRESS_FIRST_COUNTER = 3'd2;
  localparam logic [31:0] RING_IDENTIFICATION = 32'h4152_4301;

  // Bank counters, in address order from 2
  localparam int BANK_COUNTER_COUNT = 5;
  localparam int COUNTER_HITS = 0;
  localparam int COUNTER_MISSES = 1;
  localparam int COUNTER_ALLOCATION_FAILS = 2;
  localparam int COUNTER_DROPPED_INSERTS = 3;
  localparam int COUNTER_OVERDUE_ENTRIES = 4;

  // Top counters, in address order from 2
  localparam int TOP_COUNTER_COUNT = 3;
  localparam int COUNTER_REQUESTS = 0;
  localparam int COUNTER_INSERTS = 1;
  localparam int COUNTER_ACKS = 2;

  // Scrub
  localparam int SCRUB_INTERVAL_WIDTH = 11;
  localparam logic [10:0] SCRUB_INTERVAL_DEFAULT = 11'd1024;

  // Scan chains
  localparam int BANK_SCAN_CHAIN_COUNT = 5;
  localparam int TOP_SCAN_CHAIN_COUNT = 6;

endpackage
