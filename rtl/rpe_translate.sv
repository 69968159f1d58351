// IO page to host page translation of pieces, and the translation table commands.
module rpe_translate
  import rpe_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,

  // RECORDS FROM SPLIT
  input  logic              rec_valid,
  output logic              rec_ready,
  input  rec_t              rec,

  // TRANSLATED RECORDS TO THE WRITE ENGINE
  output logic              xrec_valid,
  input  logic              xrec_ready,
  output xrec_t             xrec,

  // TABLE COMMANDS
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  core_cmd_t         cmd,
  output logic              cmd_result_valid,
  output core_result_t      cmd_result,

  input  bist_bus_t         bist,
  output logic [1:0]        fail,
  output logic [EVENTS-1:0] translate_event
);

  // TABLE ACCESS
  // A command has priority over records and takes the cycle in which it is accepted.
  logic        t1_valid;
  logic        out_valid;
  logic        move;
  logic        rec_take;
  logic        piece_read;
  logic        command_write;
  logic        command_read;
  logic        command_access;
  logic [11:0] command_page;
  logic [11:0] page;
  logic        access;
  logic        table0_ce;
  logic        table1_ce;
  logic [38:0] table0_data;
  logic [38:0] table1_data;

  assign cmd_ready = 1'b1;
  assign rec_ready = !cmd_valid && (!t1_valid || move);
  assign rec_take = rec_valid && rec_ready;
  assign piece_read = rec_take && (rec.kind == REC_PIECE);

  assign command_write = cmd_valid && (cmd.op == OP_XLATE_WRITE);
  assign command_read = cmd_valid && (cmd.op == OP_XLATE_READ);
  assign command_access = command_write || command_read;
  assign command_page = cmd.arg1[27:16];

  assign page = cmd_valid ? command_page : rec.io_addr[23:12];
  assign access = command_access || piece_read;
  assign table0_ce = access && !page[11];
  assign table1_ce = access && page[11];

  rpe_sram_2048x39 u_xlate0 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (table0_ce),
    .we         (command_write),
    .addr       (page[10:0]),
    .wdata      ({cmd.arg1[31], cmd.arg1[5:0], cmd.arg0}),
    .rdata      (table0_data),
    .bist       (bist),
    .fail       (fail[0])
  );

  rpe_sram_2048x39 u_xlate1 (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .ce         (table1_ce),
    .we         (command_write),
    .addr       (page[10:0]),
    .wdata      ({cmd.arg1[31], cmd.arg1[5:0], cmd.arg0}),
    .rdata      (table1_data),
    .bist       (bist),
    .fail       (fail[1])
  );

  // TABLE READ STAGE
  // The macro word is valid for one cycle only, so it is kept in entry_hold while the output is stalled.
  rec_t        t1_rec;
  logic        t1_fresh;
  logic        t1_high;
  logic [38:0] entry_hold;
  logic [38:0] entry;
  logic        is_piece;

  assign entry = t1_fresh ? (t1_high ? table1_data : table0_data) : entry_hold;
  assign is_piece = t1_rec.kind == REC_PIECE;
  assign move = t1_valid && (!out_valid || xrec_ready);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      t1_valid <= 1'b0;
      t1_fresh <= 1'b0;
    end else begin
      t1_fresh <= rec_take;
      if (rec_take) begin
        t1_valid <= 1'b1;
      end else if (move) begin
        t1_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rec_take) begin
      t1_rec <= rec;
      t1_high <= rec.io_addr[23];
    end
    if (t1_fresh) begin
      entry_hold <= entry;
    end
  end

  // OUTPUT REGISTER
  xrec_t xrec_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
      translate_event <= '0;
    end else begin
      if (move) begin
        out_valid <= 1'b1;
      end else if (xrec_ready) begin
        out_valid <= 1'b0;
      end
      translate_event <= '0;
      translate_event[EV_XLATE_MISSES] <= move && is_piece && !entry[38];
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      xrec_q.rec <= t1_rec;
      xrec_q.page_valid <= is_piece && entry[38];
      xrec_q.host_page <= is_piece ? entry[37:0] : '0;
    end
  end

  assign xrec_valid = out_valid;
  assign xrec = xrec_q;

  // COMMAND RESULT
  logic        command_pending;
  logic        command_was_read;
  logic        command_was_access;
  logic        command_high;
  logic [11:0] command_page_q;
  logic [38:0] command_entry;

  assign command_entry = command_high ? table1_data : table0_data;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      command_pending <= 1'b0;
      cmd_result_valid <= 1'b0;
    end else begin
      command_pending <= cmd_valid;
      cmd_result_valid <= command_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      command_was_read <= command_read;
      command_was_access <= command_access;
      command_high <= command_page[11];
      command_page_q <= command_page;
    end
    if (command_pending) begin
      cmd_result.fail <= !command_was_access;
      cmd_result.result0 <= command_was_read ? command_entry[31:0] : '0;
      cmd_result.result1 <= command_was_read ? {command_entry[38], 3'd0, command_page_q, 10'd0, command_entry[37:32]} : '0;
    end
  end

endmodule
