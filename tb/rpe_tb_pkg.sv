`timescale 1ns/1ps

package rpe_tb_pkg;

  // CASE FILE OPERATIONS
  // Word layout: op[127:120] conn[119:112] seq[111:80] len[79:64] addr[63:48] arg[47:16] flags[15:0]
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_RESET_ALL = 8'h01;
  localparam logic [7:0] OP_OPEN = 8'h02;
  localparam logic [7:0] OP_CLOSE = 8'h03;
  localparam logic [7:0] OP_XLATE = 8'h04;
  localparam logic [7:0] OP_POST = 8'h05;
  localparam logic [7:0] OP_SEG = 8'h06;
  localparam logic [7:0] OP_SEG_REST = 8'h07;
  localparam logic [7:0] OP_WAIT = 8'h08;
  localparam logic [7:0] OP_SYNC = 8'h09;
  localparam logic [7:0] OP_QUIET = 8'h0A;
  localparam logic [7:0] OP_EXPECT_CPL = 8'h0B;
  localparam logic [7:0] OP_EXPECT_STATE = 8'h0C;
  localparam logic [7:0] OP_EXPECT_COUNTER = 8'h0D;
  localparam logic [7:0] OP_EXPECT_EDGE = 8'h0E;
  localparam logic [7:0] OP_MBIST = 8'h0F;
  localparam logic [7:0] OP_RESET = 8'h10;
  localparam logic [7:0] OP_CPL_MODE = 8'h11;
  localparam logic [7:0] OP_AXI_MODE = 8'h12;
  localparam logic [7:0] OP_AXI_ERROR = 8'h13;
  localparam logic [7:0] OP_MARK_WRITES = 8'h14;
  localparam logic [7:0] OP_EXPECT_WRITES = 8'h15;
  localparam logic [7:0] OP_WAIT_DONE = 8'h16;
  localparam logic [7:0] OP_STRICT = 8'h17;
  localparam logic [7:0] OP_MEASURE_START = 8'h18;
  localparam logic [7:0] OP_MEASURE_STOP = 8'h19;
  localparam logic [7:0] OP_CMD_RAW = 8'h1A;
  localparam logic [7:0] OP_EXPECT_XLATE = 8'h1B;
  localparam logic [7:0] OP_TAP_IDCODE = 8'h1C;
  localparam logic [7:0] OP_EXPECT_MBIST = 8'h1D;
  localparam logic [7:0] OP_SEG_MODE = 8'h1E;
  localparam logic [7:0] OP_WATCHDOG = 8'h1F;
  localparam logic [7:0] OP_AHB_CHECKS = 8'h20;
  localparam logic [7:0] OP_B_DELAY = 8'h21;
  localparam logic [7:0] OP_BLOCK_LOOKUP = 8'h22;
  localparam logic [7:0] OP_LOOSE = 8'h23;
  localparam logic [7:0] OP_RACE = 8'h24;
  localparam logic [7:0] OP_EXPECT_RACE = 8'h25;
  localparam logic [7:0] OP_FILL = 8'h26;
  localparam logic [7:0] OP_EXPECT_SWEEP = 8'h27;
  localparam logic [7:0] OP_FRAMING_FLOOD = 8'h28;
  localparam logic [7:0] OP_SEG_REPEAT = 8'h29;
  localparam logic [7:0] OP_FABRIC_SWEEP = 8'h2A;
  localparam logic [7:0] OP_STATUS_RESET = 8'h2B;
  localparam logic [7:0] OP_COMMAND_RESET = 8'h2C;
  localparam logic [7:0] OP_STATUS_FABRIC_RESET = 8'h2D;
  localparam logic [7:0] OP_FABRIC_PULSES = 8'h2E;

  // SEG FLAGS
  localparam int SEG_BAD_CSUM = 0;
  localparam int SEG_TLAST_EARLY = 1;
  localparam int SEG_TLAST_LATE = 2;
  localparam int SEG_ASYNC = 3;
  localparam int SEG_PARTIAL = 4;
  localparam int SEG_RAW_BEATS = 5;
  localparam int SEG_LATENCY = 6;
  localparam int SEG_MARK = 7;
  localparam int SEG_CSUM_GIVEN = 8;
  localparam int SEG_TIMED = 9;

  // POST FLAGS
  localparam int POST_ANON = 0;
  localparam int POST_ASYNC = 1;
  localparam int POST_PROMPT = 2;
  localparam int POST_MARK = 3;

  // CLOSE FLAGS
  localparam int CLOSE_AT_MARK = 0;
  localparam int CLOSE_RELEASE_CPL = 1;

  // BLOCK FLAGS
  localparam int BLOCK_POSTS = 0;

  // Items with a mark start this many cycles after their operation, so that a command can be armed first
  localparam int MARK_LEAD = 80;

  // RESET FLAGS
  localparam int RESET_CORE = 0;
  localparam int RESET_FABRIC = 1;
  localparam int RESET_TAP = 2;
  localparam int RESET_TEST_MODE = 3;
  localparam int RESET_FIRST_TRANSFER = 4;
  localparam int RESET_CMD_IN_FLIGHT = 5;
  localparam int RESET_NO_WAIT = 6;
  localparam int RESET_CMD_CLOSE = 7;

  // MBIST FLAGS
  localparam int MBIST_FROM_AHB = 0;
  localparam int MBIST_FROM_TAP = 1;
  localparam int MBIST_FIGURE = 2;
  localparam int MBIST_RESTART_WHILE_BUSY = 3;
  localparam int MBIST_IN_WALK = 4;
  localparam int MBIST_EVERY_CYCLE = 5;
  localparam int MBIST_HELD_DRAIN = 6;

  // COMPLETION STATUS
  localparam logic [1:0] ST_DONE = 2'd0;
  localparam logic [1:0] ST_REFUSED = 2'd1;
  localparam logic [1:0] ST_EDGE = 2'd2;
  localparam logic [1:0] ST_ABORTED = 2'd3;

  // REGISTER MAP
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0004;
  localparam logic [15:0] REG_CMD = 16'h0010;
  localparam logic [15:0] REG_CMD_ARG0 = 16'h0014;
  localparam logic [15:0] REG_CMD_ARG1 = 16'h0018;
  localparam logic [15:0] REG_CMD_STATUS = 16'h001C;
  localparam logic [15:0] REG_CMD_RESULT0 = 16'h0020;
  localparam logic [15:0] REG_CMD_RESULT1 = 16'h0024;
  localparam logic [15:0] REG_MBIST_CONTROL = 16'h0030;
  localparam logic [15:0] REG_MBIST_STATUS = 16'h0034;
  localparam logic [31:0] ID_VALUE = 32'h52504501;
  localparam logic [31:0] IDCODE_VALUE = 32'h15250001;

  localparam logic [3:0] CMD_OPEN = 4'd1;
  localparam logic [3:0] CMD_CLOSE = 4'd2;
  localparam logic [3:0] CMD_READ_STATE = 4'd3;
  localparam logic [3:0] CMD_XLATE_WRITE = 4'd4;
  localparam logic [3:0] CMD_XLATE_READ = 4'd5;
  localparam logic [3:0] CMD_READ_COUNTER = 4'd6;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int WALK_CYCLES = 2048;
  localparam int MARCH_CYCLES = 20480;
  localparam int MBIST_LIMIT = 25000;

  // An idle block takes a fixed time from the start write to the status read that shows done, so the figure run
  // is held to it. A change of the drain window or of the march moves it, and the figure must then be recorded again.
  localparam int MBIST_IDLE_CYCLES = 20631;
  localparam int MBIST_IDLE_SLACK = 8;       // two status reads

  // LOOKUP CAPTURE CHECK
  // Counted by the checker that make bench binds into the lookup
  longint capture_steps = 0;                 // command steps after the capture step
  int capture_faults = 0;

  // Macro instance of each fail bit, as a model prints its own path in RTL and in the netlists
  localparam string MACRO_PATHS[12] = '{
    "rpe_tb.dut.u_staging.u_bank0_low.u_ram",
    "rpe_tb.dut.u_staging.u_bank0_high.u_ram",
    "rpe_tb.dut.u_staging.u_bank1_low.u_ram",
    "rpe_tb.dut.u_staging.u_bank1_high.u_ram",
    "rpe_tb.dut.u_lookup.u_state.u_ram",
    "rpe_tb.dut.u_lookup.u_desc0.u_ram",
    "rpe_tb.dut.u_lookup.u_desc1.u_ram",
    "rpe_tb.dut.u_lookup.u_desc2.u_ram",
    "rpe_tb.dut.u_lookup.u_desc3.u_ram",
    "rpe_tb.dut.u_translate.u_xlate0.u_ram",
    "rpe_tb.dut.u_translate.u_xlate1.u_ram",
    "rpe_tb.dut.u_complete.u_ranges.u_ram"
  };

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // PAYLOAD AND CHECKSUM
  // A connection set to ones carries bytes of 8'hFF only, which drives every carry of the checksum.
  function automatic logic [7:0] payload(input logic [7:0] conn, input logic [31:0] seq, input logic [7:0] gen,
                                         input bit ones = 0);
    logic [31:0] x;
    if (ones)
      return 8'hFF;
    x = (seq ^ {conn, 8'h00, conn, 8'h00}) * 32'h9E3779B1;
    return (x[31:24] ^ x[23:16]) + gen * 8'd37;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    logic [31:0] s;
    s = sum;
    while (s[31:16] != 0)
      s = {16'h0, s[15:0]} + {16'h0, s[31:16]};
    return s[15:0];
  endfunction

  // seg_csum that makes the one's-complement sum 16'hFFFF
  function automatic logic [15:0] good_csum(input logic [7:0] conn, input logic [31:0] seq, input int len,
                                            input logic [7:0] gen, input bit ones = 0);
    logic [31:0] sum;
    logic [7:0] high;
    logic [7:0] low;
    sum = 0;
    for (int j = 0; j < len; j += 2) begin
      high = payload(conn, seq + j, gen, ones);
      low = (j + 1 < len) ? payload(conn, seq + j + 1, gen, ones) : 8'h00;
      sum = {16'h0, fold(sum)} + {16'h0, high, low};
    end
    return ~fold(sum);
  endfunction

  function automatic int serial(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] d;
    d = a - b;
    return $signed(d);
  endfunction

endpackage
