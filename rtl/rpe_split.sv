// Cuts each lookup job into records at buffer, page and sequence page edges.
module rpe_split
  import rpe_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,

  // JOBS FROM LOOKUP
  input  logic              job_valid,
  output logic              job_ready,
  input  job_t              job,

  // RECORDS TO TRANSLATION
  output logic              rec_valid,
  input  logic              rec_ready,
  output rec_t              rec,

  // CONTROL
  output logic              split_idle,
  output logic [EVENTS-1:0] split_event
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_PIECES = 3'd1;
  localparam logic [2:0] PHASE_EDGE = 3'd2;
  localparam logic [2:0] PHASE_POPS = 3'd3;
  localparam logic [2:0] PHASE_CLOSE = 3'd4;
  localparam logic [2:0] PHASE_SINGLE = 3'd5;

  localparam logic [4:0] NO_REGION = 5'd31;

  // Regions of a segment run in stream order: index 2k is the anonymous gap before ring position k, 2k + 1 the
  // buffer at ring position k, and 2 * count the anonymous bytes after the last buffer.
  function automatic logic [4:0] lowest_region(input logic [16:0] mask);
    lowest_region = NO_REGION;
    for (int b = 16; b >= 0; b--) begin
      if (mask[b]) begin
        lowest_region = 5'(b);
      end
    end
  endfunction

  function automatic logic [16:0] regions_after(input logic [16:0] mask, input logic [4:0] index);
    regions_after = mask & ~((17'd2 << index) - 17'd1);
  endfunction

  function automatic logic [13:0] region_end(input logic [4:0] index, input logic [2:0] head, input logic [3:0] count,
                                             input logic [13:0] total, input logic [7:0][13:0] start_end,
                                             input logic [7:0][13:0] buffer_end);
    logic [2:0] slot;
    slot = head + index[3:1];
    if (index[0]) begin
      region_end = buffer_end[slot];
    end else if ({1'b0, index[4:1]} == {1'b0, count}) begin
      region_end = total;
    end else begin
      region_end = start_end[slot];
    end
  endfunction

  // a + b - c in carry-save form, so that c passes through one adder only
  function automatic logic [13:0] sum_less(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] save;
    logic [13:0] carry;
    save = a ^ b ^ ~c;
    carry = {(a[12:0] & b[12:0]) | (a[12:0] & ~c[12:0]) | (b[12:0] & ~c[12:0]), 1'b1};
    sum_less = save + carry;
  endfunction

  function automatic logic [12:0] page_distance(input logic [11:0] low);
    page_distance = 13'h1000 - {1'b0, low};
  endfunction

  // WALKER STATE
  logic [2:0]        phase;
  job_t              work;
  logic [16:0]       region_mask;
  logic [7:0][13:0]  start_end;          // buffer start, relative to the first new byte
  logic [7:0][13:0]  buffer_end;         // buffer end, relative to the first new byte
  logic [13:0]       total;              // new bytes of the segment
  logic [13:0]       stage_first;        // staging byte of the first new byte
  logic [9:0]        beats;
  logic [7:0]        pops_left;          // ring order from head
  descriptor_t [7:0] work_desc;

  logic              cur_buffer;
  logic [4:0]        cur_index;
  logic [13:0]       cur_left;
  logic [13:0]       cur_end;
  logic [12:0]       io_left;            // bytes to the next IO page edge
  logic [23:0]       io_next;
  logic [12:0]       seq_left;           // bytes to the next sequence page edge
  logic [13:0]       position;

  logic              nxt_valid;
  logic              nxt_ready;          // following region looked up
  logic [4:0]        nxt_index;
  logic              nxt_buffer;
  logic [13:0]       nxt_end;
  logic [15:0]       nxt_addr;

  // OUTPUT REGISTER
  logic              emit_ready;
  logic              emit;
  logic              emit_last;
  rec_t              emit_rec;

  assign emit_ready = !rec_valid || rec_ready;

  // PAGE QUEUE
  logic        page_push;
  logic        page_pop;
  logic        page_valid;
  logic [11:0] page_head;
  logic        page_clear;
  logic [5:0]  page_count;
  logic        page_room;

  rpe_fifo #(
    .WIDTH (12),
    .DEPTH (PAGE_QUEUE_DEPTH)
  ) u_page_queue (
    .clk       (clk),
    .rst_n     (core_rst_n && !page_clear),
    .in_valid  (page_push),
    .in_ready  (page_room),
    .in_data   (job.post_addr[15:4]),
    .out_valid (page_valid),
    .out_ready (page_pop),
    .out_data  (page_head),
    .count     (page_count)
  );

  // JOB INTAKE
  logic load;

  assign job_ready = (phase == PHASE_IDLE) || emit_last;
  assign load = job_valid && job_ready;
  assign page_push = load && (job.kind == JOB_PAGE);
  assign page_clear = load && (job.kind == JOB_CLEAR);

  // PRESTAGE
  descriptor_t [7:0] job_desc;
  logic [7:0]        job_gap;
  logic [7:0]        job_overlap;
  logic [7:0]        job_pop;
  logic [7:0]        job_clamped;
  logic [7:0]        job_start_late;
  logic [7:0]        job_end_late;
  logic [2:0]        job_head;
  logic [31:0]       job_first;
  logic [7:0]        late_gap;
  logic [7:0]        late_buffer;
  logic [16:0]       new_mask;
  logic [7:0][13:0]  new_start_end;
  logic [7:0][13:0]  new_buffer_end;
  logic [13:0]       new_total;
  logic [4:0]        first_index;
  logic              more_regions;
  logic [13:0]       first_end;
  logic [7:0]        head_slot;
  logic [7:0]        first_buffer;
  logic [7:0]        new_pops;

  assign new_total = job.len - job.offset;
  assign job_desc = job.desc;
  assign job_gap = job.gap;
  assign job_overlap = job.overlap;
  assign job_pop = job.pop;
  assign job_clamped = job.clamped;
  assign job_start_late = job.start_late;
  assign job_end_late = job.end_late;
  assign job_head = job.head;
  assign job_first = job.first;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      late_gap[k] = job_gap[3'(k) + job_head];
      late_buffer[k] = job_overlap[3'(k) + job_head];
      new_pops[k] = job_pop[3'(k) + job_head];
    end

    new_mask = '0;
    for (int k = 0; k <= 8; k++) begin
      if (k < 8) begin
        new_mask[2 * k + 1] = late_buffer[k];
      end
      if ((k < 8) && (4'(k) < job.count)) begin
        new_mask[2 * k] = late_gap[k];
      end else if (4'(k) == job.count) begin
        new_mask[2 * k] = job.tail;
      end
    end

    for (int i = 0; i < 8; i++) begin
      new_start_end[i] = job_start_late[i] ? new_total : (job_desc[i].start[13:0] - job_first[13:0]);
      new_buffer_end[i] = job_end_late[i] ? new_total :
                          sum_less(job_desc[i].start[13:0], job_desc[i].len[13:0], job_first[13:0]);
    end

    first_index = lowest_region(new_mask);
    more_regions = (new_mask & (new_mask - 17'd1)) != '0;
  end

  // The first region ends where the first buffer that overlaps the segment ends, if it holds the first byte, or
  // else where it starts. Overlapping buffers are adjacent in ring order, so the first one is found without a
  // priority search over the region mask.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_slot[i] = job_head == 3'(i);
    end
    for (int i = 0; i < 8; i++) begin
      first_buffer[i] = job_overlap[i] && (head_slot[i] || !job_overlap[(i + 7) % 8]);
    end

    first_end = (first_buffer == '0) ? new_total : 14'd0;
    for (int i = 0; i < 8; i++) begin
      if (first_buffer[i]) begin
        first_end = first_end | (job_clamped[i] ? new_buffer_end[i] : new_start_end[i]);
      end
    end
  end

  // PIECE STEP
  logic [12:0] step_limit;
  logic        region_done;
  logic [13:0] piece_len;
  logic        piece_hold;
  logic [14:0] seq_left_raw;
  logic [16:0] following;
  logic [4:0]  after_index;
  logic [2:0]  after_slot;
  logic [2:0]  pop_index;
  logic [2:0]  pop_slot;
  logic [7:0]  pops_rest;
  logic [31:0] piece_seq;

  assign step_limit = cur_buffer ? io_left : seq_left;
  assign region_done = cur_left <= {1'b0, step_limit};
  assign piece_len = region_done ? cur_left : {1'b0, step_limit};
  assign seq_left_raw = {2'b0, seq_left} - {1'b0, piece_len};
  assign piece_hold = region_done && nxt_valid && !nxt_ready;
  assign following = regions_after(region_mask, nxt_ready ? nxt_index : cur_index);
  assign after_index = lowest_region(following);
  assign after_slot = work.head + after_index[3:1];
  assign piece_seq = work.first + {18'd0, position};

  always_comb begin
    pop_index = '0;
    for (int k = 7; k >= 0; k--) begin
      if (pops_left[k]) begin
        pop_index = 3'(k);
      end
    end
    pop_slot = work.head + pop_index;
    pops_rest = pops_left & ~(8'd1 << pop_index);
  end

  // RECORD
  always_comb begin
    emit_rec = '0;
    emit_rec.conn = work.conn;
    emit = 1'b0;
    emit_last = 1'b0;

    case (phase)
      // The following region is looked up in the first cycle of a job, so a first region that ends in its first
      // piece waits one cycle for it.
      PHASE_PIECES: begin
        emit = emit_ready && !piece_hold;
        emit_rec.kind = REC_PIECE;
        emit_rec.seq = piece_seq;
        emit_rec.len = {2'd0, piece_len};
        emit_rec.io_addr = cur_buffer ? io_next : {page_head, piece_seq[11:0]};
        emit_rec.anon = !cur_buffer;
        emit_rec.stage_byte = stage_first + position;
        emit_rec.seg_last = region_done && !nxt_valid;
        emit_rec.release_beats = (region_done && !nxt_valid) ? beats : 10'd0;
      end
      PHASE_EDGE: begin
        emit = emit_ready;
        emit_last = emit_ready && (pops_left == '0);
        emit_rec.kind = REC_EDGE;
        emit_rec.seq = work.new_edge;
        emit_rec.advanced = work.advanced;
        emit_rec.from_update = work.from_update;
        emit_rec.range_valid = work.range_valid;
        emit_rec.range_start = work.first[15:0];
        emit_rec.range_end = work.seq[15:0] + {2'd0, work.len};
      end
      PHASE_POPS: begin
        emit = emit_ready;
        emit_last = emit_ready && (pops_rest == '0) && (work.kind != JOB_CLOSE);
        emit_rec.kind = REC_POP;
        emit_rec.seq = work_desc[pop_slot].start;
        emit_rec.len = work_desc[pop_slot].len;
        emit_rec.io_addr = {work_desc[pop_slot].addr, 8'h00};
        emit_rec.status = (work.kind == JOB_CLOSE) ? STATUS_ABORTED : STATUS_DONE;
      end
      PHASE_CLOSE: begin
        emit = emit_ready;
        emit_last = emit_ready;
        emit_rec.kind = REC_CLOSE;
      end
      PHASE_SINGLE: begin
        emit = emit_ready;
        emit_last = emit_ready;
        if (work.kind == JOB_REFUSE) begin
          emit_rec.kind = REC_REFUSE;
          emit_rec.seq = work.seq;
          emit_rec.len = work.post_len;
          emit_rec.io_addr = {work.post_addr, 8'h00};
          emit_rec.anon = work.post_anon;
          emit_rec.status = STATUS_REFUSED;
        end else begin
          emit_rec.kind = REC_RELEASE;
          emit_rec.seq = work.seq;
          emit_rec.len = {2'd0, work.len};
          emit_rec.stage_byte = {work.beat, 5'd0};
          emit_rec.seg_last = 1'b1;
          emit_rec.release_beats = beats;
        end
      end
      default: emit = 1'b0;
    endcase
  end

  // Reservation in the lookup guarantees a page for every anonymous piece.
  assign page_pop = emit && (phase == PHASE_PIECES) && !cur_buffer;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rec_valid <= 1'b0;
    end else if (emit_ready) begin
      rec_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      rec <= emit_rec;
    end
  end

  // WALKER
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
    end else if (load) begin
      case (job.kind)
        JOB_PLACE: phase <= PHASE_PIECES;
        JOB_EDGE: phase <= PHASE_EDGE;
        JOB_CLOSE: phase <= (job.pop != '0) ? PHASE_POPS : PHASE_CLOSE;
        JOB_REFUSE, JOB_RELEASE: phase <= PHASE_SINGLE;
        default: phase <= PHASE_IDLE;
      endcase
    end else if (emit_last) begin
      phase <= PHASE_IDLE;
    end else if (emit) begin
      case (phase)
        PHASE_PIECES: begin
          if (region_done && !nxt_valid) begin
            phase <= PHASE_EDGE;
          end
        end
        PHASE_EDGE: phase <= PHASE_POPS;
        PHASE_POPS: begin
          if (pops_rest == '0) begin
            phase <= PHASE_CLOSE;
          end
        end
        default: phase <= phase;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      work <= job;
      work_desc <= job_desc;
      region_mask <= new_mask;
      start_end <= new_start_end;
      buffer_end <= new_buffer_end;
      total <= new_total;
      stage_first <= {job.beat, 5'd0} + job.offset;
      beats <= 10'((job.len + 14'd31) >> 5);
      pops_left <= new_pops;

      cur_buffer <= first_index[0];
      cur_index <= first_index;
      cur_left <= first_end;
      cur_end <= first_end;
      io_left <= page_distance(job.first_io[11:0]);
      io_next <= job.first_io;
      seq_left <= page_distance(job.first[11:0]);
      position <= '0;

      nxt_valid <= more_regions;
      nxt_ready <= 1'b0;
    end else if (phase == PHASE_PIECES) begin
      if (!nxt_ready) begin
        nxt_ready <= 1'b1;
        nxt_index <= after_index;
        nxt_buffer <= after_index[0];
        nxt_end <= region_end(after_index, work.head, work.count, total, start_end, buffer_end);
        nxt_addr <= work_desc[after_slot].addr;
      end

      if (emit) begin
        position <= position + piece_len;
        seq_left <= (seq_left_raw[14] || (seq_left_raw == '0)) ? 13'(seq_left_raw + 15'h1000) : seq_left_raw[12:0];

        // A buffer piece that leaves bytes in its region ends on an IO page edge, so the next one starts on the
        // following page. Anonymous regions do not use the IO address.
        if (!region_done) begin
          cur_left <= cur_left - piece_len;
          io_left <= 13'h1000;
          io_next <= {io_next[23:12] + 12'd1, 12'h000};
        end else if (nxt_valid) begin
          cur_buffer <= nxt_buffer;
          cur_index <= nxt_index;
          cur_left <= nxt_end - cur_end;
          cur_end <= nxt_end;
          io_left <= page_distance({nxt_addr[3:0], 8'h00});
          io_next <= {nxt_addr, 8'h00};

          nxt_valid <= after_index != NO_REGION;
          nxt_index <= after_index;
          nxt_buffer <= after_index[0];
          nxt_end <= region_end(after_index, work.head, work.count, total, start_end, buffer_end);
          nxt_addr <= work_desc[after_slot].addr;
        end
      end
    end else if (emit && (phase == PHASE_POPS)) begin
      pops_left <= pops_rest;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      split_event <= '0;
    end else begin
      split_event <= '0;
      split_event[EV_SEGMENTS_PLACED] <= load && (job.kind == JOB_PLACE);
      split_event[EV_REFUSED_POSTS] <= load && (job.kind == JOB_REFUSE);
    end
  end

  assign split_idle = (phase == PHASE_IDLE) && !rec_valid;

  // CHECKS
  // The lookup refuses a page beyond the queue size and reserves a page for every anonymous piece. Checks start
  // once a reset has loaded the mark. The mark is a byte, so that a simulation started from random flop values takes
  // it for a completed reset only once in 256 starts.
  logic [7:0] reset_mark;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_mark <= 8'hA5;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n && (reset_mark == 8'hA5)) begin
      assert (!page_push || page_room);
      assert (!page_pop || page_valid);
      assert (page_count <= 6'(PAGE_QUEUE_DEPTH));
    end
  end

endmodule
