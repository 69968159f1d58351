// Core side of the register command handshake, command dispatch and the event counters.
module rpe_command
  import rpe_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              core_ready,
  input  logic              quiesce,

  // HANDSHAKE WITH THE REGISTERS
  input  logic              cmd_req,               // hclk level
  input  core_cmd_t         cmd_held,              // hclk, stable while cmd_req is high
  output logic              cmd_ack,
  output core_result_t      cmd_result,            // stable while cmd_ack is high

  // LOOKUP COMMANDS
  output logic              lookup_cmd_valid,
  input  logic              lookup_cmd_ready,
  output core_cmd_t         lookup_cmd,
  input  logic              lookup_result_valid,
  input  core_result_t      lookup_result,

  // TRANSLATION COMMANDS
  output logic              xlate_cmd_valid,
  input  logic              xlate_cmd_ready,
  output core_cmd_t         xlate_cmd,
  input  logic              xlate_result_valid,
  input  core_result_t      xlate_result,

  // COMPLETION
  input  logic              close_ack_valid,
  input  logic [7:0]        close_ack_conn,
  input  logic              error_capture_valid,
  input  logic [7:0]        error_capture_conn,
  input  logic [31:0]       error_capture_seq,

  // COUNTER EVENTS
  input  logic [EVENTS-1:0] intake_event,
  input  logic [EVENTS-1:0] lookup_event,
  input  logic [EVENTS-1:0] split_event,
  input  logic [EVENTS-1:0] translate_event,
  input  logic [EVENTS-1:0] write_event,
  input  logic [EVENTS-1:0] complete_event,
  input  logic [13:0]       bytes_placed
);

  localparam int BYTES_PLACED = 7;
  localparam int FIRST_ERROR_CONN = 14;
  localparam int FIRST_ERROR_SEQ = 15;

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_DISPATCH,
    CMD_WAIT,
    CMD_COUNTER,
    CMD_FINISH,
    CMD_ACK
  } cmd_state_t;

  typedef enum logic [1:0] {
    TARGET_LOOKUP,
    TARGET_XLATE,
    TARGET_CLOSE
  } target_t;

  // REQUEST SYNCHRONIZER
  logic req;

  rpe_sync u_req_sync (
    .clk (clk),
    .d   (cmd_req),
    .q   (req)
  );

  // COMMAND SEQUENCE
  // A request that falls before its acknowledge has been raised belongs to a register reset. The
  // command still finishes here, but its result is dropped and the acknowledge stays low.
  cmd_state_t   state;
  target_t      target;
  core_cmd_t    command;
  core_result_t result;
  logic         abandoned;
  logic         start;
  logic         dispatch_done;
  logic         result_seen;
  logic [31:0]  counter_value;
  logic         counter_index_bad;

  assign start = (state == CMD_IDLE) && req && core_ready && !quiesce;

  assign dispatch_done = (target == TARGET_XLATE) ? xlate_cmd_ready : lookup_cmd_ready;

  always_comb begin
    case (target)
      TARGET_LOOKUP: result_seen = lookup_result_valid;
      TARGET_XLATE:  result_seen = xlate_result_valid;
      default:       result_seen = close_ack_valid && (close_ack_conn == command.conn);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      state <= CMD_IDLE;
      target <= TARGET_LOOKUP;
      abandoned <= 1'b0;
      cmd_ack <= 1'b0;
    end else begin
      case (state)
        CMD_IDLE: begin
          abandoned <= 1'b0;
          if (start) begin
            case (cmd_held.op)
              OP_OPEN, OP_READ_STATE: begin
                target <= TARGET_LOOKUP;
                state <= CMD_DISPATCH;
              end
              OP_CLOSE: begin
                target <= TARGET_CLOSE;
                state <= CMD_DISPATCH;
              end
              OP_XLATE_WRITE, OP_XLATE_READ: begin
                target <= TARGET_XLATE;
                state <= CMD_DISPATCH;
              end
              OP_READ_COUNTER: begin
                state <= CMD_COUNTER;
              end
              default: begin
                state <= CMD_FINISH;
              end
            endcase
          end
        end

        CMD_DISPATCH: begin
          if (!req) begin
            abandoned <= 1'b1;
          end
          if (dispatch_done) begin
            state <= CMD_WAIT;
          end
        end

        CMD_WAIT: begin
          if (!req) begin
            abandoned <= 1'b1;
          end
          if (result_seen) begin
            state <= CMD_FINISH;
          end
        end

        CMD_COUNTER: begin
          if (!req) begin
            abandoned <= 1'b1;
          end
          state <= CMD_FINISH;
        end

        CMD_FINISH: begin
          if (abandoned || !req) begin
            state <= CMD_IDLE;
          end else begin
            cmd_ack <= 1'b1;
            state <= CMD_ACK;
          end
        end

        CMD_ACK: begin
          if (!req) begin
            cmd_ack <= 1'b0;
            state <= CMD_IDLE;
          end
        end

        default: begin
          state <= CMD_IDLE;
        end
      endcase
    end
  end

  // COMMAND AND RESULT REGISTERS
  always_ff @(posedge clk) begin
    if (start) begin
      command <= cmd_held;
    end
  end

  // The result has no reset: rst_n clears the acknowledge but leaves the result, so that an hclk reader
  // that still sees the acknowledge from before the reset takes the result of that command. A new command
  // can start only after the clear walk, long after that acknowledge has been seen to fall.
  always_ff @(posedge clk) begin
    if (start) begin
      result.fail <= 1'b1;
      result.result0 <= '0;
      result.result1 <= '0;
    end
    if ((state == CMD_WAIT) && result_seen) begin
      case (target)
        TARGET_LOOKUP: result <= lookup_result;
        TARGET_XLATE:  result <= xlate_result;
        default:       result <= '0;
      endcase
    end
    if (state == CMD_COUNTER) begin
      result.fail <= counter_index_bad;
      result.result0 <= counter_index_bad ? '0 : counter_value;
    end
  end

  assign cmd_result = result;

  assign lookup_cmd_valid = (state == CMD_DISPATCH) && (target != TARGET_XLATE);
  assign xlate_cmd_valid = (state == CMD_DISPATCH) && (target == TARGET_XLATE);
  assign lookup_cmd = command;
  assign xlate_cmd = command;

  // EVENT COUNTERS
  logic [7:0]  error_conn;
  logic [31:0] error_seq;
  logic        error_captured;

  logic [2:0]  increment [EVENTS];
  logic [13:0] byte_increment;

  // The events come from units across the die, so their sums are registered before the adders.
  // Each event has one source unit, but the sum keeps the count right if two units share one.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < EVENTS; i++) begin
        increment[i] <= '0;
      end
      byte_increment <= '0;
    end else begin
      for (int i = 0; i < EVENTS; i++) begin
        increment[i] <= 3'(intake_event[i]) + 3'(lookup_event[i]) + 3'(split_event[i]) +
                        3'(translate_event[i]) + 3'(write_event[i]) + 3'(complete_event[i]);
      end
      byte_increment <= bytes_placed;
    end
  end

  // Each counter adds into its low half, and the carry reaches the high half one cycle later, so
  // that no 32-bit carry chain ends in a counter. A read adds the waiting carry back in.
  logic [15:0] counter_low [EVENTS];
  logic [15:0] counter_high [EVENTS];
  logic        counter_carry [EVENTS];

  always_ff @(posedge clk) begin
    logic [16:0] low_sum;
    if (!core_rst_n) begin
      for (int i = 0; i < EVENTS; i++) begin
        counter_low[i] <= '0;
        counter_high[i] <= '0;
        counter_carry[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < EVENTS; i++) begin
        if (i == BYTES_PLACED) begin
          low_sum = {1'b0, counter_low[i]} + 17'(byte_increment);
        end else begin
          low_sum = {1'b0, counter_low[i]} + 17'(increment[i]);
        end
        counter_low[i] <= low_sum[15:0];
        counter_carry[i] <= low_sum[16];
        counter_high[i] <= counter_high[i] + 16'(counter_carry[i]);
      end
    end
  end

  // FIRST ERROR
  // Counter 14 reads the valid bit in bit 31 and the connection in bits 7:0.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_captured <= 1'b0;
      error_conn <= '0;
      error_seq <= '0;
    end else if (error_capture_valid && !error_captured) begin
      error_captured <= 1'b1;
      error_conn <= error_capture_conn;
      error_seq <= error_capture_seq;
    end
  end

  // COUNTER READ
  assign counter_index_bad = command.arg0[31:4] != '0;

  always_comb begin
    case (command.arg0[3:0])
      4'(FIRST_ERROR_CONN): counter_value = {error_captured, 23'd0, error_conn};
      4'(FIRST_ERROR_SEQ):  counter_value = error_seq;
      default:              counter_value = {counter_high[command.arg0[3:0]] + 16'(counter_carry[command.arg0[3:0]]),
                                                 counter_low[command.arg0[3:0]]};
    endcase
  end

endmodule
