// Completion unit: out-of-order range table, edge updates and the completion port.
module rpe_complete
  import rpe_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              port_rst_n,       // copy of core_rst_n for the port gating
  input  logic              core_ready,

  // RETIRED RECORDS
  input  logic              done_valid,
  output logic              done_ready,
  input  rec_t              done_rec,
  input  logic              done_error,

  // COMPLETION PORT
  output logic              cpl_valid,
  input  logic              cpl_ready,
  output logic [7:0]        cpl_conn,
  output logic [31:0]       cpl_seq,
  output logic [15:0]       cpl_len,
  output logic [15:0]       cpl_addr,
  output logic              cpl_anon,
  output logic [1:0]        cpl_status,

  // EDGE UPDATES TO LOOKUP
  output logic              edge_update_valid,
  input  logic              edge_update_ready,
  output edge_update_t      edge_update,

  // CLOSE ACKNOWLEDGE AND FIRST ERROR
  output logic              close_ack_valid,
  output logic [7:0]        close_ack_conn,
  output logic              error_capture_valid,
  output logic [7:0]        error_capture_conn,
  output logic [31:0]       error_capture_seq,

  // TEST AND STATUS
  input  bist_bus_t         bist,
  output logic              fail,
  output logic              complete_idle,
  output logic [EVENTS-1:0] complete_event
);

  localparam int RECORD_DEPTH = 4;
  localparam int REPORT_DEPTH = 4;
  localparam int UPDATE_DEPTH = 4;
  localparam int SLOTS = 4;

  typedef enum logic [1:0] {
    RANGE_EDGE  = 2'd0,
    RANGE_CLOSE = 2'd1,
    RANGE_SCAN  = 2'd2
  } range_op_t;

  typedef struct packed {
    range_op_t   kind;
    logic [7:0]  conn;
    logic [15:0] edge_low;
    logic        from_update;
    logic        range_valid;
    logic [15:0] range_start;
    logic [15:0] range_end;
  } job_t;

  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] addr;
    logic        anon;
    logic [1:0]  status;
  } completion_t;

  // Slot i of a range row is bits 32i+31:32i, end in the upper half and start in the lower.
  function automatic logic [15:0] slot_start(input logic [127:0] row, input int i);
    return row[32*i +: 16];
  endfunction

  function automatic logic [15:0] slot_end(input logic [127:0] row, input int i);
    return row[32*i+16 +: 16];
  endfunction

  // INPUT DECODE
  logic in_piece;
  logic in_edge;
  logic in_pop;
  logic in_refuse;
  logic in_close;
  logic to_record_queue;
  logic to_report;
  logic accept;
  logic close_accept;

  assign in_piece = done_rec.kind == REC_PIECE;
  assign in_edge = done_rec.kind == REC_EDGE;
  assign in_pop = done_rec.kind == REC_POP;
  assign in_refuse = done_rec.kind == REC_REFUSE;
  assign in_close = done_rec.kind == REC_CLOSE;

  assign to_record_queue = in_pop || in_refuse || (in_piece && done_rec.anon);
  assign to_report = in_edge && done_rec.advanced;

  // PIPELINE STAGES
  // A reads the range row, R has the read data, C1 compares, C2 builds the new row and the flags,
  // W writes the row back. Every stage moves on each cycle, so admission is the only stall.
  logic         a_valid;
  job_t         a_job;
  logic         r_valid;
  job_t         r_job;
  logic         r_bypass;                // take the row being written by W
  logic         c1_valid;
  job_t         c1_job;
  logic [127:0] c1_row;
  logic         c2_valid;
  job_t         c2_job;
  logic [127:0] c2_row;
  logic         c2_write;
  logic [SLOTS-1:0] c2_keep;
  logic [SLOTS-1:0] c2_touch;
  logic [SLOTS-1:0] c2_low;              // start at or below the edge
  logic [SLOTS-1:0] c2_before;           // start before the new range
  logic [SLOTS-1:0] c2_beyond;           // end beyond the new range
  logic [127:0] new_row;                 // row that C2 hands to W
  logic         w_valid;
  logic         w_write;
  logic         w_close;
  logic [7:0]   w_conn;
  logic [127:0] w_row;

  // ADMISSION
  // A job may not read the row while the job now in C2 is about to write it, and a job of the
  // connection in A waits one cycle so that the row it needs is in W when it reaches C1.
  logic         record_ready;
  logic         port_empty;
  logic         report_can_take;
  logic         read_blocked;
  logic         a_same_conn;
  logic         edge_ok;
  logic         job_load;
  job_t         job_in;

  assign read_blocked = c2_valid && c2_write;
  assign a_same_conn = a_valid && (a_job.conn == done_rec.conn);
  assign edge_ok = !read_blocked && !a_same_conn && (!done_rec.advanced || report_can_take);

  always_comb begin
    if (!core_rst_n) begin
      done_ready = 1'b0;
    end else if (to_record_queue) begin
      done_ready = record_ready;
    end else if (in_edge) begin
      done_ready = edge_ok;
    end else if (in_close) begin
      done_ready = port_empty;
    end else begin
      done_ready = 1'b1;
    end
  end

  assign accept = done_valid && done_ready;
  assign close_accept = accept && in_close;

  // FLAG CLEAR
  // The per-connection flags clear one cycle after core_ready falls and stop clearing one cycle after it
  // rises. A local flop keeps the wide clear off the MBIST controller's output, and the unit is idle at
  // both edges, because core_ready falls only after a drain and records need the lookup once it rises.
  logic flag_clear;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      flag_clear <= 1'b1;
    end else begin
      flag_clear <= !core_ready;
    end
  end

  // PENDING SCAN
  // While no record is offered, one connection a cycle is checked for a pending edge update.
  logic [CONNECTIONS-1:0] pending;
  logic [CONNECTIONS-1:0] outstanding;
  logic                   any_pending;
  logic [7:0]             scan_conn;
  logic                   scan_active;
  logic                   scan_hit;
  logic                   scan_issue;
  logic                   update_full;

  assign scan_active = any_pending && !done_valid && core_ready;
  assign scan_hit = pending[scan_conn];
  assign scan_issue = scan_active && scan_hit && !read_blocked && !update_full &&
                      !(a_valid && (a_job.conn == scan_conn));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scan_conn <= '0;
      any_pending <= 1'b0;
    end else begin
      any_pending <= |pending;
      if (scan_active && (scan_issue || !scan_hit)) begin
        scan_conn <= scan_conn + 8'd1;
      end
    end
  end

  // STAGE A
  always_comb begin
    job_in = '0;
    job_load = 1'b0;
    if (accept && (in_edge || in_close)) begin
      job_load = 1'b1;
      if (in_close) begin
        job_in.kind = RANGE_CLOSE;
      end else begin
        job_in.kind = RANGE_EDGE;
      end
      job_in.conn = done_rec.conn;
      job_in.edge_low = done_rec.seq[15:0];
      job_in.from_update = done_rec.from_update;
      job_in.range_valid = done_rec.range_valid && in_edge;
      job_in.range_start = done_rec.range_start;
      job_in.range_end = done_rec.range_end;
    end else if (scan_issue) begin
      job_load = 1'b1;
      job_in.kind = RANGE_SCAN;
      job_in.conn = scan_conn;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= job_load;
    end
  end

  always_ff @(posedge clk) begin
    if (job_load) begin
      a_job <= job_in;
    end
  end

  // RANGE TABLE
  logic         ram_read;
  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rdata;
  bist_bus_t    ranges_bist;

  assign ram_read = a_valid && (a_job.kind != RANGE_CLOSE);
  assign ram_ce = ram_read || w_write;
  assign ram_addr = w_write ? w_conn : a_job.conn;

  // The range table is one of the macros that the clear walk empties.
  always_comb begin
    ranges_bist = bist;
    ranges_bist.walk_select = 1'b1;
  end

  rpe_sram_256x128 u_ranges (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (ram_ce),
    .we         (w_write),
    .addr       (ram_addr),
    .wdata      (w_row),
    .rdata      (ram_rdata),
    .bist       (ranges_bist),
    .fail       (fail)
  );

  // STAGE R
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      r_valid <= 1'b0;
      r_bypass <= 1'b0;
    end else begin
      r_valid <= a_valid;
      r_bypass <= a_valid && c2_valid && c2_write && (c2_job.conn == a_job.conn);
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      r_job <= a_job;
    end
  end

  // STAGE C1
  // A job that follows a write of its own row in C2 takes the new row straight from C2, so that C1
  // starts its compares from a flop.
  logic c1_forward;

  assign c1_forward = c2_valid && c2_write && (c2_job.conn == r_job.conn);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      c1_job <= r_job;
      if (c1_forward) begin
        c1_row <= new_row;
      end else begin
        c1_row <= r_bypass ? w_row : ram_rdata;
      end
    end
  end

  // FLAG READ
  // C1 reads the flags of its connection for C2, with the values that W is about to write forwarded.
  // Only a CLOSE can follow a job of its own connection by one cycle, and a CLOSE clears both flags
  // whatever it reads.
  logic c2_pending;
  logic c2_outstanding;
  logic w_flag_write;
  logic w_pending;
  logic w_outstanding;

  always_ff @(posedge clk) begin
    if (!core_rst_n || flag_clear) begin
      c2_pending <= 1'b0;
      c2_outstanding <= 1'b0;
    end else if (c1_valid) begin
      if (w_flag_write && (w_conn == c1_job.conn)) begin
        c2_pending <= w_pending;
        c2_outstanding <= w_outstanding;
      end else begin
        c2_pending <= pending[c1_job.conn];
        c2_outstanding <= outstanding[c1_job.conn];
      end
    end
  end

  // Offsets from the edge are taken modulo 2^16. A stored end lies less than 32 KB below the edge or
  // up to 32 KB above it, so an end offset of 8000h means 32 KB above. A stored start is never more
  // than 32 KB below the edge, because the start of the range that holds the edge is moved up to the
  // edge each time, so a start offset of 8000h means 32 KB below.
  logic [SLOTS-1:0] slot_live;
  logic [SLOTS-1:0] slot_keep;
  logic [SLOTS-1:0] slot_touch;
  logic [SLOTS-1:0] slot_low;
  logic [SLOTS-1:0] slot_before;
  logic [SLOTS-1:0] slot_beyond;
  logic             row_write;

  always_comb begin
    logic [15:0] start_value;
    logic [15:0] end_value;
    logic [15:0] start_offset;
    logic [15:0] end_offset;
    logic [15:0] start_to_new_end;
    logic [15:0] end_to_new_start;
    logic [15:0] start_to_new_start;
    logic [15:0] end_to_new_end;
    logic        end_above;
    for (int i = 0; i < SLOTS; i++) begin
      start_value = slot_start(c1_row, i);
      end_value = slot_end(c1_row, i);
      start_offset = start_value - c1_job.edge_low;
      end_offset = end_value - c1_job.edge_low;
      start_to_new_end = c1_job.range_end - start_value;
      end_to_new_start = end_value - c1_job.range_start;
      start_to_new_start = start_value - c1_job.range_start;
      end_to_new_end = c1_job.range_end - end_value;

      end_above = (end_offset != 16'd0) && (end_offset <= 16'h8000);
      slot_live[i] = start_value != end_value;
      slot_low[i] = (start_offset == 16'd0) || start_offset[15];
      slot_keep[i] = slot_live[i] && end_above;
      slot_touch[i] = c1_job.range_valid && slot_keep[i] && (slot_low[i] || !start_to_new_end[15]) &&
                      !end_to_new_start[15];
      slot_before[i] = slot_low[i] || start_to_new_start[15];
      slot_beyond[i] = end_to_new_end[15];
    end
  end

  always_comb begin
    case (c1_job.kind)
      RANGE_EDGE:  row_write = c1_job.range_valid || (|slot_live);
      RANGE_CLOSE: row_write = 1'b1;
      default:   row_write = 1'b0;
    endcase
  end

  // STAGE C2
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      c2_valid <= 1'b0;
      c2_write <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
      c2_write <= c1_valid && row_write;
    end
  end

  always_ff @(posedge clk) begin
    if (c1_valid) begin
      c2_job <= c1_job;
      c2_row <= c1_row;
      c2_keep <= slot_keep;
      c2_touch <= slot_touch;
      c2_low <= slot_low;
      c2_before <= slot_before;
      c2_beyond <= slot_beyond;
    end
  end

  // Union with every touched range and drop ranges at or below the edge. The range that holds the
  // edge (at most one) starts at the edge from now on and moves to slot 0, where the pending scan
  // finds it without knowing the edge.
  logic [127:0]     merged_row;
  logic [SLOTS-1:0] merged_low;
  logic             range_drop;
  logic             straddle;
  logic [15:0]      straddle_end;

  always_comb begin
    logic [15:0] union_start;
    logic [15:0] union_end;
    logic        union_low;
    logic [1:0]  insert_slot;
    logic        insert_found;
    logic        insert_ok;
    logic [1:0]  straddle_slot;

    union_start = c2_job.range_start;
    union_end = c2_job.range_end;
    union_low = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (c2_touch[i] && c2_before[i]) begin
        union_start = slot_start(c2_row, i);
        union_low = c2_low[i];
      end
      if (c2_touch[i] && c2_beyond[i]) begin
        union_end = slot_end(c2_row, i);
      end
    end

    // insert slot: first touched slot, else first free slot
    insert_slot = '0;
    insert_found = 1'b0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!c2_keep[i]) begin
        insert_slot = 2'(i);
        insert_found = 1'b1;
      end
    end
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (c2_touch[i]) begin
        insert_slot = 2'(i);
        insert_found = 1'b1;
      end
    end
    insert_ok = c2_job.range_valid && insert_found;
    range_drop = c2_valid && (c2_job.kind == RANGE_EDGE) && c2_job.range_valid && !insert_found;

    merged_row = '0;
    merged_low = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (insert_ok && (insert_slot == 2'(i))) begin
        merged_row[32*i +: 32] = {union_end, union_low ? c2_job.edge_low : union_start};
        merged_low[i] = union_low;
      end else if (c2_keep[i] && !c2_touch[i]) begin
        merged_row[32*i +: 32] = {slot_end(c2_row, i), c2_low[i] ? c2_job.edge_low : slot_start(c2_row, i)};
        merged_low[i] = c2_low[i];
      end
    end

    straddle_slot = '0;
    for (int i = 1; i < SLOTS; i++) begin
      if (merged_low[i]) begin
        straddle_slot = 2'(i);
      end
    end

    new_row = merged_row;
    new_row[31:0] = merged_row[32*straddle_slot +: 32];
    // Constant slot positions: a written part-select with a variable start comes back from Yosys as a
    // negative start, which Verilator simulates wrongly in the netlist that the mutant check runs.
    for (int i = 1; i < SLOTS; i++) begin
      if (straddle_slot == 2'(i)) begin
        new_row[32*i +: 32] = merged_row[31:0];
      end
    end

    case (c2_job.kind)
      RANGE_EDGE: begin
        straddle = |merged_low;
        straddle_end = slot_end(new_row, 0);
      end
      RANGE_SCAN: begin
        straddle = c2_pending && (slot_start(c2_row, 0) != slot_end(c2_row, 0));
        straddle_end = slot_end(c2_row, 0);
        new_row = c2_row;
      end
      default: begin
        straddle = 1'b0;
        straddle_end = '0;
        new_row = '0;
      end
    endcase
  end

  // PENDING AND OUTSTANDING FLAGS
  // An applied update returns as an EDGE record with from_update set, which ends the outstanding
  // state before the ranges are checked again against the new edge. The flags are written from W
  // through a registered two-level decode of the connection, so that each flag flop sees only flop
  // outputs.
  logic still_outstanding;
  logic post_wanted;
  logic post;
  logic c2_close;

  assign c2_close = c2_valid && (c2_job.kind == RANGE_CLOSE);
  assign still_outstanding = c2_outstanding && !((c2_job.kind == RANGE_EDGE) && c2_job.from_update);
  assign post_wanted = c2_valid && core_ready && straddle && !still_outstanding;
  assign post = post_wanted && !update_full;

  logic [15:0] w_flag_high;               // connection bits 7:4, one-hot
  logic [15:0] w_flag_low;                // connection bits 3:0, one-hot
  logic        flag_settle;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      w_flag_write <= 1'b0;
      w_flag_high <= '0;
      w_flag_low <= '0;
      flag_settle <= 1'b0;
    end else begin
      w_flag_write <= c2_valid && !flag_clear;
      w_flag_high <= (c2_valid && !flag_clear) ? 16'd1 << c2_job.conn[7:4] : 16'd0;
      w_flag_low <= 16'd1 << c2_job.conn[3:0];
      flag_settle <= w_flag_write;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      w_pending <= post_wanted && update_full;
      w_outstanding <= !c2_close && (still_outstanding || post);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || flag_clear) begin
      pending <= '0;
      outstanding <= '0;
    end else begin
      for (int i = 0; i < CONNECTIONS; i++) begin
        if (w_flag_high[i / 16] && w_flag_low[i % 16]) begin
          pending[i] <= w_pending;
          outstanding[i] <= w_outstanding;
        end
      end
    end
  end

  // EDGE UPDATE QUEUE
  // A CLOSE cancels the queued updates of its connection. The one already offered to the lookup
  // stays, and the CLOSE acknowledge waits until it has gone, so it can never meet a new OPEN.
  localparam int UPDATE_POINTER_BITS = $clog2(UPDATE_DEPTH);

  logic [7:0]                     update_conn [UPDATE_DEPTH];
  logic [15:0]                    update_edge [UPDATE_DEPTH];
  logic [UPDATE_DEPTH-1:0]        update_live;
  logic [UPDATE_POINTER_BITS-1:0] update_read;
  logic [UPDATE_POINTER_BITS-1:0] update_write;
  logic [UPDATE_POINTER_BITS:0]   update_count;
  logic                           update_pop;
  logic                           update_offered;

  assign update_full = update_count == (UPDATE_POINTER_BITS + 1)'(UPDATE_DEPTH);
  assign update_offered = (update_count != '0) && update_live[update_read];
  assign update_pop = (update_count != '0) && (!update_live[update_read] || edge_update_ready);

  assign edge_update_valid = update_offered;
  assign edge_update.conn = update_conn[update_read];
  assign edge_update.edge_low = update_edge[update_read];

  always_ff @(posedge clk) begin
    if (!core_rst_n || flag_clear) begin
      update_read <= '0;
      update_write <= '0;
      update_count <= '0;
      update_live <= '0;
    end else begin
      if (post) begin
        update_write <= update_write + 1'b1;
      end
      if (update_pop) begin
        update_read <= update_read + 1'b1;
      end
      if (post && !update_pop) begin
        update_count <= update_count + 1'b1;
      end else if (update_pop && !post) begin
        update_count <= update_count - 1'b1;
      end
      for (int i = 0; i < UPDATE_DEPTH; i++) begin
        if (update_pop && (update_read == UPDATE_POINTER_BITS'(i))) begin
          update_live[i] <= 1'b0;
        end else if (c2_close && (update_conn[i] == c2_job.conn) &&
                     !(update_offered && (update_read == UPDATE_POINTER_BITS'(i)))) begin
          update_live[i] <= 1'b0;
        end
      end
      if (post) begin
        update_live[update_write] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (post) begin
      update_conn[update_write] <= c2_job.conn;
      update_edge[update_write] <= straddle_end;
    end
  end

  // STAGE W
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      w_valid <= 1'b0;
      w_write <= 1'b0;
      w_close <= 1'b0;
    end else begin
      w_valid <= c2_valid;
      w_write <= c2_valid && c2_write;
      w_close <= c2_close;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_valid) begin
      w_conn <= c2_job.conn;
      w_row <= new_row;
    end
  end

  // CLOSE ACKNOWLEDGE
  logic       close_waiting;
  logic [7:0] close_conn;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      close_waiting <= 1'b0;
      close_ack_valid <= 1'b0;
    end else begin
      close_ack_valid <= 1'b0;
      if (w_close) begin
        close_waiting <= 1'b1;
      end else if (close_waiting && !(update_offered && (edge_update.conn == close_conn))) begin
        close_waiting <= 1'b0;
        close_ack_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_close) begin
      close_conn <= w_conn;
    end
  end

  assign close_ack_conn = close_conn;

  // BUFFER WRITE ERRORS
  // A failed buffer piece marks its connection, and every later buffer of that connection
  // completes as ABORTED until the CLOSE record clears the mark.
  logic                   buffer_error;
  logic [CONNECTIONS-1:0] conn_error;
  logic                   error_update;
  logic                   error_update_set;
  logic [7:0]             error_update_conn;
  logic [15:0]            error_update_high;   // connection bits 7:4, one-hot
  logic [15:0]            error_update_low;    // connection bits 3:0, one-hot
  logic                   error_now;

  assign buffer_error = accept && in_piece && !done_rec.anon && done_error;

  // The flag is written one cycle after the record is taken, which keeps the 256-way decode off the
  // input handshake. A record in that cycle sees the waiting update through the compare below.
  always_ff @(posedge clk) begin
    if (!core_rst_n || flag_clear) begin
      error_update <= 1'b0;
      error_update_high <= '0;
    end else begin
      error_update <= buffer_error || close_accept;
      error_update_high <= (buffer_error || close_accept) ? 16'd1 << done_rec.conn[7:4] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    error_update_set <= buffer_error;
    error_update_conn <= done_rec.conn;
    error_update_low <= 16'd1 << done_rec.conn[3:0];
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n || flag_clear) begin
      conn_error <= '0;
    end else begin
      for (int i = 0; i < CONNECTIONS; i++) begin
        if (error_update_high[i / 16] && error_update_low[i % 16]) begin
          conn_error[i] <= error_update_set;
        end
      end
    end
  end

  always_comb begin
    if (error_update && (error_update_conn == done_rec.conn)) begin
      error_now = error_update_set;
    end else begin
      error_now = conn_error[done_rec.conn];
    end
  end

  // FIRST ERROR AND EVENTS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      error_capture_valid <= 1'b0;
      complete_event <= '0;
    end else begin
      error_capture_valid <= buffer_error;
      complete_event <= '0;
      complete_event[EV_RANGES_DROPPED] <= range_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_error) begin
      error_capture_conn <= done_rec.conn;
      error_capture_seq <= done_rec.seq;
    end
  end

  // RECORD COMPLETIONS
  completion_t record_in;
  completion_t record_head;
  logic        record_valid;
  logic        record_pop;
  logic [$clog2(RECORD_DEPTH+1)-1:0] record_count;

  always_comb begin
    record_in.conn = done_rec.conn;
    record_in.seq = done_rec.seq;
    record_in.len = done_rec.len;
    record_in.addr = done_rec.io_addr[23:8];
    record_in.anon = done_rec.anon && !in_pop;
    if (in_refuse) begin
      record_in.status = STATUS_REFUSED;
    end else if (in_piece) begin
      record_in.status = done_error ? STATUS_ABORTED : STATUS_DONE;
    end else if (error_now) begin
      record_in.status = STATUS_ABORTED;
    end else begin
      record_in.status = done_rec.status;
    end
  end

  rpe_fifo #(
    .WIDTH ($bits(completion_t)),
    .DEPTH (RECORD_DEPTH)
  ) u_records (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (accept && to_record_queue),
    .in_ready  (record_ready),
    .in_data   (record_in),
    .out_valid (record_valid),
    .out_ready (record_pop),
    .out_data  (record_head),
    .count     (record_count)
  );

  // EDGE REPORT BUFFER
  // Reports are kept in arrival order, at most one per connection, and a newer edge replaces the
  // older one. Entry 0 is not updated in a cycle in which it leaves, so that no edge is lost.
  localparam int REPORT_COUNT_BITS = $clog2(REPORT_DEPTH + 1);

  logic [7:0]                   report_conn [REPORT_DEPTH];
  logic [31:0]                  report_edge [REPORT_DEPTH];
  logic [REPORT_COUNT_BITS-1:0] report_count;
  logic [REPORT_DEPTH-1:0]      report_match;
  logic                         report_push;
  logic                         report_pop;
  logic                         report_drop;         // CLOSE removes its connection's report

  always_comb begin
    for (int i = 0; i < REPORT_DEPTH; i++) begin
      report_match[i] = (int'(report_count) > i) && (report_conn[i] == done_rec.conn);
    end
  end

  assign report_can_take = (report_count != REPORT_COUNT_BITS'(REPORT_DEPTH)) || (|report_match);
  assign report_push = accept && to_report;
  assign report_drop = close_accept && (|report_match);

  logic [7:0]                   report_conn_next [REPORT_DEPTH];
  logic [31:0]                  report_edge_next [REPORT_DEPTH];
  logic [REPORT_COUNT_BITS-1:0] report_count_next;

  always_comb begin
    logic [7:0]                   staged_conn [REPORT_DEPTH+1];
    logic [31:0]                  staged_edge [REPORT_DEPTH+1];
    logic [REPORT_COUNT_BITS-1:0] staged_count;
    logic [REPORT_DEPTH-1:0]      merge;
    logic                         shift;

    for (int i = 0; i < REPORT_DEPTH; i++) begin
      staged_conn[i] = report_conn[i];
      staged_edge[i] = report_edge[i];
    end
    staged_conn[REPORT_DEPTH] = '0;
    staged_edge[REPORT_DEPTH] = '0;
    staged_count = report_count;
    merge = report_match;
    merge[0] = report_match[0] && !report_pop;

    if (report_push) begin
      if (|merge) begin
        for (int i = 0; i < REPORT_DEPTH; i++) begin
          if (merge[i]) begin
            staged_edge[i] = done_rec.seq;
          end
        end
      end else begin
        staged_conn[staged_count] = done_rec.conn;
        staged_edge[staged_count] = done_rec.seq;
        staged_count = staged_count + 1'b1;
      end
    end

    // No report leaves in the cycle of a drop, so the two never meet.
    shift = report_pop;
    for (int i = 0; i < REPORT_DEPTH; i++) begin
      shift = shift || (report_drop && report_match[i]);
      report_conn_next[i] = shift ? staged_conn[i+1] : staged_conn[i];
      report_edge_next[i] = shift ? staged_edge[i+1] : staged_edge[i];
    end
    report_count_next = (report_pop || report_drop) ? staged_count - 1'b1 : staged_count;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      report_count <= '0;
    end else begin
      report_count <= report_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REPORT_DEPTH; i++) begin
      report_conn[i] <= report_conn_next[i];
      report_edge[i] <= report_edge_next[i];
    end
  end

  // COMPLETION PORT REGISTER
  // Record completions go first. Edge reports leave when no record completion waits, or ahead of
  // it when the report buffer is full.
  logic        cpl_held;
  logic        out_free;
  logic        take_report;
  logic        take_record;
  completion_t cpl_next;

  assign out_free = !cpl_held || cpl_ready;
  assign port_empty = !cpl_held && !record_valid;
  assign take_report = (report_count != '0) && !close_accept &&
                       ((report_count == REPORT_COUNT_BITS'(REPORT_DEPTH)) || !record_valid);
  assign take_record = record_valid && !take_report;
  assign record_pop = out_free && take_record;
  assign report_pop = out_free && take_report;

  always_comb begin
    if (take_report) begin
      cpl_next.conn = report_conn[0];
      cpl_next.seq = report_edge[0];
      cpl_next.len = '0;
      cpl_next.addr = '0;
      cpl_next.anon = 1'b0;
      cpl_next.status = STATUS_EDGE;
    end else begin
      cpl_next = record_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cpl_held <= 1'b0;
    end else if (out_free) begin
      cpl_held <= take_report || take_record;
    end
  end

  // The port fields are reset too, so that no output pin is unknown after reset.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cpl_conn <= '0;
      cpl_seq <= '0;
      cpl_len <= '0;
      cpl_addr <= '0;
      cpl_anon <= 1'b0;
      cpl_status <= '0;
    end else if (out_free && (take_report || take_record)) begin
      cpl_conn <= cpl_next.conn;
      cpl_seq <= cpl_next.seq;
      cpl_len <= cpl_next.len;
      cpl_addr <= cpl_next.addr;
      cpl_anon <= cpl_next.anon;
      cpl_status <= cpl_next.status;
    end
  end

  // The pin has its own copy of cpl_held, loaded only by the port gate, so that it can be placed at the
  // pin. It is written without an enable to keep synthesis from merging it with cpl_held.
  logic cpl_port_held;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cpl_port_held <= 1'b0;
    end else begin
      cpl_port_held <= take_report || take_record || (cpl_port_held && !cpl_ready);
    end
  end

  assign cpl_valid = cpl_port_held && port_rst_n;

  // IDLE
  assign complete_idle = !a_valid && !r_valid && !c1_valid && !c2_valid && !w_valid &&
                         (record_count == '0) && (report_count == '0) && !cpl_held &&
                         !flag_settle && !any_pending && (update_count == '0) && !close_waiting && !close_ack_valid;

  // CHECKS
  // A row whose pending flag is set holds the range that straddles the edge in slot 0, so
  // the scan can never post the end of a range that starts above the edge.
  logic pending_row_check;

  assign pending_row_check = c2_valid && (c2_job.kind != RANGE_CLOSE) && c2_pending;

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (!(ram_read && w_write));
      assert (!(w_close && close_waiting));
      assert (!(close_accept && cpl_held));
      assert (cpl_port_held == cpl_held);
      assert (!(c1_valid && c2_valid && (c1_job.conn == c2_job.conn) && (c1_job.kind != RANGE_CLOSE)));
      if (pending_row_check) begin
        assert (slot_start(c2_row, 0) != slot_end(c2_row, 0));
        assert ((c2_job.kind != RANGE_EDGE) || c2_low[0]);
      end
    end
  end

endmodule
