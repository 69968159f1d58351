// Shared sizes, records and codes of the receive placement engine.
package rpe_pkg;

  // SIZES
  localparam int CONNECTIONS = 256;
  localparam int RING_BEATS = 512;
  localparam int PAGE_QUEUE_DEPTH = 32;
  localparam int MAX_SEGMENT_BYTES = 9000;
  localparam int RANGE_WINDOW = 32768;

  // COMPLETION STATUS
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_EDGE = 2'd2;
  localparam logic [1:0] STATUS_ABORTED = 2'd3;

  // CORE COMMANDS
  localparam logic [3:0] OP_OPEN = 4'd1;
  localparam logic [3:0] OP_CLOSE = 4'd2;
  localparam logic [3:0] OP_READ_STATE = 4'd3;
  localparam logic [3:0] OP_XLATE_WRITE = 4'd4;
  localparam logic [3:0] OP_XLATE_READ = 4'd5;
  localparam logic [3:0] OP_READ_COUNTER = 4'd6;

  typedef struct packed {
    logic [3:0]  op;
    logic [7:0]  conn;
    logic [31:0] arg0;
    logic [31:0] arg1;
  } core_cmd_t;

  typedef struct packed {
    logic        fail;
    logic [31:0] result0;
    logic [31:0] result1;
  } core_result_t;

  // COUNTER EVENTS
  localparam int EV_SEGMENTS_PLACED = 0;
  localparam int EV_CHECKSUM_ERRORS = 1;
  localparam int EV_FRAMING_ERRORS = 2;
  localparam int EV_DUPLICATES = 3;
  localparam int EV_CLOSED_DROPS = 4;
  localparam int EV_WINDOW_DROPS = 5;
  localparam int EV_NOPAGE_DROPS = 6;
  localparam int EV_PIECES_WRITTEN = 8;
  localparam int EV_AXI_ERRORS = 9;
  localparam int EV_XLATE_MISSES = 10;
  localparam int EV_REFUSED_POSTS = 11;
  localparam int EV_RANGES_DROPPED = 12;
  localparam int EV_ABORTED_SEGMENTS = 13;
  localparam int EVENTS = 14;

  // SEGMENT RECORD, INTAKE TO LOOKUP
  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [13:0] len;
    logic [8:0]  beat;                  // first staging beat
  } seg_rec_t;

  // POST
  typedef struct packed {
    logic        anon;
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] addr;                  // IO address bits 23:8
  } post_t;

  // EDGE UPDATE, COMPLETION TO LOOKUP
  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] edge_seq;              // end of the range that holds completion's edge
  } edge_update_t;

  // STATE WORD AND DESCRIPTOR
  typedef struct packed {
    logic [7:0]  spare;
    logic [15:0] anon_off;
    logic        open;
    logic [3:0]  count;
    logic [2:0]  head;
    logic [31:0] rcv_nxt;
  } state_t;

  typedef struct packed {
    logic [15:0] addr;
    logic [15:0] len;
    logic [31:0] start;
  } descriptor_t;

  // JOB, LOOKUP TO SPLIT
  typedef enum logic [2:0] {
    JOB_PLACE   = 3'd0,                 // pieces, edge, pops
    JOB_RELEASE = 3'd1,                 // dropped segment
    JOB_EDGE    = 3'd2,                 // applied edge update, pops
    JOB_CLOSE   = 3'd3,                 // aborted pops, close
    JOB_REFUSE  = 3'd4,
    JOB_PAGE    = 3'd5,                 // page pushed to the page queue
    JOB_CLEAR   = 3'd6                  // page queue emptied
  } job_kind_t;

  typedef struct packed {
    job_kind_t         kind;
    logic [7:0]        conn;
    logic [31:0]       seq;             // segment or post sequence number
    logic [13:0]       len;             // segment length
    logic [8:0]        beat;            // first staging beat
    logic [31:0]       first;           // first new byte of the segment
    logic [13:0]       offset;          // first - seq
    logic [23:0]       first_io;        // IO address of the first byte when a buffer holds it
    logic [31:0]       new_edge;        // rcv_nxt after the command
    logic              advanced;
    logic              from_update;
    logic              range_valid;
    logic [2:0]        head;
    logic [3:0]        count;
    logic [7:0]        pop;             // ring slots returned
    logic [7:0]        overlap;         // slots that take bytes of the segment
    logic [7:0]        clamped;         // overlapping slot that starts at or below the first byte
    logic [7:0]        gap;             // anonymous bytes right before the slot
    logic              tail;            // anonymous bytes after the last slot
    logic [7:0]        start_late;      // slot starts at or beyond the segment end
    logic [7:0]        end_late;        // slot ends at or beyond the segment end
    logic              post_anon;
    logic [15:0]       post_len;
    logic [15:0]       post_addr;
    descriptor_t [7:0] desc;
  } job_t;

  // RECORD STREAM, SPLIT TO COMPLETION
  typedef enum logic [2:0] {
    REC_PIECE   = 3'd0,
    REC_EDGE    = 3'd1,
    REC_POP     = 3'd2,
    REC_REFUSE  = 3'd3,
    REC_CLOSE   = 3'd4,
    REC_RELEASE = 3'd5
  } rec_kind_t;

  typedef struct packed {
    rec_kind_t   kind;
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [23:0] io_addr;
    logic        anon;
    logic [13:0] stage_byte;
    logic        seg_last;
    logic [9:0]  release_beats;
    logic [1:0]  status;
    logic        advanced;
    logic        from_update;
    logic        range_valid;
    logic [15:0] range_start;
    logic [15:0] range_end;
  } rec_t;

  // TRANSLATED PIECE, TRANSLATE TO WRITE ENGINE
  typedef struct packed {
    rec_t        rec;
    logic        page_valid;
    logic [37:0] host_page;
  } xrec_t;

  // MBIST COLLAR BUS
  typedef struct packed {
    logic        active;                // collars take the macro
    logic        ce;
    logic        we;
    logic [10:0] addr;
    logic        data;                  // solid background bit
    logic        compare;               // check the read data of this access
    logic        expect_one;
    logic        clear;                 // clear the sticky fail bits, one cycle at the start of a run
    logic        walk;                  // clear walk access, taken by the state, range and translation collars only
    logic        walk_select;           // a 256x128 collar takes walk accesses only with this set
  } bist_bus_t;

  // SPLIT SUMS
  // The sign of a 32-bit sum with the upper half selected by the carry of the lower one. The upper half plus one
  // changes sign only when its lower fifteen bits are all ones, so the second upper sum needs no adder.
  function automatic logic split_sign(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [16:0] low_sum;
    logic [15:0] high_sum;
    low_sum = {1'b0, a[15:0]} + {1'b0, b[15:0]} + {16'd0, carry_in};
    high_sum = a[31:16] + b[31:16];
    split_sign = high_sum[15] ^ (low_sum[16] && (high_sum[14:0] == '1));
  endfunction

endpackage
