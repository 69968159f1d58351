// Command pipeline over connection state and the posted-buffer ring.
module rpe_lookup
  import rpe_pkg::*;
#(
  parameter int LOOKUP_COMPARATORS = 8
) (
  input  logic              clk,
  input  logic              core_rst_n,

  // SEGMENTS
  input  logic              seg_rec_valid,
  output logic              seg_rec_ready,
  input  seg_rec_t          seg_rec,

  // POSTS
  input  logic              post_valid,
  output logic              post_ready,
  input  logic              post_anon,
  input  logic [7:0]        post_conn,
  input  logic [31:0]       post_seq,
  input  logic [15:0]       post_len,
  input  logic [15:0]       post_addr,

  // EDGE UPDATES
  input  logic              edge_update_valid,
  output logic              edge_update_ready,
  input  edge_update_t      edge_update,

  // CORE COMMANDS
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  core_cmd_t         cmd,
  output logic              cmd_result_valid,
  output core_result_t      cmd_result,

  // SEGMENTS AHEAD OF A CLOSE
  output logic              segment_mark,       // a CLOSE is presented for the first time
  input  logic              segments_ahead,     // segments taken in before the mark still wait

  // JOBS TO SPLIT
  output logic              job_valid,
  input  logic              job_ready,
  output job_t              job,

  // TEST
  input  bist_bus_t         bist,
  output logic [4:0]        fail,

  // CONTROL
  input  logic              core_ready,
  input  logic              quiesce,
  input  logic              page_queue_clear,
  output logic              lookup_idle,
  output logic [EVENTS-1:0] lookup_event
);

  localparam int PASSES = (LOOKUP_COMPARATORS >= 8) ? 1 : 2;
  localparam int JOB_DEPTH = 2;

  // With two passes the macro words are registered before any logic, and a command overlaps the first two
  // cycles of the next one.
  localparam bit STAGED = PASSES > 1;
  localparam logic [2:0] STEP_CAPTURE = STAGED ? 3'd2 : 3'd1;

  localparam logic [2:0] KIND_SEGMENT = 3'd0;
  localparam logic [2:0] KIND_POST = 3'd1;
  localparam logic [2:0] KIND_EDGE = 3'd2;
  localparam logic [2:0] KIND_OPEN = 3'd3;
  localparam logic [2:0] KIND_CLOSE = 3'd4;
  localparam logic [2:0] KIND_READ = 3'd5;

  // Every lookup reads on an even cycle and writes on an odd one.
  logic even;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      even <= 1'b1;
    end else begin
      even <= !even;
    end
  end

  // POST QUEUE
  post_t      post_in;
  post_t      post_head;
  logic       post_head_valid;
  logic       post_queue_ready;
  logic       post_take;
  logic       post_open;
  logic [1:0] post_count;

  assign post_open = core_rst_n && core_ready && !quiesce;
  assign post_ready = post_open && post_queue_ready;

  always_comb begin
    post_in.anon = post_anon;
    post_in.conn = post_conn;
    post_in.seq = post_seq;
    post_in.len = post_len;
    post_in.addr = post_addr;
  end

  rpe_fifo #(
    .WIDTH ($bits(post_t)),
    .DEPTH (2)
  ) u_post_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (post_valid && post_open),
    .in_ready  (post_queue_ready),
    .in_data   (post_in),
    .out_valid (post_head_valid),
    .out_ready (post_take),
    .out_data  (post_head),
    .count     (post_count)
  );

  // JOB QUEUE
  logic       job_push;
  job_t       job_in;
  logic       job_queue_ready;
  logic [1:0] job_count;
  logic [1:0] job_free;

  rpe_fifo #(
    .WIDTH         ($bits(job_t)),
    .DEPTH         (JOB_DEPTH),
    .HEAD_REGISTER (1'b1)
  ) u_job_queue (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (job_push),
    .in_ready  (job_queue_ready),
    .in_data   (job_in),
    .out_valid (job_valid),
    .out_ready (job_ready),
    .out_data  (job),
    .count     (job_count)
  );

  assign job_free = 2'(JOB_DEPTH) - job_count;

  // EXECUTION CONTEXT
  logic        x_valid;
  logic [2:0]  x_step;
  logic [2:0]  x_last;
  logic [2:0]  x_kind;
  logic [7:0]  x_conn;
  logic [31:0] x_seq;
  logic [31:0] x_end;
  logic [13:0] x_len;
  logic [8:0]  x_beat;
  logic        x_post_anon;
  logic [15:0] x_post_len;
  logic [15:0] x_post_addr;
  logic [31:0] x_edge;
  logic [31:0] x_arg;
  logic        x_final;                 // registered from the step and last values of the cycle before
  logic        edge_deciding;           // x_final of an edge update, in a flop of its own
  logic        x_capture;
  logic        x_load;
  logic        p_valid;

  assign x_capture = x_valid && (x_step == STEP_CAPTURE);

  // WRITE STAGE
  logic        w_pending;
  logic [7:0]  w_conn;
  state_t      w_state;
  logic        w_state_we;
  logic [3:0]  w_desc_we;
  logic [127:0] w_desc_word;
  logic        write_now;

  assign write_now = w_pending && !even;

  // Pages posted and not yet reserved by a segment; the split owns the queue itself.
  logic [5:0]  pages_free;

  // CLOSE ORDER
  // A CLOSE waits for every segment and post that was queued when it was first presented, so that none of them is
  // looked up after the OPEN that follows. The intake counts its own segments from the mark.
  logic        close_armed;
  logic        close_clear;
  logic [1:0]  posts_ahead;

  assign segment_mark = cmd_valid && (cmd.op == OP_CLOSE) && !close_armed;
  assign close_clear = close_armed && !segments_ahead && (posts_ahead == '0);

  // ARBITRATION
  // The window and the job room are registered in the cycle before a selection cycle, so only the requests
  // themselves lie before the macro pins.
  logic [2:0]  sel_kind;
  logic [7:0]  sel_conn;
  logic [2:0]  sel_last;
  logic        post_turn;
  logic        clear_pending;
  logic        select_open;             // even cycle with the pipeline ready for a command
  logic        select_allowed;
  logic        room;                    // job queue room for the command and the one ahead
  logic        cmd_close;
  logic        cmd_ok;
  logic        edge_ok;
  logic        post_ok;
  logic        seg_ok;
  logic        take_cmd;
  logic        take_edge;
  logic        take_post;
  logic        take_seg;
  logic        select;
  logic        pick_cmd;
  logic        pick_post;

  assign select_allowed = select_open && core_ready && !clear_pending;

  assign cmd_close = cmd.op == OP_CLOSE;
  assign cmd_ok = cmd_valid && (!cmd_close || (room && close_clear));
  assign edge_ok = edge_update_valid && room;
  assign post_ok = post_head_valid && room;
  assign seg_ok = seg_rec_valid && room;

  assign take_cmd = select_allowed && cmd_ok;
  assign take_edge = select_allowed && !cmd_ok && edge_ok;
  assign take_post = select_allowed && !cmd_ok && !edge_ok && post_ok && (post_turn || !seg_ok);
  assign take_seg = select_allowed && !cmd_ok && !edge_ok && seg_ok && !(post_turn && post_ok);
  assign select = take_cmd || take_edge || take_post || take_seg;

  assign cmd_ready = take_cmd;
  assign edge_update_ready = take_edge;
  assign post_take = take_post;
  assign seg_rec_ready = take_seg;

  // The connection follows the same order without the window and the room. When either stops the selection the
  // macros are not enabled, so the address may differ from the taken request only in cycles that read nothing.
  assign pick_cmd = cmd_valid && (!cmd_close || close_clear);
  assign pick_post = post_head_valid && (post_turn || !seg_rec_valid);

  // The segment's connection comes from the intake queue's read multiplexer and the edge update's valid from the
  // completion unit. Both arrive late, so the connection is an AND-OR of decoded selects, not a multiplexer chain.
  logic        pick_edge;
  logic        pick_post_only;
  logic        pick_seg;

  assign pick_edge = !pick_cmd && edge_update_valid;
  assign pick_post_only = !pick_cmd && !edge_update_valid && pick_post;
  assign pick_seg = !pick_cmd && !edge_update_valid && !pick_post;

  assign sel_conn = ({8{pick_cmd}} & cmd.conn) | ({8{pick_edge}} & edge_update.conn) |
                    ({8{pick_post_only}} & post_head.conn) | ({8{pick_seg}} & seg_rec.conn);

  // SELECTED COMMAND
  always_comb begin
    sel_kind = KIND_SEGMENT;
    if (take_cmd) begin
      case (cmd.op)
        OP_OPEN: sel_kind = KIND_OPEN;
        OP_CLOSE: sel_kind = KIND_CLOSE;
        default: sel_kind = KIND_READ;
      endcase
    end else if (take_edge) begin
      sel_kind = KIND_EDGE;
    end else if (take_post) begin
      sel_kind = KIND_POST;
    end

    case (sel_kind)
      KIND_SEGMENT: sel_last = STAGED ? 3'd4 : 3'd2;
      KIND_EDGE: sel_last = STAGED ? 3'd5 : 3'd3;
      default: sel_last = STAGED ? 3'd4 : 3'd2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      post_turn <= 1'b0;
    end else begin
      if (take_post) begin
        post_turn <= 1'b0;
      end else if (take_seg) begin
        post_turn <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      close_armed <= 1'b0;
      posts_ahead <= '0;
    end else begin
      if (segment_mark) begin
        close_armed <= 1'b1;
      end else if (take_cmd) begin
        close_armed <= 1'b0;
      end
      if (segment_mark) begin
        posts_ahead <= post_count - 2'(post_take);
      end else if (post_take && (posts_ahead != '0)) begin
        posts_ahead <= posts_ahead - 2'd1;
      end
    end
  end

  // COMMAND CONTEXT
  typedef struct packed {
    logic [2:0]  last;
    logic [2:0]  kind;
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [31:0] seq_end;
    logic [13:0] len;
    logic [8:0]  beat;
    logic        post_anon;
    logic [15:0] post_len;
    logic [15:0] post_addr;
    logic [31:0] edge_seq;
    logic [31:0] arg;
  } context_t;

  context_t    sel_context;
  context_t    load_context;

  always_comb begin
    sel_context.last = sel_last;
    sel_context.kind = sel_kind;
    sel_context.conn = sel_conn;
    sel_context.seq = take_post ? post_head.seq : seg_rec.seq;
    sel_context.seq_end = seg_rec.seq + {18'd0, seg_rec.len};
    sel_context.len = seg_rec.len;
    sel_context.beat = seg_rec.beat;
    sel_context.post_anon = post_head.anon;
    sel_context.post_len = post_head.len;
    sel_context.post_addr = post_head.addr;
    sel_context.edge_seq = edge_update.edge_seq;
    sel_context.arg = cmd.arg0;
  end

  // The context waits one cycle in the front stage while the macro words are registered.
  if (STAGED) begin : g_front_staged
    context_t    p_context;
    logic [16:0] end_low;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        p_valid <= 1'b0;
      end else begin
        p_valid <= select;
      end
    end

    // The context is taken every cycle and used only after a selection, so the arbitration drives no enable. The
    // segment end is added here, one cycle after the selection.
    always_ff @(posedge clk) begin
      p_context <= sel_context;
    end

    // The upper half of the end is selected by the carry of the lower half.
    assign end_low = {1'b0, p_context.seq[15:0]} + {3'd0, p_context.len};

    always_comb begin
      load_context = p_context;
      load_context.seq_end = {end_low[16] ? (p_context.seq[31:16] + 16'd1) : p_context.seq[31:16], end_low[15:0]};
    end

    assign x_load = p_valid;
  end else begin : g_front_pair
    assign p_valid = 1'b0;
    assign x_load = select;
    assign load_context = sel_context;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      x_valid <= 1'b0;
      x_step <= '0;
      x_last <= '0;
      x_kind <= '0;
      x_conn <= '0;
    end else begin
      if (x_load) begin
        x_valid <= 1'b1;
        x_step <= STEP_CAPTURE;
        x_last <= load_context.last;
        x_kind <= load_context.kind;
        x_conn <= load_context.conn;
      end else if (x_final) begin
        x_valid <= 1'b0;
      end else if (x_valid) begin
        x_step <= x_step + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_load) begin
      x_seq <= load_context.seq;
      x_end <= load_context.seq_end;
      x_len <= load_context.len;
      x_beat <= load_context.beat;
      x_post_anon <= load_context.post_anon;
      x_post_len <= load_context.post_len;
      x_post_addr <= load_context.post_addr;
      x_edge <= load_context.edge_seq;
      x_arg <= load_context.arg;
    end
  end

  // STATE AND DESCRIPTOR MACROS
  logic [7:0]   ram_addr;
  logic         state_ce;
  logic         state_we;
  logic [63:0]  state_rdata;
  logic [3:0]   desc_ce;
  logic [3:0]   desc_we;
  logic [127:0] desc_rdata [4];

  // Reads fall in even cycles and writes in odd ones, so the write side of each pin is chosen by the phase flop.
  assign ram_addr = even ? sel_conn : w_conn;
  assign state_ce = even ? select : w_state_we;
  assign state_we = !even && w_state_we;

  rpe_sram_256x64 u_state (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (state_ce),
    .we         (state_we),
    .addr       (ram_addr),
    .wdata      (w_state),
    .rdata      (state_rdata),
    .bist       (bist),
    .fail       (fail[0])
  );

  for (genvar m = 0; m < 4; m++) begin : g_desc_port
    assign desc_ce[m] = even ? select : w_desc_we[m];
    assign desc_we[m] = !even && w_desc_we[m];
  end

  rpe_sram_256x128 u_desc0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (desc_ce[0]),
    .we         (desc_we[0]),
    .addr       (ram_addr),
    .wdata      (w_desc_word),
    .rdata      (desc_rdata[0]),
    .bist       (bist),
    .fail       (fail[1])
  );

  rpe_sram_256x128 u_desc1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (desc_ce[1]),
    .we         (desc_we[1]),
    .addr       (ram_addr),
    .wdata      (w_desc_word),
    .rdata      (desc_rdata[1]),
    .bist       (bist),
    .fail       (fail[2])
  );

  rpe_sram_256x128 u_desc2 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (desc_ce[2]),
    .we         (desc_we[2]),
    .addr       (ram_addr),
    .wdata      (w_desc_word),
    .rdata      (desc_rdata[2]),
    .bist       (bist),
    .fail       (fail[3])
  );

  rpe_sram_256x128 u_desc3 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (desc_ce[3]),
    .we         (desc_we[3]),
    .addr       (ram_addr),
    .wdata      (w_desc_word),
    .rdata      (desc_rdata[3]),
    .bist       (bist),
    .fail       (fail[4])
  );

  // BUFFER END
  // The upper half of a buffer end is selected by the carry of the lower half, so no carry runs through 32 bits.
  function automatic logic [31:0] buffer_end(input descriptor_t desc);
    logic [16:0] low_sum;
    low_sum = {1'b0, desc.start[15:0]} + {1'b0, desc.len};
    buffer_end = {low_sum[16] ? (desc.start[31:16] + 16'd1) : desc.start[31:16], low_sum[15:0]};
  endfunction

  // A buffer end is kept in parts: the low byte sum with its carry, the high byte sum without and with that carry,
  // and the upper half of the start plus one. Each byte sum selects its upper nibble by the carry of the lower one,
  // so a macro output is followed by a 4-bit carry chain and a select, or a 16-bit increment, and the pass only
  // selects.
  function automatic logic [8:0] byte_sum(input logic [7:0] a, input logic [7:0] b, input logic carry_in);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] high_carry;
    low = {1'b0, a[3:0]} + {1'b0, b[3:0]} + {4'd0, carry_in};
    high = {1'b0, a[7:4]} + {1'b0, b[7:4]};
    high_carry = {1'b0, a[7:4]} + {1'b0, b[7:4]} + 5'd1;
    return {low[4] ? high_carry : high, low[3:0]};
  endfunction

  typedef struct packed {
    logic [8:0]  low;                   // start[7:0] + len[7:0]
    logic [8:0]  high;                  // start[15:8] + len[15:8]
    logic [8:0]  high_carry;            // start[15:8] + len[15:8] + 1
    logic [15:0] upper_carry;           // start[31:16] + 1
  } end_part_t;

  function automatic end_part_t end_part(input descriptor_t desc);
    end_part_t part;
    part.low = byte_sum(desc.start[7:0], desc.len[7:0], 1'b0);
    part.high = byte_sum(desc.start[15:8], desc.len[15:8], 1'b0);
    part.high_carry = byte_sum(desc.start[15:8], desc.len[15:8], 1'b1);
    part.upper_carry = desc.start[31:16] + 16'd1;
    return part;
  endfunction

  // BYPASS
  // The command ahead writes in this cycle, after this command's read, so its words are taken from the write stage.
  state_t      state_now;
  descriptor_t [7:0] desc_now;
  logic        bypass_state;
  logic [3:0]  bypass_desc;
  logic [3:0]  bypass_desc_early;       // applied as the macro words are registered
  logic        match_next;              // the selected command's connection is the one ahead

  // MACRO WORDS
  logic [63:0]  state_word;
  logic [127:0] desc_word [4];
  descriptor_t [7:0] desc_arriving;
  end_part_t    part_arriving [8];      // end parts of desc_arriving

  if (STAGED) begin : g_capture_staged
    end_part_t written_part [2];

    always_ff @(posedge clk) begin
      if (p_valid) begin
        state_word <= state_rdata;
      end
    end

    // The end parts are summed on the macro word and on the written word alike and selected afterwards, because
    // the bypass select fans out to every bit and would otherwise stand in front of the carry chains.
    assign written_part[0] = end_part(w_desc_word[63:0]);
    assign written_part[1] = end_part(w_desc_word[127:64]);

    for (genvar m = 0; m < 4; m++) begin : g_desc_capture
      logic [127:0] arriving;

      assign arriving = bypass_desc_early[m] ? w_desc_word : desc_rdata[m];
      assign desc_arriving[2 * m] = descriptor_t'(arriving[63:0]);
      assign desc_arriving[2 * m + 1] = descriptor_t'(arriving[127:64]);

      assign part_arriving[2 * m] = bypass_desc_early[m] ? written_part[0] : end_part(desc_rdata[m][63:0]);
      assign part_arriving[2 * m + 1] = bypass_desc_early[m] ? written_part[1] : end_part(desc_rdata[m][127:64]);

      always_ff @(posedge clk) begin
        if (p_valid) begin
          desc_word[m] <= arriving;
        end
      end
    end
  end else begin : g_capture_pair
    assign state_word = state_rdata;
    assign desc_word = desc_rdata;
    assign desc_arriving = '0;
    assign part_arriving = '{default: '0};
  end

  assign state_now = bypass_state ? w_state : state_t'(state_word);

  logic [7:0][1:0] start_window_now;    // window of the buffer start above the window of seq
  logic [7:0]      start_aligned_now;

  for (genvar m = 0; m < 4; m++) begin : g_desc_bypass
    logic [127:0] word;
    assign word = bypass_desc[m] ? w_desc_word : desc_word[m];
    assign desc_now[2 * m] = descriptor_t'(word[63:0]);
    assign desc_now[2 * m + 1] = descriptor_t'(word[127:64]);
    assign start_window_now[2 * m] = word[13:12] - x_seq[13:12];
    assign start_window_now[2 * m + 1] = word[77:76] - x_seq[13:12];
    assign start_aligned_now[2 * m] = word[11:0] == '0;
    assign start_aligned_now[2 * m + 1] = word[75:64] == '0;
  end

  // RECEIVE POINTER
  logic [31:0] rcv;
  logic [31:0] ahead;
  logic [31:0] behind;
  logic [31:0] edge_diff;
  logic [15:0] edge_delta;
  logic [31:0] edge_to;
  logic [13:0] last_byte;

  // The differences are formed from the macro word and from the bypass word alike and selected afterwards, to
  // keep the wide bypass select off the carry chains.
  logic [31:0] rcv_read;
  logic [31:0] rcv_ahead;
  logic [16:0] edge_low_read;
  logic [16:0] edge_low_ahead;
  logic [31:0] edge_diff_read;
  logic [31:0] edge_diff_ahead;

  assign rcv = state_now.rcv_nxt;
  assign rcv_read = state_word[31:0];
  assign rcv_ahead = w_state.rcv_nxt;
  assign ahead = bypass_state ? (x_end - rcv_ahead) : (x_end - rcv_read);
  assign behind = bypass_state ? (x_seq - rcv_ahead) : (x_seq - rcv_read);
  assign last_byte = x_end[13:0] - 14'd1;

  // An edge update carries the whole edge, and its distance from rcv_nxt is taken in sequence space: an edge 1
  // to 2^31 - 1 above rcv_nxt advances it, and any other, however far behind, changes nothing. The borrow of
  // the low half picks one of two upper differences, so no carry runs through all 32 bits.
  assign edge_low_read = {1'b0, x_edge[15:0]} - {1'b0, rcv_read[15:0]};
  assign edge_low_ahead = {1'b0, x_edge[15:0]} - {1'b0, rcv_ahead[15:0]};
  assign edge_diff_read = {edge_low_read[16] ? (x_edge[31:16] + ~rcv_read[31:16]) : (x_edge[31:16] - rcv_read[31:16]),
                           edge_low_read[15:0]};
  assign edge_diff_ahead = {edge_low_ahead[16] ? (x_edge[31:16] + ~rcv_ahead[31:16]) : (x_edge[31:16] - rcv_ahead[31:16]),
                            edge_low_ahead[15:0]};
  assign edge_diff = bypass_state ? edge_diff_ahead : edge_diff_read;
  // The advance as it lowers anon_off, which holds at most FFFFh.
  assign edge_delta = (edge_diff[31:16] != '0) ? 16'hFFFF : edge_diff[15:0];
  assign edge_to = x_edge;

  // CAPTURE
  state_t      c_state;
  descriptor_t [7:0] c_desc;
  logic        c_dup;
  logic        c_window;
  logic        c_inorder;
  logic [13:0] c_offset;                // first new byte - seq
  logic [1:0]  c_rcv_window;            // window of rcv_nxt above the window of seq
  logic [1:0]  c_end_window;            // window of the last byte above the window of seq
  logic [15:0] c_advance;               // e - rcv_nxt
  logic [15:0] c_lead;                  // seq - rcv_nxt
  logic        c_edge_ok;
  logic [15:0] c_edge_delta;
  logic [31:0] c_edge_to;
  logic        c_head_le_rcv;
  logic [7:0][1:0] c_start_window;
  logic [7:0]  c_start_aligned;
  logic [7:0]  c_valid;
  logic [7:0]  c_head;
  logic [7:0]  c_last;
  logic [7:0]  last_now;
  descriptor_t last_now_desc;
  descriptor_t last_desc;
  logic [2:0]  c_new_slot;              // slot a post takes, head + count
  logic [7:0]  c_pair;                  // the other slot of its descriptor word

  always_comb begin
    last_now_desc = '0;
    for (int i = 0; i < 8; i++) begin
      last_now[i] = (state_now.count != '0) && ({1'b0, 3'(i) - state_now.head} == state_now.count - 4'd1);
      if (last_now[i]) begin
        last_now_desc = last_now_desc | desc_now[i];
      end
    end
  end

  always_comb begin
    last_desc = '0;
    for (int i = 0; i < 8; i++) begin
      if (c_last[i]) begin
        last_desc = last_desc | c_desc[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_capture) begin
      c_state <= state_now;
      c_desc <= desc_now;

      c_offset <= rcv[13:0] - x_seq[13:0];
      c_rcv_window <= rcv[13:12] - x_seq[13:12];
      c_end_window <= last_byte[13:12] - x_seq[13:12];
      c_advance <= ahead[15:0];
      c_lead <= behind[15:0];

      c_edge_ok <= (edge_diff != '0) && !edge_diff[31];
      c_edge_delta <= edge_delta;
      c_edge_to <= edge_to;

      c_start_window <= start_window_now;
      c_start_aligned <= start_aligned_now;

      c_new_slot <= state_now.head + state_now.count[2:0];

      for (int i = 0; i < 8; i++) begin
        c_pair[i] <= 3'(i) == ((state_now.head + state_now.count[2:0]) ^ 3'd1);
        c_valid[i] <= {1'b0, 3'(i) - state_now.head} < state_now.count;
        c_head[i] <= 3'(i) == state_now.head;
        c_last[i] <= last_now[i];
      end
    end
  end

  // ORDER FLAGS
  logic [31:0] head_start;              // words of the head buffer, from the step after capture
  logic [15:0] head_addr;
  logic [31:0] last_start;              // words of the last buffer, from the step after capture
  logic [15:0] last_len;

  if (STAGED) begin : g_order_staged
    // The flags follow one step later, off the bypass path. The upper halves of the differences are registered for
    // either borrow of the lower halves, so no carry crosses 32 bits in either step. The head buffer's start and
    // address are taken here too.
    logic        ahead_borrow;
    logic [15:0] ahead_high;
    logic [15:0] ahead_high_borrow;
    logic        behind_borrow;
    logic [15:0] behind_high;
    logic [15:0] behind_high_borrow;
    logic [31:0] ahead_held;
    logic [31:0] behind_held;

    always_ff @(posedge clk) begin
      if (x_capture) begin
        ahead_borrow <= x_end[15:0] < rcv[15:0];
        ahead_high <= x_end[31:16] - rcv[31:16];
        ahead_high_borrow <= x_end[31:16] - rcv[31:16] - 16'd1;
        behind_borrow <= x_seq[15:0] < rcv[15:0];
        behind_high <= x_seq[31:16] - rcv[31:16];
        behind_high_borrow <= x_seq[31:16] - rcv[31:16] - 16'd1;
        head_start <= desc_now[state_now.head].start;
        head_addr <= desc_now[state_now.head].addr;
        last_start <= last_now_desc.start;
        last_len <= last_now_desc.len;
      end
    end

    assign ahead_held = {ahead_borrow ? ahead_high_borrow : ahead_high, c_advance};
    assign behind_held = {behind_borrow ? behind_high_borrow : behind_high, c_lead};

    always_ff @(posedge clk) begin
      if (x_valid && (x_step == STEP_CAPTURE + 3'd1)) begin
        c_dup <= ahead_held[31] || (ahead_held == '0);
        c_window <= !ahead_held[31] && (ahead_held > 32'd32768);
        c_inorder <= behind_held[31] || (behind_held == '0);
        c_head_le_rcv <= split_sign(head_start, ~c_state.rcv_nxt, 1'b1) || (head_start == c_state.rcv_nxt);
      end
    end
  end else begin : g_order_pair
    logic [31:0] head_gap;

    assign head_start = c_desc[c_state.head].start;
    assign head_addr = c_desc[c_state.head].addr;
    assign last_start = last_desc.start;
    assign last_len = last_desc.len;
    assign head_gap = desc_now[state_now.head].start - rcv;

    always_ff @(posedge clk) begin
      if (x_capture) begin
        c_dup <= ahead[31] || (ahead == '0);
        c_window <= !ahead[31] && (ahead > 32'd32768);
        c_inorder <= behind[31] || (behind == '0);
        c_head_le_rcv <= head_gap[31] || (head_gap == '0);
      end
    end
  end

  // COMPARE PASSES
  // A pass compares up to LOOKUP_COMPARATORS slots; edge updates compare against the new edge, one step later.
  logic        pass_active;
  logic        pass_live;
  logic [2:0]  pass_index;
  logic [31:0] bound_low;
  logic [31:0] bound_high;

  // Pass controls and bounds are decided a cycle ahead, so the comparators start from flops.
  logic        next_valid;
  logic [2:0]  next_step;
  logic [2:0]  next_last;
  logic [2:0]  next_kind;
  logic [2:0]  next_index;
  logic        next_final;

  always_comb begin
    next_valid = x_load || (x_valid && !x_final);
    next_step = x_load ? STEP_CAPTURE : (x_step + 3'd1);
    next_last = x_load ? load_context.last : x_last;
    next_kind = x_load ? load_context.kind : x_kind;
    next_final = next_valid && (next_step == next_last);
    next_index = (next_kind == KIND_EDGE) ? (next_step - STEP_CAPTURE - 3'd1) : (next_step - STEP_CAPTURE);
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pass_active <= 1'b0;
      pass_live <= 1'b0;
      pass_index <= '0;
    end else begin
      pass_active <= next_valid &&
                     (((next_kind == KIND_SEGMENT) && (next_step >= STEP_CAPTURE) &&
                       (next_step < STEP_CAPTURE + 3'(PASSES))) ||
                      ((next_kind == KIND_EDGE) && (next_step > STEP_CAPTURE) &&
                       (next_step <= STEP_CAPTURE + 3'(PASSES))));
      pass_live <= x_load;
      pass_index <= next_index;
    end
  end

  // DECISION STEP
  // The decision flag drives the write stage, the job queue and the descriptor bypass, so it is registered
  // rather than decoded from the step counter.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      x_final <= 1'b0;
      edge_deciding <= 1'b0;
    end else begin
      x_final <= next_final;
      edge_deciding <= next_final && (next_kind == KIND_EDGE);
    end
  end

  // SELECTION WINDOW
  // Only the even cycle after an odd one selects, and a decision in an odd cycle is always an edge update's,
  // whose job depends on the open flag alone. The push below is therefore exact in every odd cycle.
  logic        next_open;
  logic        odd_push;
  logic        job_pop;
  logic [1:0]  job_count_next;
  logic        ahead_job_next;

  assign odd_push = (x_final && c_state.open) || (clear_pending && job_queue_ready);
  assign job_pop = job_valid && job_ready;
  assign job_count_next = job_count + 2'(odd_push) - 2'(job_pop);
  assign ahead_job_next = next_valid && (next_kind != KIND_OPEN) && (next_kind != KIND_READ);

  if (STAGED) begin : g_window_staged
    assign next_open = !next_valid || (next_step >= 3'd4);
  end else begin : g_window_pair
    // An edge update decides on an odd cycle, so the even cycle after its selection is skipped.
    logic       hold;

    assign next_open = !hold && (!next_valid || (next_step == next_last));

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        hold <= 1'b0;
      end else if (select) begin
        hold <= sel_last > 3'd2;
      end else if (even) begin
        hold <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_open <= 1'b1;
      room <= 1'b1;
    end else begin
      select_open <= !even && next_open;
      room <= (2'(JOB_DEPTH) - job_count_next) > {1'b0, ahead_job_next};
    end
  end

  always_ff @(posedge clk) begin
    if (x_load) begin
      bound_low <= load_context.seq;
      bound_high <= load_context.seq_end;
    end else if (x_capture && (x_kind == KIND_EDGE)) begin
      bound_low <= edge_to;
      bound_high <= edge_to;
    end
  end

  logic [7:0]  f_start_le_low;
  logic [7:0]  f_start_ge_high;
  logic [7:0]  f_end_le_low;
  logic [7:0]  f_end_lt_high;
  logic [7:0]  f_end_le_high;
  logic [7:0]  f_adjacent;
  logic [1:0]  f_end_window [8];        // window of the buffer end above the window of seq

  logic [LOOKUP_COMPARATORS-1:0] cmp_start_le_low;
  logic [LOOKUP_COMPARATORS-1:0] cmp_start_ge_high;
  logic [LOOKUP_COMPARATORS-1:0] cmp_end_le_low;
  logic [LOOKUP_COMPARATORS-1:0] cmp_end_lt_high;
  logic [LOOKUP_COMPARATORS-1:0] cmp_end_le_high;
  logic [LOOKUP_COMPARATORS-1:0] cmp_adjacent;
  logic [1:0]                    cmp_end_window [LOOKUP_COMPARATORS];

  for (genvar j = 0; j < LOOKUP_COMPARATORS; j++) begin : g_compare
    descriptor_t desc;
    logic [31:0] desc_end;
    logic [13:0] next_start;

    // With two passes each comparator has its own operand registers, loaded with its first slot as the macro
    // words arrive and with its second slot after the first pass, so no slot select sits before the adders.
    // The buffer end is loaded in parts and the pass selects it, which leaves two-operand compares in the pass.
    if (STAGED) begin : g_source_staged
      descriptor_t operand;
      end_part_t   operand_part;
      logic [13:0] operand_next;
      descriptor_t second;
      logic [8:0]  high_end;            // bits 16:8 of start[15:0] + len
      logic [15:0] upper_end;

      assign second = desc_now[(j + LOOKUP_COMPARATORS) % 8];

      always_ff @(posedge clk) begin
        if (p_valid) begin
          operand <= desc_arriving[j];
          operand_part <= part_arriving[j];
          operand_next <= desc_arriving[(j + 1) % 8].start[13:0];
        end else if (pass_active && (pass_index == 3'd0) && (j + LOOKUP_COMPARATORS < 8)) begin
          operand <= second;
          operand_part <= end_part(second);
          operand_next <= desc_now[(j + LOOKUP_COMPARATORS + 1) % 8].start[13:0];
        end
      end

      assign high_end = operand_part.low[8] ? operand_part.high_carry : operand_part.high;
      assign upper_end = high_end[8] ? operand_part.upper_carry : operand.start[31:16];
      assign desc = operand;
      assign desc_end = {upper_end, high_end[7:0], operand_part.low[7:0]};
      assign next_start = operand_next;
    end else begin : g_source_pair
      logic [2:0]  slot;
      descriptor_t next_desc;

      if (j + LOOKUP_COMPARATORS < 8) begin : g_two_slots
        assign slot = pass_index[0] ? 3'(j + LOOKUP_COMPARATORS) : 3'(j);
      end else begin : g_one_slot
        assign slot = 3'(j);
      end

      assign desc = pass_live ? desc_now[slot] : c_desc[slot];
      assign next_desc = pass_live ? desc_now[slot + 3'd1] : c_desc[slot + 3'd1];
      assign next_start = next_desc.start[13:0];
      assign desc_end = buffer_end(desc);
    end

    rpe_lookup_compare u_compare (
      .desc          (desc),
      .desc_end      (desc_end),
      .next_start    (next_start),
      .low           (bound_low),
      .high          (bound_high),
      .start_le_low  (cmp_start_le_low[j]),
      .start_ge_high (cmp_start_ge_high[j]),
      .end_le_low    (cmp_end_le_low[j]),
      .end_lt_high   (cmp_end_lt_high[j]),
      .end_le_high   (cmp_end_le_high[j]),
      .adjacent      (cmp_adjacent[j]),
      .start_offset  (),
      .end_window    (cmp_end_window[j])
    );
  end

  // Slot i is compared by comparator i mod LOOKUP_COMPARATORS in pass i / LOOKUP_COMPARATORS.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (pass_active && (pass_index == 3'(i / LOOKUP_COMPARATORS))) begin
        f_start_le_low[i] <= cmp_start_le_low[i % LOOKUP_COMPARATORS];
        f_start_ge_high[i] <= cmp_start_ge_high[i % LOOKUP_COMPARATORS];
        f_end_le_low[i] <= cmp_end_le_low[i % LOOKUP_COMPARATORS];
        f_end_lt_high[i] <= cmp_end_lt_high[i % LOOKUP_COMPARATORS];
        f_end_le_high[i] <= cmp_end_le_high[i % LOOKUP_COMPARATORS];
        f_adjacent[i] <= cmp_adjacent[i % LOOKUP_COMPARATORS];
        f_end_window[i] <= cmp_end_window[i % LOOKUP_COMPARATORS] - x_seq[13:12];
      end
    end
  end

  // CLASSIFY
  logic        open;
  logic        count_zero;
  logic        placeable;
  logic        advanced;
  logic [7:0]  start_after_first;
  logic [7:0]  link;
  logic [7:0]  stop;
  logic [7:0]  reach;
  logic [7:0]  gap;
  logic        tail;
  logic [7:0]  overlap;
  logic [7:0]  clamped;
  logic [2:0]  boundary;
  logic [3:0]  pages;
  logic [6:0]  page_margin;             // pages - pages_free - 1
  logic        nopage;
  logic        place;
  logic        anon_any;
  logic        edge_advanced;
  logic [7:0]  pop;
  logic [3:0]  pop_count;

  assign open = c_state.open;
  assign count_zero = c_state.count == '0;
  assign placeable = open && !c_dup && !c_window;
  assign advanced = placeable && c_inorder;
  assign edge_advanced = open && c_edge_ok;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      start_after_first[i] = c_head[i] ? (c_inorder ? !c_head_le_rcv : !f_start_le_low[i])
                                       : (!f_start_le_low[i] || c_inorder);
      link[i] = f_adjacent[i] && !f_end_le_low[i] && !f_start_ge_high[(i + 1) % 8] &&
                c_valid[(i + 1) % 8] && !c_head[(i + 1) % 8];
      stop[i] = c_valid[i] && !f_end_lt_high[i];
    end

    for (int i = 0; i < 8; i++) begin
      gap[i] = c_valid[i] && start_after_first[i] &&
               (c_head[i] || (!link[(i + 7) % 8] && f_end_lt_high[(i + 7) % 8]));
      overlap[i] = c_valid[i] && !f_start_ge_high[i] && !f_end_le_low[i];
      clamped[i] = overlap[i] && !start_after_first[i];
    end

    tail = count_zero || ((c_last & f_end_lt_high) != '0);
  end

  // Chain of adjacent buffers from each slot, unrolled so that the ring closes no combinational loop.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic chain;
      chain = 1'b1;
      reach[i] = 1'b0;
      for (int k = 0; k < 8; k++) begin
        reach[i] = reach[i] || (chain && stop[(i + k) % 8]);
        chain = chain && link[(i + k) % 8];
      end
    end
  end

  // Page boundaries inside the segment that fall in anonymous bytes on both sides.
  always_comb begin
    for (int b = 1; b <= 3; b++) begin
      logic covered;
      covered = 1'b0;
      for (int i = 0; i < 8; i++) begin
        logic       start_before;
        logic       end_after;
        start_before = f_start_le_low[i] ||
                       (!f_start_ge_high[i] && ((c_start_window[i] < 2'(b)) ||
                                                ((c_start_window[i] == 2'(b)) && c_start_aligned[i])));
        end_after = !f_end_lt_high[i] || (!f_end_le_low[i] && (f_end_window[i] >= 2'(b)));
        covered = covered || (c_valid[i] && start_before && end_after);
      end
      boundary[b - 1] = (2'(b) <= c_end_window) && (!c_inorder || (c_rcv_window < 2'(b))) && !covered;
    end
  end

  always_comb begin
    pages = {3'd0, tail};
    for (int i = 0; i < 8; i++) begin
      pages = pages + {3'd0, gap[i]};
    end
    for (int b = 0; b < 3; b++) begin
      pages = pages + {3'd0, boundary[b]};
    end
  end

  // The free count enters the same sum as one more operand, so the shortage is the sign of a single sum and no
  // comparator follows the count.
  always_comb begin
    page_margin = {1'b1, ~pages_free} + {6'd0, tail};
    for (int i = 0; i < 8; i++) begin
      page_margin = page_margin + {6'd0, gap[i]};
    end
    for (int b = 0; b < 3; b++) begin
      page_margin = page_margin + {6'd0, boundary[b]};
    end
  end

  assign nopage = placeable && !page_margin[6];
  assign place = placeable && !nopage;

  assign anon_any = tail || (gap != '0);

  // ANONYMOUS END
  // The anonymous bytes of a segment end at the segment end after a tail, or at the start of the one buffer that
  // follows a gap and is chained up to the segment end, and never at both. Every candidate end above rcv_nxt is
  // formed from the captured words, and with two passes compared with anon_off a step ahead, so the decision only
  // selects and the state word is written from flops. Such a buffer starts inside the segment, which is 1 to 9,000
  // bytes long, so its start - rcv_nxt equals seq - rcv_nxt plus its offset from seq.
  logic [15:0] lead_gap_now [8];        // buffer start - rcv_nxt
  logic [15:0] lead_gap_end [8];        // the same, as the decision sees it
  logic [7:0]  lead_gap_above;
  logic        lead_len_above;          // e - rcv_nxt above anon_off
  logic        lead_seq_above;          // seq - rcv_nxt above anon_off
  logic        lead_to_len;
  logic [7:0]  lead_to_gap;
  logic [15:0] lead_end;
  logic        lead_above;

  for (genvar i = 0; i < 8; i++) begin : g_lead_gap
    assign lead_gap_now[i] = c_desc[i].start[15:0] - c_state.rcv_nxt[15:0];
  end

  // (start - rcv) mod 2^16 > anon in one carry chain: u = start - rcv - anon - 1 over 18 bits must be at least zero,
  // or at least -65,536 when start - rcv borrows.
  function automatic logic gap_above(input logic [15:0] start, input logic [15:0] rcv, input logic [15:0] anon);
    logic [17:0] first;
    logic [17:0] second;
    logic [17:0] third;
    logic [17:0] row_sum;
    logic [17:0] row_carry;
    logic [17:0] u;
    first = {2'b00, start};
    second = {2'b11, ~rcv};
    third = {2'b11, ~anon};
    row_sum = first ^ second ^ third;
    row_carry = {((first[16:0] & second[16:0]) | (first[16:0] & third[16:0]) | (second[16:0] & third[16:0])), 1'b1};
    u = row_sum + row_carry;
    gap_above = (start < rcv) ? (u[17:16] != 2'b10) : !u[17];
  endfunction

  if (STAGED) begin : g_lead_staged
    always_ff @(posedge clk) begin
      if (x_valid && (x_step == STEP_CAPTURE + 3'd1)) begin
        lead_len_above <= c_advance > c_state.anon_off;
        lead_seq_above <= c_lead > c_state.anon_off;
        for (int i = 0; i < 8; i++) begin
          lead_gap_above[i] <= gap_above(c_desc[i].start[15:0], c_state.rcv_nxt[15:0], c_state.anon_off);
        end
      end
    end

    // The differences are taken every cycle. The captured words stay put from the step after capture to the
    // decision, so the decision reads them from flops.
    always_ff @(posedge clk) begin
      lead_gap_end <= lead_gap_now;
    end
  end else begin : g_lead_pair
    assign lead_len_above = c_advance > c_state.anon_off;
    assign lead_seq_above = c_lead > c_state.anon_off;
    assign lead_gap_end = lead_gap_now;
    for (genvar i = 0; i < 8; i++) begin : g_above
      assign lead_gap_above[i] = lead_gap_now[i] > c_state.anon_off;
    end
  end

  always_comb begin
    lead_to_len = tail;
    lead_to_gap = '0;
    for (int i = 0; i < 8; i++) begin
      if (gap[i] && reach[i] && f_start_ge_high[i]) begin
        lead_to_len = 1'b1;
      end
      lead_to_gap[i] = gap[i] && reach[i] && !f_start_ge_high[i];
    end

    lead_end = '0;
    lead_above = 1'b0;
    if (lead_to_len) begin
      lead_end = c_advance;
      lead_above = lead_len_above;
    end
    for (int i = 0; i < 8; i++) begin
      if (lead_to_gap[i]) begin
        lead_end = lead_end | lead_gap_end[i];
        lead_above = lead_above | lead_gap_above[i];
      end
    end
    if (!lead_to_len && (lead_to_gap == '0)) begin
      lead_end = c_lead;
      lead_above = lead_seq_above;
    end
  end

  always_comb begin
    pop = '0;
    case (x_kind)
      KIND_SEGMENT: pop = c_valid & f_end_le_high & {8{advanced}};
      KIND_EDGE: pop = c_valid & f_end_le_high & {8{edge_advanced}};
      KIND_CLOSE: pop = c_valid & {8{open}};
      default: pop = '0;
    endcase
    pop_count = '0;
    for (int i = 0; i < 8; i++) begin
      pop_count = pop_count + {3'd0, pop[i]};
    end
  end

  // POST ACCEPTANCE
  logic        accept_base;             // open, room in the ring, nonzero length
  logic        make_always;             // the command makes a job whatever the floor says
  logic        make_refused;            // the command makes a job if the post is refused
  logic        floor_ok;
  logic        post_accept;
  logic        page_accept;
  logic [2:0]  new_slot;
  descriptor_t new_desc;
  descriptor_t pair_desc;

  // The three orders are signs of four-operand sums (x - y - z is x + ~y + ~z + 2), reduced by two carry-save
  // rows whose free low carry bits supply the 2.
  function automatic logic sum_sign(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c,
                                    input logic [31:0] d);
    logic [31:0] row_sum;
    logic [31:0] row_carry;
    logic [31:0] final_sum;
    logic [31:0] final_carry;
    row_sum = a ^ b ^ c;
    row_carry = {((a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0])), 1'b1};
    final_sum = row_sum ^ row_carry ^ d;
    final_carry = {((row_sum[30:0] & row_carry[30:0]) | (row_sum[30:0] & d[30:0]) |
                    (row_carry[30:0] & d[30:0])), 1'b1};
    sum_sign = split_sign(final_sum, final_carry, 1'b0);
  endfunction

  logic        below_last;              // seq before the last end
  logic        below_floor;             // seq before rcv_nxt + anon_off
  logic        last_below_floor;

  if (STAGED) begin : g_floor_staged
    // Decided one step ahead, so the decision only selects.
    always_ff @(posedge clk) begin
      if (x_valid && (x_step == STEP_CAPTURE + 3'd1)) begin
        below_last <= sum_sign(x_seq, ~last_start, ~{16'd0, last_len}, 32'd0);
        below_floor <= sum_sign(x_seq, ~c_state.rcv_nxt, ~{16'd0, c_state.anon_off}, 32'd0);
        last_below_floor <= sum_sign(last_start, {16'd0, last_len}, ~c_state.rcv_nxt, ~{16'd0, c_state.anon_off});
      end
    end
  end else begin : g_floor_pair
    assign below_last = sum_sign(x_seq, ~last_start, ~{16'd0, last_len}, 32'd0);
    assign below_floor = sum_sign(x_seq, ~c_state.rcv_nxt, ~{16'd0, c_state.anon_off}, 32'd0);
    assign last_below_floor = sum_sign(last_start, {16'd0, last_len}, ~c_state.rcv_nxt, ~{16'd0, c_state.anon_off});
  end

  // The post is compared with the later of the two ends alone. Two separate tests would differ from that once the
  // ends lie more than 2^31 apart, where serial order is not transitive.
  assign floor_ok = (!count_zero && !last_below_floor) ? !below_last : !below_floor;
  assign post_accept = accept_base && floor_ok;
  assign page_accept = pages_free != 6'd32;

  // Everything but the floor is known from the step after capture, so with two passes it is taken into flops every
  // cycle, and the job queue's write enable follows the floor flags by a few gates.
  if (STAGED) begin : g_make_staged
    always_ff @(posedge clk) begin
      accept_base <= open && !c_state.count[3] && (x_post_len != '0);
      make_always <= (x_kind == KIND_SEGMENT) || (x_kind == KIND_CLOSE) || ((x_kind == KIND_EDGE) && open) ||
                     ((x_kind == KIND_POST) && x_post_anon);
      make_refused <= (x_kind == KIND_POST) && !x_post_anon;
    end
  end else begin : g_make_pair
    assign accept_base = open && !c_state.count[3] && (x_post_len != '0);
    assign make_always = (x_kind == KIND_SEGMENT) || (x_kind == KIND_CLOSE) || ((x_kind == KIND_EDGE) && open) ||
                         ((x_kind == KIND_POST) && x_post_anon);
    assign make_refused = (x_kind == KIND_POST) && !x_post_anon;
  end

  assign new_slot = c_new_slot;

  always_comb begin
    pair_desc = '0;
    for (int i = 0; i < 8; i++) begin
      if (c_pair[i]) begin
        pair_desc = pair_desc | c_desc[i];
      end
    end
  end

  always_comb begin
    new_desc.start = x_seq;
    new_desc.len = x_post_len;
    new_desc.addr = x_post_addr;
  end

  // FIRST IO ADDRESS
  // The buffer that holds the first new byte is the head for an in-order segment, else the slot that starts at or
  // below seq and ends above it. It is found from flags alone, ahead of the classify result, and is used only when
  // the first region is a buffer. The head's address needs no flag, so with two passes it is formed a step ahead.
  // With two passes the address of seq inside every slot is summed a step ahead as well, and the flags of the
  // second pass only select one of the eight sums. A slot that holds seq starts less than 65,536 bytes below it, so
  // those sums start from the low half of seq - start, taken at capture, and only add the slot's IO page address.
  // The sums of the other slots are never selected.
  logic [7:0]  inside_slot;
  logic [31:0] first_byte;
  logic [23:0] slot_io [8];             // IO address of seq inside each slot
  logic [15:0] slot_offset [8];         // seq - start, low half
  logic [23:0] head_io;
  logic [23:0] inside_io;
  logic [23:0] first_io;

  assign inside_slot = c_valid & f_start_le_low & ~f_end_le_low;
  assign first_byte = c_inorder ? c_state.rcv_nxt : x_seq;

  // addr * 256 + seq - start, with the three operands reduced by one carry-save row ahead of the adder
  function automatic logic [23:0] io_address(input logic [15:0] addr, input logic [23:0] seq,
                                             input logic [23:0] start);
    logic [23:0] row_sum;
    logic [23:0] row_carry;
    row_sum = {addr, 8'h00} ^ seq ^ ~start;
    row_carry = {(({addr[14:0], 8'h00} & seq[22:0]) | ({addr[14:0], 8'h00} & ~start[22:0]) |
                  (seq[22:0] & ~start[22:0])), 1'b1};
    return row_sum + row_carry;
  endfunction

  // the same sum with its upper half selected by the carry of the lower one
  function automatic logic [23:0] io_address_split(input logic [15:0] addr, input logic [23:0] seq,
                                                   input logic [23:0] start);
    logic [23:0] row_sum;
    logic [23:0] row_carry;
    logic [12:0] low_sum;
    logic [11:0] high_sum;
    logic [11:0] high_sum_carry;
    row_sum = {addr, 8'h00} ^ seq ^ ~start;
    row_carry = {(({addr[14:0], 8'h00} & seq[22:0]) | ({addr[14:0], 8'h00} & ~start[22:0]) |
                  (seq[22:0] & ~start[22:0])), 1'b1};
    low_sum = {1'b0, row_sum[11:0]} + {1'b0, row_carry[11:0]};
    high_sum = row_sum[23:12] + row_carry[23:12];
    high_sum_carry = row_sum[23:12] + row_carry[23:12] + 12'd1;
    return {low_sum[12] ? high_sum_carry : high_sum, low_sum[11:0]};
  endfunction

  if (STAGED) begin : g_first_io_staged
    // The offsets are taken every cycle and used only in the step after capture.
    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        slot_offset[i] <= x_seq[15:0] - desc_now[i].start[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (x_valid && (x_step == STEP_CAPTURE + 3'd1)) begin
        head_io <= io_address_split(head_addr, c_state.rcv_nxt[23:0], head_start[23:0]);
        for (int i = 0; i < 8; i++) begin
          slot_io[i] <= {c_desc[i].addr + {8'h00, slot_offset[i][15:8]}, slot_offset[i][7:0]};
        end
      end
    end
  end else begin : g_first_io_pair
    assign slot_offset = '{default: '0};
    assign head_io = io_address(head_addr, c_state.rcv_nxt[23:0], head_start[23:0]);
    for (genvar i = 0; i < 8; i++) begin : g_slot_io
      assign slot_io[i] = io_address(c_desc[i].addr, x_seq[23:0], c_desc[i].start[23:0]);
    end
  end

  // With no slot set the address is seq itself, the sum over an all-zero descriptor.
  always_comb begin
    inside_io = (inside_slot == '0) ? x_seq[23:0] : 24'd0;
    for (int i = 0; i < 8; i++) begin
      if (inside_slot[i]) begin
        inside_io = inside_io | slot_io[i];
      end
    end
  end

  assign first_io = c_inorder ? head_io : inside_io;

  // OUTCOME
  state_t      next_state;
  logic        next_state_we;
  logic [3:0]  next_desc_we;
  logic [127:0] next_desc_word;
  logic        job_make;
  job_t        job_out;

  always_comb begin
    next_state = c_state;
    next_state.spare = '0;
    next_state_we = 1'b0;
    next_desc_we = '0;
    next_desc_word = new_slot[0] ? {new_desc, pair_desc} : {pair_desc, new_desc};

    case (x_kind)
      KIND_SEGMENT: begin
        next_state_we = place;
        if (advanced) begin
          next_state.rcv_nxt = x_end;
          next_state.anon_off = (c_state.anon_off > c_advance) ? (c_state.anon_off - c_advance) : 16'd0;
        end else if (anon_any && lead_above) begin
          next_state.anon_off = lead_end;
        end
      end
      KIND_EDGE: begin
        next_state_we = edge_advanced;
        if (edge_advanced) begin
          next_state.rcv_nxt = c_edge_to;
          next_state.anon_off = (c_state.anon_off > c_edge_delta) ? (c_state.anon_off - c_edge_delta) : 16'd0;
        end
      end
      KIND_POST: begin
        next_state_we = !x_post_anon && post_accept;
        next_desc_we[new_slot[2:1]] = !x_post_anon && post_accept;
        next_state.count = c_state.count + 4'd1;
      end
      KIND_OPEN: begin
        next_state_we = !open;
        next_state.rcv_nxt = x_arg;
        next_state.head = '0;
        next_state.count = '0;
        next_state.open = 1'b1;
        next_state.anon_off = '0;
      end
      KIND_CLOSE: begin
        next_state_we = open;
        next_state.head = '0;
        next_state.count = '0;
        next_state.open = 1'b0;
        next_state.anon_off = '0;
      end
      default: next_state_we = 1'b0;
    endcase

    if ((x_kind == KIND_SEGMENT) || (x_kind == KIND_EDGE)) begin
      next_state.head = c_state.head + pop_count[2:0];
      next_state.count = c_state.count - pop_count;
    end
  end

  always_comb begin
    job_out = '0;
    job_out.conn = x_conn;
    job_out.seq = x_seq;
    job_out.len = x_len;
    job_out.beat = x_beat;
    job_out.first = first_byte;
    job_out.first_io = first_io;
    job_out.offset = c_inorder ? c_offset : 14'd0;
    job_out.new_edge = next_state.rcv_nxt;
    job_out.head = c_state.head;
    job_out.count = c_state.count;
    job_out.pop = pop;
    job_out.overlap = overlap;
    job_out.clamped = clamped;
    job_out.gap = gap;
    job_out.tail = tail;
    job_out.start_late = f_start_ge_high;
    job_out.end_late = ~f_end_lt_high;
    job_out.post_anon = x_post_anon;
    job_out.post_len = x_post_len;
    job_out.post_addr = x_post_addr;
    job_out.desc = c_desc;

    case (x_kind)
      KIND_SEGMENT: begin
        if (!place) begin
          job_out.kind = JOB_RELEASE;
        end
        job_out.advanced = advanced;
        job_out.range_valid = !advanced;
      end
      KIND_EDGE: begin
        job_out.kind = JOB_EDGE;
        job_out.advanced = edge_advanced;
        job_out.from_update = 1'b1;
      end
      KIND_POST: begin
        job_out.kind = JOB_REFUSE;
        if (x_post_anon && page_accept) begin
          job_out.kind = JOB_PAGE;
        end
      end
      KIND_CLOSE: begin
        job_out.kind = JOB_CLOSE;
      end
      default: job_out.kind = JOB_CLEAR;
    endcase

    if (!(x_final && job_make)) begin
      job_out.kind = JOB_CLEAR;
    end
  end

  assign job_make = make_always || (make_refused && !post_accept);

  // The clear job waits for a cycle with no other push; the idle wait before it keeps the queue free.
  assign job_push = (x_final && job_make) || (clear_pending && job_queue_ready);
  assign job_in = job_out;

  // PAGE ACCOUNT
  // A reservation is subtracted one cycle after the decision; the next decision that reads the count is two
  // or more cycles later.
  logic [3:0] pages_reserved;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pages_reserved <= '0;
    end else begin
      pages_reserved <= (x_final && (x_kind == KIND_SEGMENT) && place) ? pages : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pages_free <= '0;
      clear_pending <= 1'b0;
    end else begin
      if (page_queue_clear) begin
        pages_free <= '0;
      end else if (pages_reserved != '0) begin
        pages_free <= pages_free - {2'd0, pages_reserved};
      end else if (x_final && (x_kind == KIND_POST) && x_post_anon && page_accept) begin
        pages_free <= pages_free + 6'd1;
      end
      if (page_queue_clear) begin
        clear_pending <= 1'b1;
      end else if (job_push && !(x_final && job_make)) begin
        clear_pending <= 1'b0;
      end
    end
  end

  // BYPASS SELECT
  if (STAGED) begin : g_bypass_staged
    // The command ahead has not written when this one reads. Descriptor words are taken as they are registered,
    // since only a post writes them and a post decides before that. The state word is taken one cycle later,
    // because an edge update decides in the cycle the words are registered. Write enables are kept until the
    // next decision, since the write itself may land first.
    logic       bypass_match;
    logic       w_state_held;
    logic [3:0] w_desc_held;
    logic       ahead_live;
    logic [7:0] ahead_conn;

    // Each source connection is compared on its own and the late selects pick the result.
    assign ahead_live = x_valid || w_pending;
    assign ahead_conn = x_valid ? x_conn : w_conn;
    assign match_next = ahead_live && ((pick_cmd && (cmd.conn == ahead_conn)) ||
                                       (pick_edge && (edge_update.conn == ahead_conn)) ||
                                       (pick_post_only && (post_head.conn == ahead_conn)) ||
                                       (pick_seg && (seg_rec.conn == ahead_conn)));

    assign bypass_desc_early = w_desc_held & {4{bypass_match && !edge_deciding}};
    assign bypass_desc = '0;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        bypass_match <= 1'b0;
        bypass_state <= 1'b0;
        w_state_held <= 1'b0;
        w_desc_held <= '0;
      end else begin
        if (select) begin
          bypass_match <= match_next;
        end
        if (x_load) begin
          bypass_state <= bypass_match && (edge_deciding ? edge_advanced : w_state_held);
        end
        if (x_final) begin
          w_state_held <= next_state_we;
          w_desc_held <= next_desc_we;
        end
      end
    end
  end else begin : g_bypass_pair
    assign bypass_desc_early = '0;
    assign match_next = 1'b0;

    // The selects are decided at selection, from the command at its decision or waiting to write, so that the
    // capture cycle starts with them in flops.
    logic       bypass_state_next;
    logic [3:0] bypass_desc_next;

    always_comb begin
      if (x_final) begin
        bypass_state_next = next_state_we && (x_conn == sel_conn);
        bypass_desc_next = next_desc_we & {4{x_conn == sel_conn}};
      end else begin
        bypass_state_next = w_pending && w_state_we && (w_conn == sel_conn);
        bypass_desc_next = w_desc_we & {4{w_pending && (w_conn == sel_conn)}};
      end
    end

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        bypass_state <= 1'b0;
        bypass_desc <= '0;
      end else if (select) begin
        bypass_state <= bypass_state_next;
        bypass_desc <= bypass_desc_next;
      end
    end
  end

  // WRITE STAGE LOAD
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      w_pending <= 1'b0;
      w_state_we <= 1'b0;
      w_desc_we <= '0;
    end else begin
      if (x_final) begin
        w_pending <= next_state_we || (next_desc_we != '0);
        w_state_we <= next_state_we;
        w_desc_we <= next_desc_we;
      end else if (write_now) begin
        w_pending <= 1'b0;
        w_state_we <= 1'b0;
        w_desc_we <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_final) begin
      w_conn <= x_conn;
      w_state <= next_state;
      w_desc_word <= next_desc_word;
    end
  end

  // RESULTS AND EVENTS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cmd_result_valid <= 1'b0;
      lookup_event <= '0;
    end else begin
      cmd_result_valid <= x_final && ((x_kind == KIND_OPEN) || (x_kind == KIND_READ));
      lookup_event <= '0;
      if (x_final && (x_kind == KIND_SEGMENT)) begin
        lookup_event[EV_CLOSED_DROPS] <= !open;
        lookup_event[EV_DUPLICATES] <= open && c_dup;
        lookup_event[EV_WINDOW_DROPS] <= open && !c_dup && c_window;
        lookup_event[EV_NOPAGE_DROPS] <= nopage;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_final) begin
      cmd_result.fail <= (x_kind == KIND_OPEN) && open;
      cmd_result.result0 <= (x_kind == KIND_READ) ? c_state.rcv_nxt : 32'd0;
      cmd_result.result1 <= (x_kind == KIND_READ) ?
                            {c_state.open, 3'd0, c_state.count, 1'b0, c_state.head, 4'd0, c_state.anon_off} : 32'd0;
    end
  end

  assign lookup_idle = (post_count == '0) && !p_valid && !x_valid && !w_pending && (job_count == '0) && !clear_pending;

  // CHECKS
  // Admission keeps room for every job, and a decision never falls in the cycle of the previous write. The window
  // and room registered a cycle early must equal those of the pipeline and queue as they stand, and a segment's
  // anonymous bytes end at one place at most. The first IO address of a segment selected from the sums of the step
  // before must equal the sum over the selected slot's words. Every other value registered ahead of its use, and every sum
  // split into halves, must equal its plain expression where it is used. Checks start once a reset has loaded the
  // mark. The mark is a byte, so that a simulation started from random flop values takes it for a completed reset
  // only once in 256 starts.
  logic [7:0]  reset_mark;
  logic        ahead_job;
  logic        window_now;
  descriptor_t inside_desc;
  logic [23:0] inside_io_now;
  logic        captured;                // the step after capture or later
  logic [31:0] head_gap_now;
  logic [23:0] head_io_now;
  logic [31:0] below_last_now;
  logic [31:0] below_floor_now;
  logic [31:0] last_below_floor_now;
  logic        job_make_now;

  always_comb begin
    inside_desc = '0;
    for (int i = 0; i < 8; i++) begin
      if (inside_slot[i]) begin
        inside_desc = inside_desc | c_desc[i];
      end
    end
  end

  assign inside_io_now = {inside_desc.addr, 8'h00} + x_seq[23:0] - inside_desc.start[23:0];

  assign captured = x_valid && (x_step > STEP_CAPTURE);
  assign head_gap_now = head_start - c_state.rcv_nxt;
  assign head_io_now = {head_addr, 8'h00} + c_state.rcv_nxt[23:0] - head_start[23:0];
  assign below_last_now = x_seq - last_desc.start - {16'd0, last_desc.len};
  assign below_floor_now = x_seq - c_state.rcv_nxt - {16'd0, c_state.anon_off};
  assign last_below_floor_now = last_desc.start + {16'd0, last_desc.len} - c_state.rcv_nxt - {16'd0, c_state.anon_off};

  always_comb begin
    case (x_kind)
      KIND_SEGMENT: job_make_now = 1'b1;
      KIND_EDGE: job_make_now = open;
      KIND_POST: job_make_now = x_post_anon || !(open && !c_state.count[3] && (x_post_len != '0) && floor_ok);
      KIND_CLOSE: job_make_now = 1'b1;
      default: job_make_now = 1'b0;
    endcase
  end

  assign ahead_job = x_valid && (x_kind != KIND_OPEN) && (x_kind != KIND_READ);
  assign window_now = STAGED ? (!p_valid && (!x_valid || (x_step >= 3'd4))) : (!x_valid || x_final);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_mark <= 8'hA5;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && (reset_mark == 8'hA5)) begin
      assert (!job_push || job_queue_ready);
      assert (!(x_final && write_now));
      assert (STAGED || !(x_capture && (bypass_state || (bypass_desc != '0))) || write_now);
      assert (posts_ahead <= post_count);
      assert (even || (odd_push == job_push));
      assert (!even || (room == (job_free > {1'b0, ahead_job})));
      assert (!even || !select_open || window_now);
      assert (!(STAGED && even) || select_open || !window_now);
      assert (!(x_final && (x_kind == KIND_SEGMENT) && placeable) || $onehot0({tail, gap & reach}));
      assert (!(x_final && (x_kind == KIND_SEGMENT) && $onehot0(inside_slot)) || (inside_io == inside_io_now));
      assert (!(STAGED && select) ||
              (match_next == ((x_valid && (x_conn == sel_conn)) || (!x_valid && w_pending && (w_conn == sel_conn)))));
      assert (x_final == (x_valid && (x_step == x_last)));
      assert (edge_deciding == (x_valid && (x_step == x_last) && (x_kind == KIND_EDGE)));
      for (int i = 0; i < 8; i++) begin
        assert (!p_valid || (part_arriving[i] == end_part(desc_arriving[i])));
      end
      assert (!captured || ((last_start == last_desc.start) && (last_len == last_desc.len)));
      assert (!captured || (c_new_slot == (c_state.head + c_state.count[2:0])));
      assert (!captured || (c_pair == (8'd1 << (c_new_slot ^ 3'd1))));
      assert (!page_margin[6] == ({2'd0, pages} > pages_free));
      assert (!x_final || (job_make == job_make_now));
      if (x_final && (x_kind == KIND_SEGMENT)) begin
        for (int i = 0; i < 8; i++) begin
          assert (lead_gap_end[i] == lead_gap_now[i]);
          assert (lead_gap_above[i] == (lead_gap_now[i] > c_state.anon_off));
        end
      end
      if (STAGED && x_final) begin
        assert (c_head_le_rcv == (head_gap_now[31] || (head_gap_now == '0)));
        assert (head_io == head_io_now);
        assert (below_last == below_last_now[31]);
        assert (below_floor == below_floor_now[31]);
        assert (last_below_floor == last_below_floor_now[31]);
      end
      if (STAGED && x_valid && (x_step == STEP_CAPTURE + 3'd1)) begin
        for (int i = 0; i < 8; i++) begin
          assert (slot_offset[i] == (x_seq[15:0] - c_desc[i].start[15:0]));
        end
      end
    end
  end

endmodule
