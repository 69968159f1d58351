// Receive placement engine top level.
module rpe
  import rpe_pkg::*;
#(
  parameter int LOOKUP_COMPARATORS = 4
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         tck,
  input  logic         trst_n,

  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // SCAN
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode,

  // SEGMENT STREAM
  input  logic         seg_tvalid,
  output logic         seg_tready,
  input  logic [255:0] seg_tdata,
  input  logic         seg_tlast,
  input  logic [7:0]   seg_conn,
  input  logic [31:0]  seg_seq,
  input  logic [13:0]  seg_len,
  input  logic [15:0]  seg_csum,

  // BUFFER POSTING
  input  logic         post_valid,
  output logic         post_ready,
  input  logic         post_anon,
  input  logic [7:0]   post_conn,
  input  logic [31:0]  post_seq,
  input  logic [15:0]  post_len,
  input  logic [15:0]  post_addr,        // IO address bits 23:8

  // COMPLETION
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [7:0]   cpl_conn,
  output logic [31:0]  cpl_seq,
  output logic [15:0]  cpl_len,
  output logic [15:0]  cpl_addr,         // IO address bits 23:8
  output logic         cpl_anon,
  output logic [1:0]   cpl_status,

  // AXI4 WRITE MASTER
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [49:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // RESETS
  // The hclk domain resets from the hresetn pin itself, which AHB releases synchronously to
  // hclk, so that the slave can take a transfer in the first cycle after the release.
  // Each unit of clk takes its own copy of the synchronized core reset, and the units that drive
  // ready or valid ports take a second copy for that gating. Every copy releases on the same edge.
  localparam int RESET_INTAKE = 0;
  localparam int RESET_INTAKE_PORT = 1;
  localparam int RESET_STAGING = 2;
  localparam int RESET_LOOKUP = 3;
  localparam int RESET_SPLIT = 4;
  localparam int RESET_TRANSLATE = 5;
  localparam int RESET_WRITE = 6;
  localparam int RESET_WRITE_PORT = 7;
  localparam int RESET_COMPLETE = 8;
  localparam int RESET_COMPLETE_PORT = 9;
  localparam int RESET_COMMAND = 10;
  localparam int RESET_MBIST = 11;
  localparam int RESET_COPIES = 12;

  logic [RESET_COPIES-1:0] core_rst_n;

  rpe_reset_sync #(
    .COPIES (RESET_COPIES)
  ) u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_copy_n (core_rst_n)
  );

  // Chains are stitched after placement, so the scan outputs are constant until then.
  assign scan_out = '0;

  // CORE CONTROL
  logic        core_ready;
  logic        quiesce;
  logic        page_queue_clear;
  logic        intake_idle;
  logic        lookup_idle;
  logic        split_idle;
  logic        write_idle;
  logic        complete_idle;

  // MBIST
  bist_bus_t   bist;
  bist_bus_t   bist_ranges;
  logic [11:0] collar_fail;
  logic [3:0]  staging_fail;
  logic [4:0]  lookup_fail;
  logic [1:0]  translate_fail;
  logic        complete_fail;
  logic        mbist_busy;
  logic        mbist_done;
  logic [11:0] mbist_fail;
  logic        ahb_mbist_req;
  logic        ahb_mbist_ack;
  logic        tap_mbist_req;
  logic        tap_mbist_ack;

  // The range table is the one 256x128 macro that the clear walk writes.
  always_comb begin
    bist_ranges = bist;
    bist_ranges.walk_select = 1'b1;
  end

  assign collar_fail = {complete_fail, translate_fail, lookup_fail, staging_fail};

  // COUNTER EVENTS
  logic [EVENTS-1:0] intake_event;
  logic [EVENTS-1:0] lookup_event;
  logic [EVENTS-1:0] split_event;
  logic [EVENTS-1:0] translate_event;
  logic [EVENTS-1:0] write_event;
  logic [EVENTS-1:0] complete_event;
  logic [13:0]       bytes_placed;

  // STREAMS BETWEEN UNITS
  logic          stage_we;
  logic [8:0]    stage_wbeat;
  logic [255:0]  stage_wdata;
  logic          stage_rd_req;
  logic [8:0]    stage_rd_beat;
  logic          stage_rd_gnt;
  logic [255:0]  stage_rd_data;
  logic          seg_rec_valid;
  logic          seg_rec_ready;
  seg_rec_t      seg_rec;
  logic          release_valid;
  logic [9:0]    release_beats;
  logic          segment_mark;
  logic          segments_ahead;
  logic          job_valid;
  logic          job_ready;
  job_t          job;
  logic          rec_valid;
  logic          rec_ready;
  rec_t          rec;
  logic          xrec_valid;
  logic          xrec_ready;
  xrec_t         xrec;
  logic          done_valid;
  logic          done_ready;
  rec_t          done_rec;
  logic          done_error;
  logic          edge_update_valid;
  logic          edge_update_ready;
  edge_update_t  edge_update;
  logic          close_ack_valid;
  logic [7:0]    close_ack_conn;
  logic          error_capture_valid;
  logic [7:0]    error_capture_conn;
  logic [31:0]   error_capture_seq;

  // COMMANDS
  logic          cmd_req;
  logic          cmd_ack;
  core_cmd_t     cmd;
  core_result_t  cmd_result;
  logic          lookup_cmd_valid;
  logic          lookup_cmd_ready;
  core_cmd_t     lookup_cmd;
  logic          lookup_result_valid;
  core_result_t  lookup_result;
  logic          translate_cmd_valid;
  logic          translate_cmd_ready;
  core_cmd_t     translate_cmd;
  logic          translate_result_valid;
  core_result_t  translate_result;

  // INTAKE AND STAGING
  rpe_intake u_intake (
    .clk           (clk),
    .core_rst_n    (core_rst_n[RESET_INTAKE]),
    .port_rst_n    (core_rst_n[RESET_INTAKE_PORT]),
    .seg_tvalid    (seg_tvalid),
    .seg_tready    (seg_tready),
    .seg_tdata     (seg_tdata),
    .seg_tlast     (seg_tlast),
    .seg_conn      (seg_conn),
    .seg_seq       (seg_seq),
    .seg_len       (seg_len),
    .seg_csum      (seg_csum),
    .stage_we      (stage_we),
    .stage_wbeat   (stage_wbeat),
    .stage_wdata   (stage_wdata),
    .seg_rec_valid (seg_rec_valid),
    .seg_rec_ready (seg_rec_ready),
    .seg_rec       (seg_rec),
    .release_valid (release_valid),
    .release_beats (release_beats),
    .segment_mark   (segment_mark),
    .segments_ahead (segments_ahead),
    .core_ready    (core_ready),
    .quiesce       (quiesce),
    .intake_idle   (intake_idle),
    .intake_event  (intake_event)
  );

  rpe_staging u_staging (
    .clk         (clk),
    .core_rst_n  (core_rst_n[RESET_STAGING]),
    .stage_we    (stage_we),
    .stage_wbeat (stage_wbeat),
    .stage_wdata (stage_wdata),
    .rd_req      (stage_rd_req),
    .rd_beat     (stage_rd_beat),
    .rd_gnt      (stage_rd_gnt),
    .rd_data     (stage_rd_data),
    .bist        (bist),
    .fail        (staging_fail)
  );

  // LOOKUP AND SPLIT
  rpe_lookup #(
    .LOOKUP_COMPARATORS (LOOKUP_COMPARATORS)
  ) u_lookup (
    .clk               (clk),
    .core_rst_n        (core_rst_n[RESET_LOOKUP]),
    .seg_rec_valid     (seg_rec_valid),
    .seg_rec_ready     (seg_rec_ready),
    .seg_rec           (seg_rec),
    .post_valid        (post_valid),
    .post_ready        (post_ready),
    .post_anon         (post_anon),
    .post_conn         (post_conn),
    .post_seq          (post_seq),
    .post_len          (post_len),
    .post_addr         (post_addr),
    .edge_update_valid (edge_update_valid),
    .edge_update_ready (edge_update_ready),
    .edge_update       (edge_update),
    .cmd_valid         (lookup_cmd_valid),
    .cmd_ready         (lookup_cmd_ready),
    .cmd               (lookup_cmd),
    .cmd_result_valid  (lookup_result_valid),
    .cmd_result        (lookup_result),
    .segment_mark      (segment_mark),
    .segments_ahead    (segments_ahead),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job               (job),
    .bist              (bist),
    .fail              (lookup_fail),
    .core_ready        (core_ready),
    .quiesce           (quiesce),
    .page_queue_clear  (page_queue_clear),
    .lookup_idle       (lookup_idle),
    .lookup_event      (lookup_event)
  );

  rpe_split u_split (
    .clk         (clk),
    .core_rst_n  (core_rst_n[RESET_SPLIT]),
    .job_valid   (job_valid),
    .job_ready   (job_ready),
    .job         (job),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec         (rec),
    .split_idle  (split_idle),
    .split_event (split_event)
  );

  // TRANSLATION
  rpe_translate u_translate (
    .clk              (clk),
    .core_rst_n       (core_rst_n[RESET_TRANSLATE]),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec              (rec),
    .xrec_valid       (xrec_valid),
    .xrec_ready       (xrec_ready),
    .xrec             (xrec),
    .cmd_valid        (translate_cmd_valid),
    .cmd_ready        (translate_cmd_ready),
    .cmd              (translate_cmd),
    .cmd_result_valid (translate_result_valid),
    .cmd_result       (translate_result),
    .bist             (bist),
    .fail             (translate_fail),
    .translate_event  (translate_event)
  );

  // WRITE ENGINE
  rpe_write u_write (
    .clk           (clk),
    .core_rst_n    (core_rst_n[RESET_WRITE]),
    .port_rst_n    (core_rst_n[RESET_WRITE_PORT]),
    .xrec_valid    (xrec_valid),
    .xrec_ready    (xrec_ready),
    .xrec          (xrec),
    .rd_req        (stage_rd_req),
    .rd_beat       (stage_rd_beat),
    .rd_gnt        (stage_rd_gnt),
    .rd_data       (stage_rd_data),
    .release_valid (release_valid),
    .release_beats (release_beats),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .done_valid    (done_valid),
    .done_ready    (done_ready),
    .done_rec      (done_rec),
    .done_error    (done_error),
    .core_ready    (core_ready),
    .write_idle    (write_idle),
    .bytes_placed  (bytes_placed),
    .write_event   (write_event)
  );

  // COMPLETION
  rpe_complete u_complete (
    .clk                 (clk),
    .core_rst_n          (core_rst_n[RESET_COMPLETE]),
    .port_rst_n          (core_rst_n[RESET_COMPLETE_PORT]),
    .done_valid          (done_valid),
    .done_ready          (done_ready),
    .done_rec            (done_rec),
    .done_error          (done_error),
    .cpl_valid           (cpl_valid),
    .cpl_ready           (cpl_ready),
    .cpl_conn            (cpl_conn),
    .cpl_seq             (cpl_seq),
    .cpl_len             (cpl_len),
    .cpl_addr            (cpl_addr),
    .cpl_anon            (cpl_anon),
    .cpl_status          (cpl_status),
    .edge_update_valid   (edge_update_valid),
    .edge_update_ready   (edge_update_ready),
    .edge_update         (edge_update),
    .close_ack_valid     (close_ack_valid),
    .close_ack_conn      (close_ack_conn),
    .error_capture_valid (error_capture_valid),
    .error_capture_conn  (error_capture_conn),
    .error_capture_seq   (error_capture_seq),
    .bist                (bist_ranges),
    .fail                (complete_fail),
    .core_ready          (core_ready),
    .complete_idle       (complete_idle),
    .complete_event      (complete_event)
  );

  // REGISTERS AND COMMANDS
  rpe_regs u_regs (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cmd_req       (cmd_req),
    .cmd_held      (cmd),
    .cmd_ack       (cmd_ack),
    .cmd_result    (cmd_result),
    .mbist_req     (ahb_mbist_req),
    .mbist_ack     (ahb_mbist_ack),
    .core_ready    (core_ready),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  rpe_command u_command (
    .clk                 (clk),
    .core_rst_n          (core_rst_n[RESET_COMMAND]),
    .core_ready          (core_ready),
    .quiesce             (quiesce),
    .cmd_req             (cmd_req),
    .cmd_held            (cmd),
    .cmd_ack             (cmd_ack),
    .cmd_result          (cmd_result),
    .lookup_cmd_valid    (lookup_cmd_valid),
    .lookup_cmd_ready    (lookup_cmd_ready),
    .lookup_cmd          (lookup_cmd),
    .lookup_result_valid (lookup_result_valid),
    .lookup_result       (lookup_result),
    .xlate_cmd_valid     (translate_cmd_valid),
    .xlate_cmd_ready     (translate_cmd_ready),
    .xlate_cmd           (translate_cmd),
    .xlate_result_valid  (translate_result_valid),
    .xlate_result        (translate_result),
    .close_ack_valid     (close_ack_valid),
    .close_ack_conn      (close_ack_conn),
    .error_capture_valid (error_capture_valid),
    .error_capture_conn  (error_capture_conn),
    .error_capture_seq   (error_capture_seq),
    .intake_event        (intake_event),
    .lookup_event        (lookup_event),
    .split_event         (split_event),
    .translate_event     (translate_event),
    .write_event         (write_event),
    .complete_event      (complete_event),
    .bytes_placed        (bytes_placed)
  );

  // MBIST AND TAP
  rpe_mbist u_mbist (
    .clk              (clk),
    .core_rst_n       (core_rst_n[RESET_MBIST]),
    .ahb_mbist_req    (ahb_mbist_req),
    .ahb_mbist_ack    (ahb_mbist_ack),
    .tap_mbist_req    (tap_mbist_req),
    .tap_mbist_ack    (tap_mbist_ack),
    .quiesce          (quiesce),
    .intake_idle      (intake_idle),
    .lookup_idle      (lookup_idle),
    .split_idle       (split_idle),
    .write_idle       (write_idle),
    .complete_idle    (complete_idle),
    .bist             (bist),
    .collar_fail      (collar_fail),
    .busy             (mbist_busy),
    .done             (mbist_done),
    .fail             (mbist_fail),
    .core_ready       (core_ready),
    .page_queue_clear (page_queue_clear)
  );

  rpe_tap u_tap (
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tap_mbist_req (tap_mbist_req),
    .tap_mbist_ack (tap_mbist_ack),
    .mbist_busy    (mbist_busy),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

endmodule
