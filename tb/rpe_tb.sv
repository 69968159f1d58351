`timescale 1ns/1ps

module rpe_tb;
  import rpe_tb_pkg::*;

  // SCOREBOARD RECORDS

  class buffer_entry;
    int id;
    logic [7:0] conn;
    logic [31:0] seq;
    int len;
    logic [15:0] addr;
    logic [23:0] io_base;
    logic [7:0] gen;
    bit acked[];
    bit exempt[];
    bit written;
    bit closed;                         // posted before a CLOSE, so it may come back ABORTED
    int verified;
    string edge_fault;                  // bytes an EDGE report claimed before they were written

    function new(int id_value, logic [7:0] conn_value, logic [31:0] seq_value, int len_value,
                 logic [15:0] addr_value, logic [7:0] gen_value);
      id = id_value;
      conn = conn_value;
      seq = seq_value;
      len = len_value;
      addr = addr_value;
      io_base = {addr_value, 8'h00};
      gen = gen_value;
      acked = new[len_value];
      exempt = new[len_value];
      written = 0;
      closed = 0;
      verified = 0;
      edge_fault = "";
    endfunction
  endclass

  class page_entry;
    int id;
    logic [15:0] addr;
    logic [7:0] conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [11:0] io_page;
    logic [7:0] data[4096];
    bit wr[4096];
    bit ack[4096];
    bit error;

    function new(int id_value, logic [15:0] addr_value, logic [7:0] conn_value, logic [31:0] seq_value,
                 logic [15:0] len_value);
      id = id_value;
      addr = addr_value;
      conn = conn_value;
      seq = seq_value;
      len = len_value;
      io_page = addr_value[15:4];
      error = 0;
      foreach (wr[i]) begin
        wr[i] = 0;
        ack[i] = 0;
        data[i] = 0;
      end
    endfunction
  endclass

  // one written byte: {anon, id[22:0], offset[15:0], value[7:0]}
  class burst_entry;
    logic [49:0] addr;
    int beats;
    int seen;
    longint due;
    logic [1:0] resp;
    logic [47:0] bytes[$];
  endclass

  typedef struct {
    int id;
    logic [7:0] conn;
    logic [31:0] seq;
    int len;
    logic [13:0] len_field;
    int beats;
    int tlast_beat;
    logic [15:0] csum;
    logic [7:0] gen;
    int partial;
    int next_beat;
    bit latency;
    bit mark;
    bit timed;
    longint start_cycle;
  } seg_item_t;

  typedef struct {
    int id;
    bit anon;
    logic [7:0] conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] addr;
    bit prompt;
    bit mark;
    longint start_cycle;
  } post_item_t;

  // CLOCKS AND RESETS

  logic clk;
  logic hclk;
  logic tck;
  logic rst_n = 0;
  logic hresetn = 0;
  logic trst_n = 0;
  bit tck_run = 0;
  real clk_period_ns;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    clk_high_ns = $rtoi(clk_period_ns * 500.0) / 1000.0;
    clk_low_ns = clk_period_ns - clk_high_ns;
    clk = 0;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  initial begin
    hclk = 0;
    forever #1.0 hclk = ~hclk;
  end

  // tck stays idle until the first reset sequence starts it
  initial begin
    tck = 0;
    wait (tck_run);
    forever #10.0 tck = ~tck;
  end

  // DUT

  logic tms;
  logic tdi;
  logic tdo;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic scan_en;
  logic test_mode;
  logic seg_tvalid;
  logic seg_tready;
  logic [255:0] seg_tdata;
  logic seg_tlast;
  logic [7:0] seg_conn;
  logic [31:0] seg_seq;
  logic [13:0] seg_len;
  logic [15:0] seg_csum;
  logic post_valid;
  logic post_ready;
  logic post_anon;
  logic [7:0] post_conn;
  logic [31:0] post_seq;
  logic [15:0] post_len;
  logic [15:0] post_addr;
  logic cpl_valid;
  logic cpl_ready;
  logic [7:0] cpl_conn;
  logic [31:0] cpl_seq;
  logic [15:0] cpl_len;
  logic [15:0] cpl_addr;
  logic cpl_anon;
  logic [1:0] cpl_status;
  logic axi_awvalid;
  logic axi_awready;
  logic [49:0] axi_awaddr;
  logic [7:0] axi_awlen;
  logic axi_wvalid;
  logic axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0] axi_wstrb;
  logic axi_wlast;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  // Another slave on the bus can stretch its data phase, which holds ahb_hready low.
  logic fabric_wait;

  assign ahb_hready = ahb_hreadyout && !fabric_wait;

  rpe dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .seg_tvalid(seg_tvalid),
    .seg_tready(seg_tready),
    .seg_tdata(seg_tdata),
    .seg_tlast(seg_tlast),
    .seg_conn(seg_conn),
    .seg_seq(seg_seq),
    .seg_len(seg_len),
    .seg_csum(seg_csum),
    .post_valid(post_valid),
    .post_ready(post_ready),
    .post_anon(post_anon),
    .post_conn(post_conn),
    .post_seq(post_seq),
    .post_len(post_len),
    .post_addr(post_addr),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_conn(cpl_conn),
    .cpl_seq(cpl_seq),
    .cpl_len(cpl_len),
    .cpl_addr(cpl_addr),
    .cpl_anon(cpl_anon),
    .cpl_status(cpl_status),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // BENCH STATE

  longint cycle;
  int fails;
  int fail_lines;
  string test_name;
  int seed;
  longint watchdog_cycles;

  bit checking;                         // outputs are judged only after the first reset acted
  bit strict;
  int cpl_mode;
  int axi_mode;
  bit seg_gaps;

  buffer_entry bufs[int];
  page_entry pages[int];
  int unit_owner[int];
  int page_owner[int];
  int page_fifo[$];
  int conn_bufs[256][$];
  logic [79:0] expect_q[256][$];        // non-EDGE completions, packed by pack_cpl
  logic [37:0] io2host[int];
  int host2io[longint];
  logic [1:0] error_pages[int];
  int next_id;

  logic [7:0] gen[256];
  bit bench_open[256];
  logic [31:0] last_edge[256];
  logic [31:0] sent_end[256];           // end of the furthest segment sent since OPEN
  bit stale_ok[256];                    // reports of the connection before its CLOSE may still leave
  logic [31:0] old_edge[256];
  logic [31:0] old_sent_end[256];
  int edge_reports[256];
  int buf_completions[256];
  bit conn_error[256];                  // a buffer piece of the stream failed, so its buffers complete ABORTED
  bit loose[256];                       // completions checked for consistency only, not against the case
  int tally_done[256];
  int tally_refused[256];
  int tally_anon[256];
  longint counter_adjust[16];           // events that the bench made and the case could not count

  bit mark_seen;
  longint mark_cycle;

  longint cpl_checked;
  longint bytes_verified;
  longint placed_bytes;
  longint bursts_seen;
  longint bursts_mark;
  longint last_port_activity;
  longint ports_quiet_until;
  bit mbist_window;
  logic [11:0] mbist_fail;              // fail bits of the last run, kept until the next start or rst_n
  bit mbist_ended;                      // a run has ended since the last start or rst_n
  int fault_macro;                      // fail bit of the macro named by +sram_fault, -1 without one
  longint fault_cycles;                 // rising clk edges that the fault lasts, 0 for the whole run
  int faulted_runs;
  int rst_low_cycles;
  int rst_high_edges;                   // rising clk edges since rst_n rose, counted up to 8

  bit lat_armed;
  longint lat_tlast_cycle;
  longint lat_tlasts[$];                // tlast cycle of each timed segment
  longint lat_values[$];                // tlast to the first axi_awvalid after it

  bit ones_fill[256];

  realtime sweep_tlast_ns[$];           // tlast of each segment of a CLOSE sweep
  realtime cmd_write_ns;                // hclk edge that ends the data phase of the last CMD write
  int closed_prefix[256];               // bytes acknowledged from the start of the last buffer returned by CLOSE
  int closed_acked[256];

  longint measure_cycle;
  realtime measure_ns;
  longint measure_bytes;

  // Cycles from a tlast transfer in a lookup read cycle to its selection, as the specification states
  localparam int INTAKE_LATENCY = 4;
  localparam int LOOKUP_TO_AW_LIMIT = 10;

  // TAP and AHB start of one run meet at this event
  event tap_update_soon;

  // Outputs are sampled on the rising edge and inputs change SKEW later, so that no input moves on an
  // edge of its clock. The cycle count moves on the falling edge for the same reason.
  localparam real SKEW = 0.1;

  always @(negedge clk)
    cycle <= cycle + 1;

  // CHECK REPORTING

  function automatic void fail(input string message);
    fails++;
    if (fail_lines < 200) begin
      fail_lines++;
      $display("BENCH FAIL %s (cycle %0d)", message, cycle);
    end
  endfunction

  task automatic fatal(input string message);
    fail(message);
    $display("BENCH FAIL run stopped after %0d failures", fails);
    $finish;
  endtask

  initial begin
    watchdog_cycles = 400000;
    @(posedge clk);
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fatal($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
  end

  // INITIAL PORT VALUES

  initial begin
    cycle = 0;
    fails = 0;
    fail_lines = 0;
    checking = 0;
    strict = 1;
    cpl_mode = 0;
    axi_mode = 0;
    seg_gaps = 0;
    next_id = 1;
    cpl_checked = 0;
    bytes_verified = 0;
    placed_bytes = 0;
    bursts_seen = 0;
    bursts_mark = 0;
    last_port_activity = 0;
    ports_quiet_until = 0;
    mbist_window = 0;
    mbist_fail = 0;
    mbist_ended = 0;
    faulted_runs = 0;
    rst_low_cycles = 0;
    rst_high_edges = 0;
    lat_armed = 0;
    cmd_write_ns = 0;
    mark_seen = 0;
    mark_cycle = 0;
    b_fixed_delay = 0;
    b_next_cycle = 0;
    b_fixed_count = 0;
    foreach (counter_adjust[i])
      counter_adjust[i] = 0;
    lat_tlast_cycle = 0;
    measure_cycle = 0;
    measure_bytes = 0;
    tck_run = 0;
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    scan_in = 0;
    scan_en = 0;
    test_mode = 0;
    seg_tvalid = 0;
    seg_tdata = 0;
    seg_tlast = 0;
    seg_conn = 0;
    seg_seq = 0;
    seg_len = 0;
    seg_csum = 0;
    post_valid = 0;
    post_anon = 0;
    post_conn = 0;
    post_seq = 0;
    post_len = 0;
    post_addr = 0;
    cpl_ready = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_bvalid = 0;
    axi_bresp = 0;
    ahb_hsel = 0;
    ahb_haddr = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize = 0;
    ahb_hwdata = 0;
    fabric_wait = 0;
    for (int c = 0; c < 256; c++) begin
      gen[c] = 0;
      bench_open[c] = 0;
      last_edge[c] = 0;
      sent_end[c] = 0;
      stale_ok[c] = 0;
      old_edge[c] = 0;
      old_sent_end[c] = 0;
      edge_reports[c] = 0;
      buf_completions[c] = 0;
      conn_error[c] = 0;
      loose[c] = 0;
      tally_done[c] = 0;
      tally_refused[c] = 0;
      tally_anon[c] = 0;
      ones_fill[c] = 0;
      closed_prefix[c] = 0;
      closed_acked[c] = 0;
    end
  end

  // RESET WINDOWS
  // While rst_n is low and through the clear walk no ready or valid output may be high.

  always @(posedge clk) begin
    if (!rst_n)
      rst_low_cycles <= rst_low_cycles + 1;
    else
      rst_low_cycles <= 0;

    // The core leaves reset on the third rising edge after rst_n rises, so axi_bready is still low when
    // that edge samples it and high from the fourth. With test_mode set the core reset follows the pin
    // instead, and axi_bready is high from the first edge.
    if (!rst_n)
      rst_high_edges <= 0;
    else if (rst_high_edges < 8)
      rst_high_edges <= rst_high_edges + 1;
    if (rst_n && checking && !test_mode && rst_high_edges < 3 && axi_bready)
      fail($sformatf("axi_bready high at rising edge %0d after rst_n rose, before the core left reset", rst_high_edges + 1));
    if (rst_n && checking && !test_mode && rst_high_edges == 3 && !axi_bready)
      fail("axi_bready low at the fourth rising edge after rst_n rose, after the core left reset");
    if (rst_n && checking && test_mode && !axi_bready)
      fail($sformatf("axi_bready low at rising edge %0d after rst_n rose with test_mode set", rst_high_edges + 1));

    if (!rst_n && rst_low_cycles >= 2) begin
      if (seg_tready || post_ready || cpl_valid || axi_awvalid || axi_wvalid || axi_bready)
        fail($sformatf("ready or valid output high in rst_n: tready %0b post_ready %0b cpl_valid %0b awvalid %0b wvalid %0b bready %0b",
                       seg_tready, post_ready, cpl_valid, axi_awvalid, axi_wvalid, axi_bready));
    end
    else if (rst_n && checking && cycle < ports_quiet_until) begin
      if (seg_tready || post_ready || cpl_valid || axi_awvalid || axi_wvalid)
        fail($sformatf("port active during the clear walk: tready %0b post_ready %0b cpl_valid %0b awvalid %0b wvalid %0b",
                       seg_tready, post_ready, cpl_valid, axi_awvalid, axi_wvalid));
    end

    if (rst_n && checking && mbist_window && (seg_tready || post_ready))
      fail("seg_tready or post_ready high while MBIST is busy");

    if (rst_n && checking && (axi_awvalid || axi_wvalid || cpl_valid))
      last_port_activity <= cycle;
  end

  // SEGMENT DRIVER

  seg_item_t seg_q[$];
  seg_item_t seg_parked;
  bit seg_has_parked;
  bit seg_busy;
  bit seg_flush;
  bit seg_hold;

  function automatic logic [255:0] seg_beat_data(input seg_item_t item, input int beat);
    logic [255:0] data;
    for (int lane = 0; lane < 32; lane++) begin
      int k;
      k = beat * 32 + lane;
      if (k < item.len)
        data[lane*8 +: 8] = payload(item.conn, item.seq + k, item.gen, ones_fill[item.conn]);
      else
        data[lane*8 +: 8] = 8'($urandom);
    end
    return data;
  endfunction

  initial begin
    seg_item_t item;
    int beat;
    bit taken;
    seg_busy = 0;
    seg_flush = 0;
    seg_hold = 0;
    seg_has_parked = 0;
    forever begin
      if (seg_flush || seg_hold || seg_q.size() == 0) begin
        if (seg_flush) begin
          seg_q.delete();
          seg_flush = 0;
        end
        seg_busy = 0;
        seg_tvalid = 0;
        seg_tlast = 0;
        @(posedge clk);
        #(SKEW);
        continue;
      end

      item = seg_q.pop_front();
      seg_busy = 1;
      while (cycle < item.start_cycle && !seg_flush) begin
        seg_tvalid = 0;
        @(posedge clk);
        #(SKEW);
      end
      beat = item.next_beat;
      while (beat < item.beats) begin
        if (item.partial > 0 && beat == item.partial) begin
          item.next_beat = beat;
          item.partial = 0;
          seg_parked = item;
          seg_has_parked = 1;
          break;
        end
        if (seg_gaps && $urandom_range(0, 5) == 0) begin
          seg_tvalid = 0;
          @(posedge clk);
          #(SKEW);
          if (seg_flush)
            break;
          continue;
        end
        seg_tvalid = 1;
        seg_tdata = seg_beat_data(item, beat);
        seg_tlast = (beat == item.tlast_beat);
        // sideband counts on the first beat only, so the other beats carry noise
        if (beat == 0) begin
          seg_conn = item.conn;
          seg_seq = item.seq;
          seg_len = item.len_field;
          seg_csum = item.csum;
        end
        else begin
          seg_conn = 8'($urandom);
          seg_seq = $urandom;
          seg_len = 14'($urandom);
          seg_csum = 16'($urandom);
        end
        do begin
          @(posedge clk);
          taken = (seg_tready === 1'b1);
          if (taken && beat == item.tlast_beat && item.latency) begin
            if (lat_armed)
              fail("case timing: a latency segment ended before the previous one reached axi_awvalid");
            lat_tlast_cycle = cycle;
            lat_tlasts.push_back(cycle);
            lat_armed = 1;
          end
          if (taken && beat == item.tlast_beat && item.timed)
            sweep_tlast_ns.push_back($realtime);
          if (taken && beat == item.tlast_beat && item.mark) begin
            mark_cycle = cycle;
            mark_seen = 1;
          end
          #(SKEW);
        end while (!taken && !seg_flush);
        if (seg_flush)
          break;
        beat++;
      end
    end
  end

  // POST DRIVER

  post_item_t post_q[$];
  bit post_busy;
  bit post_flush;
  bit post_hold;

  initial begin
    post_item_t item;
    longint start;
    bit taken;
    post_busy = 0;
    post_flush = 0;
    post_hold = 0;
    forever begin
      if (post_flush || post_hold || post_q.size() == 0) begin
        if (post_flush) begin
          post_q.delete();
          post_flush = 0;
        end
        post_busy = 0;
        post_valid = 0;
        @(posedge clk);
        #(SKEW);
        continue;
      end

      item = post_q.pop_front();
      post_busy = 1;
      while (cycle < item.start_cycle && !post_flush) begin
        post_valid = 0;
        @(posedge clk);
        #(SKEW);
      end
      if (seg_gaps && $urandom_range(0, 3) == 0) begin
        post_valid = 0;
        repeat ($urandom_range(1, 6)) @(posedge clk);
        #(SKEW);
      end
      post_valid = 1;
      post_anon = item.anon;
      post_conn = item.conn;
      post_seq = item.seq;
      post_len = item.len;
      post_addr = item.addr;
      start = cycle;
      do begin
        @(posedge clk);
        taken = (post_ready === 1'b1);
        // the post counts as posted from the edge that takes it
        if (taken)
          register_post(item);
        if (taken && item.mark) begin
          mark_cycle = cycle;
          mark_seen = 1;
        end
        #(SKEW);
      end while (!taken && !post_flush);
      if (post_flush)
        continue;
      if (item.prompt && cycle - start > 64)
        fail($sformatf("post_ready held low for %0d cycles on a post that must be refused", cycle - start));
      post_valid = 0;
    end
  end

  // POSTED BUFFERS AND PAGES

  function automatic void register_post(input post_item_t item);
    if (item.anon) begin
      page_entry page;
      page = new(next_id, item.addr, item.conn, item.seq, item.len);
      next_id++;
      pages[page.id] = page;
      page_fifo.push_back(page.id);
      if (page_owner.exists(int'(page.io_page)))
        fail($sformatf("case error: IO page %03x posted twice", page.io_page));
      page_owner[int'(page.io_page)] = page.id;
    end
    else begin
      buffer_entry entry;
      int units;
      entry = new(next_id, item.conn, item.seq, int'(item.len), item.addr, gen[item.conn]);
      next_id++;
      bufs[entry.id] = entry;
      conn_bufs[item.conn].push_back(entry.id);
      units = (int'(item.len) + 255) / 256;
      for (int u = 0; u < units; u++) begin
        int unit;
        unit = (int'(item.addr) + u) & 32'hFFFF;
        if (unit_owner.exists(unit))
          fail($sformatf("case error: IO unit %04x posted twice", unit));
        unit_owner[unit] = entry.id;
      end
    end
  endfunction

  function automatic void drop_buffer(input int id);
    buffer_entry entry;
    int units;
    entry = bufs[id];
    units = (entry.len + 255) / 256;
    for (int u = 0; u < units; u++) begin
      int unit;
      unit = (int'(entry.addr) + u) & 32'hFFFF;
      if (unit_owner.exists(unit) && unit_owner[unit] == id)
        unit_owner.delete(unit);
    end
    bufs.delete(id);
  endfunction

  function automatic void drop_page(input int id);
    page_entry page;
    page = pages[id];
    if (page_owner.exists(int'(page.io_page)) && page_owner[int'(page.io_page)] == id)
      page_owner.delete(int'(page.io_page));
    pages.delete(id);
  endfunction

  function automatic bit io_mapped(input logic [23:0] io);
    return io2host.exists(int'(io[23:12]));
  endfunction

  // Bytes below upto must be in host memory, or in a page with no translation, or answered with an error.
  // For an EDGE report the fault is kept until the buffer completes, because the post may still be refused.
  function automatic void verify_buffer(input buffer_entry entry, input int upto, input string when, input bit defer = 0);
    int missing;
    int first;
    missing = 0;
    first = -1;
    for (int off = entry.verified; off < upto; off++) begin
      if (!entry.acked[off] && !entry.exempt[off] && io_mapped(entry.io_base + 24'(off))) begin
        missing++;
        if (first < 0)
          first = off;
      end
      else if (entry.acked[off]) begin
        bytes_verified++;
      end
    end
    if (missing > 0 && defer && entry.edge_fault == "")
      entry.edge_fault = $sformatf("%s: buffer conn %0d seq %08x len %0d had %0d bytes not written and acknowledged, first at offset %0d",
                                   when, entry.conn, entry.seq, entry.len, missing, first);
    else if (missing > 0 && !defer)
      fail($sformatf("%s: buffer conn %0d seq %08x len %0d has %0d bytes not written and acknowledged, first at offset %0d",
                     when, entry.conn, entry.seq, entry.len, missing, first));
    if (upto > entry.verified)
      entry.verified = upto;
  endfunction

  function automatic void clear_core_state();
    int ids[$];
    foreach (bufs[id])
      ids.push_back(id);
    foreach (ids[i])
      drop_buffer(ids[i]);
    ids.delete();
    foreach (pages[id])
      ids.push_back(id);
    foreach (ids[i])
      drop_page(ids[i]);
    page_fifo.delete();
    io2host.delete();
    host2io.delete();
    for (int c = 0; c < 256; c++) begin
      conn_bufs[c].delete();
      expect_q[c].delete();
      bench_open[c] = 0;
      stale_ok[c] = 0;
      conn_error[c] = 0;
    end
  endfunction

  // COMPLETION PORT

  logic cpl_hold;
  logic [79:0] cpl_last;

  function automatic logic [79:0] pack_cpl(input logic [7:0] conn, input logic [31:0] seq, input logic [15:0] len,
                                           input logic [15:0] addr, input logic anon, input logic [1:0] status);
    return {conn, seq, len, addr, 5'h00, anon, status};
  endfunction

  function automatic string cpl_word_text(input logic [79:0] word);
    return cpl_text(word[79:72], word[71:40], word[39:24], word[23:8], word[2], word[1:0]);
  endfunction

  always @(posedge clk) begin
    case (cpl_mode)
      0: cpl_ready <= #(SKEW) 1;
      1: cpl_ready <= #(SKEW) ($urandom_range(0, 2) != 0);
      3: cpl_ready <= #(SKEW) ($urandom_range(0, 9) < 3);
      default: cpl_ready <= #(SKEW) 0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n || !checking) begin
      cpl_hold <= 0;
    end
    else begin
      if (cpl_hold && (!cpl_valid || pack_cpl(cpl_conn, cpl_seq, cpl_len, cpl_addr, cpl_anon, cpl_status) != cpl_last))
        fail("completion changed or dropped before cpl_ready");
      cpl_hold <= cpl_valid && !cpl_ready;
      cpl_last <= pack_cpl(cpl_conn, cpl_seq, cpl_len, cpl_addr, cpl_anon, cpl_status);
      if (cpl_valid && cpl_ready)
        check_completion(cpl_conn, cpl_seq, cpl_len, cpl_addr, cpl_anon, cpl_status);
    end
  end

  function automatic string cpl_text(input logic [7:0] conn, input logic [31:0] seq, input logic [15:0] len,
                                     input logic [15:0] addr, input logic anon, input logic [1:0] status);
    string names[4] = '{"DONE", "REFUSED", "EDGE", "ABORTED"};
    return $sformatf("conn %0d seq %08x len %0d addr %04x anon %0d %s", conn, seq, len, addr, anon, names[status]);
  endfunction

  function automatic void check_completion(input logic [7:0] conn, input logic [31:0] seq, input logic [15:0] len,
                                           input logic [15:0] addr, input logic anon, input logic [1:0] status);
    cpl_checked++;
    if (status == ST_EDGE) begin
      check_edge(conn, seq, len, addr, anon);
      return;
    end

    if (loose[conn]) begin
      if (status == ST_REFUSED)
        tally_refused[conn]++;
      else if (anon)
        tally_anon[conn]++;
      else if (status == ST_DONE)
        tally_done[conn]++;
    end
    else if (strict) begin
      if (expect_q[conn].size() == 0) begin
        fail($sformatf("unexpected completion %s", cpl_text(conn, seq, len, addr, anon, status)));
      end
      else begin
        logic [79:0] want;
        want = expect_q[conn].pop_front();
        if (want != pack_cpl(conn, seq, len, addr, anon, status))
          fail($sformatf("completion %s, expected %s", cpl_text(conn, seq, len, addr, anon, status), cpl_word_text(want)));
      end
    end

    if (status == ST_REFUSED)
      check_refused(conn, seq, len, addr, anon);
    else if (anon)
      check_anon(conn, seq, len, addr, status);
    else
      check_buffer(conn, seq, len, addr, status);
  endfunction

  function automatic void check_edge(input logic [7:0] conn, input logic [31:0] edge_seq, input logic [15:0] len,
                                     input logic [15:0] addr, input logic anon);
    bit fits_new;
    bit fits_old;
    if (len != 0 || addr != 0 || anon != 0)
      fail($sformatf("EDGE report of conn %0d with len %0d addr %04x anon %0d", conn, len, addr, anon));

    // the last report of a closed connection may leave after its CLOSE and after the OPEN that follows
    fits_new = bench_open[conn] && serial(edge_seq, last_edge[conn]) > 0 && serial(edge_seq, sent_end[conn]) <= 0;
    fits_old = stale_ok[conn] && serial(edge_seq, old_edge[conn]) > 0 && serial(edge_seq, old_sent_end[conn]) <= 0;
    if (!fits_new && fits_old) begin
      old_edge[conn] = edge_seq;
      return;
    end

    if (!bench_open[conn])
      fail($sformatf("EDGE report of conn %0d at %08x, which is not open", conn, edge_seq));
    if (serial(edge_seq, last_edge[conn]) <= 0)
      fail($sformatf("EDGE report of conn %0d at %08x does not pass the last edge %08x", conn, edge_seq, last_edge[conn]));
    if (serial(edge_seq, sent_end[conn]) > 0)
      fail($sformatf("EDGE report of conn %0d at %08x is past every byte sent (%08x)", conn, edge_seq, sent_end[conn]));
    last_edge[conn] = edge_seq;
    edge_reports[conn]++;
    for (int i = 0; i < conn_bufs[conn].size(); i++) begin
      buffer_entry entry;
      int upto;
      entry = bufs[conn_bufs[conn][i]];
      upto = serial(edge_seq, entry.seq);
      if (upto > entry.len)
        upto = entry.len;
      if (upto > 0)
        verify_buffer(entry, upto, $sformatf("EDGE %08x", edge_seq), 1);
    end
  endfunction

  function automatic void check_buffer(input logic [7:0] conn, input logic [31:0] seq, input logic [15:0] len,
                                       input logic [15:0] addr, input logic [1:0] status);
    buffer_entry entry;
    if (conn_bufs[conn].size() == 0) begin
      fail($sformatf("completion %s of no posted buffer", cpl_text(conn, seq, len, addr, 0, status)));
      return;
    end
    entry = bufs[conn_bufs[conn][0]];
    if (entry.seq != seq || entry.len != int'(len) || entry.addr != addr) begin
      fail($sformatf("completion %s is not the oldest posted buffer (seq %08x len %0d addr %04x)",
                     cpl_text(conn, seq, len, addr, 0, status), entry.seq, entry.len, entry.addr));
      return;
    end
    // a failed piece of this buffer or of an earlier one turns the completion into ABORTED
    if (buffer_failed(entry))
      conn_error[conn] = 1;
    if (status == ST_ABORTED && !entry.closed && !conn_error[conn])
      fail($sformatf("ABORTED buffer %s without a CLOSE or a failed piece", cpl_text(conn, seq, len, addr, 0, status)));
    if (status == ST_DONE && buffer_failed(entry))
      fail($sformatf("DONE buffer %s had a failed piece", cpl_text(conn, seq, len, addr, 0, status)));
    if (!entry.closed)
      stale_ok[conn] = 0;
    if (status == ST_DONE)
      verify_buffer(entry, entry.len, "DONE");
    if (status == ST_ABORTED && entry.closed) begin
      closed_prefix[conn] = 0;
      closed_acked[conn] = 0;
      while (closed_prefix[conn] < entry.len && entry.acked[closed_prefix[conn]])
        closed_prefix[conn]++;
      foreach (entry.acked[off])
        closed_acked[conn] += entry.acked[off];
    end
    if (entry.edge_fault != "")
      fail(entry.edge_fault);
    void'(conn_bufs[conn].pop_front());
    drop_buffer(entry.id);
    buf_completions[conn]++;
  endfunction

  function automatic bit buffer_failed(input buffer_entry entry);
    for (int off = 0; off < entry.len; off++)
      if (entry.exempt[off] || (!entry.acked[off] && !io_mapped(entry.io_base + 24'(off))))
        return 1;
    return 0;
  endfunction

  function automatic void check_refused(input logic [7:0] conn, input logic [31:0] seq, input logic [15:0] len,
                                        input logic [15:0] addr, input logic anon);
    if (anon) begin
      for (int i = 0; i < page_fifo.size(); i++) begin
        page_entry page;
        page = pages[page_fifo[i]];
        if (page.addr == addr) begin
          foreach (page.wr[k])
            if (page.wr[k]) begin
              fail($sformatf("refused page %04x was written", addr));
              break;
            end
          if (seq != page.seq || len != page.len || conn != page.conn)
            fail($sformatf("refused page %04x reported conn %0d seq %08x len %0d, posted with conn %0d seq %08x len %0d",
                           addr, conn, seq, len, page.conn, page.seq, page.len));
          drop_page(page.id);
          page_fifo.delete(i);
          return;
        end
      end
      fail($sformatf("REFUSED page %04x that was not posted", addr));
    end
    else begin
      for (int i = 0; i < conn_bufs[conn].size(); i++) begin
        buffer_entry entry;
        entry = bufs[conn_bufs[conn][i]];
        if (entry.seq == seq && entry.len == int'(len) && entry.addr == addr) begin
          if (entry.written)
            fail($sformatf("refused buffer %s was written", cpl_text(conn, seq, len, addr, 0, ST_REFUSED)));
          conn_bufs[conn].delete(i);
          drop_buffer(entry.id);
          return;
        end
      end
      fail($sformatf("REFUSED %s that was not posted", cpl_text(conn, seq, len, addr, 0, ST_REFUSED)));
    end
  endfunction

  function automatic void check_anon(input logic [7:0] conn, input logic [31:0] seq, input logic [15:0] len,
                                     input logic [15:0] addr, input logic [1:0] status);
    page_entry page;
    int first;
    int last;
    int bad;
    if (page_fifo.size() == 0) begin
      fail($sformatf("anonymous completion %s with no posted page", cpl_text(conn, seq, len, addr, 1, status)));
      return;
    end
    page = pages[page_fifo[0]];
    if (page.io_page != addr[15:4]) begin
      fail($sformatf("anonymous completion %s does not use the next queued page %03x",
                     cpl_text(conn, seq, len, addr, 1, status), page.io_page));
      return;
    end
    if (addr[3:0] != seq[11:8])
      fail($sformatf("anonymous completion %s: addr does not carry the page offset", cpl_text(conn, seq, len, addr, 1, status)));
    first = int'(seq[11:0]);
    last = first + int'(len);
    if (len == 0 || last > 4096)
      fail($sformatf("anonymous completion %s crosses its page", cpl_text(conn, seq, len, addr, 1, status)));
    if (status == ST_DONE) begin
      bad = 0;
      for (int k = 0; k < 4096; k++) begin
        if (k >= first && k < last) begin
          if (!page.ack[k] || page.data[k] != payload(conn, seq + 32'(k - first), gen[conn], ones_fill[conn]))
            bad++;
          else
            bytes_verified++;
        end
        else if (page.wr[k]) begin
          bad++;
        end
      end
      if (bad > 0)
        fail($sformatf("anonymous page %03x of %s has %0d wrong or missing bytes", page.io_page,
                       cpl_text(conn, seq, len, addr, 1, status), bad));
    end
    else if (status == ST_ABORTED && !page.error && io_mapped({page.io_page, 12'h000})) begin
      fail($sformatf("anonymous piece %s ABORTED with no write error or translation miss",
                     cpl_text(conn, seq, len, addr, 1, status)));
    end
    void'(page_fifo.pop_front());
    drop_page(page.id);
  endfunction

  // AXI4 WRITE SLAVE

  burst_entry aw_q[$];
  burst_entry b_q[$];
  logic aw_hold;
  logic [57:0] aw_last;
  logic w_hold;
  logic [288:0] w_last;
  int stall_left;
  int b_fixed_delay;
  int b_fixed_count;
  longint b_next_cycle;                 // first cycle of the next response in mode 5
  burst_entry b_commit_q[$];

  // modes: 0 always ready, 1 random with stalls, 2 random with slow responses, 3 no new address,
  // 4 always ready with every response held, 5 always ready with responses 2 to 6 cycles apart
  function automatic bit ready_draw(input bit address);
    if (axi_mode == 0 || axi_mode >= 4)
      return 1;
    if (axi_mode == 3 && address)
      return 0;
    if (stall_left > 0) begin
      stall_left--;
      return 0;
    end
    if ($urandom_range(0, 199) == 0) begin
      stall_left = $urandom_range(20, 120);
      return 0;
    end
    return $urandom_range(0, 3) != 0;
  endfunction

  function automatic int b_delay();
    if (b_fixed_count > 0) begin
      b_fixed_count--;
      return b_fixed_delay;
    end
    if (axi_mode == 0 || axi_mode >= 4)
      return 1;
    if (axi_mode >= 2)
      return $urandom_range(150, 300);
    if ($urandom_range(0, 15) == 0)
      return $urandom_range(100, 400);
    return $urandom_range(0, 30);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_q.delete();
      b_q.delete();
      axi_awready <= #(SKEW) 0;
      axi_wready <= #(SKEW) 0;
      axi_bvalid <= #(SKEW) 0;
      axi_bresp <= #(SKEW) 0;
      aw_hold <= 0;
      w_hold <= 0;
      stall_left = 0;
      b_next_cycle = 0;
    end
    else begin
      // held channels
      if (checking && aw_hold && (!axi_awvalid || {axi_awaddr, axi_awlen} != aw_last))
        fail("AW changed or dropped before axi_awready");
      if (checking && w_hold && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_last))
        fail("W changed or dropped before axi_wready");
      aw_hold <= axi_awvalid && !axi_awready;
      aw_last <= {axi_awaddr, axi_awlen};
      w_hold <= axi_wvalid && !axi_wready;
      w_last <= {axi_wdata, axi_wstrb, axi_wlast};

      if (checking && axi_wvalid && aw_q.size() == 0 && !axi_awvalid)
        fail("W data presented before the address of its burst");
      if (checking && axi_awvalid && axi_awready)
        accept_aw(axi_awaddr, axi_awlen);
      if (checking && axi_wvalid && axi_wready)
        accept_w(axi_wdata, axi_wstrb, axi_wlast);
      // A response counts from the falling edge after the edge that takes it, so that a completion
      // taken on that same rising edge is judged without it.
      if (axi_bvalid && axi_bready && b_q.size() > 0) begin
        b_commit_q.push_back(b_q[0]);
        void'(b_q.pop_front());
        if (axi_mode == 5)
          b_next_cycle = cycle + longint'($urandom_range(2, 6));
      end
      if (!(axi_bvalid && !axi_bready)) begin
        if (b_q.size() > 0 && b_q[0].due <= cycle && axi_mode != 4 && (axi_mode != 5 || cycle >= b_next_cycle)) begin
          axi_bvalid <= #(SKEW) 1;
          axi_bresp <= #(SKEW) b_q[0].resp;
        end
        else begin
          axi_bvalid <= #(SKEW) 0;
        end
      end
      // data is taken only for an address already taken, which AXI4 allows a slave to require
      axi_awready <= #(SKEW) ready_draw(1);
      axi_wready <= #(SKEW) (ready_draw(0) && aw_q.size() > 0);

      if (lat_armed && axi_awvalid) begin
        lat_values.push_back(cycle - lat_tlast_cycle);
        lat_armed = 0;
      end
    end
  end

  always @(negedge clk) begin
    while (b_commit_q.size() > 0) begin
      commit_burst(b_commit_q[0]);
      void'(b_commit_q.pop_front());
    end
  end

  function automatic void accept_aw(input logic [49:0] addr, input logic [7:0] len);
    burst_entry burst;
    longint host_page;
    burst = new();
    burst.addr = addr;
    burst.beats = int'(len) + 1;
    burst.seen = 0;
    burst.resp = 2'b00;
    bursts_seen++;
    if (int'(addr[11:5]) + int'(len) > 127)
      fail($sformatf("burst at %013x with awlen %0d crosses a 4 KB page", addr, len));
    host_page = longint'(addr[49:12]);
    if (host2io.exists(host_page) && error_pages.exists(host2io[host_page]))
      burst.resp = error_pages[host2io[host_page]];
    aw_q.push_back(burst);
  endfunction

  function automatic void accept_w(input logic [255:0] data, input logic [31:0] strb, input logic wlast);
    burst_entry burst;
    int lane_first;
    int lane_last;
    bit last_beat;
    logic [49:0] base;
    if (aw_q.size() == 0) begin
      fail("W beat with no outstanding AW");
      return;
    end
    burst = aw_q[0];
    last_beat = (burst.seen == burst.beats - 1);
    if (wlast != last_beat)
      fail($sformatf("wlast %0b on beat %0d of a %0d-beat burst at %013x", wlast, burst.seen, burst.beats, burst.addr));

    // strobes: one contiguous run, from the start lane on the first beat, to lane 31 before the last beat
    lane_first = (burst.seen == 0) ? int'(burst.addr[4:0]) : 0;
    lane_last = lane_first;
    while (lane_last < 32 && strb[lane_last])
      lane_last++;
    if (!strb[lane_first] || (lane_last < 32 && (strb >> lane_last) != 0) || (lane_first > 0 && (strb & ((32'd1 << lane_first) - 1)) != 0))
      fail($sformatf("strobes %08x on beat %0d of burst at %013x", strb, burst.seen, burst.addr));
    if (!last_beat && lane_last != 32)
      fail($sformatf("strobes %08x end early on beat %0d of burst at %013x", strb, burst.seen, burst.addr));

    base = {burst.addr[49:5], 5'd0} + 50'(burst.seen * 32);
    for (int lane = 0; lane < 32; lane++) begin
      if (strb[lane]) begin
        placed_bytes++;
        note_byte(burst, base + 50'(lane), data[lane*8 +: 8]);
      end
    end
    burst.seen++;
    if (burst.seen == burst.beats || wlast) begin
      burst.due = cycle + longint'(b_delay());
      void'(aw_q.pop_front());
      b_q.push_back(burst);
    end
  endfunction

  function automatic void note_byte(input burst_entry burst, input logic [49:0] host, input logic [7:0] value);
    longint host_page;
    logic [23:0] io;
    int unit;
    host_page = longint'(host[49:12]);
    if (!host2io.exists(host_page)) begin
      fail($sformatf("write to host page %010x, which no translation names", host_page));
      return;
    end
    io = {12'(host2io[host_page]), host[11:0]};
    unit = int'(io[23:8]);
    if (unit_owner.exists(unit)) begin
      buffer_entry entry;
      int off;
      logic [7:0] want;
      entry = bufs[unit_owner[unit]];
      off = int'(24'(io - entry.io_base));
      if (off >= entry.len) begin
        fail($sformatf("write at IO %06x past the end of buffer conn %0d seq %08x len %0d", io, entry.conn, entry.seq, entry.len));
        return;
      end
      want = payload(entry.conn, entry.seq + 32'(off), entry.gen, ones_fill[entry.conn]);
      if (value != want)
        fail($sformatf("byte at IO %06x (conn %0d seq %08x) is %02x, expected %02x", io, entry.conn, entry.seq + 32'(off), value, want));
      entry.written = 1;
      burst.bytes.push_back({1'b0, 23'(entry.id), 16'(off), value});
    end
    else if (page_owner.exists(int'(io[23:12]))) begin
      page_entry page;
      page = pages[page_owner[int'(io[23:12])]];
      page.data[io[11:0]] = value;
      page.wr[io[11:0]] = 1;
      burst.bytes.push_back({1'b1, 23'(page.id), 4'd0, io[11:0], value});
    end
    else begin
      fail($sformatf("write at IO %06x outside every posted buffer and page", io));
    end
  endfunction

  function automatic void commit_burst(input burst_entry burst);
    bit ok;
    ok = (burst.resp == 2'b00);
    foreach (burst.bytes[i]) begin
      logic [47:0] rec;
      int id;
      int off;
      rec = burst.bytes[i];
      id = int'(rec[46:24]);
      off = int'(rec[23:8]);
      if (rec[47]) begin
        if (!pages.exists(id)) begin
          fail("write response after its anonymous page completed");
          return;
        end
        if (ok)
          pages[id].ack[off] = 1;
        else
          pages[id].error = 1;
      end
      else begin
        if (!bufs.exists(id)) begin
          fail("write response after its buffer completed");
          return;
        end
        if (ok) begin
          bufs[id].acked[off] = 1;
        end
        else begin
          bufs[id].exempt[off] = 1;
          conn_error[bufs[id].conn] = 1;
        end
      end
    end
  endfunction

  // AHB-LITE MASTER

  // With now set the address phase starts at once, so the caller must be SKEW past an hclk edge.
  task automatic ahb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                            input logic [2:0] size = 3'd2, input bit now = 0);
    bit ready;
    if (!now) begin
      @(posedge hclk);
      #(SKEW);
    end
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    do begin
      @(posedge hclk);
      ready = (ahb_hreadyout === 1'b1);
      #(SKEW);
    end while (!ready);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    do begin
      @(posedge hclk);
      ready = (ahb_hreadyout === 1'b1);
      rdata = ahb_hrdata;
    end while (!ready);
    if (ahb_hresp !== 1'b0)
      fail($sformatf("hresp ERROR on %s of %04x", write ? "write" : "read", addr));
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1, addr, data, unused);
  endtask

  task automatic ahb_read(input logic [15:0] addr, output logic [31:0] data);
    ahb_access(0, addr, 32'h0, data);
  endtask

  // READS IN EVERY HCLK CYCLE
  // Address phases follow each other with no idle cycle, so that a read of addr ends at every rising edge.
  // With start_write set, a write of wdata to start_write goes first, and the first read follows in its data phase.
  task automatic ahb_stream_start(input logic [15:0] addr, input bit start_write = 0, input logic [15:0] write_addr = 0,
                                  input logic [31:0] wdata = 0);
    @(posedge hclk);
    #(SKEW);
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_hsize = 3'd2;
    if (start_write) begin
      ahb_haddr = write_addr;
      ahb_hwrite = 1;
      @(posedge hclk);
      #(SKEW);
      ahb_hwdata = wdata;
    end
    ahb_haddr = addr;
    ahb_hwrite = 0;
    @(posedge hclk);
  endtask

  task automatic ahb_stream_next(output logic [31:0] value);
    @(posedge hclk);
    value = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("hreadyout %0b hresp %0b in a read of %04x", ahb_hreadyout, ahb_hresp, ahb_haddr));
  endtask

  task automatic ahb_stream_stop();
    #(SKEW);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    @(posedge hclk);
  endtask

  // The address phase is put on the bus while another slave holds ahb_hready low for stretch cycles and
  // drives other_wdata as its write data. The slave must take the address once, at the edge where ahb_hready
  // is high.
  task automatic ahb_stretched(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                               input logic [31:0] other_wdata, input int stretch, output logic [31:0] rdata);
    @(posedge hclk);
    #(SKEW);
    fabric_wait = 1;
    ahb_hwdata = other_wdata;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    repeat (stretch) @(posedge hclk);
    #(SKEW);
    fabric_wait = 0;
    @(posedge hclk);
    #(SKEW);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = wdata;
    @(posedge hclk);
    rdata = ahb_hrdata;
    if (ahb_hresp !== 1'b0)
      fail($sformatf("hresp ERROR on a stretched %s of %04x", write ? "write" : "read", addr));
  endtask

  // register map details: sizes, write-only and unmapped words, argument readback, overrun
  task automatic ahb_checks();
    logic [15:0] zero_words[7] = '{REG_CMD, REG_MBIST_CONTROL, 16'h0008, 16'h0028, 16'h0038, 16'h0100, 16'hFFFC};
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] status;
    ahb_read(REG_ID, value);
    if (value != ID_VALUE)
      fail($sformatf("ID reads %08x", value));
    ahb_read(REG_STATUS, value);
    if (value[2:0] != 3'b001)
      fail($sformatf("STATUS reads %08x in an idle core, expected core_ready alone", value));
    ahb_write(REG_CMD_ARG0, 32'hA5A5_0F0F);
    ahb_write(REG_CMD_ARG1, 32'h5A5A_F0F0);
    ahb_access(1, REG_CMD_ARG0, 32'h1234_5678, unused, 3'd0);
    ahb_access(1, REG_CMD_ARG1, 32'h1234_5678, unused, 3'd1);
    ahb_read(REG_CMD_ARG0, value);
    if (value != 32'hA5A5_0F0F)
      fail($sformatf("CMD_ARG0 reads %08x after a byte write, expected A5A50F0F", value));
    ahb_read(REG_CMD_ARG1, value);
    if (value != 32'h5A5A_F0F0)
      fail($sformatf("CMD_ARG1 reads %08x after a halfword write, expected 5A5AF0F0", value));
    ahb_access(0, REG_CMD_ARG1, 32'h0, value, 3'd0);
    if (value != 32'h5A5A_F0F0)
      fail($sformatf("byte read of CMD_ARG1 gives %08x, expected the whole word", value));
    foreach (zero_words[i]) begin
      ahb_read(zero_words[i], value);
      if (value != 0)
        fail($sformatf("register %04x reads %08x, expected 0", zero_words[i], value));
    end
    ahb_write(REG_ID, 32'h0);
    ahb_read(REG_ID, value);
    if (value != ID_VALUE)
      fail("a write changed ID");

    // a CMD write while busy is ignored and sets overrun, which the next command clears
    ahb_write(REG_CMD_ARG0, 32'h0);
    ahb_write(REG_CMD, {16'h0, 8'd3, 4'h0, CMD_READ_STATE});
    ahb_write(REG_CMD, {16'h0, 8'd4, 4'h0, CMD_READ_STATE});
    do ahb_read(REG_CMD_STATUS, status); while (status[0]);
    if (!status[2])
      fail($sformatf("CMD_STATUS %08x after a CMD write while busy, overrun expected", status));

    // Address phases held by another slave's wait states. The other slave's write data is itself a command
    // word, so a CMD address taken before ahb_hready rises would issue a second command and set overrun.
    ahb_stretched(0, REG_ID, 32'h0, 32'hFFFF_FFFF, 3, value);
    if (value != ID_VALUE)
      fail($sformatf("ID read behind three wait states of another slave gives %08x", value));
    ahb_stretched(1, REG_CMD_ARG1, 32'h0BAD_F00D, 32'h1111_2222, 2, unused);
    ahb_read(REG_CMD_ARG1, value);
    if (value != 32'h0BAD_F00D)
      fail($sformatf("CMD_ARG1 reads %08x after a write behind wait states, expected 0BADF00D", value));
    ahb_stretched(1, REG_CMD, {16'h0, 8'd3, 4'h0, CMD_READ_STATE}, {16'h0, 8'd4, 4'h0, CMD_READ_STATE}, 3, unused);
    do ahb_read(REG_CMD_STATUS, status); while (status[0]);
    if (status[2:1] != 2'b00)
      fail($sformatf("CMD_STATUS %08x after one CMD write behind wait states, expected no fail and no overrun", status));
  endtask

  task automatic wait_core_ready(input int limit);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      ahb_read(REG_STATUS, status);
      if (cycle - start > limit)
        fatal($sformatf("STATUS.core_ready not set %0d cycles after reset or MBIST", limit));
    end while (!status[0]);
    if (cycle < ports_quiet_until)
      fail($sformatf("STATUS.core_ready read 1 during the clear walk, %0d cycles before it ends", ports_quiet_until - cycle));
  endtask

  task automatic core_cmd(input logic [3:0] opcode, input logic [7:0] conn, input logic [31:0] arg0,
                          input logic [31:0] arg1, output bit failed, output logic [31:0] result0,
                          output logic [31:0] result1);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      ahb_read(REG_CMD_STATUS, status);
      if (cycle - start > 20000)
        fatal("CMD_STATUS.busy stuck before a command");
    end while (status[0]);
    ahb_write(REG_CMD_ARG0, arg0);
    ahb_write(REG_CMD_ARG1, arg1);
    ahb_write(REG_CMD, {16'h0, conn, 4'h0, opcode});
    start = cycle;
    do begin
      ahb_read(REG_CMD_STATUS, status);
      if (cycle - start > 40000)
        fatal($sformatf("command %0d on conn %0d not finished after 40000 cycles", opcode, conn));
    end while (status[0]);
    if (status[2])
      fail($sformatf("CMD_STATUS.overrun after command %0d", opcode));
    failed = status[1];
    ahb_read(REG_CMD_RESULT0, result0);
    ahb_read(REG_CMD_RESULT1, result1);
  endtask

  // CLOSE WITH TIMED PORTS
  // With at_mark the arguments are written first, so that only the CMD write follows the mark. A nonzero
  // release_after returns the AXI4 slave, or with release_cpl the completion port, to always ready that
  // many cycles after the CMD write.
  task automatic close_timed(input logic [7:0] conn, input bit at_mark, input int release_after, input bit release_cpl,
                             output bit failed);
    logic [31:0] status;
    longint start;
    start = cycle;
    do begin
      ahb_read(REG_CMD_STATUS, status);
      if (cycle - start > 20000)
        fatal("CMD_STATUS.busy stuck before a CLOSE");
    end while (status[0]);
    ahb_write(REG_CMD_ARG0, 32'h0);
    ahb_write(REG_CMD_ARG1, 32'h0);
    if (at_mark) begin
      if (mark_seen)
        fail("case timing: the marked transfer came before the CLOSE was armed");
      start = cycle;
      while (!mark_seen) begin
        @(posedge clk);
        if (cycle - start > 50000)
          fatal("marked transfer not seen after 50000 cycles");
      end
      mark_seen = 0;
    end
    // a marked post is in the ring from its transfer, so the CLOSE returns it too
    for (int i = 0; i < conn_bufs[conn].size(); i++)
      bufs[conn_bufs[conn][i]].closed = 1;
    ahb_write(REG_CMD, {16'h0, conn, 4'h0, CMD_CLOSE});
    cmd_write_ns = $realtime;
    if (at_mark)
      $display("- CLOSE of conn %0d written %0d cycles after the marked transfer", conn, cycle - mark_cycle);
    if (release_after > 0)
      fork
        begin
          repeat (release_after) @(posedge clk);
          if (release_cpl)
            cpl_mode = 0;
          else
            axi_mode = 0;
        end
      join_none
    start = cycle;
    do begin
      ahb_read(REG_CMD_STATUS, status);
      if (cycle - start > 40000)
        fatal($sformatf("CLOSE of conn %0d not finished after 40000 cycles", conn));
    end while (status[0]);
    if (status[2])
      fail("CMD_STATUS.overrun after a CLOSE");
    failed = status[1];
  endtask

  // LOOKUP BLOCKING
  // With the write path held, duplicates of conn are sent one at a time until the duplicate counter
  // stops following, so that the lookup is known to wait for room with one segment queued. With
  // BLOCK_POSTS, refused posts to the closed connection post_conn_value follow until posts wait too.
  task automatic block_lookup(input logic [7:0] conn, input logic [31:0] dup_seq, input logic [15:0] flags,
                              input logic [7:0] post_conn_value);
    logic [31:0] base;
    logic [31:0] value;
    logic [31:0] unused;
    int sent;
    bit failed;
    core_cmd(CMD_READ_COUNTER, 8'h0, 32'd3, 32'h0, failed, base, unused);
    sent = 0;
    do begin
      seg_item_t item;
      item = make_segment(conn, dup_seq, 32, 16'h0, 0);
      seg_q.push_back(item);
      sync_drivers();
      sent++;
      repeat (40) @(posedge clk);
      core_cmd(CMD_READ_COUNTER, 8'h0, 32'd3, 32'h0, failed, value, unused);
      if (sent > 400)
        fatal("lookup still takes segments after 400 duplicates with the write path held");
    end while (int'(value - base) == sent);
    counter_adjust[3] += sent;
    $display("- lookup waits for room after %0d duplicate segments", sent - 1);

    if (flags[BLOCK_POSTS]) begin
      core_cmd(CMD_READ_COUNTER, 8'h0, 32'd11, 32'h0, failed, base, unused);
      loose[post_conn_value] = 1;
      sent = 0;
      do begin
        post_item_t post;
        post = '{id: next_id, anon: 0, conn: post_conn_value, seq: 32'(sent), len: 16'd1, addr: 16'(16'hF000 + sent),
                 prompt: 0, mark: 0, start_cycle: 0};
        next_id++;
        post_q.push_back(post);
        sync_drivers();
        sent++;
        repeat (40) @(posedge clk);
        core_cmd(CMD_READ_COUNTER, 8'h0, 32'd11, 32'h0, failed, value, unused);
        if (sent > 400)
          fatal("lookup still takes posts after 400 refused posts with the write path held");
      end while (int'(value - base) == sent);
      counter_adjust[11] += sent;
      $display("- lookup waits for room after %0d refused posts", sent - 1);
    end
  endtask

  // A post and a segment of one connection offered with a varied offset between them. Either may be
  // looked up first, so each connection must show one of the two outcomes, and the sweep both. With
  // post_first_only the offsets aim at the post first, and only that outcome must be seen.
  task automatic expect_race(input logic [7:0] first, input int count, input bit post_first_only);
    int post_first;
    int segment_first;
    post_first = 0;
    segment_first = 0;
    for (int k = 0; k < count; k++) begin
      int c;
      c = int'(first) + k;
      if (tally_done[c] == 1 && tally_refused[c] == 0 && tally_anon[c] == 0) begin
        post_first++;
        $display("- race on conn %0d: post looked up first", c);
      end
      else if (tally_done[c] == 0 && tally_refused[c] == 1 && tally_anon[c] == 1) begin
        segment_first++;
        $display("- race on conn %0d: segment looked up first", c);
      end
      else begin
        fail($sformatf("race on conn %0d: %0d buffers done, %0d refused, %0d anonymous pieces", c, tally_done[c],
                       tally_refused[c], tally_anon[c]));
      end
      if (conn_bufs[c].size() != 0)
        fail($sformatf("race on conn %0d: the post was neither completed nor refused", c));
      loose[c] = 0;
    end
    if (post_first == 0 || (segment_first == 0 && !post_first_only))
      fail($sformatf("race sweep gave %0d post-first and %0d segment-first outcomes, %s",
                     post_first, segment_first, post_first_only ? "post-first is needed" : "both are needed"));
    counter_adjust[11] += segment_first;
  endtask

  // Segments of count bytes each were sent one a cycle while the lookup waited, and the CLOSE was written among
  // them. Every segment transferred before the CMD write must be looked up before the CLOSE, and those looked up
  // form a prefix of the stream, so the buffer that the CLOSE returns holds a whole number of them from its start.
  task automatic expect_sweep(input logic [7:0] conn, input int size, input int count);
    int early;
    int placed;
    early = 0;
    foreach (sweep_tlast_ns[i])
      if (sweep_tlast_ns[i] < cmd_write_ns)
        early++;
    placed = closed_prefix[conn] / size;
    $display("- CLOSE sweep on conn %0d: %0d of %0d segments looked up first, %0d transferred before the CMD write",
             conn, placed, sweep_tlast_ns.size(), early);
    if (sweep_tlast_ns.size() != count)
      fail($sformatf("CLOSE sweep on conn %0d: %0d segments transferred, expected %0d", conn, sweep_tlast_ns.size(), count));
    if (early == 0 || early == count)
      fail($sformatf("case timing: the CMD write of the CLOSE of conn %0d is not among its %0d segments", conn, count));
    if (closed_acked[conn] != closed_prefix[conn] || closed_prefix[conn] % size != 0)
      fail($sformatf("CLOSE sweep on conn %0d: %0d bytes written, %0d of them from the buffer start, not whole segments",
                     conn, closed_acked[conn], closed_prefix[conn]));
    if (placed < early)
      fail($sformatf("CLOSE of conn %0d looked up before %0d of the segments transferred ahead of its CMD write",
                     conn, early - placed));
    sweep_tlast_ns.delete();
  endtask

  // TAP MASTER

  task automatic tap_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle();
    bit unused;
    repeat (5) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  task automatic tap_ir(input logic [3:0] ir);
    bit unused;
    logic [3:0] captured;
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, ir[i], captured[i]);
    if (captured[1:0] != 2'b01)
      fail($sformatf("Capture-IR gave %04b, low bits must be 01", captured));
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  // shift n bits, leaving the TAP in Exit1-DR when stop_before_update is set
  task automatic tap_dr(input int n, input logic [63:0] din, output logic [63:0] dout, input bit stop_before_update);
    bit bit_out;
    dout = 0;
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < n; i++) begin
      tap_clock(i == n - 1, din[i], bit_out);
      dout[i] = bit_out;
    end
    if (!stop_before_update) begin
      tap_clock(1, 0, bit_out);
      tap_clock(0, 0, bit_out);
    end
  endtask

  // IDCODE shifted in two halves with a stay in Pause-DR, after an IR scan that pauses in Pause-IR
  task automatic tap_check_paused();
    bit bit_out;
    logic [31:0] dout;
    logic [3:0] ir;
    ir = IR_IDCODE;
    tap_clock(1, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, ir[0], bit_out);
    tap_clock(1, ir[1], bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, ir[2], bit_out);
    tap_clock(1, ir[3], bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);

    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < 16; i++) begin
      tap_clock(i == 15, 0, bit_out);
      dout[i] = bit_out;
    end
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 16; i < 32; i++) begin
      tap_clock(i == 31, 0, bit_out);
      dout[i] = bit_out;
    end
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    if (dout != IDCODE_VALUE)
      fail($sformatf("IDCODE shifted through Pause-DR gave %08x", dout));
  endtask

  // Capture-IR and Capture-DR left with tms high, through Exit1, Pause and Exit2 into the shift, so that
  // nothing is shifted on the way and the captured values come out whole
  task automatic tap_check_capture_exit();
    bit bit_out;
    logic [3:0] captured;
    logic [31:0] dout;
    logic [3:0] ir;
    ir = IR_IDCODE;
    tap_clock(1, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, ir[i], captured[i]);
    if (captured[1:0] != 2'b01)
      fail($sformatf("Capture-IR left through Exit1-IR gave %04b, low bits must be 01", captured));
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);

    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < 32; i++) begin
      tap_clock(i == 31, 0, bit_out);
      dout[i] = bit_out;
    end
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    if (dout != IDCODE_VALUE)
      fail($sformatf("IDCODE after Capture-DR left through Exit1-DR gave %08x", dout));
  endtask

  task automatic tap_finish_update();
    bit unused;
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  task automatic tap_status(output logic [14:0] status);
    logic [63:0] dout;
    tap_ir(IR_MBIST_STAT);
    tap_dr(15, 0, dout, 0);
    status = dout[14:0];
  endtask

  // start 0: select IDCODE, 1: walk to Test-Logic-Reset first, 2: the TAP is in Test-Logic-Reset already
  task automatic tap_check_idcode(input int start, input bit with_bypass);
    logic [63:0] dout;
    bit unused;
    if (start == 1)
      tap_idle();
    else if (start == 2)
      tap_clock(0, 0, unused);
    else
      tap_ir(IR_IDCODE);
    tap_dr(32, 64'h0, dout, 0);
    if (dout[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %08x, expected %08x", dout[31:0], IDCODE_VALUE));
    if (with_bypass) begin
      logic [3:0] codes[2] = '{IR_BYPASS, 4'b0101};
      foreach (codes[k]) begin
        tap_ir(codes[k]);
        tap_dr(9, 64'h1A5, dout, 0);
        if (dout[8:0] != {8'hA5, 1'b0})
          fail($sformatf("BYPASS with IR %04b shifted out %03x", codes[k], dout[8:0]));
      end
      tap_ir(IR_IDCODE);
      tap_check_paused();
      tap_ir(IR_BYPASS);
      tap_check_capture_exit();
    end
  endtask

  // RESETS

  task automatic flush_drivers();
    seg_flush = 1;
    post_flush = 1;
    seg_has_parked = 0;
    while (seg_flush || post_flush)
      @(posedge clk);
  endtask

  task automatic clear_after_core_reset();
    clear_core_state();
    mbist_fail = 0;
    mbist_ended = 0;
    aw_q.delete();
    b_q.delete();
    b_commit_q.delete();
    foreach (counter_adjust[i])
      counter_adjust[i] = 0;
    lat_armed = 0;
    for (int c = 0; c < 256; c++)
      buf_completions[c] = 0;
  endtask

  task automatic reset_all();
    rst_n = 0;
    hresetn = 0;
    trst_n = 0;
    checking = 0;
    flush_drivers();
    clear_after_core_reset();
    repeat (8) @(posedge clk);
    tck_run = 1;
    repeat (80) @(posedge clk);
    checking = 1;
    trst_n = 1;
    @(posedge hclk);
    #(SKEW);
    hresetn = 1;
    @(posedge clk);
    #(SKEW);
    rst_n = 1;
    ports_quiet_until = cycle + WALK_CYCLES;
    tap_idle();
    wait_core_ready(20000);
  endtask

  // one reset pin alone, with a transfer offered in the first cycle after it ends
  task automatic reset_one(input logic [15:0] flags, input int hold, input logic [127:0] op);
    logic [7:0] conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] addr;
    conn = op[119:112];
    seq = op[111:80];
    len = op[79:64];
    addr = op[63:48];

    if (flags[RESET_CORE]) begin
      @(posedge clk);
      #(SKEW);
      rst_n = 0;
      test_mode = flags[RESET_TEST_MODE];
      flush_drivers();
      clear_after_core_reset();
      repeat (hold) @(posedge clk);
      if (flags[RESET_FIRST_TRANSFER]) begin
        seg_item_t item;
        post_item_t post;
        item = make_segment(conn, seq, int'(len), 0, 0);
        post = '{id: next_id, anon: 0, conn: conn, seq: seq, len: len, addr: addr, prompt: 0, mark: 0, start_cycle: 0};
        next_id++;
        seg_hold = 1;
        post_hold = 1;
        seg_q.push_back(item);
        post_q.push_back(post);
        @(negedge clk);
        seg_hold = 0;
        post_hold = 0;
      end
      @(posedge clk);
      #(SKEW);
      rst_n = 1;
      // without the synchronizer the walk starts two edges earlier
      ports_quiet_until = cycle + WALK_CYCLES - (test_mode ? 2 : 0);
      if (!flags[RESET_NO_WAIT])
        wait_core_ready(20000);
      test_mode = 0;
    end

    if (flags[RESET_FABRIC]) begin
      if (flags[RESET_CMD_IN_FLIGHT]) begin
        // a CLOSE may or may not be carried out, so its buffers may come back ABORTED from now on
        if (flags[RESET_CMD_CLOSE]) begin
          for (int i = 0; i < conn_bufs[conn].size(); i++)
            bufs[conn_bufs[conn][i]].closed = 1;
          old_edge[conn] = last_edge[conn];
          old_sent_end[conn] = sent_end[conn];
          stale_ok[conn] = 1;
        end
        ahb_write(REG_CMD_ARG0, 32'h0);
        ahb_write(REG_CMD, {16'h0, conn, 4'h0, flags[RESET_CMD_CLOSE] ? CMD_CLOSE : CMD_READ_STATE});
        repeat (hold) @(posedge hclk);
      end
      @(posedge hclk);
      #(SKEW);
      hresetn = 0;
      ahb_hsel = 0;
      ahb_htrans = 0;
      repeat (hold) @(posedge hclk);
      #(SKEW);
      if (flags[RESET_FIRST_TRANSFER]) begin
        logic [31:0] value;
        bit ready;
        // the address phase of this read is in the first hclk cycle after hresetn rises
        hresetn = 1;
        ahb_hsel = 1;
        ahb_htrans = 2'b10;
        ahb_haddr = REG_ID;
        ahb_hwrite = 0;
        ahb_hsize = 3'd2;
        do begin
          @(posedge hclk);
          ready = (ahb_hreadyout === 1'b1);
          #(SKEW);
        end while (!ready);
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
        do begin
          @(posedge hclk);
          ready = (ahb_hreadyout === 1'b1);
          value = ahb_hrdata;
        end while (!ready);
        if (value != ID_VALUE)
          fail($sformatf("ID read in the first cycle after hresetn gave %08x", value));
      end
      else begin
        hresetn = 1;
      end
    end

    if (flags[RESET_TAP]) begin
      @(posedge tck);
      #3.0 trst_n = 0;
      #(hold * 1.0) trst_n = 1;
      if (flags[RESET_FIRST_TRANSFER])
        tap_check_idcode(2, 0);
      else
        tap_idle();
    end
  endtask

  // hresetn alone, at a swept delay after a command to conn_a or a counter read, then a READ_STATE of conn_b
  // written in the first cycle after the release. The new command must be taken at once and return conn_b's
  // own state, whatever phase the interrupted one had reached in the core.
  task automatic fabric_reset_sweep(input logic [7:0] conn_b, input logic [31:0] rcv_b, input logic [31:0] word_b,
                                    input logic [7:0] conn_a, input int count);
    logic [31:0] status;
    logic [31:0] result0;
    logic [31:0] result1;
    logic [31:0] unused;
    for (int k = 0; k < count; k++) begin
      do ahb_read(REG_CMD_STATUS, status); while (status[0]);
      if (k % 2 == 0)
        ahb_write(REG_CMD, {16'h0, conn_a, 4'h0, CMD_READ_STATE});
      else
        ahb_write(REG_CMD, {16'h0, 8'h0, 4'h0, CMD_READ_COUNTER});
      repeat (k / 2) @(posedge hclk);
      #(SKEW);
      hresetn = 0;
      @(posedge hclk);
      #(SKEW);
      hresetn = 1;
      if (k % 4 == 1) begin
        ahb_access(0, REG_CMD_STATUS, 32'h0, status, 3'd2, 1);
        if (status != 0)
          fail($sformatf("CMD_STATUS %08x in the first read after hresetn, expected 0", status));
        ahb_access(1, REG_CMD, {16'h0, conn_b, 4'h0, CMD_READ_STATE}, unused);
      end
      else begin
        ahb_access(1, REG_CMD, {16'h0, conn_b, 4'h0, CMD_READ_STATE}, unused, 3'd2, 1);
      end
      do ahb_read(REG_CMD_STATUS, status); while (status[0]);
      ahb_read(REG_CMD_RESULT0, result0);
      ahb_read(REG_CMD_RESULT1, result1);
      if (status[2:1] != 2'b00 || result0 != rcv_b || result1 != word_b)
        fail($sformatf("READ_STATE conn %0d after hresetn %0d hclk cycles into a command: status %08x rcv_nxt %08x word %08x, expected %08x %08x",
                       conn_b, k / 2, status, result0, result1, rcv_b, word_b));
    end
  endtask

  // A counter read of an index above 15, with rst_n asserted first_delay + k clk cycles after its CMD write in trial
  // k and released 1 to 8 cycles later. The command either finished before the reset or is carried out after the
  // clear walk, which busy tells apart, and either way it must fail with RESULT0 = 0.
  task automatic command_across_reset(input int first_delay, input int trials, input logic [31:0] index);
    logic [31:0] status;
    logic [31:0] result0;
    int early_count;
    int late_count;
    early_count = 0;
    late_count = 0;
    for (int k = 0; k < trials; k++) begin
      longint start;
      bit early;
      string outcome;
      do ahb_read(REG_CMD_STATUS, status); while (status[0]);
      ahb_write(REG_CMD_ARG0, index);
      ahb_write(REG_CMD, {16'h0, 8'h0, 4'h0, CMD_READ_COUNTER});
      repeat (first_delay + k) @(posedge clk);
      #(SKEW);
      rst_n = 0;
      clear_after_core_reset();
      repeat (1 + k % 8) @(posedge clk);
      #(SKEW);
      rst_n = 1;
      ports_quiet_until = cycle + WALK_CYCLES;

      start = cycle;
      do begin
        ahb_read(REG_CMD_STATUS, status);
        if (cycle - start > 20000)
          fatal("READ_COUNTER not finished 20000 cycles after rst_n");
      end while (status[0]);
      early = (cycle < ports_quiet_until);
      if (early) begin
        early_count++;
        outcome = "finished before the reset";
      end
      else begin
        late_count++;
        outcome = "carried out after the clear walk";
      end
      ahb_read(REG_CMD_RESULT0, result0);
      if (status != 32'h2 || result0 != 0)
        fail($sformatf("READ_COUNTER of index %0d with rst_n %0d cycles after the CMD write (%s): CMD_STATUS %08x RESULT0 %08x, expected fail and 0",
                       index, first_delay + k, outcome, status, result0));
      wait_core_ready(20000);
    end
    $display("- READ_COUNTER across rst_n: %0d finished before the reset, %0d carried out after the clear walk", early_count, late_count);
    if (early_count == 0 || late_count == 0)
      fail($sformatf("case timing: READ_COUNTER across rst_n gave %0d commands finished before the reset and %0d after the walk, both are needed",
                     early_count, late_count));
  endtask

  // MBIST

  // The SRAM models read +sram_fault themselves. The bench finds the fail bit of the one macro whose
  // instance path contains it and expects that bit from every run that the fault lasts through.
  task automatic read_fault();
    string name;
    int found;
    fault_macro = -1;
    fault_cycles = 0;
    if (!$value$plusargs("sram_fault=%s", name))
      return;
    found = 0;
    foreach (MACRO_PATHS[i])
      if (contains(MACRO_PATHS[i], name)) begin
        fault_macro = i;
        found++;
      end
    if (found != 1)
      fatal($sformatf("+sram_fault=%s names %0d macros, expected one", name, found));
    void'($value$plusargs("sram_fault_cycles=%d", fault_cycles));
    $display("- stuck-at fault in macro %0d (%s) for %0s", fault_macro, MACRO_PATHS[fault_macro],
             fault_cycles > 0 ? $sformatf("%0d cycles", fault_cycles) : "the whole run");
  endtask

  // A model holds its fault at the rising edges where cycle is below fault_cycles.
  function automatic logic [11:0] fault_expected(input longint start, input longint done_cycle);
    if (fault_macro < 0 || (fault_cycles > 0 && fault_cycles <= start))
      return 12'h000;
    if (fault_cycles > 0 && fault_cycles <= done_cycle) begin
      fail($sformatf("the stuck-at fault ends at cycle %0d, inside the MBIST run of cycles %0d to %0d",
                     fault_cycles, start, done_cycle));
      return 12'h000;
    end
    faulted_runs++;
    return 12'(1) << fault_macro;
  endfunction

  task automatic mbist_poll_done(input longint start, output longint done_cycle, output logic [31:0] status,
                                 input bit restart_while_busy);
    bit seen_busy;
    bit restarted;
    seen_busy = 0;
    restarted = 0;
    do begin
      ahb_read(REG_MBIST_STATUS, status);
      if (status[0] && !status[1]) begin
        seen_busy = 1;
        mbist_window = 1;
      end
      if (!seen_busy && status[1] && cycle - start > 200)
        fail($sformatf("MBIST_STATUS %08x: done still set 200 cycles after a start", status));
      if (restart_while_busy && seen_busy && !restarted && cycle - start > 3000) begin
        ahb_write(REG_MBIST_CONTROL, 32'h1);
        restarted = 1;
      end
      if (cycle - start > 60000)
        fatal("MBIST not done 60000 cycles after its start");
    end while (!seen_busy || !status[1]);
    done_cycle = cycle;
    mbist_window = 0;
    if (!seen_busy)
      fail("MBIST_STATUS.busy never seen during a run");
  endtask

  // MBIST_STATUS is read in every hclk cycle from the start write until 32 reads after done, while MBIST_STAT is
  // captured through the TAP over and over. Every read must show busy alone until it shows done alone. The TAP
  // must have MBIST_STAT selected.
  task automatic mbist_every_cycle(input longint start, output longint done_cycle, output logic [31:0] done_status);
    logic [31:0] value;
    int reads;
    int busy_reads;
    int after_done;
    int bad_reads;
    bit ahb_over;
    reads = 0;
    busy_reads = 0;
    after_done = -1;
    bad_reads = 0;
    ahb_over = 0;
    done_cycle = 0;
    done_status = 0;
    fork
      begin
        ahb_stream_start(REG_MBIST_STATUS, 1, REG_MBIST_CONTROL, 32'h1);
        while (after_done < 32) begin
          ahb_stream_next(value);
          reads++;
          if (after_done < 0 && value == 32'h1) begin
            busy_reads++;
          end
          else if (after_done < 0 && busy_reads > 0 && value[1:0] == 2'b10 && value[2] == (value[27:16] != 0)
                   && value[15:3] == 0 && value[31:28] == 0) begin
            done_status = value;
            done_cycle = cycle;
            after_done = 0;
          end
          else if (after_done >= 0 && value == done_status) begin
            after_done++;
          end
          else begin
            bad_reads++;
            if (bad_reads <= 4)
              fail($sformatf("MBIST_STATUS %08x in hclk cycle %0d after the start write, after %0d reads of busy, expected busy alone until done alone",
                             value, reads, busy_reads));
            if (after_done >= 0)
              after_done++;
          end
          if (cycle - start > 60000)
            fatal("MBIST not done 60000 cycles after its start");
        end
        ahb_stream_stop();
        ahb_over = 1;
        $display("- MBIST_STATUS read in every hclk cycle: %0d reads of busy, then done (%08x)", busy_reads, done_status);
      end
      begin
        logic [63:0] dout;
        bit seen_busy;
        bit seen_done;
        int captures;
        seen_busy = 0;
        seen_done = 0;
        captures = 0;
        // a capture before the start has crossed may still show the done of the run before
        while (!(ahb_over && seen_done) && captures < 200) begin
          tap_dr(15, 0, dout, 0);
          captures++;
          if (dout[1:0] == 2'b01)
            seen_busy = 1;
          if (dout[1:0] == 2'b10 && seen_busy)
            seen_done = 1;
          if (dout[1:0] == 2'b00 || dout[1:0] == 2'b11 || (dout[1:0] == 2'b01 && seen_done)
              || (dout[1] && dout[2] != (dout[14:3] != 0)))
            fail($sformatf("TAP MBIST_STAT %04x in capture %0d after the start, expected busy alone until done alone",
                           dout[14:0], captures));
        end
        $display("- TAP MBIST_STAT captured %0d times during the run", captures);
        if (!seen_busy || !seen_done)
          fail($sformatf("TAP MBIST_STAT did not show busy and then done in %0d captures", captures));
      end
    join
  endtask

  // The ports hold the drain, so the test has not begun when STATUS is read. After hold cycles the AXI4 slave
  // and the completion port become always ready, and the run goes on.
  task automatic held_drain(input int hold);
    logic [31:0] status;
    longint from;
    int bad;
    from = cycle;
    bad = 0;
    while (cycle - from < hold) begin
      repeat ((hold < 1000) ? hold : 1000) @(posedge clk);
      ahb_read(REG_STATUS, status);
      if (status[2])
        mbist_window = 1;
      if (status != 32'h4) begin
        bad++;
        if (bad <= 3)
          fail($sformatf("STATUS %08x %0d cycles into an MBIST drain held by the ports, expected 00000004",
                         status, cycle - from));
      end
    end
    ahb_read(REG_MBIST_STATUS, status);
    if (status != 32'h1)
      fail($sformatf("MBIST_STATUS %08x %0d cycles into an MBIST drain held by the ports, expected 00000001",
                     status, cycle - from));
    axi_mode = 0;
    cpl_mode = 0;
  endtask

  // rst_n while MBIST_STATUS is read in every hclk cycle. The pin falls midway between two rising edges of hclk,
  // and MBIST_STAT is captured at the tck edge 4 to 6 ns later. Each read and the capture must show done with the
  // fail bits of the run, or done 0. With pulse_edge above 0, hresetn is also low at that rising edge of hclk after
  // the fall, with no transfer offered, and the reads go on from the first cycle after it rises.
  task automatic status_across_reset(input int hold, input int pulse_edge);
    logic [31:0] want;
    logic [14:0] tap_want;
    logic [31:0] reads[$];
    realtime read_ns[$];
    realtime fall_due;
    realtime fall_ns;
    realtime capture_ns;
    realtime rise_ns;
    logic [14:0] captured;
    int bad;
    want = {4'd0, mbist_fail, 13'd0, mbist_fail != 0, 2'b10};
    tap_want = {mbist_fail, mbist_fail != 0, 2'b10};
    fall_due = 0;
    tap_ir(IR_MBIST_STAT);
    fork
      begin
        logic [31:0] value;
        ahb_stream_start(REG_MBIST_STATUS);
        repeat (80) begin
          ahb_stream_next(value);
          reads.push_back(value);
          read_ns.push_back($realtime);
        end
        ahb_stream_stop();
      end
      begin
        bit bit_out;
        realtime target;
        tap_clock(1, 0, bit_out);
        tap_clock(0, 0, bit_out);
        @(negedge tck);
        tms = 0;
        // hclk rises at odd nanoseconds
        target = $realtime + 5.0;
        target = 2.0 * $floor((target + 1.0) / 2.0);
        fall_due = target;
        #(target - $realtime);
        rst_n = 0;
        fall_ns = $realtime;
        @(posedge tck);
        capture_ns = $realtime;
        for (int i = 0; i < 15; i++) begin
          tap_clock(i == 14, 0, bit_out);
          captured[i] = bit_out;
        end
        tap_clock(1, 0, bit_out);
        tap_clock(0, 0, bit_out);
      end
      begin
        // hresetn moves SKEW after a rising edge of hclk, so for edge 1 it falls just before rst_n does
        if (pulse_edge > 0) begin
          wait (fall_due > 0);
          #(fall_due - 1.0 + SKEW - $realtime);
          repeat (pulse_edge - 1) begin
            @(posedge hclk);
            #(SKEW);
          end
          hresetn = 0;
          ahb_hsel = 0;
          ahb_htrans = 2'b00;
          @(posedge hclk);
          #(SKEW);
          hresetn = 1;
          ahb_hsel = 1;
          ahb_htrans = 2'b10;
          rise_ns = $realtime;
        end
      end
    join

    if (pulse_edge > 0)
      $display("- hresetn low at rising edge %0d of hclk after rst_n fell, high from %0.1f ns", pulse_edge,
               rise_ns - fall_ns);
    bad = 0;
    foreach (reads[i]) begin
      if ((read_ns[i] < fall_ns && reads[i] != want) || (reads[i][1] && reads[i] != want) || (!reads[i][1] && reads[i][0])) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("MBIST_STATUS %08x read %0.1f ns after rst_n fell, expected %08x or done 0", reads[i],
                         read_ns[i] - fall_ns, want));
      end
    end
    if (reads[$][1])
      fail($sformatf("MBIST_STATUS still shows done %0.1f ns after rst_n fell", read_ns[$] - fall_ns));
    foreach (reads[i])
      if (i == 0 || reads[i] != reads[i - 1])
        $display("- MBIST_STATUS across rst_n: %08x from %0.1f ns", reads[i], read_ns[i] - fall_ns);
    $display("- MBIST_STAT captured %0.1f ns after rst_n fell: %04x", capture_ns - fall_ns, captured);
    if (captured[1] ? (captured != tap_want) : captured[0])
      fail($sformatf("TAP MBIST_STAT %04x captured %0.1f ns after rst_n fell, expected %04x or done 0", captured,
                     capture_ns - fall_ns, tap_want));

    flush_drivers();
    clear_after_core_reset();
    repeat (hold) @(posedge clk);
    #(SKEW);
    rst_n = 1;
    ports_quiet_until = cycle + WALK_CYCLES;
    wait_core_ready(20000);
  endtask

  // hresetn low for length hclk cycles, then five reads of addr back to back, the first with its address phase in the
  // first cycle after hresetn rises
  task automatic reads_after_fabric_reset(input int length, input logic [15:0] addr, output logic [31:0] reads[5]);
    @(posedge hclk);
    #(SKEW);
    hresetn = 0;
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    repeat (length) @(posedge hclk);
    #(SKEW);
    hresetn = 1;
    ahb_hsel = 1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    for (int i = 0; i < 5; i++) begin
      if (i == 4) begin
        #(SKEW);
        ahb_hsel = 0;
        ahb_htrans = 2'b00;
      end
      @(posedge hclk);
      reads[i] = ahb_hrdata;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %0b hresp %0b in read %0d of %04x after hresetn", ahb_hreadyout, ahb_hresp, i, addr));
    end
  endtask

  // Pulse k is 1 + 5k mod 12 cycles long, so that no two pulses in a row are equal and each length reads both
  // registers once.
  task automatic pulses_fabric_reset(input string state, input logic [31:0] want_mbist, input logic [31:0] want_status);
    int wrong;
    wrong = 0;
    for (int k = 0; k < 24; k++) begin
      int length;
      bit status_register;
      string name;
      logic [31:0] want;
      logic [31:0] reads[5];
      string text;
      bit bad;
      length = 1 + (5 * k) % 12;
      status_register = (k % 2 == 1) != (k >= 12);
      name = status_register ? "STATUS" : "MBIST_STATUS";
      want = status_register ? want_status : want_mbist;
      reads_after_fabric_reset(length, status_register ? REG_STATUS : REG_MBIST_STATUS, reads);
      text = "";
      bad = 0;
      foreach (reads[i]) begin
        text = {text, $sformatf(" %08x", reads[i])};
        if (reads[i] != want)
          bad = 1;
      end
      if (bad) begin
        wrong++;
        if (wrong <= 4)
          fail($sformatf("%s after the %0d-cycle hresetn pulse %s: reads%s, expected %08x in every read", name, length,
                         state, text, want));
      end
    end
    $display("- hresetn %s: 24 pulses, %0d with a wrong read", state, wrong);
  endtask

  // From Test-Logic-Reset by the shortest path to Capture-DR of MBIST_STAT
  task automatic tap_status_from_reset(output logic [14:0] status);
    bit bit_out;
    tap_clock(0, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < 4; i++)
      tap_clock(i == 3, IR_MBIST_STAT[i], bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < 15; i++) begin
      tap_clock(i == 14, 0, bit_out);
      status[i] = bit_out;
    end
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
  endtask

  task automatic tap_after_reset(input string state, input logic [14:0] want);
    logic [14:0] captured;
    @(posedge tck);
    #3.0 trst_n = 0;
    #5.0 trst_n = 1;
    tap_status_from_reset(captured);
    $display("- MBIST_STAT captured first after trst_n %s: %04x", state, captured);
    if (captured != want)
      fail($sformatf("TAP MBIST_STAT %04x in the first capture after trst_n %s, expected %04x", captured, state, want));
  endtask

  // hresetn pulses, then a trst_n pulse, before a run, while its drain waits for held write responses, during the
  // March and after it has ended. The bench knows the state from the ports alone: busy from the start write until
  // done, and the drain over once its completions have been taken.
  task automatic status_across_fabric_reset(input int hold);
    logic [31:0] want;
    logic [31:0] status;
    longint start;
    longint release_cycle;
    longint done_cycle;

    want = mbist_ended ? {4'd0, mbist_fail, 13'd0, mbist_fail != 0, 2'b10} : 32'h0;
    pulses_fabric_reset("before the run", want, {28'd0, mbist_ended, 3'b001});
    tap_after_reset("before the run", {want[27:16], want[2:0]});

    start = cycle;
    ahb_write(REG_MBIST_CONTROL, 32'h1);
    repeat (hold) @(posedge clk);
    mbist_window = 1;
    pulses_fabric_reset("with the drain held by write responses", 32'h1, 32'h4);
    tap_after_reset("with the drain held by write responses", 15'h0001);

    axi_mode = 0;
    cpl_mode = 0;
    release_cycle = cycle;
    for (int c = 0; c < 256; c++)
      while (expect_q[c].size() > 0) begin
        @(posedge clk);
        if (cycle - release_cycle > 20000)
          fatal($sformatf("completion %s not given in the drain", cpl_word_text(expect_q[c][0])));
      end
    repeat (1000) @(posedge clk);
    pulses_fabric_reset("in the March", 32'h1, 32'h4);
    tap_after_reset("in the March", 15'h0001);

    mbist_poll_done(release_cycle, done_cycle, status, 0);
    if (done_cycle - release_cycle >= MBIST_LIMIT)
      fail($sformatf("MBIST took %0d cycles after the drain was released", done_cycle - release_cycle));
    mbist_fail = fault_expected(start, done_cycle);
    mbist_ended = 1;
    want = {4'd0, mbist_fail, 13'd0, mbist_fail != 0, 2'b10};
    if (status != want)
      fail($sformatf("MBIST_STATUS %08x after a run, expected %08x", status, want));
    wait_core_ready(20000);
    clear_core_state();
    pulses_fabric_reset("after the run", want, 32'h9);
    tap_after_reset("after the run", {want[27:16], want[2:0]});
  endtask

  task automatic do_mbist(input logic [15:0] flags, input int hold);
    longint start;
    longint done_cycle;
    logic [31:0] status;
    logic [14:0] tap_value;
    logic [63:0] dout;

    if (flags[MBIST_IN_WALK]) begin
      @(posedge clk);
      #(SKEW);
      rst_n = 0;
      flush_drivers();
      clear_after_core_reset();
      repeat (20) @(posedge clk);
      #(SKEW);
      rst_n = 1;
      ports_quiet_until = cycle + WALK_CYCLES;
      repeat (300) @(posedge clk);
    end

    if (flags[MBIST_FROM_AHB] && flags[MBIST_FROM_TAP]) begin
      fork
        begin
          tap_ir(IR_MBIST_CTRL);
          tap_dr(1, 64'h1, dout, 1);
          ->tap_update_soon;
          tap_finish_update();
        end
        begin
          // the AHB write ends close to the tck edge that enters Update-DR
          @(tap_update_soon);
          #14.0;
          start = cycle;
          ahb_write(REG_MBIST_CONTROL, 32'h1);
        end
      join
    end
    else if (flags[MBIST_FROM_AHB] && flags[MBIST_EVERY_CYCLE]) begin
      tap_ir(IR_MBIST_STAT);
      start = cycle;
      mbist_every_cycle(start, done_cycle, status);
    end
    else if (flags[MBIST_FROM_AHB]) begin
      start = cycle;
      ahb_write(REG_MBIST_CONTROL, 32'h1);
    end
    else begin
      tap_ir(IR_MBIST_CTRL);
      tap_dr(1, 64'h1, dout, 1);
      start = cycle;
      tap_finish_update();
    end

    // a drain held by the ports is not counted in the run's time
    if (flags[MBIST_HELD_DRAIN]) begin
      held_drain(hold);
      start = cycle;
    end
    if (!flags[MBIST_EVERY_CYCLE])
      mbist_poll_done(start, done_cycle, status, flags[MBIST_RESTART_WHILE_BUSY]);
    if (flags[MBIST_HELD_DRAIN])
      for (int c = 0; c < 256; c++)
        if (expect_q[c].size() > 0)
          fail($sformatf("completion %s not given in the drain before the MBIST test", cpl_word_text(expect_q[c][0])));
    // a start in the walk waits for the walk to end first
    if (flags[MBIST_IN_WALK])
      start = start + WALK_CYCLES - 300;
    if (done_cycle - start >= MBIST_LIMIT)
      fail($sformatf("MBIST took %0d cycles", done_cycle - start));
    if (flags[MBIST_FIGURE]) begin
      $display("FIGURE mbist_cycles %0d", done_cycle - start);
      if (done_cycle - start < MBIST_IDLE_CYCLES - MBIST_IDLE_SLACK || done_cycle - start > MBIST_IDLE_CYCLES + MBIST_IDLE_SLACK)
        fail($sformatf("MBIST of an idle block took %0d cycles, expected %0d within %0d", done_cycle - start,
                       MBIST_IDLE_CYCLES, MBIST_IDLE_SLACK));
    end
    mbist_fail = fault_expected(start, done_cycle);
    mbist_ended = 1;
    $display("- MBIST run from cycle %0d to %0d, fail bits %03x", start, done_cycle, status[27:16]);
    if (status[0] || !status[1] || status[2] != (mbist_fail != 0) || status[27:16] != mbist_fail)
      fail($sformatf("MBIST_STATUS %08x after a run, expected done with fail bits %03x", status, mbist_fail));
    if (done_cycle - last_port_activity < MARCH_CYCLES - 200)
      fail($sformatf("AXI or completion activity %0d cycles before MBIST done", done_cycle - last_port_activity));

    tap_status(tap_value);
    if (tap_value != {mbist_fail, mbist_fail != 0, 2'b10})
      fail($sformatf("TAP MBIST_STAT %04x after a run, expected done with fail bits %03x", tap_value, mbist_fail));

    wait_core_ready(20000);
    clear_core_state();

    // a second request in the same run must not start another, and the fail bits stay through the clear walk
    repeat (6) begin
      ahb_read(REG_MBIST_STATUS, status);
      if (status[0] || !status[1])
        fail($sformatf("MBIST_STATUS %08x after done, a second run started", status));
      if (status[2] != (mbist_fail != 0) || status[27:16] != mbist_fail)
        fail($sformatf("MBIST_STATUS %08x after the clear walk, expected fail bits %03x", status, mbist_fail));
      repeat (200) @(posedge clk);
    end
    tap_status(tap_value);
    if (tap_value != {mbist_fail, mbist_fail != 0, 2'b10})
      fail($sformatf("TAP MBIST_STAT %04x after the clear walk, expected fail bits %03x", tap_value, mbist_fail));
  endtask

  task automatic expect_mbist_idle(input int cycles, input bit done_value, input bit with_tap);
    logic [31:0] status;
    logic [14:0] tap_value;
    longint start;
    start = cycle;
    do begin
      ahb_read(REG_MBIST_STATUS, status);
      if (status[0])
        fail($sformatf("MBIST_STATUS.busy set (%08x) with no start", status));
      repeat (20) @(posedge clk);
    end while (cycle - start < cycles);
    if (status[1] != done_value || status[2] != (mbist_fail != 0) || status[27:16] != mbist_fail)
      fail($sformatf("MBIST_STATUS %08x, expected done %0b and fail bits %03x", status, done_value, mbist_fail));
    if (with_tap) begin
      tap_status(tap_value);
      if (tap_value[0] || tap_value[1] != done_value || tap_value[14:2] != {mbist_fail, mbist_fail != 0})
        fail($sformatf("TAP MBIST_STAT %04x, expected done %0b and fail bits %03x", tap_value, done_value, mbist_fail));
    end
  endtask

  // SEGMENTS AND POSTS FROM THE CASE FILE

  function automatic seg_item_t make_segment(input logic [7:0] conn, input logic [31:0] seq, input int len,
                                             input logic [15:0] flags, input int arg, input logic [15:0] csum = 0);
    seg_item_t item;
    item.id = next_id;
    next_id++;
    item.conn = conn;
    item.seq = seq;
    item.len = len;
    item.len_field = 14'(len);
    item.gen = gen[conn];
    item.beats = (len + 31) / 32;
    if (item.beats == 0)
      item.beats = 1;
    if (flags[SEG_RAW_BEATS])
      item.beats = arg;
    if (flags[SEG_TLAST_LATE])
      item.beats++;
    item.tlast_beat = item.beats - 1;
    if (flags[SEG_TLAST_EARLY]) begin
      item.beats--;
      item.tlast_beat--;
    end
    item.csum = good_csum(conn, seq, len, item.gen, ones_fill[conn]);
    if (flags[SEG_CSUM_GIVEN])
      item.csum = csum;
    if (flags[SEG_BAD_CSUM])
      item.csum ^= 16'h0100;
    item.partial = flags[SEG_PARTIAL] ? arg : 0;
    if (serial(seq + 32'(len), sent_end[conn]) > 0)
      sent_end[conn] = seq + 32'(len);
    item.next_beat = 0;
    item.latency = flags[SEG_LATENCY];
    item.mark = flags[SEG_MARK];
    item.timed = flags[SEG_TIMED];
    item.start_cycle = flags[SEG_MARK] ? cycle + MARK_LEAD : 0;
    // a timed segment without the mark starts arg cycles after a marked one written in the same cycle
    if (flags[SEG_TIMED] && !flags[SEG_MARK] && arg > 0)
      item.start_cycle = cycle + MARK_LEAD + longint'(arg);
    // A latency segment starts so that its tlast falls in a cycle of parity arg, on an idle stream.
    if (flags[SEG_LATENCY]) begin
      item.start_cycle = cycle + 8;
      if ((item.start_cycle + longint'(item.tlast_beat)) % 2 != longint'(arg % 2))
        item.start_cycle++;
    end
    return item;
  endfunction

  task automatic sync_drivers(input longint limit = 200000);
    longint start;
    start = cycle;
    while (seg_q.size() > 0 || post_q.size() > 0 || seg_busy || post_busy) begin
      @(posedge clk);
      if (cycle - start > limit)
        fatal($sformatf("segments or posts not taken after %0d cycles (seg queue %0d, post queue %0d)",
                        limit, seg_q.size(), post_q.size()));
    end
  endtask

  task automatic quiet(input int idle_cycles);
    longint start;
    int idle;
    sync_drivers();
    start = cycle;
    idle = 0;
    while (idle < idle_cycles) begin
      @(posedge clk);
      if (axi_awvalid || axi_wvalid || axi_bvalid || cpl_valid || aw_q.size() > 0 || b_q.size() > 0 || seg_busy || post_busy)
        idle = 0;
      else
        idle++;
      if (cycle - start > 200000)
        fatal($sformatf("design not idle after 200000 cycles (cpl_valid %0b awvalid %0b wvalid %0b bursts %0d)",
                        cpl_valid, axi_awvalid, axi_wvalid, aw_q.size() + b_q.size()));
    end
    for (int c = 0; c < 256; c++) begin
      for (int i = 0; i < conn_bufs[c].size(); i++)
        if (bufs[conn_bufs[c][i]].closed) begin
          fail($sformatf("buffer conn %0d seq %08x not returned by its CLOSE", c, bufs[conn_bufs[c][i]].seq));
          break;
        end
      while (expect_q[c].size() > 0) begin
        logic [79:0] want;
        want = expect_q[c].pop_front();
        fail($sformatf("missing completion %s", cpl_word_text(want)));
      end
    end
  endtask

  // CASE INTERPRETER

  logic [127:0] program_words[0:16383];

  task automatic run_case(input string path);
    int pc;
    logic [127:0] op;
    logic [7:0] code;
    logic [7:0] conn;
    logic [31:0] seq;
    logic [15:0] len;
    logic [15:0] addr;
    logic [31:0] arg;
    logic [15:0] flags;
    bit failed;
    logic [31:0] result0;
    logic [31:0] result1;
    int min_completions;
    longint min_bytes;
    bit ended;

    foreach (program_words[i])
      program_words[i] = 0;
    $readmemh(path, program_words);
    ended = 0;
    pc = 0;
    while (!ended) begin
      op = program_words[pc];
      pc++;
      code = op[127:120];
      conn = op[119:112];
      seq = op[111:80];
      len = op[79:64];
      addr = op[63:48];
      arg = op[47:16];
      flags = op[15:0];
      case (code)
        OP_END: begin
          min_completions = int'(arg);
          min_bytes = longint'(seq);
          if (pc == 1)
            fail($sformatf("case file %s is missing or empty", path));
          if (cpl_checked < min_completions)
            fail($sformatf("only %0d completions checked, expected at least %0d", cpl_checked, min_completions));
          if (bytes_verified < min_bytes)
            fail($sformatf("only %0d bytes verified in host memory, expected at least %0d", bytes_verified, min_bytes));
          ended = 1;
        end

        OP_WATCHDOG:
          watchdog_cycles = longint'(arg);

        OP_RESET_ALL:
          reset_all();

        OP_OPEN: begin
          core_cmd(CMD_OPEN, conn, seq, 32'h0, failed, result0, result1);
          if (failed != flags[0])
            fail($sformatf("OPEN conn %0d: fail %0b, expected %0b", conn, failed, flags[0]));
          if (!failed) begin
            gen[conn]++;
            bench_open[conn] = 1;
            last_edge[conn] = seq;
            sent_end[conn] = seq;
            edge_reports[conn] = 0;
            conn_error[conn] = 0;
            tally_done[conn] = 0;
            tally_refused[conn] = 0;
            tally_anon[conn] = 0;
          end
        end

        OP_CLOSE: begin
          for (int i = 0; i < conn_bufs[conn].size(); i++)
            bufs[conn_bufs[conn][i]].closed = 1;
          old_edge[conn] = last_edge[conn];
          old_sent_end[conn] = sent_end[conn];
          stale_ok[conn] = 1;
          if (flags[CLOSE_AT_MARK] || arg != 0)
            close_timed(conn, flags[CLOSE_AT_MARK], int'(arg), flags[CLOSE_RELEASE_CPL], failed);
          else
            core_cmd(CMD_CLOSE, conn, 32'h0, 32'h0, failed, result0, result1);
          if (failed)
            fail($sformatf("CLOSE conn %0d failed", conn));
          bench_open[conn] = 0;
          // a CLOSE finishes only after every completion made before it has been taken
          for (int i = 0; i < conn_bufs[conn].size(); i++)
            if (bufs[conn_bufs[conn][i]].closed) begin
              fail($sformatf("CLOSE of conn %0d finished before buffer seq %08x came back", conn, bufs[conn_bufs[conn][i]].seq));
              break;
            end
          if (strict && !loose[conn] && expect_q[conn].size() > 0)
            fail($sformatf("CLOSE of conn %0d finished before completion %s", conn, cpl_word_text(expect_q[conn][0])));
          stale_ok[conn] = 0;
          conn_error[conn] = 0;
        end

        OP_XLATE: begin
          logic [37:0] host;
          host = {flags[5:0], arg};
          core_cmd(CMD_XLATE_WRITE, 8'h0, arg, {flags[8], 3'b000, addr[11:0], 10'h000, flags[5:0]}, failed, result0, result1);
          if (failed)
            fail($sformatf("XLATE_WRITE of IO page %03x failed", addr[11:0]));
          if (io2host.exists(int'(addr[11:0]))) begin
            host2io.delete(longint'(io2host[int'(addr[11:0])]));
            io2host.delete(int'(addr[11:0]));
          end
          if (flags[8]) begin
            io2host[int'(addr[11:0])] = host;
            host2io[longint'(host)] = int'(addr[11:0]);
          end
        end

        OP_EXPECT_XLATE: begin
          core_cmd(CMD_XLATE_READ, 8'h0, 32'h0, {4'h0, addr[11:0], 16'h0}, failed, result0, result1);
          if (failed || result1[31] != flags[8] || (flags[8] && (result0 != arg || result1[5:0] != flags[5:0])))
            fail($sformatf("XLATE_READ of IO page %03x gave fail %0b %08x %08x", addr[11:0], failed, result1, result0));
        end

        OP_POST: begin
          post_item_t item;
          item = '{id: next_id, anon: flags[POST_ANON], conn: conn, seq: seq, len: len, addr: addr, prompt: flags[POST_PROMPT],
                   mark: flags[POST_MARK], start_cycle: flags[POST_MARK] ? cycle + MARK_LEAD : 0};
          next_id++;
          post_q.push_back(item);
          if (!flags[POST_ASYNC])
            sync_drivers();
        end

        OP_SEG: begin
          seg_item_t item;
          item = make_segment(conn, seq, int'(len), flags, int'(arg), addr);
          seg_q.push_back(item);
          if (!flags[SEG_ASYNC])
            sync_drivers();
        end

        OP_SEG_REST: begin
          if (!seg_has_parked) begin
            fail("SEG_REST with no part-sent segment");
          end
          else begin
            seg_has_parked = 0;
            seg_q.push_back(seg_parked);
            sync_drivers();
          end
        end

        OP_WAIT:
          repeat (arg) @(posedge clk);

        OP_SYNC:
          sync_drivers();

        OP_QUIET:
          quiet(arg == 0 ? 300 : int'(arg));

        OP_EXPECT_CPL:
          expect_q[conn].push_back(pack_cpl(conn, seq, len, addr, flags[2], flags[1:0]));

        OP_EXPECT_STATE: begin
          core_cmd(CMD_READ_STATE, conn, 32'h0, 32'h0, failed, result0, result1);
          if (failed || result0 != seq || result1 != arg)
            fail($sformatf("READ_STATE conn %0d: fail %0b rcv_nxt %08x word %08x, expected %08x %08x",
                           conn, failed, result0, result1, seq, arg));
        end

        // an index above 15, given whole in seq, must fail with RESULT0 = 0
        OP_EXPECT_COUNTER: if (flags[1]) begin
          core_cmd(CMD_READ_COUNTER, 8'h0, seq, 32'h0, failed, result0, result1);
          if (!failed || result0 != 0)
            fail($sformatf("READ_COUNTER of index %08x: fail %0b RESULT0 %08x, expected fail and 0", seq, failed, result0));
        end
        else begin
          logic [31:0] low;
          logic [31:0] high;
          low = arg + 32'(counter_adjust[addr[3:0]]);
          high = flags[0] ? seq + 32'(counter_adjust[addr[3:0]]) : low;
          core_cmd(CMD_READ_COUNTER, 8'h0, 32'(addr), 32'h0, failed, result0, result1);
          if (failed || result0 < low || result0 > high) begin
            if (low == high)
              fail($sformatf("counter %0d is %0d, expected %0d", addr, result0, low));
            else
              fail($sformatf("counter %0d is %0d, expected %0d to %0d", addr, result0, low, high));
          end
        end

        OP_EXPECT_EDGE: begin
          if (last_edge[conn] != seq)
            fail($sformatf("last EDGE report of conn %0d is %08x, expected %08x", conn, last_edge[conn], seq));
          if (flags[0] && edge_reports[conn] > int'(len))
            fail($sformatf("conn %0d gave %0d EDGE reports, at most %0d expected after merging", conn, edge_reports[conn], len));
          if (flags[1] && edge_reports[conn] == 0)
            fail($sformatf("conn %0d gave no EDGE report", conn));
          edge_reports[conn] = 0;
        end

        OP_MBIST:
          do_mbist(flags, int'(arg));

        OP_STATUS_RESET:
          status_across_reset(int'(arg), int'(len));

        OP_FABRIC_PULSES: begin
          logic [31:0] want;
          if (!mbist_ended)
            fail("case error: hresetn pulses after a run, but no run has ended");
          want = {4'd0, mbist_fail, 13'd0, mbist_fail != 0, 2'b10};
          pulses_fabric_reset($sformatf("after a run with fail bits %03x", mbist_fail), want, 32'h9);
        end

        OP_STATUS_FABRIC_RESET:
          status_across_fabric_reset(int'(arg));

        OP_COMMAND_RESET:
          command_across_reset(int'(seq), int'(len), arg);

        OP_EXPECT_MBIST:
          expect_mbist_idle(int'(arg), flags[0], flags[1]);

        OP_RESET:
          reset_one(flags, int'(arg), op);

        OP_CPL_MODE:
          cpl_mode = int'(arg);

        OP_AXI_MODE:
          axi_mode = int'(arg);

        OP_SEG_MODE:
          seg_gaps = arg[0];

        OP_AXI_ERROR: begin
          if (flags[8])
            error_pages[int'(addr[11:0])] = flags[1:0];
          else
            error_pages.delete(int'(addr[11:0]));
        end

        OP_MARK_WRITES:
          bursts_mark = bursts_seen;

        OP_EXPECT_WRITES:
          if (bursts_seen - bursts_mark != longint'(arg))
            fail($sformatf("%0d bursts since the mark, expected %0d", bursts_seen - bursts_mark, arg));

        OP_WAIT_DONE: begin
          longint start;
          start = cycle;
          while (buf_completions[conn] < int'(arg)) begin
            @(posedge clk);
            if (cycle - start > 100000)
              fatal($sformatf("conn %0d has %0d buffer completions, waiting for %0d", conn, buf_completions[conn], arg));
          end
        end

        OP_STRICT:
          strict = arg[0];

        OP_MEASURE_START: begin
          measure_ns = $realtime;
          measure_cycle = cycle;
          measure_bytes = placed_bytes;
        end

        OP_MEASURE_STOP: begin
          string names[3] = '{"placed_bytes_per_kcycle", "placed_bytes_per_kcycle_1460", "placed_bytes_per_kcycle_64"};
          longint value;
          value = (placed_bytes - measure_bytes) * 1000 / (cycle > measure_cycle ? cycle - measure_cycle : 1);
          $display("FIGURE %s %0d", names[flags[1:0]], value);
          if (flags[1:0] == 0) begin
            $display("FIGURE workload_from_ns %0d", longint'(measure_ns));
            $display("FIGURE workload_to_ns %0d", longint'($realtime));
            if (value < 32000)
              fail($sformatf("placed %0d bytes per 1000 cycles with 4096-byte segments, below 32000", value));
          end
        end

        OP_CMD_RAW: begin
          core_cmd(flags[3:0], conn, 32'h0, 32'h0, failed, result0, result1);
          if (failed != flags[8])
            fail($sformatf("command %0d: fail %0b, expected %0b", flags[3:0], failed, flags[8]));
        end

        OP_TAP_IDCODE:
          tap_check_idcode(flags[0] ? 1 : 0, flags[1]);

        OP_AHB_CHECKS:
          ahb_checks();

        OP_B_DELAY: begin
          b_fixed_delay = int'(arg);
          b_fixed_count = int'(len);
        end

        OP_BLOCK_LOOKUP:
          block_lookup(conn, seq, flags, addr[7:0]);

        OP_LOOSE: begin
          loose[conn] = arg[0];
          tally_done[conn] = 0;
          tally_refused[conn] = 0;
          tally_anon[conn] = 0;
        end

        OP_RACE: begin
          seg_item_t item;
          post_item_t post;
          longint start;
          start = cycle + 8;
          item = make_segment(conn, seq, int'(len), 16'h0, 0);
          item.start_cycle = start;
          post = '{id: next_id, anon: 0, conn: conn, seq: seq, len: len, addr: addr, prompt: 0, mark: 0,
                   start_cycle: start + longint'(item.beats - 1) - longint'($signed(arg))};
          next_id++;
          seg_q.push_back(item);
          post_q.push_back(post);
          sync_drivers();
        end

        OP_EXPECT_RACE:
          expect_race(conn, int'(len), flags[0]);

        OP_FILL:
          ones_fill[conn] = arg[0];

        OP_EXPECT_SWEEP:
          expect_sweep(conn, int'(len), int'(arg));

        OP_SEG_REPEAT: begin
          for (int k = 0; k < int'(arg); k++)
            seg_q.push_back(make_segment(conn, seq, int'(len), 16'h0, 0));
          sync_drivers();
        end

        OP_FABRIC_SWEEP:
          fabric_reset_sweep(conn, seq, arg, addr[7:0], int'(len));

        // With len set, a good one-beat segment of conn follows every addr-th frame. A lookup slot takes four
        // cycles at four comparators, so three frames to a segment keep both the intake and the lookup busy.
        OP_FRAMING_FLOOD: begin
          for (int k = 0; k < int'(arg); k++) begin
            seg_q.push_back(make_segment(conn, seq, 0, 16'(1 << SEG_RAW_BEATS), 1));
            if (len != 0 && (k + 1) % int'(addr) == 0)
              seg_q.push_back(make_segment(conn, seq, int'(len), 16'h0, 0));
          end
          sync_drivers(200000 + 2 * longint'(arg));
        end

        default:
          fatal($sformatf("unknown operation %02x at word %0d of %s", code, pc - 1, path));
      endcase
    end
  endtask

  // RUN

  initial begin
    string path;
    int probe;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    read_fault();
    // a run takes the case file of its seed where one exists, so the seed also varies the traffic
    path = $sformatf("tests/cases/%s_%0d.hex", test_name, seed);
    probe = $fopen(path, "r");
    if (probe == 0)
      path = $sformatf("tests/cases/%s.hex", test_name);
    else
      $fclose(probe);
    @(posedge clk);
    run_case(path);

    // The two latency segments end in cycles of opposite parity, so one tlast falls in a lookup read cycle and
    // takes 4 cycles to its selection, and the other takes 5.
    if (lat_tlasts.size() > 0) begin
      longint shortest;
      foreach (lat_values[i])
        $display("- latency segment %0d: tlast in cycle %0d, axi_awvalid %0d cycles later", i, lat_tlasts[i], lat_values[i]);
      if (lat_tlasts.size() != 2 || lat_values.size() != 2) begin
        fail($sformatf("%0d latency segments and %0d measurements, expected 2 of each", lat_tlasts.size(), lat_values.size()));
      end
      else begin
        shortest = (lat_values[0] < lat_values[1]) ? lat_values[0] : lat_values[1];
        $display("FIGURE tlast_to_aw_cycles %0d", shortest);
        $display("FIGURE lookup_to_aw_cycles %0d", shortest - INTAKE_LATENCY);
        if ((lat_tlasts[0] - lat_tlasts[1]) % 2 == 0)
          fail("case timing: both latency segments ended in cycles of the same parity");
        if (lat_values[0] - lat_values[1] != 1 && lat_values[1] - lat_values[0] != 1)
          fail($sformatf("latency measurements %0d and %0d do not differ by one cycle, so the lookup does not select on alternate cycles",
                         lat_values[0], lat_values[1]));
        if (shortest - INTAKE_LATENCY > LOOKUP_TO_AW_LIMIT)
          fail($sformatf("lookup to axi_awvalid took %0d cycles, limit %0d", shortest - INTAKE_LATENCY, LOOKUP_TO_AW_LIMIT));
      end
    end
    if (fault_macro >= 0 && faulted_runs == 0)
      fail($sformatf("no MBIST run met the stuck-at fault in macro %0d", fault_macro));
    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d completions, %0d bytes in host memory, %0d bursts", cpl_checked, bytes_verified, bursts_seen);
    if (capture_steps > 0)
      $display("- lookup capture inputs compared in %0d later command steps, %0d changed", capture_steps, capture_faults);
    else
      $display("- lookup capture check not built in");
    fails += capture_faults;
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fails);
    $finish;
  end

endmodule
