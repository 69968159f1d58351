// MBIST controller: start handshakes, quiesce, March C- on every collar and the clear walk.
module rpe_mbist
  import rpe_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst_n,

  // START HANDSHAKES
  input  logic        ahb_mbist_req,         // hclk level
  output logic        ahb_mbist_ack,
  input  logic        tap_mbist_req,         // tck level
  output logic        tap_mbist_ack,

  // QUIESCE
  output logic        quiesce,
  input  logic        intake_idle,
  input  logic        lookup_idle,
  input  logic        split_idle,
  input  logic        write_idle,
  input  logic        complete_idle,

  // COLLARS
  output bist_bus_t   bist,
  input  logic [11:0] collar_fail,

  // STATUS
  output logic        busy,
  output logic        done,
  output logic [11:0] fail,
  output logic        core_ready,
  output logic        page_queue_clear
);

  localparam int LAST_ADDRESS = 2047;
  localparam int LAST_ELEMENT = 5;
  localparam int SETTLE_CYCLES = 4;
  localparam int FINISH_CYCLES = 8;

  typedef enum logic [2:0] {
    S_WALK,
    S_SETTLE,
    S_READY,
    S_DRAIN,
    S_CLEAR,
    S_MARCH,
    S_FINISH
  } phase_t;

  // START REQUESTS
  logic ahb_req_sync;
  logic tap_req_sync;
  logic ahb_req_seen;
  logic tap_req_seen;
  logic start;

  rpe_sync u_ahb_req_sync (
    .clk (clk),
    .d   (ahb_mbist_req),
    .q   (ahb_req_sync)
  );

  rpe_sync u_tap_req_sync (
    .clk (clk),
    .d   (tap_mbist_req),
    .q   (tap_req_sync)
  );

  // The previous-value flops follow the synchronized requests in reset too, so a request that is
  // already high when the core reset is released starts nothing.
  always_ff @(posedge clk) begin
    ahb_req_seen <= ahb_req_sync;
    tap_req_seen <= tap_req_sync;
  end

  assign ahb_mbist_ack = ahb_req_seen;
  assign tap_mbist_ack = tap_req_seen;

  assign start = (ahb_req_sync && !ahb_req_seen) || (tap_req_sync && !tap_req_seen);

  // SEQUENCER STATE
  phase_t      state;
  logic [10:0] address;
  logic [2:0]  element;
  logic        second_op;                    // write step of a two-step element
  logic [6:0]  idle_count;
  logic [2:0]  step_count;
  logic        all_idle;
  logic        march_last;
  logic        element_down;
  logic        element_two_op;

  assign all_idle = intake_idle && lookup_idle && split_idle && write_idle && complete_idle;

  always_comb begin
    element_down = (element == 3'd3) || (element == 3'd4);
    element_two_op = (element != 3'd0) && (element != 3'd5);
  end

  assign march_last = (element == 3'(LAST_ELEMENT)) && (address == 11'(LAST_ADDRESS));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= S_WALK;
      address <= '0;
      element <= '0;
      second_op <= 1'b0;
      idle_count <= '0;
      step_count <= '0;
    end else begin
      case (state)
        S_WALK: begin
          address <= address + 11'd1;
          if (address == 11'(LAST_ADDRESS)) begin
            state <= S_SETTLE;
            step_count <= '0;
          end
        end

        S_SETTLE: begin
          step_count <= step_count + 3'd1;
          if (step_count == 3'(SETTLE_CYCLES - 1)) begin
            idle_count <= '0;
            if (busy) begin
              state <= S_DRAIN;
            end else begin
              state <= S_READY;
            end
          end
        end

        S_READY: begin
          if (busy) begin
            state <= S_DRAIN;
            idle_count <= '0;
          end
        end

        // Every unit must stay idle for 128 cycles in a row. This also keeps the fail bits still
        // long enough after done falls for the hclk and tck readers to stop sampling them.
        S_DRAIN: begin
          if (!all_idle) begin
            idle_count <= '0;
          end else begin
            idle_count <= idle_count + 7'd1;
          end
          if (all_idle && (idle_count == '1)) begin
            state <= S_CLEAR;
          end
        end

        S_CLEAR: begin
          state <= S_MARCH;
          element <= '0;
          second_op <= 1'b0;
          address <= '0;
        end

        S_MARCH: begin
          if (element_two_op && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (march_last) begin
              state <= S_FINISH;
              step_count <= '0;
            end else if ((!element_down && (address == 11'(LAST_ADDRESS))) || (element_down && (address == '0))) begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 11'(LAST_ADDRESS) : '0;
            end else if (element_down) begin
              address <= address - 11'd1;
            end else begin
              address <= address + 11'd1;
            end
          end
        end

        S_FINISH: begin
          step_count <= step_count + 3'd1;
          if (step_count == 3'(FINISH_CYCLES - 1)) begin
            state <= S_WALK;
            address <= '0;
          end
        end

        default: begin
          state <= S_WALK;
          address <= '0;
        end
      endcase
    end
  end

  // RUN STATUS
  // The fail bits are set one cycle before done rises and cleared only in the clear step of the next run,
  // after its drain. rst_n clears done but leaves them, so that an hclk or tck reader that still sees
  // done from before the reset takes the fail bits of that run. They are read only while done is seen.
  always_ff @(posedge clk) begin
    if (state == S_CLEAR) begin
      fail <= '0;
    end
    if ((state == S_FINISH) && (step_count == 3'(FINISH_CYCLES - 2))) begin
      fail <= collar_fail;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      page_queue_clear <= 1'b0;
    end else begin
      page_queue_clear <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        done <= 1'b0;
      end
      if ((state == S_FINISH) && (step_count == 3'(FINISH_CYCLES - 1))) begin
        busy <= 1'b0;
        done <= 1'b1;
        page_queue_clear <= 1'b1;
      end
    end
  end

  assign quiesce = busy;

  // CORE READY
  logic ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
    end else if (state == S_CLEAR) begin
      ready <= 1'b0;
    end else if ((state == S_SETTLE) && (step_count == 3'(SETTLE_CYCLES - 1)) && !busy) begin
      ready <= 1'b1;
    end
  end

  // The reset term makes the ready outputs of the units fall as soon as the reset pin is asserted.
  assign core_ready = ready && core_rst_n;

  // COLLAR BUS
  bist_bus_t bus_next;

  always_comb begin
    bus_next = '0;
    case (state)
      S_WALK: begin
        bus_next.active = 1'b1;
        bus_next.walk = 1'b1;
        bus_next.ce = 1'b1;
        bus_next.we = 1'b1;
        bus_next.addr = address;
      end

      S_CLEAR: begin
        bus_next.active = 1'b1;
        bus_next.clear = 1'b1;
      end

      S_MARCH: begin
        bus_next.active = 1'b1;
        bus_next.ce = 1'b1;
        bus_next.addr = address;
        if ((element == 3'd0) || second_op) begin
          bus_next.we = 1'b1;
          bus_next.data = (element == 3'd1) || (element == 3'd3);
        end else begin
          bus_next.compare = 1'b1;
          bus_next.expect_one = (element == 3'd2) || (element == 3'd4);
        end
      end

      S_FINISH: begin
        bus_next.active = 1'b1;
      end

      default: begin
        bus_next = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bist <= '0;
    end else begin
      bist <= bus_next;
    end
  end

endmodule
