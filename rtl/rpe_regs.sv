// AHB-Lite register slave with the fabric-clock side of the command and MBIST handshakes.
module rpe_regs
  import rpe_pkg::*;
(
  input  logic         hclk,
  input  logic         hresetn,                // pin, released synchronously to hclk

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // COMMAND HANDSHAKE
  output logic         cmd_req,
  output core_cmd_t    cmd_held,
  input  logic         cmd_ack,                // clk level
  input  core_result_t cmd_result,             // clk, stable while cmd_ack is high

  // MBIST START HANDSHAKE
  output logic         mbist_req,
  input  logic         mbist_ack,              // clk level

  // CORE STATUS (clk)
  input  logic         core_ready,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [11:0]  mbist_fail
);

  localparam logic [31:0] ID_VALUE = 32'h5250_4501;

  // Word addresses, haddr[15:2]
  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_STATUS = 14'h0001;
  localparam logic [13:0] ADDR_CMD = 14'h0004;
  localparam logic [13:0] ADDR_CMD_ARG0 = 14'h0005;
  localparam logic [13:0] ADDR_CMD_ARG1 = 14'h0006;
  localparam logic [13:0] ADDR_CMD_STATUS = 14'h0007;
  localparam logic [13:0] ADDR_CMD_RESULT0 = 14'h0008;
  localparam logic [13:0] ADDR_CMD_RESULT1 = 14'h0009;
  localparam logic [13:0] ADDR_MBIST_CONTROL = 14'h000C;
  localparam logic [13:0] ADDR_MBIST_STATUS = 14'h000D;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_CLEAR,                                  // wait for the previous acknowledge to fall
    HS_REQUEST,
    HS_RELEASE
  } handshake_t;

  // STATUS SYNCHRONIZERS
  logic ack;
  logic bist_ack;
  logic ready_sync;
  logic busy_sync;
  logic done_sync;

  rpe_sync u_ack_sync (
    .clk (hclk),
    .d   (cmd_ack),
    .q   (ack)
  );

  rpe_sync u_mbist_ack_sync (
    .clk (hclk),
    .d   (mbist_ack),
    .q   (bist_ack)
  );

  rpe_sync u_core_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  rpe_sync u_mbist_busy_sync (
    .clk (hclk),
    .d   (mbist_busy),
    .q   (busy_sync)
  );

  rpe_sync u_mbist_done_sync (
    .clk (hclk),
    .d   (mbist_done),
    .q   (done_sync)
  );

  // MBIST BUSY, DONE AND FAIL BITS
  // Busy falls and done rises on one clk edge, and done falls and busy rises on another. Their two
  // synchronizers can resolve such an edge on neighbouring hclk edges, so the pair is passed on only once
  // it has read the same on two edges in a row, which shows one edge's change whole and never half of it.
  // The views of busy and done are then loaded together. The fail bits are taken while the synchronized
  // done is high and kept after it falls. They hold still from the end of a run until the next run has
  // drained, whatever rst_n does, and done reaches the views two edges after the fail bits are taken, so a
  // read never shows done without the fail bits of its run. Done is also hidden while a start from this
  // side is in its handshake, because the core clears it only once the request has crossed.
  // The filter, the views and the fail bits follow the core's state and have no hresetn reset, like the
  // synchronizers in front of them: hresetn would clear what the core still holds, and the first transfer
  // after it would read the state of the filter's restart instead of the core's.
  logic        mbist_pending;
  logic [1:0]  pair_sync;
  logic [1:0]  pair_last;
  logic [1:0]  pair_stable;                    // {busy, done}
  logic        busy_view;
  logic        done_view;
  logic [11:0] fail_bits;

  assign pair_sync = {busy_sync, done_sync};

  always_ff @(posedge hclk) begin
    pair_last <= pair_sync;
    if (pair_sync == pair_last) begin
      pair_stable <= pair_sync;
    end
    busy_view <= pair_stable[1];
    done_view <= pair_stable[0];
  end

  always_ff @(posedge hclk) begin
    if (done_sync) begin
      fail_bits <= mbist_fail;
    end
  end

  // ADDRESS PHASE
  logic        data_phase;
  logic        data_write;
  logic        data_word;
  logic [13:0] data_addr;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word <= 1'b0;
      data_addr <= '0;
    end else if (ahb_hready) begin
      data_phase <= ahb_hsel && ahb_htrans[1];
      data_write <= ahb_hwrite;
      data_word <= ahb_hsize == 3'd2;
      data_addr <= ahb_haddr[15:2];
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;

  // DATA PHASE WRITES
  logic write_strobe;
  logic cmd_write;
  logic cmd_busy;
  logic cmd_accept;
  logic opcode_known;

  assign write_strobe = data_phase && data_write && data_word && ahb_hready;
  assign cmd_write = write_strobe && (data_addr == ADDR_CMD);
  assign cmd_accept = cmd_write && !cmd_busy;

  always_comb begin
    case (ahb_hwdata[3:0])
      OP_OPEN, OP_CLOSE, OP_READ_STATE, OP_XLATE_WRITE, OP_XLATE_READ, OP_READ_COUNTER: opcode_known = 1'b1;
      default: opcode_known = 1'b0;
    endcase
  end

  logic [31:0] arg0;
  logic [31:0] arg1;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      arg0 <= '0;
      arg1 <= '0;
    end else begin
      if (write_strobe && (data_addr == ADDR_CMD_ARG0)) begin
        arg0 <= ahb_hwdata;
      end
      if (write_strobe && (data_addr == ADDR_CMD_ARG1)) begin
        arg1 <= ahb_hwdata;
      end
    end
  end

  // Command copy for the core. It has no reset, so that a register reset in the middle of a
  // command cannot change what the core may still be reading.
  always_ff @(posedge hclk) begin
    if (cmd_accept) begin
      cmd_held.op <= ahb_hwdata[3:0];
      cmd_held.conn <= ahb_hwdata[15:8];
      cmd_held.arg0 <= arg0;
      cmd_held.arg1 <= arg1;
    end
  end

  // COMMAND HANDSHAKE
  // After a register reset the request is low and a new one waits for the acknowledge of any
  // earlier command to fall. The core drops the result of a command whose request fell early.
  handshake_t  cmd_state;
  logic        cmd_fail;
  logic        cmd_overrun;
  logic [31:0] result0;
  logic [31:0] result1;

  assign cmd_busy = cmd_state != HS_IDLE;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cmd_state <= HS_IDLE;
      cmd_req <= 1'b0;
      cmd_fail <= 1'b0;
      cmd_overrun <= 1'b0;
      result0 <= '0;
      result1 <= '0;
    end else begin
      case (cmd_state)
        HS_IDLE: begin
          if (cmd_write) begin
            cmd_overrun <= 1'b0;
            if (opcode_known) begin
              cmd_fail <= 1'b0;
              cmd_state <= HS_CLEAR;
            end else begin
              cmd_fail <= 1'b1;
              result0 <= '0;
              result1 <= '0;
            end
          end
        end

        HS_CLEAR: begin
          if (!ack) begin
            cmd_req <= 1'b1;
            cmd_state <= HS_REQUEST;
          end
        end

        HS_REQUEST: begin
          if (ack) begin
            cmd_req <= 1'b0;
            cmd_fail <= cmd_result.fail;
            result0 <= cmd_result.result0;
            result1 <= cmd_result.result1;
            cmd_state <= HS_RELEASE;
          end
        end

        HS_RELEASE: begin
          if (!ack) begin
            cmd_state <= HS_IDLE;
          end
        end

        default: begin
          cmd_state <= HS_IDLE;
        end
      endcase

      if (cmd_write && cmd_busy) begin
        cmd_overrun <= 1'b1;
      end
    end
  end

  // MBIST START HANDSHAKE
  // A start while the previous request is still in its handshake is ignored, as is one while
  // a run is busy, which the core side ignores in turn.
  logic mbist_start;

  assign mbist_start = write_strobe && (data_addr == ADDR_MBIST_CONTROL) && ahb_hwdata[0];
  assign mbist_pending = mbist_req || bist_ack;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      mbist_req <= 1'b0;
    end else if (mbist_req && bist_ack) begin
      mbist_req <= 1'b0;
    end else if (mbist_start && !mbist_pending) begin
      mbist_req <= 1'b1;
    end
  end

  // READ DATA
  // Busy includes the start handshake, so that a poll right after the start does not see idle, and done
  // and the fail bits are hidden for as long. Core ready is hidden while MBIST is busy, because the core
  // clears its ready only once the drain has ended.
  logic        mbist_busy_view;
  logic        mbist_done_view;
  logic [11:0] mbist_fail_view;
  logic        core_ready_view;

  assign mbist_busy_view = busy_view || mbist_pending;
  assign mbist_done_view = done_view && !mbist_pending;
  assign mbist_fail_view = mbist_done_view ? fail_bits : '0;
  assign core_ready_view = ready_sync && !mbist_busy_view;

  always_comb begin
    ahb_hrdata = '0;
    if (data_phase && !data_write) begin
      case (data_addr)
        ADDR_ID:           ahb_hrdata = ID_VALUE;
        ADDR_STATUS:       ahb_hrdata = {28'd0, mbist_done_view, mbist_busy_view, cmd_busy, core_ready_view};
        ADDR_CMD_ARG0:     ahb_hrdata = arg0;
        ADDR_CMD_ARG1:     ahb_hrdata = arg1;
        ADDR_CMD_STATUS:   ahb_hrdata = {29'd0, cmd_overrun, cmd_fail, cmd_busy};
        ADDR_CMD_RESULT0:  ahb_hrdata = result0;
        ADDR_CMD_RESULT1:  ahb_hrdata = result1;
        ADDR_MBIST_STATUS: ahb_hrdata = {4'd0, mbist_fail_view, 13'd0, |mbist_fail_view, mbist_done_view, mbist_busy_view};
        default:           ahb_hrdata = '0;
      endcase
    end
  end

endmodule
