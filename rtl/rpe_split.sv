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
  localparam logic [12:0] PAGE_BYTES = 13'h1000;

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

  // a + b - c in carry-save form, so that c passes through one adder only
  function automatic logic [13:0] sum_less(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    logic [13:0] save;
    logic [13:0] carry;
    save = a ^ b ^ ~c;
    carry = {(a[12:0] & b[12:0]) | (a[12:0] & ~c[12:0]) | (b[12:0] & ~c[12:0]), 1'b1};
    sum_less = save + carry;
  endfunction

  // One carry-save step: a + b + c equals the save bits plus the carry bits
  function automatic logic [13:0] save_bits(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    save_bits = a ^ b ^ c;
  endfunction

  function automatic logic [13:0] carry_bits(input logic [13:0] a, input logic [13:0] b, input logic [13:0] c);
    carry_bits = {(a[12:0] & b[12:0]) | (a[12:0] & c[12:0]) | (b[12:0] & c[12:0]), 1'b0};
  endfunction

  // At least two of the bits set, from four groups that are judged on their own first
  function automatic logic two_or_more(input logic [16:0] bits);
    logic [3:0] group_any;
    logic [3:0] group_two;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = 1'b0;
      group_two[g] = 1'b0;
      for (int i = 4 * g; i < ((g == 3) ? 17 : 4 * g + 4); i++) begin
        for (int j = i + 1; j < ((g == 3) ? 17 : 4 * g + 4); j++) begin
          group_two[g] = group_two[g] | (bits[i] & bits[j]);
        end
        group_any[g] = group_any[g] | bits[i];
      end
    end
    two_or_more = (group_two != '0) || (group_any[0] && (group_any[3:1] != '0)) ||
                  (group_any[1] && (group_any[3:2] != '0)) || (group_any[2] && group_any[3]);
  endfunction

  function automatic logic [12:0] page_distance(input logic [11:0] low);
    page_distance = PAGE_BYTES - {1'b0, low};
  endfunction

  // First slot of the mask in ring order from the one-hot start. A slot behind s is ahead of it in ring order
  // unless the start lies between them.
  function automatic logic [7:0] ring_first(input logic [7:0] mask, input logic [7:0] start);
    logic started;
    logic blocked;
    for (int s = 0; s < 8; s++) begin
      started = start[s];
      blocked = 1'b0;
      for (int d = 1; d < 8; d++) begin
        blocked = blocked | (mask[(s + 8 - d) % 8] & !started);
        started = started | start[(s + 8 - d) % 8];
      end
      ring_first[s] = mask[s] & !blocked;
    end
  endfunction

  function automatic logic at_most_one(input logic [7:0] bits);
    at_most_one = (bits & (bits - 8'd1)) == '0;
  endfunction

  // WALKER STATE
  // Positions and ends are the low 14 bits of sequence numbers, so a region's end is the sum of two of its
  // fields. The load only registers and selects job fields, and the first region is summed in the first cycle of
  // the walk. No region is longer than a segment, so differences modulo 2^14 are exact.
  logic [2:0]        phase;
  job_t              work;
  logic [16:0]       region_rest;        // regions not yet looked up, the current one included after a load
  logic [16:0]       following;          // regions from the one looked up next
  logic [4:0]        after_index;        // region looked up next
  logic [7:0]        pops_left;          // ring slots still to pop
  logic [7:0]        pop_pick;           // slot of the next pop, one-hot
  logic              pops_none;          // the job pops nothing, read in the edge phase only
  logic              pops_last;          // pops_left holds at most one pop
  logic [13:0]       first_base;         // first region ends at first_base + first_span
  logic [13:0]       first_span;
  logic [13:0]       left_save;          // first region's end minus first byte, carry-save
  logic [13:0]       left_carry;
  logic [13:0]       over_save;          // first region's end minus page edge minus one, carry-save
  logic [13:0]       over_carry;

  logic              cur_buffer;
  logic [13:0]       cur_left;           // bytes left in the region
  logic [13:0]       cur_end;
  logic [12:0]       step_left;          // bytes to the page edge that cuts the current region
  logic [1:0]        over_top;           // bits 13:12 of cur_left - step_left - 1
  logic [23:0]       io_next;
  logic [13:0]       position;           // first byte of the next piece

  logic              nxt_valid;
  logic              nxt_ready;          // following region looked up, low in the first cycle of a job
  logic              nxt_buffer;
  logic [13:0]       nxt_base;
  logic [13:0]       nxt_span;
  logic [15:0]       nxt_addr;

  // OUTPUT REGISTER
  logic              emit_ready;
  logic              emit;
  logic              emit_last;
  logic              last_offer;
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
  // The job arrives through the queue's read multiplexer, so the load only selects and registers.
  logic [7:0]  late_gap;
  logic [7:0]  late_buffer;
  logic [16:0] new_mask;
  logic [7:0]  ring_slot;                 // slot holds a posted buffer
  logic [16:0] region_bits;               // the regions of new_mask in slot order
  logic        more_regions;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      late_gap[k] = job.gap[3'(k) + job.head];
      late_buffer[k] = job.overlap[3'(k) + job.head];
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

    // More than one region is counted without the rotation by head, so it does not wait for new_mask.
    for (int i = 0; i < 8; i++) begin
      ring_slot[i] = 4'(3'(3'(i) - job.head)) < job.count;
    end
    region_bits = {job.tail, job.overlap, job.gap & ring_slot};
    more_regions = two_or_more(region_bits);
  end

  // The first region ends where the first buffer that overlaps the segment ends, if it holds the first byte, or
  // else where it starts. Overlapping buffers are adjacent in ring order, so the first one is found without a
  // priority search over the region mask.
  logic [7:0]  head_slot;
  logic [7:0]  first_buffer;
  logic [7:0]  take_end;
  logic [7:0]  take_start;
  logic        take_total;
  logic        first_is_buffer;
  logic [13:0] new_first_base;
  logic [13:0] new_first_span;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      head_slot[i] = job.head == 3'(i);
    end
    for (int i = 0; i < 8; i++) begin
      first_buffer[i] = job.overlap[i] && (head_slot[i] || !job.overlap[(i + 7) % 8]);
    end

    take_end = first_buffer & job.clamped & ~job.end_late;
    take_start = first_buffer & ~job.clamped & ~job.start_late;
    take_total = (take_end == '0) && (take_start == '0);
    first_is_buffer = (first_buffer & job.clamped) != '0;

    new_first_base = take_total ? job.seq[13:0] : 14'd0;
    new_first_span = take_total ? job.len : 14'd0;
    for (int i = 0; i < 8; i++) begin
      if (take_end[i] || take_start[i]) begin
        new_first_base = new_first_base | job.desc[i].start[13:0];
      end
      if (take_end[i]) begin
        new_first_span = new_first_span | job.desc[i].len[13:0];
      end
    end
  end

  // The first piece ends at the next IO page edge in a buffer, or at the next sequence page edge, so the edge is
  // first + 1000h - low, with low the first byte's offset in its page. The first region's sums are left as
  // carry-save pairs at the load, so the first cycle of the walk has one carry chain: end - first is
  // ~first + base + span + 1, and end - edge - 1 adds {2'b11, low} to it in place of the one.
  logic [13:0] edge_term;
  logic [13:0] new_left_save;
  logic [13:0] end_carry;
  logic [13:0] new_over_save;
  logic [13:0] new_over_carry;

  assign edge_term = {2'b11, first_is_buffer ? job.first_io[11:0] : job.first[11:0]};
  assign new_left_save = save_bits(~job.first[13:0], new_first_base, new_first_span);
  assign end_carry = carry_bits(~job.first[13:0], new_first_base, new_first_span);
  assign new_over_save = save_bits(new_left_save, end_carry, edge_term);
  assign new_over_carry = carry_bits(new_left_save, end_carry, edge_term);

  // FIRST CYCLE OF A WALK
  // The first region's end, its length, what is left of it after one page piece, and whether it ends within the
  // step. The region is 1 to 9000 bytes long and the step 1 to 4096, so the end minus the edge minus one has its
  // two top bits set exactly when the region ends within the step.
  logic        fresh;
  logic [13:0] first_low;
  logic [13:0] step_bytes;
  logic [13:0] first_end;
  logic [13:0] first_left;
  logic [13:0] first_rest;
  logic [13:0] first_over;
  logic        first_done;

  assign fresh = !nxt_ready;
  assign first_low = work.first[13:0];
  assign step_bytes = {1'b0, step_left};
  assign first_end = first_base + first_span;
  assign first_left = left_save + left_carry;
  assign first_over = over_save + over_carry;
  assign first_rest = over_save + {over_carry[13:1], 1'b1};
  assign first_done = first_over[13:12] == 2'b11;

  // PIECE STEP
  logic        region_done;
  logic        cur_done;
  logic [13:0] region_left;
  logic [13:0] piece_len;
  logic        piece_hold;
  logic [13:0] page_position;
  logic [13:0] page_left;
  logic [16:0] new_following;
  logic [4:0]  new_after_index;
  logic [16:0] next_following;
  logic [4:0]  next_after_index;
  logic [2:0]  after_slot;
  logic [7:0]  after_pick;
  descriptor_t after_desc;
  logic        after_end_late;
  logic        after_start_late;
  logic [13:0] after_base;
  logic [13:0] after_span;
  logic [13:0] nxt_end;
  logic [13:0] nxt_left;
  logic [12:0] nxt_step;
  logic [7:0]  pops_rest;
  descriptor_t pop_desc;
  logic [17:0] seq_high;
  logic [31:0] piece_seq;
  logic [9:0]  beats;

  // over_top follows cur_left - step_left - 1, which lies between -4096 and 8998, so its top bits give the
  // compare of cur_left with the step from a flop. A page piece takes 1000h from it, and a region switch
  // forms it from the next region's end and start, the start's page offset standing in for the step.
  logic [13:0] next_low;
  logic [13:0] next_save;
  logic [13:0] next_carry;
  logic [13:0] next_over;

  assign cur_done = over_top == 2'b11;
  assign next_low = {2'b11, nxt_buffer ? {nxt_addr[3:0], 8'h00} : cur_end[11:0]};
  assign next_save = save_bits(nxt_base, nxt_span, ~cur_end);
  assign next_carry = carry_bits(nxt_base, nxt_span, ~cur_end);
  assign next_over = save_bits(next_save, next_carry, next_low) + carry_bits(next_save, next_carry, next_low);
  assign region_done = fresh ? first_done : cur_done;
  assign region_left = fresh ? first_left : cur_left;
  assign piece_len = region_done ? region_left : step_bytes;
  assign piece_hold = fresh && first_done && nxt_valid;
  assign page_position = position + step_bytes;
  assign page_left = fresh ? first_rest : cur_left - step_bytes;

  // A position below the first byte's has wrapped past 2^14.
  assign seq_high = (position < first_low) ? work.first[31:14] + 18'd1 : work.first[31:14];
  assign piece_seq = {seq_high, position};
  assign beats = 10'((work.len + 14'd31) >> 5);

  // The first cycle looks up the region after the first one, so the load clears the lowest region from the mask.
  // The region looked up next is registered when the mask changes, which leaves the slot decode and a one-hot
  // select of its fields here. Its end is summed where it starts.
  assign new_following = new_mask & (new_mask - 17'd1);
  assign new_after_index = lowest_region(new_following);
  assign next_following = following & (following - 17'd1);
  assign next_after_index = lowest_region(next_following);

  assign after_slot = work.head + after_index[3:1];
  assign after_pick = 8'd1 << after_slot;

  always_comb begin
    after_desc = '0;
    for (int i = 0; i < 8; i++) begin
      if (after_pick[i]) begin
        after_desc = after_desc | work.desc[i];
      end
    end
    after_end_late = (after_pick & work.end_late) != '0;
    after_start_late = (after_pick & work.start_late) != '0;
  end

  always_comb begin
    if (after_index[0] && !after_end_late) begin
      after_base = after_desc.start[13:0];
      after_span = after_desc.len[13:0];
    end else if (!after_index[0] && (after_index[4:1] != work.count) && !after_start_late) begin
      after_base = after_desc.start[13:0];
      after_span = '0;
    end else begin
      after_base = work.seq[13:0];
      after_span = work.len;
    end
  end

  // A region switch happens after the first cycle only, when cur_end is the previous region's end.
  assign nxt_end = nxt_base + nxt_span;
  assign nxt_left = sum_less(nxt_base, nxt_span, cur_end);
  assign nxt_step = nxt_buffer ? page_distance({nxt_addr[3:0], 8'h00}) : page_distance(cur_end[11:0]);

  // The next pop is picked a cycle ahead, so its descriptor is selected by a one-hot flop.
  always_comb begin
    pops_rest = pops_left & ~pop_pick;
    pop_desc = '0;
    for (int i = 0; i < 8; i++) begin
      if (pop_pick[i]) begin
        pop_desc = pop_desc | work.desc[i];
      end
    end
  end

  // RECORD
  always_comb begin
    case (phase)
      PHASE_EDGE:   last_offer = pops_none;
      PHASE_POPS:   last_offer = pops_last && (work.kind != JOB_CLOSE);
      PHASE_CLOSE:  last_offer = 1'b1;
      PHASE_SINGLE: last_offer = 1'b1;
      default:      last_offer = 1'b0;
    endcase
  end

  assign emit_last = emit_ready && last_offer;

  always_comb begin
    emit_rec = '0;
    emit_rec.conn = work.conn;
    emit = 1'b0;

    case (phase)
      // The following region is looked up in the first cycle of a job, so a first region that ends in its first
      // piece waits one cycle for it.
      PHASE_PIECES: begin
        emit = emit_ready && !piece_hold;
        emit_rec.kind = REC_PIECE;
        emit_rec.seq = piece_seq;
        emit_rec.len = {2'd0, piece_len};
        emit_rec.io_addr = cur_buffer ? io_next : {page_head, position[11:0]};
        emit_rec.anon = !cur_buffer;
        emit_rec.stage_byte = {work.beat, 5'd0} - work.seq[13:0] + position;
        emit_rec.seg_last = region_done && !nxt_valid;
        emit_rec.release_beats = (region_done && !nxt_valid) ? beats : 10'd0;
      end
      PHASE_EDGE: begin
        emit = emit_ready;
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
        emit_rec.kind = REC_POP;
        emit_rec.seq = pop_desc.start;
        emit_rec.len = pop_desc.len;
        emit_rec.io_addr = {pop_desc.addr, 8'h00};
        emit_rec.status = (work.kind == JOB_CLOSE) ? STATUS_ABORTED : STATUS_DONE;
      end
      PHASE_CLOSE: begin
        emit = emit_ready;
        emit_rec.kind = REC_CLOSE;
      end
      PHASE_SINGLE: begin
        emit = emit_ready;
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

  // The record register loads whenever it is free, because a held piece leaves rec_valid low.
  always_ff @(posedge clk) begin
    if (emit_ready) begin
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
    end else if (emit_ready) begin
      case (phase)
        PHASE_PIECES: begin
          if (region_done && !nxt_valid) begin
            phase <= PHASE_EDGE;
          end
        end
        PHASE_EDGE: phase <= PHASE_POPS;
        PHASE_POPS: begin
          if (pops_last) begin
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
      region_rest <= new_mask;
      following <= new_following;
      after_index <= new_after_index;
      pops_left <= job.pop;
      pop_pick <= ring_first(job.pop, head_slot);
      pops_none <= job.pop == '0;
      pops_last <= at_most_one(job.pop);
      first_base <= new_first_base;
      first_span <= new_first_span;
      left_save <= new_left_save;
      left_carry <= end_carry | 14'd1;
      over_save <= new_over_save;
      over_carry <= new_over_carry;

      cur_buffer <= first_is_buffer;
      step_left <= first_is_buffer ? page_distance(job.first_io[11:0]) : page_distance(job.first[11:0]);
      io_next <= job.first_io;
      position <= job.first[13:0];

      nxt_valid <= more_regions;
      nxt_ready <= 1'b0;
    end else if (phase == PHASE_PIECES) begin
      // The first cycle always looks ahead. A region switch never falls in it, because a first region that ends
      // in its first piece is held while the region after it is looked up.
      if (fresh || (emit_ready && cur_done && nxt_valid)) begin
        region_rest <= next_following;
        following <= next_following;
        after_index <= next_after_index;
        nxt_buffer <= after_index[0];
        nxt_base <= after_base;
        nxt_span <= after_span;
        nxt_addr <= after_desc.addr;
      end

      if (fresh) begin
        nxt_ready <= 1'b1;
        cur_end <= first_end;
      end

      // A page piece ends on the page edge of its own kind, so the next one has a whole page ahead. A buffer piece
      // that leaves bytes in its region therefore starts the following IO page.
      if (emit_ready && !region_done) begin
        position <= page_position;
        cur_left <= page_left;
        step_left <= PAGE_BYTES;
        over_top <= (fresh ? first_over[13:12] : over_top) - 2'd1;
        io_next <= {io_next[23:12] + 12'd1, 12'h000};
      end else if (fresh) begin
        cur_left <= first_left;
        over_top <= first_over[13:12];
      end else if (emit_ready && nxt_valid) begin
        position <= cur_end;
        cur_buffer <= nxt_buffer;
        cur_left <= nxt_left;
        cur_end <= nxt_end;
        step_left <= nxt_step;
        over_top <= next_over[13:12];
        io_next <= {nxt_addr, 8'h00};
        nxt_valid <= after_index != NO_REGION;
      end
    end else if (emit && (phase == PHASE_POPS)) begin
      pops_left <= pops_rest;
      pop_pick <= ring_first(pops_rest, {pop_pick[6:0], pop_pick[7]});
      pops_last <= at_most_one(pops_rest);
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

  // The load derives the first region's kind and the presence of a second region from the job's flags, and the
  // region mask must agree with both. The staging address is formed from the segment start, so the staging offset
  // must be the first byte's distance from it. The region looked up next, registered when the mask changed, must be
  // the lowest of the mask as it stands, without its lowest region in the first cycle. The pop flags and pick,
  // over_top and the first region's sums, all prepared a cycle ahead, must match the plain expressions.
  logic [4:0]  mask_first;
  logic [16:0] following_now;
  logic [4:0]  after_now;
  logic [13:0] first_edge;
  logic [13:0] end_beyond_edge;
  logic [7:0]  pops_ring;
  logic [2:0]  pop_index;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pops_ring[k] = pops_left[3'(k) + work.head];
    end
    pop_index = '0;
    for (int k = 7; k >= 0; k--) begin
      if (pops_ring[k]) begin
        pop_index = 3'(k);
      end
    end
  end

  assign first_edge = work.first[13:0] + step_bytes;
  assign end_beyond_edge = ~first_edge + first_base + first_span;

  assign mask_first = lowest_region(region_rest);
  assign following_now = fresh ? (region_rest & (region_rest - 17'd1)) : region_rest;
  assign after_now = lowest_region(following_now);

  always @(posedge clk) begin
    if (core_rst_n && (reset_mark == 8'hA5)) begin
      assert (!page_push || page_room);
      assert (!page_pop || page_valid);
      assert (page_count <= 6'(PAGE_QUEUE_DEPTH));
      if (phase == PHASE_PIECES) begin
        assert (following == following_now);
        assert (after_index == after_now);
      end
      if (phase == PHASE_EDGE) begin
        assert (pops_none == (pops_left == '0));
      end
      if ((phase == PHASE_EDGE) || (phase == PHASE_POPS)) begin
        assert (pops_last == ((pops_ring & ~(8'd1 << pop_index)) == '0));
        assert ((pops_left == '0) || (pop_pick == 8'd1 << (work.head + pop_index)));
      end
      if ((phase == PHASE_PIECES) && !fresh) begin
        assert (cur_done == (cur_left <= step_bytes));
      end
      if ((phase == PHASE_PIECES) && fresh) begin
        assert (first_left == (first_end - first_low));
        assert (first_rest == (first_end - first_edge));
        assert (first_done == (end_beyond_edge[13:12] == 2'b11));
        assert (cur_buffer == mask_first[0]);
        assert (nxt_valid == ((region_rest & (region_rest - 17'd1)) != '0));
        assert (work.offset == (work.first[13:0] - work.seq[13:0]));
      end
    end
  end

endmodule
