// IEEE 1149.1 test access port with IDCODE, BYPASS and MBIST control and status.
module rpe_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST START HANDSHAKE
  output logic        tap_mbist_req,
  input  logic        tap_mbist_ack,         // clk level

  // MBIST STATUS FROM CLK
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fail
);

  localparam logic [31:0] IDCODE_VALUE = 32'h15250001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // Controller states in the encoding of the standard's state table
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  // CONTROLLER
  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      ir <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  logic select_idcode;
  logic select_ctrl;
  logic select_stat;

  assign select_idcode = ir == IR_IDCODE;
  assign select_ctrl = ir == IR_MBIST_CTRL;
  assign select_stat = ir == IR_MBIST_STAT;

  // STATUS FROM CLK
  // Busy falls and done rises on one clk edge, and their two synchronizers can resolve that edge on
  // neighbouring tck edges. The pair is therefore passed on only once it has read the same on two edges in
  // a row, so a capture shows one edge's change whole and never half of it. The fail bits are taken while
  // the synchronized done is high and kept after it falls. They hold still from the end of a run until the
  // next run has drained, whatever rst_n does, and reach the status ahead of the done they belong to.
  logic busy_sync;
  logic done_sync;
  logic ack_sync;
  logic [1:0] pair_last;
  logic [1:0] pair_stable;                   // {busy, done}
  logic [11:0] fail_bits;
  logic [14:0] status;

  rpe_sync u_busy_sync (
    .clk (tck),
    .d   (mbist_busy),
    .q   (busy_sync)
  );

  rpe_sync u_done_sync (
    .clk (tck),
    .d   (mbist_done),
    .q   (done_sync)
  );

  rpe_sync u_ack_sync (
    .clk (tck),
    .d   (tap_mbist_ack),
    .q   (ack_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      pair_last <= '0;
      pair_stable <= '0;
    end else begin
      pair_last <= {busy_sync, done_sync};
      if ({busy_sync, done_sync} == pair_last) begin
        pair_stable <= pair_last;
      end
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      fail_bits <= '0;
    end else if (done_sync) begin
      fail_bits <= mbist_fail;
    end
  end

  always_comb begin
    status = {12'd0, 1'b0, pair_stable[0], pair_stable[1]};
    if (pair_stable[0]) begin
      status[14:3] = fail_bits;
      status[2] = |fail_bits;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register, and each instruction shifts in at its own length.
  logic [31:0] dr_shift;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE_VALUE;
      end else if (select_stat) begin
        dr_shift <= {17'd0, status};
      end else if (select_ctrl) begin
        dr_shift <= {31'd0, tap_mbist_req};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_stat) begin
        dr_shift <= {17'd0, tdi, dr_shift[14:1]};
      end else begin
        dr_shift <= {31'd0, tdi};
      end
    end
  end

  // MBIST START REQUEST
  // A four-phase level handshake. A request made before the previous acknowledge has fallen is ignored.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_mbist_req <= 1'b0;
    end else if (tap_mbist_req) begin
      if (ack_sync) begin
        tap_mbist_req <= 1'b0;
      end
    end else if ((state == UPDATE_DR) && select_ctrl && dr_shift[0] && !ack_sync) begin
      tap_mbist_req <= 1'b1;
    end
  end

  // TEST DATA OUT
  logic tdo_data;

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_data <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_data <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_data <= dr_shift[0];
    end else begin
      tdo_data <= 1'b0;
    end
  end

  assign tdo = tdo_data;

endmodule
