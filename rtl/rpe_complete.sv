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
    logic [15:0] edge_high;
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

  // INPUT STAGE
  // Retired records pass a two-entry stage, so done_ready leaves a flop and the record's decode and its
  // connection compares are registered in the cycle before it is judged.
  typedef struct packed {
    logic [7:0]  conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] addr;                   // IO address bits 23:8
    logic        anon;
    logic [1:0]  status;
    logic        advanced;
    logic        from_update;
    logic        range_valid;
    logic [15:0] range_start;
    logic [15:0] range_end;
    logic        error;
    logic        piece;
    logic        edge_kind;
    logic        pop;
    logic        refuse;
    logic        close;
  } input_t;

  input_t offered;
  input_t skid_rec;
  input_t incoming;
  input_t input_rec;                     // the record judged in this cycle
  logic [15:0] input_conn_high;          // input_rec.conn bits 7:4, one-hot
  logic [15:0] input_conn_low;           // input_rec.conn bits 3:0, one-hot
  logic   skid_valid;
  logic   skid_held;                     // copy of skid_valid for the report compares
  logic   input_valid;
  logic   input_load;
  logic   done_take;
  logic   to_record_queue;
  logic   to_report;
  logic   accept;
  logic   close_accept;

  always_comb begin
    offered.conn = done_rec.conn;
    offered.seq = done_rec.seq;
    offered.len = done_rec.len;
    offered.addr = done_rec.io_addr[23:8];
    offered.anon = done_rec.anon;
    offered.status = done_rec.status;
    offered.advanced = done_rec.advanced;
    offered.from_update = done_rec.from_update;
    offered.range_valid = done_rec.range_valid;
    offered.range_start = done_rec.range_start;
    offered.range_end = done_rec.range_end;
    offered.error = done_error;
    offered.piece = done_rec.kind == REC_PIECE;
    offered.edge_kind = done_rec.kind == REC_EDGE;
    offered.pop = done_rec.kind == REC_POP;
    offered.refuse = done_rec.kind == REC_REFUSE;
    offered.close = done_rec.kind == REC_CLOSE;
  end

  assign done_ready = core_rst_n && !skid_valid;
  assign done_take = done_valid && done_ready;
  assign incoming = skid_valid ? skid_rec : offered;
  assign input_load = !input_valid || accept;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      skid_valid <= 1'b0;
      input_valid <= 1'b0;
    end else if (input_load) begin
      skid_valid <= 1'b0;
      input_valid <= skid_valid || done_take;
    end else if (done_take) begin
      skid_valid <= 1'b1;
    end
  end

  // The report logic has its own copy of skid_valid, away from the wide record multiplexer. It is written
  // without an enable to keep synthesis from merging the two.
  always_ff @(posedge clk) begin
    skid_held <= core_rst_n && !input_load && (skid_held || done_take);
  end

  // The skid copy is taken whenever it is empty and used only if the judged record stays.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_rec <= offered;
    end
    if (input_load) begin
      input_rec <= incoming;
      input_conn_high <= 16'd1 << incoming.conn[7:4];
      input_conn_low <= 16'd1 << incoming.conn[3:0];
    end
  end

  assign to_record_queue = input_rec.pop || input_rec.refuse || (input_rec.piece && input_rec.anon);
  assign to_report = input_rec.edge_kind && input_rec.advanced;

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
  logic         c1_pend_read;            // pending flag of the job in C1, read in R
  logic         c1_from_c2;              // the job in W left C2 as this job left R
  logic         c1_pend;                 // slot 0 of c1_row holds a pending update's high half
  logic [127:0] c1_row_eff;              // c1_row with slot 0's start as a range below the end
  logic         c2_valid;
  job_t         c2_job;
  logic [127:0] c2_row;
  logic [15:0]  c2_high;                 // high half of a pending update's end, from slot 0
  logic [15:0]  c2_high_next;            // edge_high + 1
  logic [SLOTS-1:0] c2_end_wrap;         // slot end below the edge's low half
  logic         c2_range_wrap;           // new range end below the edge's low half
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
  logic [15:0]  w_high;                  // straddle end's high half, kept in slot 0 while pending
  logic [127:0] w_row_out;               // row that W writes

  // ADMISSION
  // A job may not read the row while the job now in C2 is about to write it, and a job of the
  // connection in A waits one cycle so that the row it needs is in W when it reaches C1.
  logic         record_ready;
  logic         port_empty;
  logic         report_can_take;
  logic         read_blocked;
  logic         input_same_a;            // the job now in A is of the judged record's connection
  logic         incoming_same;           // the next record is of the judged record's connection
  logic         edge_ok;
  logic         input_ready;
  logic         job_load;
  logic         job_from_input;
  job_t         job_in;

  assign read_blocked = c2_valid && c2_write;
  assign edge_ok = !read_blocked && !input_same_a && (!input_rec.advanced || report_can_take);
  assign incoming_same = input_rec.conn == incoming.conn;

  always_comb begin
    if (to_record_queue) begin
      input_ready = record_ready;
    end else if (input_rec.edge_kind) begin
      input_ready = edge_ok;
    end else if (input_rec.close) begin
      input_ready = port_empty;
    end else begin
      input_ready = 1'b1;
    end
  end

  assign accept = input_valid && input_ready;
  // A CLOSE is taken exactly when the port is empty. Forming its acceptance from that condition keeps the
  // rest of the input handshake off the report pop.
  assign close_accept = input_valid && input_rec.close && port_empty;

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
  // While no record is judged, one connection a cycle is probed for a pending edge update, and a hit is
  // issued from the probe register in a later cycle. A flag that clears after its probe only costs a scan
  // job that finds nothing to post.
  logic [CONNECTIONS-1:0] pending;
  logic [CONNECTIONS-1:0] outstanding;
  logic                   any_pending;
  logic [7:0]             scan_conn;     // next connection to probe
  logic [7:0]             probe_conn;
  logic                   probe_hit;
  logic                   probe_advance;
  logic                   scan_active;
  logic                   scan_issue;
  logic                   update_full;

  assign scan_active = any_pending && !input_valid && core_ready;
  assign scan_issue = scan_active && probe_hit && !read_blocked && !update_full &&
                      !(a_valid && (a_job.conn == probe_conn));
  assign probe_advance = scan_active && (!probe_hit || scan_issue);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scan_conn <= '0;
      probe_hit <= 1'b0;
      any_pending <= 1'b0;
    end else begin
      any_pending <= |pending;
      if (flag_clear) begin
        probe_hit <= 1'b0;
      end else if (probe_advance) begin
        probe_hit <= pending[scan_conn];
        scan_conn <= scan_conn + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (probe_advance) begin
      probe_conn <= scan_conn;
    end
  end

  // STAGE A
  assign job_from_input = accept && (input_rec.edge_kind || input_rec.close);

  always_comb begin
    job_in = '0;
    job_load = 1'b0;
    if (job_from_input) begin
      job_load = 1'b1;
      if (input_rec.close) begin
        job_in.kind = RANGE_CLOSE;
      end else begin
        job_in.kind = RANGE_EDGE;
      end
      job_in.conn = input_rec.conn;
      job_in.edge_low = input_rec.seq[15:0];
      job_in.edge_high = input_rec.seq[31:16];
      job_in.from_update = input_rec.from_update;
      job_in.range_valid = input_rec.range_valid && input_rec.edge_kind;
      job_in.range_start = input_rec.range_start;
      job_in.range_end = input_rec.range_end;
    end else if (scan_issue) begin
      job_load = 1'b1;
      job_in.kind = RANGE_SCAN;
      job_in.conn = probe_conn;
    end
  end

  // The next judged record meets the job loaded now in A. A record that stays was not accepted, and no scan
  // runs while it waits, so A is empty in its next cycle.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      input_same_a <= 1'b0;
    end else begin
      input_same_a <= input_load && ((job_from_input && incoming_same) ||
                                     (scan_issue && (probe_conn == incoming.conn)));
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
    .wdata      (w_row_out),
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
        c1_row <= r_bypass ? w_row_out : ram_rdata;
      end
    end
  end

  // PENDING ROW FORM
  // While a connection's edge update is pending, the start field of slot 0, which holds the range at the
  // edge, carries the high half of that range's end instead, so that the update posted later carries the
  // whole edge. Such a start is needed only as at or below the edge, which any value from 32 KB below the
  // end up to the edge is, so C1 reads it as the end minus 32 KB. W writes the high half into the row,
  // and a job that takes its row from C2 takes the flag and the high half from W in C1. R reads the
  // pending flag of its connection, with the value that W is about to write forwarded.
  always_ff @(posedge clk) begin
    if (!core_rst_n || flag_clear) begin
      c1_pend_read <= 1'b0;
      c1_from_c2 <= 1'b0;
    end else if (r_valid) begin
      c1_from_c2 <= c2_valid && (c2_job.conn == r_job.conn);
      if (w_flag_write && (w_conn == r_job.conn)) begin
        c1_pend_read <= w_pending;
      end else begin
        c1_pend_read <= pending[r_job.conn];
      end
    end
  end

  assign c1_pend = c1_from_c2 ? w_pending : c1_pend_read;

  always_comb begin
    c1_row_eff = c1_row;
    if (c1_pend) begin
      c1_row_eff[15:0] = c1_row[31:16] ^ 16'h8000;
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
  // edge each time, so a start offset of 8000h means 32 KB below. Each test is then the top bit of one
  // difference or an equality, and no difference is compared whole. An end offset of 1 to 8000h is an
  // end minus edge minus one below 8000h.
  logic [SLOTS-1:0] slot_live;
  logic [SLOTS-1:0] slot_keep;
  logic [SLOTS-1:0] slot_touch;
  logic [SLOTS-1:0] slot_low;
  logic [SLOTS-1:0] slot_before;
  logic [SLOTS-1:0] slot_beyond;
  logic [SLOTS-1:0] slot_wrap;
  logic             row_write;

  always_comb begin
    logic [15:0] start_value;
    logic [15:0] end_value;
    logic [15:0] start_offset;
    logic [15:0] end_past;
    logic [15:0] start_to_new_end;
    logic [15:0] end_to_new_start;
    logic [15:0] start_to_new_start;
    logic [15:0] end_to_new_end;
    logic        end_above;
    for (int i = 0; i < SLOTS; i++) begin
      start_value = slot_start(c1_row_eff, i);
      end_value = slot_end(c1_row_eff, i);
      start_offset = start_value - c1_job.edge_low;
      end_past = end_value + ~c1_job.edge_low;
      start_to_new_end = c1_job.range_end - start_value;
      end_to_new_start = end_value - c1_job.range_start;
      start_to_new_start = start_value - c1_job.range_start;
      end_to_new_end = c1_job.range_end - end_value;

      end_above = !end_past[15];
      slot_wrap[i] = end_value < c1_job.edge_low;
      slot_live[i] = start_value != end_value;
      slot_low[i] = (start_value == c1_job.edge_low) || start_offset[15];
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
      RANGE_SCAN:  row_write = c1_pend;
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
      c2_row <= c1_row_eff;
      c2_high <= c1_from_c2 ? w_high : c1_row[15:0];
      c2_high_next <= c1_job.edge_high + 16'd1;
      c2_end_wrap <= slot_wrap;
      c2_range_wrap <= c1_job.range_end < c1_job.edge_low;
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
  logic [15:0]      straddle_high;        // high half of the whole straddle end
  logic             straddle_wrap;        // straddle end's low half below the edge's

  always_comb begin
    logic [15:0] union_start;
    logic [15:0] union_end;
    logic        union_low;
    logic [1:0]  insert_slot;
    logic        insert_found;
    logic        insert_ok;
    logic [1:0]  straddle_slot;
    logic        union_wrap;
    logic [SLOTS-1:0] merged_wrap;

    // Each end's wrap against the edge's low half was found in C1 and follows its end through the merge.
    union_start = c2_job.range_start;
    union_end = c2_job.range_end;
    union_wrap = c2_range_wrap;
    union_low = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (c2_touch[i] && c2_before[i]) begin
        union_start = slot_start(c2_row, i);
        union_low = c2_low[i];
      end
      if (c2_touch[i] && c2_beyond[i]) begin
        union_end = slot_end(c2_row, i);
        union_wrap = c2_end_wrap[i];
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
    merged_wrap = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (insert_ok && (insert_slot == 2'(i))) begin
        merged_row[32*i +: 32] = {union_end, union_low ? c2_job.edge_low : union_start};
        merged_low[i] = union_low;
        merged_wrap[i] = union_wrap;
      end else if (c2_keep[i] && !c2_touch[i]) begin
        merged_row[32*i +: 32] = {slot_end(c2_row, i), c2_low[i] ? c2_job.edge_low : slot_start(c2_row, i)};
        merged_low[i] = c2_low[i];
        merged_wrap[i] = c2_end_wrap[i];
      end
    end

    straddle_slot = '0;
    for (int i = 1; i < SLOTS; i++) begin
      if (merged_low[i]) begin
        straddle_slot = 2'(i);
      end
    end

    straddle_wrap = merged_wrap[straddle_slot];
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

  // The straddle end lies at most 32 KB above the edge of an EDGE job, so its high half is the edge's,
  // plus one where the low half wrapped. A scan takes the half that the pending row kept.
  always_comb begin
    if (c2_job.kind == RANGE_SCAN) begin
      straddle_high = c2_high;
    end else if (straddle_wrap) begin
      straddle_high = c2_high_next;
    end else begin
      straddle_high = c2_job.edge_high;
    end
  end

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
  logic [31:0]                    update_edge [UPDATE_DEPTH];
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
  assign edge_update.edge_seq = update_edge[update_read];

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
      update_edge[update_write] <= {straddle_high, straddle_end};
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
      w_high <= straddle_high;
    end
  end

  always_comb begin
    w_row_out = w_row;
    if (w_pending) begin
      w_row_out[15:0] = w_high;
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
  logic [15:0]            error_group;
  logic                   error_stored;
  logic                   error_now;

  // A buffer piece is always taken, so its error needs no part of the input handshake.
  assign buffer_error = input_valid && input_rec.piece && !input_rec.anon && input_rec.error;

  // The flag is written one cycle after the record is taken, which keeps the 256-way decode off the
  // input handshake. A record in that cycle sees the waiting update through the compare below.
  always_ff @(posedge clk) begin
    if (!core_rst_n || flag_clear) begin
      error_update <= 1'b0;
      error_update_high <= '0;
    end else begin
      error_update <= buffer_error || close_accept;
      error_update_high <= (buffer_error || close_accept) ? 16'd1 << input_rec.conn[7:4] : 16'd0;
    end
  end

  always_ff @(posedge clk) begin
    error_update_set <= buffer_error;
    error_update_conn <= input_rec.conn;
    error_update_low <= 16'd1 << input_rec.conn[3:0];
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

  // The judged record's flag is selected by the one-hot halves of its connection, registered with the
  // record, so the 256-way select is two shallow AND-OR levels from flops. An update still in its
  // register is forwarded.
  always_comb begin
    for (int h = 0; h < 16; h++) begin
      error_group[h] = |(conn_error[16*h +: 16] & input_conn_low);
    end
    error_stored = |(error_group & input_conn_high);
  end

  assign error_now = (error_update && (error_update_conn == input_rec.conn)) ? error_update_set : error_stored;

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
      error_capture_conn <= input_rec.conn;
      error_capture_seq <= input_rec.seq;
    end
  end

  // RECORD COMPLETIONS
  completion_t record_in;
  completion_t record_head;
  logic        record_valid;
  logic        record_pop;
  logic [$clog2(RECORD_DEPTH+1)-1:0] record_count;

  always_comb begin
    record_in.conn = input_rec.conn;
    record_in.seq = input_rec.seq;
    record_in.len = input_rec.len;
    record_in.addr = input_rec.addr;
    record_in.anon = input_rec.anon && !input_rec.pop;
    if (input_rec.refuse) begin
      record_in.status = STATUS_REFUSED;
    end else if (input_rec.piece) begin
      record_in.status = input_rec.error ? STATUS_ABORTED : STATUS_DONE;
    end else if (error_now) begin
      record_in.status = STATUS_ABORTED;
    end else begin
      record_in.status = input_rec.status;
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
  // input_match tells which entries hold the judged record's connection, and skid_match the same for
  // the skid record. Each is formed as its record is taken, from the entries as they are now, and
  // moves with the entries as they are written, so no entry is compared with the incoming multiplexer.
  localparam int REPORT_COUNT_BITS = $clog2(REPORT_DEPTH + 1);

  typedef struct packed {
    logic [REPORT_DEPTH-1:0][7:0]  conn;
    logic [REPORT_DEPTH-1:0][31:0] edge_value;
    logic [REPORT_DEPTH-1:0]       match;
    logic [REPORT_COUNT_BITS-1:0]  count;
  } report_t;

  // The buffer after one cycle's push, drop and pop. No report leaves in the cycle of a drop, so the
  // two never meet.
  function automatic report_t report_step(input report_t now, input logic pop, input logic push, input logic drop,
                                          input logic [REPORT_DEPTH-1:0] hit, input logic [7:0] push_conn,
                                          input logic [31:0] push_edge, input logic push_match);
    logic [REPORT_DEPTH:0][7:0]   staged_conn;
    logic [REPORT_DEPTH:0][31:0]  staged_edge;
    logic [REPORT_DEPTH:0]        staged_match;
    logic [REPORT_COUNT_BITS-1:0] staged_count;
    logic [REPORT_DEPTH-1:0]      merge;
    logic                         dropped;
    logic                         shift;
    report_t                      after;

    staged_conn = {8'd0, now.conn};
    staged_edge = {32'd0, now.edge_value};
    staged_match = {1'b0, now.match};
    staged_count = now.count;
    merge = hit;
    merge[0] = hit[0] && !pop;

    if (push) begin
      if (merge != '0) begin
        for (int i = 0; i < REPORT_DEPTH; i++) begin
          if (merge[i]) begin
            staged_edge[i] = push_edge;
          end
        end
      end else begin
        // With every entry held, a push is taken only in a cycle in which entry 0 leaves, so it goes to
        // the staged entry past the last one and moves into the last entry with the shift.
        for (int i = 0; i <= REPORT_DEPTH; i++) begin
          if (now.count == REPORT_COUNT_BITS'(i)) begin
            staged_conn[i] = push_conn;
            staged_edge[i] = push_edge;
            staged_match[i] = push_match;
          end
        end
        staged_count = now.count + 1'b1;
      end
    end

    dropped = 1'b0;
    for (int i = 0; i < REPORT_DEPTH; i++) begin
      dropped = dropped || (drop && hit[i]);
      shift = pop || dropped;
      after.conn[i] = shift ? staged_conn[i+1] : staged_conn[i];
      after.edge_value[i] = shift ? staged_edge[i+1] : staged_edge[i];
      after.match[i] = shift ? staged_match[i+1] : staged_match[i];
    end
    after.count = (pop || drop) ? staged_count - 1'b1 : staged_count;
    return after;
  endfunction

  logic [REPORT_DEPTH-1:0][7:0]  report_conn;
  logic [REPORT_DEPTH-1:0][31:0] report_edge;
  logic [REPORT_COUNT_BITS-1:0]  report_count;
  logic [REPORT_DEPTH-1:0]       input_match;
  logic [REPORT_DEPTH-1:0]       skid_match;
  logic [REPORT_DEPTH-1:0]       offered_match;
  logic [REPORT_DEPTH-1:0]       report_match;
  logic [REPORT_DEPTH-1:0]       incoming_match;
  logic [REPORT_DEPTH-1:0]       skid_match_now;
  logic                          push_same;     // the pushed report's connection against the next judged record
  logic                          report_push;
  logic                          report_pop;
  logic                          report_drop;   // CLOSE removes its connection's report
  report_t                       report_now;
  report_t                       report_kept;
  report_t                       report_popped;
  report_t                       report_next;
  report_t                       skid_now;
  report_t                       skid_kept;
  report_t                       skid_popped;

  always_comb begin
    for (int i = 0; i < REPORT_DEPTH; i++) begin
      report_match[i] = (int'(report_count) > i) && input_match[i];
      offered_match[i] = report_conn[i] == offered.conn;
      if (!input_load) begin
        incoming_match[i] = input_match[i];
      end else if (skid_held) begin
        incoming_match[i] = skid_match[i];
      end else begin
        incoming_match[i] = offered_match[i];
      end
    end
  end

  assign skid_match_now = skid_held ? skid_match : offered_match;

  assign report_can_take = (report_count != REPORT_COUNT_BITS'(REPORT_DEPTH)) || (|report_match);
  // A report is pushed or dropped by the conditions of its own record kind, which leaves the full input
  // handshake off the report buffer's write path.
  assign report_push = input_valid && to_report && !read_blocked && !input_same_a && report_can_take;
  assign report_drop = input_valid && input_rec.close && port_empty && (|report_match);

  // A report is pushed only in a cycle that loads the next record, and that record is the skid record
  // exactly when skid_held is set. The pushed entry's match therefore uses the skid compare, not the
  // incoming multiplexer, whose select is the heavily loaded skid_valid.
  assign push_same = input_rec.conn == (skid_held ? skid_rec.conn : offered.conn);

  // Both outcomes of report_pop are formed and one is taken last, so that the pop drives only the final
  // multiplexer.
  assign report_now = '{conn: report_conn, edge_value: report_edge, match: incoming_match, count: report_count};
  assign report_kept = report_step(report_now, 1'b0, report_push, report_drop, report_match, input_rec.conn,
                                   input_rec.seq, push_same);
  assign report_popped = report_step(report_now, 1'b1, report_push, report_drop, report_match, input_rec.conn,
                                     input_rec.seq, push_same);
  assign report_next = report_pop ? report_popped : report_kept;

  assign skid_now = '{conn: report_conn, edge_value: report_edge, match: skid_match_now, count: report_count};
  assign skid_kept = report_step(skid_now, 1'b0, report_push, report_drop, report_match, input_rec.conn,
                                 input_rec.seq, push_same);
  assign skid_popped = report_step(skid_now, 1'b1, report_push, report_drop, report_match, input_rec.conn,
                                   input_rec.seq, push_same);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      report_count <= '0;
    end else begin
      report_count <= report_next.count;
    end
  end

  always_ff @(posedge clk) begin
    report_conn <= report_next.conn;
    report_edge <= report_next.edge_value;
    input_match <= report_next.match;
    skid_match <= report_pop ? skid_popped.match : skid_kept.match;
  end

  // COMPLETION SELECT
  // Record completions go first. Edge reports leave when no record completion waits, or ahead of
  // it when the report buffer is full.
  logic        take_report;
  logic        take_record;
  completion_t cpl_next;

  assign take_report = (report_count != '0) && !close_accept &&
                       ((report_count == REPORT_COUNT_BITS'(REPORT_DEPTH)) || !record_valid);
  assign take_record = record_valid && !take_report;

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

  // COMPLETION PORT STAGE
  // Two entries hold the completions on their way out, and the port shows the older one. The record
  // queue and the report buffer see only the stage's flops, so cpl_ready moves the read pointer and the
  // fill flags and nothing wider.
  completion_t stage_entry [2];
  logic        stage_read;               // entry on the port
  logic        stage_write;              // entry loaded next
  logic        stage_valid;
  logic        stage_full;
  logic        report_open;              // a report may enter the stage
  logic        stage_empty;              // copy of !stage_valid for the input handshake
  logic        stage_push;
  logic        stage_pop;

  assign port_empty = stage_empty && !record_valid;

  // A report enters a busy stage only if cpl_ready was high in the last cycle. While the port stalls,
  // a report stays in the report buffer, where later edges of its connection merge into it.
  assign record_pop = take_record && !stage_full;
  assign report_pop = take_report && report_open;
  assign stage_push = record_pop || report_pop;
  assign stage_pop = stage_valid && cpl_ready;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_read <= 1'b0;
      stage_write <= 1'b0;
      stage_valid <= 1'b0;
      stage_full <= 1'b0;
      report_open <= 1'b1;
    end else begin
      if (stage_pop) begin
        stage_read <= !stage_read;
      end
      if (stage_push) begin
        stage_write <= !stage_write;
      end
      if (stage_push || stage_pop) begin
        stage_valid <= stage_push || stage_full;
        stage_full <= stage_push && !stage_pop && stage_valid;
      end
      report_open <= cpl_ready || (!stage_valid && !stage_full && !stage_push);
    end
  end

  // The input handshake has its own copy of the fill state, placed with the input stage rather than at
  // the port. It is inverted and written without an enable to keep synthesis from merging it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_empty <= 1'b1;
    end else begin
      stage_empty <= !stage_full && !stage_push && !(stage_valid && !cpl_ready);
    end
  end

  // The entries are reset too, so that no output pin is unknown after reset.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!core_rst_n) begin
        stage_entry[i] <= '0;
      end else if (stage_push && (stage_write == 1'(i))) begin
        stage_entry[i] <= cpl_next;
      end
    end
  end

  assign cpl_conn = stage_entry[stage_read].conn;
  assign cpl_seq = stage_entry[stage_read].seq;
  assign cpl_len = stage_entry[stage_read].len;
  assign cpl_addr = stage_entry[stage_read].addr;
  assign cpl_anon = stage_entry[stage_read].anon;
  assign cpl_status = stage_entry[stage_read].status;

  // The pin has its own copy of stage_valid, so that it can be placed at the pin. It is written without
  // an enable to keep synthesis from merging it with stage_valid.
  logic cpl_port_held;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cpl_port_held <= 1'b0;
    end else begin
      cpl_port_held <= stage_full || stage_push || (cpl_port_held && !cpl_ready);
    end
  end

  assign cpl_valid = cpl_port_held && port_rst_n;

  // IDLE
  assign complete_idle = !input_valid && !skid_valid && !a_valid && !r_valid && !c1_valid && !c2_valid && !w_valid &&
                         (record_count == '0) && (report_count == '0) && !stage_valid &&
                         !flag_settle && !any_pending && (update_count == '0) && !close_waiting && !close_ack_valid;

  // CHECKS
  // A row whose pending flag is set holds the range that straddles the edge in slot 0, so
  // the scan can never post the end of a range that starts above the edge.
  logic pending_row_check;

  assign pending_row_check = c2_valid && (c2_job.kind != RANGE_CLOSE) && c2_pending;

  // The compares and the connection halves registered for the judged record, and the flag they select,
  // must agree with the ones made now.
  logic error_lookup;

  assign error_lookup = (error_update && (error_update_conn == input_rec.conn)) ? error_update_set
                                                                              : conn_error[input_rec.conn];

  always_ff @(posedge clk) begin
    if (core_rst_n && input_valid) begin
      assert (input_conn_high == 16'd1 << input_rec.conn[7:4]);
      assert (input_conn_low == 16'd1 << input_rec.conn[3:0]);
      assert (error_now == error_lookup);
      assert (input_same_a == (a_valid && (a_job.conn == input_rec.conn)));
      for (int i = 0; i < REPORT_DEPTH; i++) begin
        assert ((int'(report_count) <= i) || (input_match[i] == (report_conn[i] == input_rec.conn)));
      end
    end
  end

  // cpl_ready of the last cycle, for the report_open check
  logic cpl_ready_seen;

  always_ff @(posedge clk) begin
    cpl_ready_seen <= cpl_ready;
  end

  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      assert (skid_held == skid_valid);
      assert (report_push == (accept && to_report));
      assert (report_drop == (close_accept && (|report_match)));
      if (skid_valid) begin
        for (int i = 0; i < REPORT_DEPTH; i++) begin
          assert ((int'(report_count) <= i) || (skid_match[i] == (report_conn[i] == skid_rec.conn)));
        end
      end
      assert (!(ram_read && w_write));
      assert (!(w_close && close_waiting));
      assert (!(close_accept && stage_valid));
      assert (cpl_port_held == stage_valid);
      assert (stage_empty == !stage_valid);
      assert (close_accept == (accept && input_rec.close));
      assert (buffer_error == (accept && input_rec.piece && !input_rec.anon && input_rec.error));
      assert (!stage_full || stage_valid);
      assert (report_open == (!stage_full && (!stage_valid || cpl_ready_seen)));
      assert (!report_push || (push_same == incoming_same));
      assert (!(c1_valid && c2_valid && (c1_job.conn == c2_job.conn) && (c1_job.kind != RANGE_CLOSE)));
      if (pending_row_check) begin
        assert (slot_start(c2_row, 0) != slot_end(c2_row, 0));
        assert ((c2_job.kind != RANGE_EDGE) || c2_low[0]);
      end
    end
  end

endmodule
