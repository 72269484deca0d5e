// Testbench types and field helpers
`timescale 1ns/1ps

package arc_tb_pkg;

  // Sizes
  localparam int BANKS = 8;
  localparam int SOURCES = 1024;
  localparam int SETS = 2 * SOURCES;
  localparam int WAYS = 4;
  localparam int INFLIGHT_DEPTH = 32;
  localparam int ANSWER_LATENCY = 10;
  localparam int LATENCY_LIMIT = 10;

  // Serial-number arithmetic modulo 2^24
  localparam logic [23:0] HALF_SPACE = 24'h800000;

  // Opcodes
  localparam logic [1:0] OP_FETCH_ADD = 2'd0;
  localparam logic [1:0] OP_SWAP = 2'd1;
  localparam logic [1:0] OP_COMPARE_SWAP = 2'd2;
  localparam logic [1:0] OP_CLOSE = 2'd3;

  // Answer kinds (REPLAY is the bench's own code for the replay port)
  localparam int EXECUTE = 0;
  localparam int RETRY = 1;
  localparam int IN_PROGRESS = 2;
  localparam int STALE = 3;
  localparam int REPLAY = 4;

  // Ring frame and registers
  localparam int RING_NODES = 9;
  localparam int BANK_CONTROL = 0;
  localparam int BANK_STATUS = 1;
  localparam int BANK_HITS = 2;
  localparam int BANK_MISSES = 3;
  localparam int BANK_ALLOCATION_FAILS = 4;
  localparam int BANK_DROPPED_INSERTS = 5;
  localparam int BANK_OVERDUE = 6;
  localparam int TOP_IDENTIFICATION = 0;
  localparam int TOP_STATUS = 1;
  localparam int TOP_REQUESTS = 2;
  localparam int TOP_INSERTS = 3;
  localparam int TOP_ACKNOWLEDGMENTS = 4;
  localparam logic [31:0] TOP_IDENTIFIER = 32'h41524301;
  localparam int SCRUB_DEFAULT = 1024;

  // Overdue age range of an in-flight entry
  localparam int OVERDUE_EARLIEST = 3841;
  localparam int OVERDUE_LATEST = 4096;

  // Port words (first member is the most significant field)
  typedef struct packed {
    logic [11:0] context_id;
    logic [1:0]  opcode;
    logic [23:0] psn;
    logic [9:0]  source;
  } request_word_t;

  typedef struct packed {
    logic [11:0] context_id;
    logic [1:0]  kind;
    logic [23:0] psn;
    logic [9:0]  source;
  } verdict_word_t;

  typedef struct packed {
    logic [63:0] result;
    logic [5:0]  status;
    logic [23:0] psn;
    logic [9:0]  source;
  } insert_word_t;

  typedef struct packed {
    logic [23:0] psn;
    logic [9:0]  source;
  } ack_word_t;

  typedef struct packed {
    logic        write;
    logic [3:0]  target;
    logic [2:0]  address;
    logic [31:0] data;
  } ring_frame_t;

  // Check that a is at or below b
  function automatic bit at_or_below(logic [23:0] a, logic [23:0] b);
    logic [23:0] distance;
    distance = b - a;
    return distance < HALF_SPACE;
  endfunction

  // Check that a comes after b
  function automatic bit after(logic [23:0] a, logic [23:0] b);
    return !at_or_below(a, b);
  endfunction

  function automatic int bank_of(logic [9:0] source);
    return int'(source[2:0]);
  endfunction

  function automatic int set_of(logic [9:0] source, logic [23:0] psn);
    return int'({source, psn[0]});
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      EXECUTE: return "EXECUTE";
      RETRY: return "RETRY";
      IN_PROGRESS: return "IN_PROGRESS";
      STALE: return "STALE";
      REPLAY: return "REPLAY";
      default: return "UNKNOWN";
    endcase
  endfunction

  // Ring position of each node: top, then banks 0, 1, 2, 3, 7, 6, 5, 4
  function automatic int ring_target_of_bank(int bank);
    case (bank)
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 4;
      7: return 5;
      6: return 6;
      5: return 7;
      default: return 8;
    endcase
  endfunction

  // Whether a node holds a frame for the handshake with clk: a read that a node
  // performs at one of its counter addresses (Interface, section Register ring). Every
  // other frame takes exactly the 9-cycle round trip.
  function automatic bit ring_reads_counter(bit write, logic [3:0] target, logic [2:0] address);
    if (write || target > 4'd8)
      return 0;
    if (target == 4'd0)
      return address >= 3'(TOP_REQUESTS) && address <= 3'(TOP_ACKNOWLEDGMENTS);
    return address >= 3'(BANK_HITS) && address <= 3'(BANK_OVERDUE);
  endfunction

  // Target field of a frame on its way back
  function automatic logic [3:0] returned_target(logic [3:0] target);
    if (target <= 4'd8)
      return target + 4'd7;
    return target - 4'd9;
  endfunction

endpackage
