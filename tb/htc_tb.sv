// -----------------------------------------------------------------------------
// htc_tb.sv  Self-checking top-level testbench of htc
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
module htc_tb;

  // ---------------------------------------------------------------------------
  // Constants of the specification
  // ---------------------------------------------------------------------------
  localparam int          QUEUES       = 1024;
  localparam int          BLOCKS       = 1536;
  localparam int          WB_CAP       = 1031;
  localparam logic [31:0] ID_VALUE     = 32'h4854_4331;
  localparam real         RESET_MIN_NS = 40.0;
  localparam real         REG_PERIOD   = 10.0;

  localparam logic [7:0]  REG_ID       = 8'h00;
  localparam logic [7:0]  REG_STATUS   = 8'h01;
  localparam logic [7:0]  REG_DROP     = 8'h02;
  localparam logic [7:0]  REG_RESERVE  = 8'h03;
  localparam logic [7:0]  REG_CREDITS  = 8'h04;
  localparam logic [7:0]  REG_ERROR    = 8'h05;
  localparam logic [7:0]  REG_SCRATCH  = 8'h06;
  localparam logic [7:0]  REG_DEQ      = 8'h07;

  // Driven on the idle register bus, so a phantom access shows in SCRATCH
  localparam logic [31:0] SENTINEL     = 32'h5E47_1E11;

  // Reset assertion after the reg_clk falling edge that raises reg_req: before
  // the request is sampled, then 0.5 ns ahead of each later falling edge
  localparam int  REG_CUTS = 8;
  localparam real REG_CUT [REG_CUTS] = '{4.5, 9.5, 19.5, 29.5, 39.5, 49.5, 59.5, 69.5};

  localparam int PAT_RANDOM = 0;
  localparam int PAT_ROUND  = 1;
  localparam int PAT_BURST  = 2;
  localparam int PAT_PAIRS  = 3;
  localparam int PAT_OLDEST = 4;
  localparam int PAT_AGED   = 5;
  localparam int PAT_QUIET  = 6;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real    period_ns = 1.176;
  logic   clk = 0;
  logic   reg_clk = 0;
  logic   rst_n = 0;
  logic   reg_rst_n = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Falling edges at 10.5 ns + 10k, so a reset held from time zero for a
  // whole number of reg_clk periods ends 0.5 ns ahead of one
  initial begin
    #5.5;
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic         enq_valid;
  logic [9:0]   enq_qid;
  logic         enq_eop;
  logic [6:0]   enq_bytes;
  logic [511:0] enq_data;
  logic         enq_ready;
  logic         enq_drop;
  logic [9:0]   enq_drop_qid;
  logic         deq_req_valid;
  logic [9:0]   deq_req_qid;
  logic         deq_req_ready;
  logic         deq_valid;
  logic [9:0]   deq_qid;
  logic [511:0] deq_data;
  logic         hbm_wr_valid;
  logic         hbm_wr_ready;
  logic [19:0]  hbm_wr_addr;
  logic         hbm_wr_last;
  logic [511:0] hbm_wr_data;
  logic         hbm_rd_valid;
  logic         hbm_rd_ready;
  logic [19:0]  hbm_rd_addr;
  logic [5:0]   hbm_rd_tag;
  logic         hbm_rsp_valid;
  logic [5:0]   hbm_rsp_tag;
  logic         hbm_rsp_last;
  logic [511:0] hbm_rsp_data;
  logic         hbm_credit_return;
  logic         reg_req = 0;
  logic         reg_write = 0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en = 0;
  logic         test_mode = 0;

  htc dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .enq_valid         (enq_valid),
    .enq_qid           (enq_qid),
    .enq_eop           (enq_eop),
    .enq_bytes         (enq_bytes),
    .enq_data          (enq_data),
    .enq_ready         (enq_ready),
    .enq_drop          (enq_drop),
    .enq_drop_qid      (enq_drop_qid),
    .deq_req_valid     (deq_req_valid),
    .deq_req_qid       (deq_req_qid),
    .deq_req_ready     (deq_req_ready),
    .deq_valid         (deq_valid),
    .deq_qid           (deq_qid),
    .deq_data          (deq_data),
    .hbm_wr_valid      (hbm_wr_valid),
    .hbm_wr_ready      (hbm_wr_ready),
    .hbm_wr_addr       (hbm_wr_addr),
    .hbm_wr_last       (hbm_wr_last),
    .hbm_wr_data       (hbm_wr_data),
    .hbm_rd_valid      (hbm_rd_valid),
    .hbm_rd_ready      (hbm_rd_ready),
    .hbm_rd_addr       (hbm_rd_addr),
    .hbm_rd_tag        (hbm_rd_tag),
    .hbm_rsp_valid     (hbm_rsp_valid),
    .hbm_rsp_tag       (hbm_rsp_tag),
    .hbm_rsp_last      (hbm_rsp_last),
    .hbm_rsp_data      (hbm_rsp_data),
    .hbm_credit_return (hbm_credit_return),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           ('0),
    .scan_out          ()
  );

  // ---------------------------------------------------------------------------
  // Traffic manager, HBM controller and scoreboard
  // ---------------------------------------------------------------------------
  htc_tm tm (
    .clk           (clk),
    .rst_n         (rst_n),
    .cycle         (cycle),
    .deq_valid     (deq_valid),
    .enq_ready     (enq_ready),
    .deq_req_ready (deq_req_ready),
    .enq_valid     (enq_valid),
    .enq_qid       (enq_qid),
    .enq_eop       (enq_eop),
    .enq_bytes     (enq_bytes),
    .enq_data      (enq_data),
    .deq_req_valid (deq_req_valid),
    .deq_req_qid   (deq_req_qid)
  );

  htc_hbm hbm (
    .clk               (clk),
    .rst_n             (rst_n),
    .cycle             (cycle),
    .init_done         (enq_ready),
    .hbm_wr_valid      (hbm_wr_valid),
    .hbm_wr_ready      (hbm_wr_ready),
    .hbm_wr_addr       (hbm_wr_addr),
    .hbm_wr_last       (hbm_wr_last),
    .hbm_wr_data       (hbm_wr_data),
    .hbm_rd_valid      (hbm_rd_valid),
    .hbm_rd_ready      (hbm_rd_ready),
    .hbm_rd_addr       (hbm_rd_addr),
    .hbm_rd_tag        (hbm_rd_tag),
    .hbm_rsp_valid     (hbm_rsp_valid),
    .hbm_rsp_tag       (hbm_rsp_tag),
    .hbm_rsp_last      (hbm_rsp_last),
    .hbm_rsp_data      (hbm_rsp_data),
    .hbm_credit_return (hbm_credit_return)
  );

  htc_model model (
    .rst_n         (rst_n),
    .cycle         (cycle),
    .enq_valid     (enq_valid),
    .enq_qid       (enq_qid),
    .enq_eop       (enq_eop),
    .enq_data      (enq_data),
    .enq_ready     (enq_ready),
    .enq_drop      (enq_drop),
    .enq_drop_qid  (enq_drop_qid),
    .deq_req_valid (deq_req_valid),
    .deq_req_qid   (deq_req_qid),
    .deq_req_ready (deq_req_ready),
    .deq_valid     (deq_valid),
    .deq_qid       (deq_qid),
    .deq_data      (deq_data),
    .hbm_wr_valid  (hbm_wr_valid),
    .hbm_rd_valid  (hbm_rd_valid),
    .hbm_rsp_valid (hbm_rsp_valid),
    .hbm_rsp_data  (hbm_rsp_data)
  );

  // Samples first, stimulus after, at every clk edge
  always @(posedge clk) begin
    cycle = cycle + 1;
    model.step();
    tm.step();
    hbm.step();
  end

  // ---------------------------------------------------------------------------
  // Failures and watchdog
  // ---------------------------------------------------------------------------
  string  deferred [$];
  string  figures [$];
  longint watchdog_limit = 400_000;
  string  test_name = "";

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  // Port activity inside the throughput window
  bit window_watch = 0;
  int rd_idle = 0;
  int wr_idle = 0;

  always @(posedge clk)
    if (window_watch) begin
      rd_idle += !hbm_rd_valid;
      wr_idle += !hbm_wr_valid;
    end

  // Kept to the end of the run, where the checks after it still add information
  task automatic defer_fail(input string message);
    $display("error cycle %0d: %s", cycle, message);
    deferred.push_back($sformatf("cycle %0d: %s", cycle, message));
  endtask

  string  stage = "";

  always @(posedge clk)
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: test %s, %s, still running at cycle %0d", test_name, stage, watchdog_limit));

  // ---------------------------------------------------------------------------
  // Register master on reg_clk: drives on the falling edge, samples there too
  // ---------------------------------------------------------------------------
  bit          reg_go = 0;
  bit          reg_busy = 0;
  bit          reg_done = 0;
  bit          reg_aborted = 0;
  bit          reg_op_write = 0;
  logic [7:0]  reg_op_addr = '0;
  logic [31:0] reg_op_wdata = '0;
  logic [31:0] reg_result = '0;
  realtime     reg_issue_time = 0;
  realtime     reg_ack_time = 0;
  int          reg_wait = 0;
  int          reg_timeout = 150;
  bit          reg_ack_seen = 0;
  bit          reg_quiet_bus = 1;

  int reg_reset_edges = 0;

  // A reset held over a rising edge clears reg_rdata at that edge, so one
  // held from time zero is checked from the first falling edge
  bit reg_reset_rose = 0;

  always @(posedge reg_clk)
    reg_reset_rose <= !reg_rst_n;

  always @(negedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_req <= 0;
      if (reg_ack && reg_busy && reg_reset_edges == 0) begin
        // Acknowledged in the cycle that the reset began
        reg_result = reg_rdata;
        reg_ack_time = $realtime - REG_PERIOD / 2.0;
        reg_busy = 0;
        reg_done = 1;
      end else if (reg_ack)
        fail("reg_ack while reg_rst_n is asserted");
      if ((reg_reset_edges > 0 || reg_reset_rose) && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h while reg_rst_n is asserted", reg_rdata));
      reg_reset_edges++;
      if (reg_busy) begin
        reg_busy = 0;
        reg_aborted = 1;
        reg_done = 1;
      end

      // A transfer queued but not yet sent is dropped, because the master
      // sends nothing in its own reset and a test may wait for the transfer
      // to end before it releases the resets
      if (reg_go) begin
        $display("note cycle %0d: register %s of address %h dropped unsent by reg_rst_n", cycle,
                 reg_op_write ? "write" : "read", reg_op_addr);
        reg_go = 0;
        reg_aborted = 1;
        reg_done = 1;
      end
      reg_ack_seen = 0;
    end else begin
      reg_reset_edges = 0;
      if (reg_ack) begin
        if (reg_ack_seen)
          fail("reg_ack high for more than one reg_clk cycle");
        if (!reg_busy)
          fail($sformatf("reg_ack with no transfer outstanding (reg_rdata %h)", reg_rdata));
        reg_result = reg_rdata;
        reg_ack_time = $realtime - REG_PERIOD / 2.0;
        reg_busy = 0;
        reg_done = 1;
      end
      reg_ack_seen = reg_ack;
      reg_req <= 0;
      if (reg_busy) begin
        reg_wait++;
        if (reg_wait > reg_timeout) begin
          defer_fail($sformatf("no reg_ack %0d reg_clk cycles after reg_req (%s address %h)", reg_timeout,
                               reg_op_write ? "write" : "read", reg_op_addr));
          reg_busy = 0;
          reg_aborted = 1;
          reg_done = 1;
        end
      end else if (reg_go && !reg_ack) begin
        reg_go = 0;
        reg_req <= 1;
        reg_write <= reg_op_write;
        reg_addr <= reg_op_addr;
        reg_wdata <= reg_op_wdata;
        reg_issue_time = $realtime;
        reg_busy = 1;
        reg_wait = 0;
      end else if (reg_quiet_bus) begin
        reg_write <= 1;
        reg_addr <= REG_SCRATCH;
        reg_wdata <= SENTINEL;
      end
    end
  end

  task automatic reg_start(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    while (reg_busy || reg_go)
      @(negedge clk);
    reg_op_write = write;
    reg_op_addr = addr;
    reg_op_wdata = wdata;
    reg_done = 0;
    reg_aborted = 0;
    reg_go = 1;
  endtask

  task automatic reg_finish(output logic [31:0] data, output bit ok);
    while (!reg_done)
      @(negedge clk);
    data = reg_result;
    ok = !reg_aborted;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data, output bit ok);
    reg_start(0, addr, '0);
    reg_finish(data, ok);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit          ok;
    reg_start(1, addr, data);
    reg_finish(unused, ok);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    bit          ok;
    reg_read(addr, data, ok);
    if (ok && (data & mask) !== (expected & mask))
      fail($sformatf("register %h (%s) read %h, expected %h under mask %h", addr, what, data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready();
    while (rst_n !== 1 || model.in_init)
      @(negedge clk);
  endtask

  // Places the next event 0.5 ns ahead of a reg_clk falling edge
  task automatic reg_phase();
    @(posedge reg_clk);
    #(REG_PERIOD / 2.0 - 0.5);
  endtask

  // Both resets are held from time zero
  task automatic power_on(input real length_ns);
    #(length_ns);
    rst_n = 1;
    reg_rst_n = 1;
    wait_ready();
  endtask

  task automatic pulse_reset(input bit clk_domain, input bit reg_domain, input real length_ns);
    if (clk_domain)
      rst_n = 0;
    if (reg_domain)
      reg_rst_n = 0;
    #(length_ns);
    rst_n = 1;
    reg_rst_n = 1;
  endtask

  task automatic set_list(ref int list [$], input int first, input int count);
    list.delete();
    for (int i = 0; i < count; i++)
      list.push_back(first + i);
  endtask

  task automatic traffic_off();
    tm.enq_rate = 0;
    tm.deq_rate = 0;
    tm.backlog_limit = 1_000_000;
  endtask

  task automatic hbm_random();
    hbm.wr_rate = 750;
    hbm.rd_rate = 750;
    hbm.latency_min = 20;
    hbm.latency_max = 60;
    hbm.wr_budget = -1;
    hbm.hold_rate = 0;
  endtask

  task automatic random_traffic(input int first, input int count, input int enq_rate, input int deq_rate,
                                input int packet_max);
    set_list(tm.enq_set, first, count);
    set_list(tm.deq_set, first, count);
    tm.enq_pattern = PAT_RANDOM;
    tm.deq_pattern = PAT_RANDOM;
    tm.pkt_min = 1;
    tm.pkt_max = packet_max;
    tm.pkt_even = 0;
    tm.min_gap = 0;
    tm.enq_rate = enq_rate;
    tm.deq_rate = deq_rate;
    tm.backlog_limit = 4 * count;
  endtask

  task automatic enqueue_packet(input int qid, input int length, input int spacing);
    for (int i = 0; i < length; i++) begin
      tm.enq_script.push_back('{1, qid[9:0], i == length - 1});
      for (int j = 1; j < spacing; j++)
        tm.enq_script.push_back('{0, 10'd0, 0});
    end
  endtask

  task automatic wait_scripts(input int limit);
    longint start;
    start = cycle;
    while (tm.scripted()) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: scripted traffic not taken after %0d cycles; %s", stage, limit, model.holder()));
    end
  endtask

  task automatic wait_departures(input longint count, input int limit);
    longint start;
    start = cycle;
    while (model.departures_total < count) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d departures expected, %0d seen after %0d cycles; %s", stage, count,
                       model.departures_total, limit, model.holder()));
    end
  endtask

  // Every known cell leaves, then the HBM side goes idle
  task automatic drain(input int limit);
    longint start;
    tm.enq_rate = 0;
    wait_scripts(limit);
    tm.deq_set.delete();
    tm.deq_pattern = PAT_PAIRS;
    tm.deq_rate = 1000;
    start = cycle;
    while (!model.idle() || tm.busy()) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: drain not done after %0d cycles: %0d requests outstanding, %0d cells held; %s; %s", stage,
                       limit, model.outstanding(), model.total_cells, model.holder(),
                       hbm.ring_state(model.holder_queue())));
    end
    while (!hbm.idle() || hbm_wr_valid) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("HBM side not idle %0d cycles after the last departure (%0d reads in flight, %0d blocks unread)",
                       limit, hbm.reads.size(), hbm.blocks_stored()));
    end
    tm.deq_rate = 0;
    cycles(40);
  endtask

  // Counters and status agree with the model once nothing moves
  task automatic quiet_check(input string label);
    logic [31:0] status;
    bit          ok;
    reg_read(REG_STATUS, status, ok);
    if (ok) begin
      if (!status[0])
        fail($sformatf("%s: STATUS init_done is 0", label));
      if (status[1] !== $test$plusargs("final"))
        fail($sformatf("%s: STATUS variant bit is %0d", label, status[1]));
      if (status[31:16] != BLOCKS)
        fail($sformatf("%s: STATUS shows %0d free blocks with the block empty, expected %0d",
                       label, status[31:16], BLOCKS));
    end
    reg_expect(REG_DROP, model.drop_count, 32'hFFFF_FFFF, "DROP_COUNT");
    reg_expect(REG_DEQ, model.deq_count, 32'hFFFF_FFFF, "DEQ_COUNT");
    reg_expect(REG_CREDITS, hbm.credits_held, 32'h7F, "CREDITS");
    reg_expect(REG_ERROR, 0, 32'hF, "ERROR");
    $display("note cycle %0d: %s done, %0d arrivals, %0d departures, %0d drops", cycle, label,
             model.arrivals_total, model.departures_total, model.drops_total);
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload: line rate over the fewest queues allowed
  // ---------------------------------------------------------------------------
  // The load of test line_rate over 16 queues, the fewest over which the
  // specification's Throughput section allows line-rate departures, with
  // the requests spread evenly (oldest next cell first). The window starts
  // once every ring holds a backlog, and the run fails below the figures
  // that it states.
  localparam int  WORKLOAD_QUEUES   = 16;
  localparam int  WORKLOAD_REQUESTS = 1500;
  localparam int  WORKLOAD_START    = 3000;
  localparam int  WORKLOAD_WINDOW   = 5000;
  localparam real WORKLOAD_DEQ      = 0.66;
  localparam real WORKLOAD_WB       = 0.499;
  localparam real WORKLOAD_PF       = 0.33;

  task automatic test_workload();
    int  set [$];
    real enq;
    real deq;
    real wb;
    real pf;
    stage = "workload";
    spread_set(WORKLOAD_QUEUES, set);
    line_load(set, "oldest", 0, WORKLOAD_REQUESTS, WORKLOAD_START, WORKLOAD_WINDOW, enq, deq, wb, pf);
    figures.push_back($sformatf("FIGURE enq_cells_per_cycle %0.4f", enq));
    figures.push_back($sformatf("FIGURE deq_cells_per_cycle %0.4f", deq));
    figures.push_back($sformatf("FIGURE wb_blocks_per_cycle %0.4f", wb));
    figures.push_back($sformatf("FIGURE pf_blocks_per_cycle %0.4f", pf));
    if (enq < 1.0 || deq < WORKLOAD_DEQ || wb < WORKLOAD_WB || pf < WORKLOAD_PF)
      defer_fail($sformatf("workload: %0.4f cells in, %0.4f out, %0.4f blocks written and %0.4f fetched a cycle, below 1.0, %0.2f, %0.2f and %0.2f",
                           enq, deq, wb, pf, WORKLOAD_DEQ, WORKLOAD_WB, WORKLOAD_PF));
    restart(64);
    cycles(100);
    quiet_check("workload");
  endtask

  // ---------------------------------------------------------------------------
  // Dequeue latency on hits, and an empty queue turning busy
  // ---------------------------------------------------------------------------
  task automatic test_latency();
    int     delays [8] = '{0, 2, 4, 6, 8, 12, 16, 24};
    int     qid;
    longint count;

    // Two blocks a queue, all fetched ahead
    stage = "hits";
    for (int q = 100; q < 116; q++)
      enqueue_packet(q, 4, 1);
    wait_scripts(1000);
    cycles(800);

    // One request at a time
    for (int q = 100; q < 116; q++) begin
      count = model.departures_total;
      tm.deq_script.push_back(q);
      wait_departures(count + 1, 500);
      cycles(10);
    end

    // Back to back over queues
    count = model.departures_total;
    for (int q = 100; q < 116; q++)
      tm.deq_script.push_back(q);
    wait_departures(count + 16, 500);
    cycles(20);
    drain(3000);

    // Empty to busy: request at a set delay after the block came back
    stage = "empty to busy after the fill";
    for (int i = 0; i < 8; i++) begin
      qid = 200 + i;
      enqueue_packet(qid, 2, 1);
      wait_scripts(100);
      cycles(10);
      while (model.cells[qid].size() == 0 || model.cells[qid][0].fill_cycle < 0)
        @(negedge clk);
      while (cycle - model.cells[qid][0].fill_cycle < delays[i])
        @(negedge clk);
      count = model.departures_total;
      tm.deq_script.push_back(qid);
      wait_departures(count + 1, 500);
      $display("note cycle %0d: queue %0d requested %0d cycles after its block returned, latency %0d",
               cycle, qid, delays[i], model.last_latency);
      cycles(10);
    end

    // Empty to busy: request as soon as the cell is known
    stage = "empty to busy at once";
    for (int i = 0; i < 4; i++) begin
      qid = 220 + i;
      count = model.departures_total;
      enqueue_packet(qid, 2, 1);
      tm.deq_script.push_back(qid);
      tm.deq_script.push_back(qid);
      wait_departures(count + 2, 2000);
      $display("note cycle %0d: queue %0d requested as soon as known, latency %0d", cycle, qid, model.last_latency);
    end
    drain(3000);

    if (model.hit_count == 0)
      fail("latency: no request found its cell in the head cache");
    figures.push_back($sformatf("FIGURE deq_latency_cycles %0d", model.hit_latency_max));
    $display("note: %0d hits measured, worst %0d cycles", model.hit_count, model.hit_latency_max);
    quiet_check("latency");
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] data;
    longint      reads;
    longint      count;
    bit          ok;
    logic [7:0]  others [6] = '{8'h08, 8'h09, 8'h10, 8'h7F, 8'h80, 8'hFF};

    cycles(100);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_STATUS, {16'(BLOCKS), 14'd0, 1'($test$plusargs("final")), 1'b1}, 32'hFFFF_0003, "STATUS");
    reg_expect(REG_DROP, 0, 32'hFFFF_FFFF, "DROP_COUNT");
    reg_expect(REG_RESERVE, 32, 32'h7FF, "RESERVE");
    reg_expect(REG_CREDITS, hbm.credit_pool, 32'h7F, "CREDITS");
    reg_expect(REG_ERROR, 0, 32'hF, "ERROR");
    reg_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH");
    reg_expect(REG_DEQ, 0, 32'hFFFF_FFFF, "DEQ_COUNT");
    foreach (others[i])
      reg_expect(others[i], 0, 32'hFFFF_FFFF, "unused");

    // Read-write
    stage = "register read-write";
    for (int i = 0; i < 6; i++) begin
      value = (i == 0) ? 32'hFFFF_FFFF : (i == 1) ? 32'h0 : (i == 2) ? 32'hA5A5_5A5A : $urandom;
      reg_write_word(REG_SCRATCH, value);
      reg_expect(REG_SCRATCH, value, 32'hFFFF_FFFF, "SCRATCH");
    end
    reg_write_word(REG_RESERVE, 32'hFFFF_FFFF);
    reg_expect(REG_RESERVE, 32'h7FF, 32'h7FF, "RESERVE");
    reg_write_word(REG_RESERVE, 32'h123);
    reg_expect(REG_RESERVE, 32'h123, 32'h7FF, "RESERVE");
    reg_write_word(REG_RESERVE, 32);

    // Read-only, write-clear and write-one-clear
    reg_write_word(REG_ID, 0);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    reg_write_word(REG_STATUS, 0);
    reg_expect(REG_STATUS, 1, 1, "STATUS after a write");
    reg_write_word(REG_CREDITS, 0);
    reg_expect(REG_CREDITS, hbm.credit_pool, 32'h7F, "CREDITS after a write");
    reg_write_word(REG_DEQ, 32'h55);
    reg_expect(REG_DEQ, 0, 32'hFFFF_FFFF, "DEQ_COUNT after a write");
    reg_write_word(REG_ERROR, 32'hF);
    reg_expect(REG_ERROR, 0, 32'hF, "ERROR after a write");
    reg_write_word(REG_DROP, 32'h1);
    reg_expect(REG_DROP, 0, 32'hFFFF_FFFF, "DROP_COUNT after a write");
    foreach (others[i]) begin
      reg_write_word(others[i], $urandom);
      reg_expect(others[i], 0, 32'hFFFF_FFFF, "unused after a write");
    end

    // Transfers during cell traffic
    stage = "register transfers in traffic";
    random_traffic(0, 128, 500, 800, 5);
    for (int i = 0; i < 24; i++) begin
      value = $urandom;
      reg_write_word(REG_SCRATCH, value);
      reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      reg_expect(REG_SCRATCH, value, 32'hFFFF_FFFF, "SCRATCH");
      reg_expect(REG_RESERVE, 32, 32'h7FF, "RESERVE");
      reg_read(REG_DEQ, data, ok);
      if (ok && (data > model.deq_count || data + 40 < model.deq_count))
        fail($sformatf("DEQ_COUNT read %0d while %0d cells have departed", data, model.deq_count));
    end
    drain(4000);
    quiet_check("registers, traffic");

    // A reserve above the free blocks stops prefetch
    stage = "RESERVE";
    reg_write_word(REG_RESERVE, 32'h7FF);
    reads = hbm.reads_accepted;
    count = model.departures_total;
    for (int q = 600; q < 604; q++)
      enqueue_packet(q, 4, 1);
    for (int q = 600; q < 604; q++)
      tm.deq_script.push_back(q);
    cycles(500);
    if (hbm.reads_accepted != reads)
      fail($sformatf("%0d HBM reads with RESERVE above the number of blocks", hbm.reads_accepted - reads));
    if (model.departures_total != count)
      fail("a cell departed although no block could be fetched");
    reg_write_word(REG_RESERVE, 32);
    wait_departures(count + 4, 2000);
    drain(3000);
    quiet_check("registers, reserve");

    pick_order();
    refresh_slots(0);
    refresh_slots(1);
    reclaims();
    reclaim_three_blocks();
    reclaim_busy_tail();
    every_tag();
  endtask

  // ---------------------------------------------------------------------------
  // Most deficited queue first
  // ---------------------------------------------------------------------------
  // Thirteen queues hold two fetched blocks and two more in HBM. With the
  // prefetch held by RESERVE, k of their cells depart, which leaves deficits
  // of 4, 3 and 2, some of them in one group. Once RESERVE is lowered the
  // reads must come by level: the queues at 4, then those at 3, then those
  // at 2 with the first ones again (4 less the 2 cells of a fetch). The
  // read port is always ready, because a pick that cannot issue is
  // cancelled and the pick after it takes the group's runner-up. Lanes 0, 3
  // and 9 of group 1 are at 4, so after the picks of lanes 0 and 3 the
  // group's runner-up must be lane 9, the last of them, and a second read
  // of lane 3 at that point fails the order.
  task automatic pick_order();
    int     queues [13] = '{16, 19, 25, 117, 17, 51, 200, 300, 18, 84, 180, 201, 400};
    int     departed [13] = '{4, 4, 4, 4, 3, 3, 3, 3, 2, 2, 2, 2, 2};
    int     level [int];
    int     expected;
    longint count;
    stage = "pick order";
    foreach (queues[i])
      enqueue_packet(queues[i], 8, 1);
    wait_scripts(200);
    cycles(400);
    reg_write_word(REG_RESERVE, RESERVE_OFF);
    count = model.departures_total;
    foreach (queues[i]) begin
      repeat (departed[i])
        tm.deq_script.push_back(queues[i]);
      level[queues[i]] = departed[i];
    end
    wait_departures(count + 38, 1000);
    cycles(100);
    hbm.read_log.delete();
    hbm.rd_rate = 1000;
    hbm.latency_min = 20;
    hbm.latency_max = 20;
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    wait_reads(0, 17, 1000);
    cycles(100);
    if (hbm.read_log.size() != 17)
      fail($sformatf("pick order: %0d reads after the release, expected 17", hbm.read_log.size()));
    foreach (hbm.read_log[i]) begin
      expected = (i < 4) ? 4 : (i < 8) ? 3 : 2;
      if (!level.exists(hbm.read_log[i]) || level[hbm.read_log[i]] != expected) begin
        defer_fail($sformatf("pick order: read %0d of the release is of queue %0d at deficit %0d, expected one at %0d",
                             i, hbm.read_log[i], level.exists(hbm.read_log[i]) ? level[hbm.read_log[i]] : -1,
                             expected));
        break;
      end
      if (level[hbm.read_log[i]] == 4)
        level[hbm.read_log[i]] = 2;
    end
    hbm_random();
    drain(3000);
    quiet_check("pick order");
  endtask

  // ---------------------------------------------------------------------------
  // Refresh of a group dirtied in the refresh slots
  // ---------------------------------------------------------------------------
  // With the prefetch held by RESERVE, six queues in six groups stand at
  // deficit 2, so a pick takes every pick slot and none issues. The sixteen
  // queues of group 52 hold four fetched cells each and nothing in HBM, so
  // they are never candidates. One of them departs every other cycle, and
  // queue 577 departs its four fetched cells in the cycles between. The
  // refresh then has two dirty groups, and round robin must reach group 36
  // by its second slot. RESERVE is lowered while group 52 still departs,
  // and queue 577, the only queue at deficit 4, must be read first or right
  // after the pick in between. The ports do not show which cycles are
  // refresh slots, so the stage runs in both cycle parities, and in one of
  // them every departure of queue 577 falls in a refresh slot.
  localparam int REFRESH_BUSY_FIRST = 832;
  localparam int REFRESH_QUEUE      = 577;
  localparam int REFRESH_PICKS      = 6;
  localparam int REFRESH_TRAIN      = 64;

  int refresh_picks [REFRESH_PICKS] = '{121, 210, 305, 430, 660, 1000};

  task automatic refresh_slots(input int parity);
    int     first;
    int     position;
    bit     running;
    string  reads;
    longint count;
    stage = $sformatf("refresh slots, parity %0d", parity);
    hbm.rd_rate = 1000;
    hbm.latency_min = 20;
    hbm.latency_max = 20;
    for (int q = REFRESH_BUSY_FIRST; q < REFRESH_BUSY_FIRST + 16; q++)
      enqueue_packet(q, 4, 1);
    enqueue_packet(REFRESH_QUEUE, 8, 1);
    foreach (refresh_picks[i])
      enqueue_packet(refresh_picks[i], 8, 1);
    wait_scripts(400);
    cycles(400);

    // Picks in every slot, none issued
    reg_write_word(REG_RESERVE, RESERVE_OFF);
    count = model.departures_total;
    foreach (refresh_picks[i])
      repeat (2)
        tm.deq_script.push_back(refresh_picks[i]);
    wait_departures(count + 2 * REFRESH_PICKS, 500);
    cycles(50);

    // Departures in alternate cycles
    while ((cycle - model.init_done_cycle) % 2 != parity)
      @(negedge clk);
    for (int i = 0; i < REFRESH_TRAIN; i++) begin
      tm.deq_script.push_back(REFRESH_BUSY_FIRST + i % 16);
      tm.deq_script.push_back((i >= 4 && i < 8) ? REFRESH_QUEUE : -1);
    end
    while (model.cells[REFRESH_QUEUE].size() > 4)
      @(negedge clk);

    first = hbm.read_log.size();
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    wait_reads(first, 2, 200);
    running = tm.deq_script.size() > 0;
    position = -1;
    reads = "";
    for (int i = first; i < hbm.read_log.size(); i++) begin
      reads = $sformatf("%s %0d", reads, hbm.read_log[i]);
      if (hbm.read_log[i] == REFRESH_QUEUE && position < 0)
        position = i - first;
    end
    $display("note cycle %0d: %s, reads of the release of queues%s, %0d requests still scripted", cycle, stage,
             reads, tm.deq_script.size());
    if (!running)
      fail($sformatf("%s: the departures of group 52 ended before two reads followed the release", stage));
    if (position < 0 || position > 1)
      defer_fail($sformatf("%s: the first two reads of the release are of queues %0d and %0d, but queue %0d stands at deficit 4 and the others at 2",
                           stage, hbm.read_log[first], hbm.read_log[first + 1], REFRESH_QUEUE));
    wait_scripts(400);
    hbm_random();
    drain(3000);
    quiet_check(stage);
  endtask

  // ---------------------------------------------------------------------------
  // Reclaims
  // ---------------------------------------------------------------------------
  // Sixteen queues hold two fetched blocks each and have had one cell leave,
  // so each of their departures left a half-read head with a block behind it
  // (deep). With no block free above RESERVE and HBM reads held off, a 2-cell
  // packet of another queue, only in HBM, is asked for, and the first of the
  // sixteen right behind it. That queue is passed over while its request
  // waits, so the first victim is the second queue, the oldest deep
  // departure left. Later victims are only checked to be among the sixteen,
  // because a probe refused while every lock is held may use up its entry.
  // RESERVE is restored before the reads go on, so no reclaim follows, and
  // the blocks are read again in request order.
  localparam int CANDIDATES      = 16;
  localparam int FIRST_CANDIDATE = 660;
  localparam int STARVING        = 680;

  task automatic reclaims();
    int     first_again;
    int     queue;
    string  again;
    longint count;
    stage = "reclaims";
    for (int q = FIRST_CANDIDATE; q < FIRST_CANDIDATE + CANDIDATES; q++)
      enqueue_packet(q, 4, 1);
    wait_scripts(200);
    cycles(400);
    count = model.departures_total;
    for (int q = FIRST_CANDIDATE; q < FIRST_CANDIDATE + CANDIDATES; q++)
      tm.deq_script.push_back(q);
    wait_departures(count + CANDIDATES, 500);

    // Starving request with a waiting one behind it
    allow_fetches(0);
    first_again = hbm.again_log.size();
    count = model.departures_total;
    enqueue_packet(STARVING, 2, 1);
    wait_scripts(200);
    cycles(200);
    hbm.rd_rate = 0;
    tm.deq_script.push_back(STARVING);
    tm.deq_script.push_back(FIRST_CANDIDATE);
    tm.deq_script.push_back(STARVING);
    wait_scripts(200);
    cycles(300);
    if (model.departures_total != count)
      fail("reclaims: a cell departed while HBM reads were held off");
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    hbm_random();
    wait_departures(count + 3, 2000);

    // Every cell left, and the victims' blocks read again
    for (int q = FIRST_CANDIDATE; q < FIRST_CANDIDATE + CANDIDATES; q++)
      repeat (model.avail[q])
        tm.deq_script.push_back(q);
    wait_scripts(8000);
    while (model.outstanding() > 0)
      @(negedge clk);
    if (hbm.again_log.size() == first_again)
      fail("reclaims: no block was read again while no block was free above RESERVE");
    else if (hbm.again_log[first_again] != FIRST_CANDIDATE + 1)
      defer_fail($sformatf("reclaims: the first block read again is of queue %0d, expected queue %0d, the oldest deep departure without a request waiting",
                           hbm.again_log[first_again], FIRST_CANDIDATE + 1));
    for (int i = first_again; i < hbm.again_log.size(); i++) begin
      queue = hbm.again_log[i];
      if (queue <= FIRST_CANDIDATE || queue >= FIRST_CANDIDATE + CANDIDATES) begin
        defer_fail($sformatf("reclaims: a block of queue %0d was read again, but the victims are queues %0d to %0d, %0d having a request waiting",
                             queue, FIRST_CANDIDATE + 1, FIRST_CANDIDATE + CANDIDATES - 1, FIRST_CANDIDATE));
        break;
      end
    end
    again = "";
    for (int i = first_again; i < hbm.again_log.size(); i++)
      again = $sformatf("%s %0d", again, hbm.again_log[i]);
    $display("note cycle %0d: reclaims, %0d blocks read again, of queues%s", cycle, hbm.again_log.size() - first_again,
             again);
    drain(3000);
    quiet_check("reclaims");
  endtask

  // A reclaim takes only a list of one block, or of two ending in the
  // probed block, and leaves any other list whole. A queue holds at most
  // LOOKAHEAD fetched cells, and a half block is closed only for a waiting
  // request whose cell it then holds, ahead of every fetched block, so the
  // only list of three is a relinked half block with two fetched blocks
  // behind it. Queue 690 builds it behind a request of queue 697, whose read
  // has a long latency, and its half block holds the cell that its own
  // request waits for. Queue 691 then starves with the prefetch held, so
  // the reclaims take the one-block lists of queues 692 to 696, all five,
  // because they go on until more than SPARE blocks are free. No block of
  // 690 may be read again, whether its request passes it over or the op
  // leaves its list whole, and none of 697, whose fill is still due.
  localparam int THREE_BLOCKS  = 690;
  localparam int STARVING_TOO  = 691;
  localparam int SINGLE_FIRST  = 692;
  localparam int SINGLES       = 5;
  localparam int HELD_READ     = 697;
  localparam int HELD_LATENCY  = 2500;

  task automatic reclaim_three_blocks();
    longint count;
    longint held_due;
    int     first;
    int     first_again;
    int     queue;
    int     seen [int];
    string  fetched;
    string  again;
    stage = "reclaim of a list of three";

    // Lists of one block
    for (int q = SINGLE_FIRST; q < SINGLE_FIRST + SINGLES; q++)
      enqueue_packet(q, 2, 1);
    wait_scripts(100);
    cycles(300);

    // Oldest request held by a long read
    first = hbm.read_log.size();
    hbm.latency_min = HELD_LATENCY;
    hbm.latency_max = HELD_LATENCY;
    enqueue_packet(HELD_READ, 2, 1);
    wait_reads(first, 1, 500);
    held_due = cycle + HELD_LATENCY;
    hbm.latency_min = 20;
    hbm.latency_max = 60;
    if (hbm.read_log[first] != HELD_READ)
      fail($sformatf("%s: the read after the arrivals of queue %0d is of queue %0d", stage, HELD_READ,
                     hbm.read_log[first]));

    // Half block for a waiting request, then two fetched blocks
    count = model.departures_total;
    enqueue_packet(THREE_BLOCKS, 1, 1);
    wait_scripts(100);
    cycles(12);
    tm.deq_script.push_back(HELD_READ);
    tm.deq_script.push_back(THREE_BLOCKS);
    wait_scripts(100);
    cycles(100);
    enqueue_packet(THREE_BLOCKS, 4, 1);
    wait_scripts(100);
    cycles(300);
    fetched = "";
    foreach (model.cells[THREE_BLOCKS][i])
      fetched = $sformatf("%s %0d", fetched, model.cells[THREE_BLOCKS][i].fetched);
    if (model.cells[THREE_BLOCKS].size() != 5 || model.cells[THREE_BLOCKS][0].fetched ||
        !model.cells[THREE_BLOCKS][1].fetched || !model.cells[THREE_BLOCKS][2].fetched ||
        !model.cells[THREE_BLOCKS][3].fetched || !model.cells[THREE_BLOCKS][4].fetched)
      fail($sformatf("%s: queue %0d holds cells fetched%s, expected 0 1 1 1 1 for a half block and two fetched blocks",
                     stage, THREE_BLOCKS, fetched));

    // Starving request with the prefetch held
    allow_fetches(0);
    first_again = hbm.again_log.size();
    enqueue_packet(STARVING_TOO, 2, 1);
    wait_scripts(200);
    cycles(200);
    hbm.rd_rate = 0;
    tm.deq_script.push_back(STARVING_TOO);
    wait_scripts(200);
    cycles(300);
    if (model.departures_total != count || cycle >= held_due)
      fail($sformatf("%s: %0d cells departed by cycle %0d, while the reclaims ran, and the read of queue %0d that holds them back is due at cycle %0d",
                     stage, model.departures_total - count, cycle, HELD_READ, held_due));
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    hbm_random();
    wait_departures(count + 3, HELD_LATENCY + 1000);

    // Every cell left, and only the lists of one block read again
    repeat (model.avail[THREE_BLOCKS])
      tm.deq_script.push_back(THREE_BLOCKS);
    drain(3000);
    again = "";
    for (int i = first_again; i < hbm.again_log.size(); i++)
      again = $sformatf("%s %0d", again, hbm.again_log[i]);
    $display("note cycle %0d: %s, %0d blocks read again, of queues%s", cycle, stage,
             hbm.again_log.size() - first_again, again);
    if (hbm.again_log.size() == first_again)
      fail($sformatf("%s: no block was read again while queue %0d starved", stage, STARVING_TOO));
    for (int i = first_again; i < hbm.again_log.size(); i++) begin
      queue = hbm.again_log[i];
      if (queue == THREE_BLOCKS)
        defer_fail($sformatf("%s: a block of queue %0d was read again, but its list of a half block and two fetched blocks must stay whole",
                             stage, THREE_BLOCKS));
      else if (queue < SINGLE_FIRST || queue >= SINGLE_FIRST + SINGLES)
        defer_fail($sformatf("%s: a block of queue %0d was read again, but the victims are queues %0d to %0d",
                             stage, queue, SINGLE_FIRST, SINGLE_FIRST + SINGLES - 1));
      else begin
        if (seen.exists(queue))
          defer_fail($sformatf("%s: the one block of queue %0d was read again twice", stage, queue));
        seen[queue] = 1;
      end
    end
    if (seen.num() != SINGLES)
      defer_fail($sformatf("%s: %0d of the %0d lists of one block were read again, but the reclaims go on until more than SPARE blocks are free above the reserve, and only these lists can give them",
                           stage, seen.num(), SINGLES));
    quiet_check("reclaim of a list of three");
  endtask

  // A probe refuses a list whose last block is still being filled. After a
  // reset, each of BUSY_QUEUES queues has two blocks in HBM. The first
  // blocks are fetched and filled, then the second ones are fetched with a
  // long latency, so their reads hold most of the tags at once, the last of
  // them on a block of row 16 or above. The queue of the read with tag
  // BUSY_TAG departs one cell, which leaves it the only deep departure, and
  // another queue then starves with no block free above RESERVE. Every busy
  // list ends in a block still being filled, so no block may be reclaimed
  // and read again before its first response, which the HBM model checks,
  // and the victim's last cells are asked for while that response waits,
  // once the probes have had time to name it.
  localparam int BUSY_FIRST   = 720;
  localparam int BUSY_QUEUES  = 29;
  localparam int BUSY_TAG     = 28;
  localparam int BUSY_LATENCY = 1500;
  localparam int BUSY_STARVE  = 760;
  localparam int BUSY_PROBES  = 200;

  task automatic reclaim_busy_tail();
    int     fetched [$];
    int     victim;
    longint count;
    stage = "reclaim of a list still being filled";
    hbm.credit_pool = 64;
    reg_phase();
    pulse_reset(1, 1, 100.0);
    wait_ready();
    reg_write_word(REG_RESERVE, RESERVE_OFF);
    for (int q = BUSY_FIRST; q < BUSY_FIRST + BUSY_QUEUES; q++)
      enqueue_packet(q, 4, 1);
    wait_scripts(500);
    while (!hbm.idle() || hbm_wr_valid)
      @(negedge clk);
    cycles(20);

    // First blocks with the read port always ready. A pick that meets a
    // read still held by hbm_rd_ready is cancelled, and the pick in between
    // may then take a queue at deficit 2, which uses up the round without
    // the cancelled queue.
    staged_seen.delete();
    hbm.read_log.delete();
    hbm.rd_rate = 1000;
    fetch_blocks(BUSY_QUEUES, 20, fetched);
    hbm_random();
    if (fetched.size() != BUSY_QUEUES)
      fail($sformatf("%s: the first round read %0d of the %0d queues, each at deficit 4 with the read port always ready",
                     stage, fetched.size(), BUSY_QUEUES));
    while (!hbm.idle())
      @(negedge clk);
    cycles(20);
    fetch_blocks(BUSY_QUEUES, BUSY_LATENCY, fetched);
    victim = -1;
    foreach (hbm.reads[i])
      if (hbm.reads[i].tag == BUSY_TAG)
        victim = int'(hbm.reads[i].addr[19:10]);
    $display("note cycle %0d: %s, %0d reads held, tag %0d on queue %0d", cycle, stage, hbm.reads.size(), BUSY_TAG,
             victim);
    if (victim < 0)
      victim = BUSY_FIRST + BUSY_QUEUES - 1;

    count = model.departures_total;
    tm.deq_script.push_back(victim);
    wait_departures(count + 1, 500);

    allow_fetches(0);
    enqueue_packet(BUSY_STARVE, 2, 1);
    wait_scripts(200);
    while (hbm_wr_valid || hbm.blocks_stored() == 0)
      @(negedge clk);
    cycles(20);
    tm.deq_script.push_back(BUSY_STARVE);
    wait_scripts(200);
    cycles(BUSY_PROBES);
    repeat (3)
      tm.deq_script.push_back(victim);
    wait_scripts(200);
    wait_departures(count + 5, 2 * BUSY_LATENCY);
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    drain(4000);
    quiet_check("reclaim of a list still being filled");
  endtask

  // Every tag in flight. Tags are taken lowest first, and the other stages
  // hold too few reads at once to reach the high tags. Thirty-two queues
  // each hold two blocks in HBM. With the pool of 64 credits given after
  // the reset of the stage before, the read port always ready and a latency
  // longer than the 64 issues take, all 64 reads are outstanding together.
  // The response to each tag must fill its block, so every cell departs
  // and ERROR stays clear.
  localparam int TAG_FIRST   = 768;
  localparam int TAG_QUEUES  = 32;
  localparam int TAG_READS   = 64;
  localparam int TAG_LATENCY = 300;

  task automatic every_tag();
    int     fetched [$];
    bit     seen [TAG_READS];
    int     tags;
    longint count;
    stage = "every tag in flight";
    reg_write_word(REG_RESERVE, RESERVE_OFF);
    for (int q = TAG_FIRST; q < TAG_FIRST + TAG_QUEUES; q++)
      enqueue_packet(q, 4, 1);
    wait_scripts(500);
    while (!hbm.idle() || hbm_wr_valid)
      @(negedge clk);
    cycles(20);

    staged_seen.delete();
    hbm.rd_rate = 1000;
    fetch_blocks(TAG_READS, TAG_LATENCY, fetched);
    tags = 0;
    foreach (hbm.reads[i])
      if (!seen[hbm.reads[i].tag]) begin
        seen[hbm.reads[i].tag] = 1;
        tags++;
      end
    $display("note cycle %0d: %s, %0d reads held with %0d tags", cycle, stage, hbm.reads.size(), tags);
    if (tags != TAG_READS)
      fail($sformatf("%s: %0d tags held at once, expected all %0d", stage, tags, TAG_READS));
    hbm_random();

    count = model.departures_total;
    for (int q = TAG_FIRST; q < TAG_FIRST + TAG_QUEUES; q++)
      repeat (4)
        tm.deq_script.push_back(q);
    wait_departures(count + 4 * TAG_QUEUES, TAG_LATENCY + 1000);
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    drain(3000);
    quiet_check(stage);
  endtask

  // ---------------------------------------------------------------------------
  // rst_n alone
  // ---------------------------------------------------------------------------
  task automatic check_first_arrival(input string label);
    if (model.first_arrival_cycle != model.enq_ready_rise)
      fail($sformatf("%s: the cell offered while enq_ready was low entered at cycle %0d, enq_ready rose at %0d",
                     label, model.first_arrival_cycle, model.enq_ready_rise));
  endtask

  localparam int CLOSE_QUEUE = 77;
  localparam int CLOSE_CUTS  = 20;
  localparam int CLOSE_WAIT  = 500;

  task automatic test_reset_clk();
    logic [31:0] data;
    logic [31:0] value;
    realtime     reset_time;
    longint      count;
    bit          ok;

    // In mid-traffic, with a register read crossing
    stage = "rst_n in traffic";
    for (int round = 0; round < 2; round++) begin
      random_traffic(0, 256, 700, 900, 6);
      cycles(500 + $urandom_range(400));
      reg_start(0, REG_ID, '0);
      #($urandom_range(30000) / 1000.0);
      traffic_off();
      rst_n = 0;
      tm.enq_script.delete();
      tm.deq_script.delete();
      enqueue_packet(5, 3, 1);
      pulse_reset(1, 0, RESET_MIN_NS);
      reg_finish(data, ok);
      if (!ok)
        defer_fail("rst_n alone: register read of ID crossing the reset was not acknowledged");
      else if (data != ID_VALUE)
        fail($sformatf("rst_n alone: register read of ID crossing the reset returned %h", data));
      wait_ready();
      wait_scripts(100);
      check_first_arrival("rst_n alone");
      tm.deq_script.push_back(5);
      tm.deq_script.push_back(5);
      tm.deq_script.push_back(5);
      reg_expect(REG_SCRATCH, 0, 32'hFFFF_FFFF, "SCRATCH after rst_n");
      reg_expect(REG_RESERVE, 32, 32'h7FF, "RESERVE after rst_n");
      random_traffic(0, 256, 600, 900, 6);
      cycles(300);
      drain(4000);
      quiet_check("rst_n alone in traffic");
    end

    // In each cycle of a close, then the same queue's one-cell tail after
    // the sweep, which clears the closed flags that have no reset
    stage = "rst_n during a close";
    for (int d = 0; d < CLOSE_CUTS; d++) begin
      enqueue_packet(CLOSE_QUEUE, 1, 1);
      wait_scripts(100);
      cycles(12);
      tm.deq_script.push_back(CLOSE_QUEUE);
      cycles(d);
      rst_n = 0;
      tm.enq_script.delete();
      tm.deq_script.delete();
      pulse_reset(1, 0, RESET_MIN_NS);
      wait_ready();
      count = model.departures_total;
      enqueue_packet(CLOSE_QUEUE, 1, 1);
      wait_scripts(100);
      cycles(12);
      tm.deq_script.push_back(CLOSE_QUEUE);
      wait_departures(count + 1, CLOSE_WAIT);
    end
    cycles(50);
    quiet_check("rst_n during a close");

    // In each reg_clk cycle of a transfer
    stage = "rst_n in register transfers";
    for (int k = 0; k < REG_CUTS; k++) begin
      for (int write = 0; write < 2; write++) begin
        value = $urandom;
        reg_phase();
        reg_start(write, write ? REG_SCRATCH : REG_ID, value);
        @(posedge reg_req);
        #(REG_CUT[k]);
        reset_time = $realtime;
        pulse_reset(1, 0, RESET_MIN_NS);
        reg_finish(data, ok);
        if (!ok) begin
          defer_fail($sformatf("rst_n %0.1f ns into a register %s: no reg_ack", REG_CUT[k], write ? "write" : "read"));
          continue;
        end
        if (!write && data != ID_VALUE)
          fail($sformatf("rst_n %0.1f ns into a read of ID: read %h", REG_CUT[k], data));
        wait_ready();
        if (write)
          reg_expect(REG_SCRATCH, (reg_ack_time > reset_time) ? value : 0, 32'hFFFF_FFFF,
                     $sformatf("SCRATCH after rst_n %0.1f ns into its write, acknowledged %0s the reset", REG_CUT[k],
                               (reg_ack_time > reset_time) ? "after" : "before"));
        reg_expect(REG_STATUS, 1, 1, "STATUS init_done");
      end
    end
    cycles(50);
    quiet_check("rst_n in register transfers");
  endtask

  // ---------------------------------------------------------------------------
  // reg_rst_n alone
  // ---------------------------------------------------------------------------
  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    realtime     reset_time;
    bit          ok;
    bit          acked;

    random_traffic(0, 256, 600, 900, 6);
    previous = $urandom;
    reg_write_word(REG_SCRATCH, previous);

    for (int k = 0; k < REG_CUTS; k++) begin
      value = $urandom;
      reg_phase();
      reg_start(1, REG_SCRATCH, value);
      @(posedge reg_req);
      #(REG_CUT[k]);
      reset_time = $realtime;
      reg_rst_n = 0;
      reg_finish(data, ok);
      acked = ok;

      // Released 0.5 ns ahead of a falling edge, so the read below is
      // sampled at the first rising edge after the reset; the cut before the
      // request is sampled is held 5 ns longer to keep that phase.
      #(reset_time + RESET_MIN_NS + (k == 0 ? 5.0 : 0.0) - $realtime);
      reg_start(0, REG_ID, '0);
      reg_rst_n = 1;
      reg_finish(data, ok);
      if (!ok)
        defer_fail($sformatf("reg_rst_n %0.1f ns into a write: the read in the first cycle after the reset was not acknowledged",
                             REG_CUT[k]));
      else if (data != ID_VALUE)
        fail($sformatf("reg_rst_n %0.1f ns into a write: the read of ID in the first cycle after the reset returned %h",
                       REG_CUT[k], data));
      reg_read(REG_SCRATCH, data, ok);
      if (ok && (acked ? data != value : (data != value && data != previous)))
        fail($sformatf("reg_rst_n %0.1f ns into a write of %h: SCRATCH read %h, earlier value %h", REG_CUT[k], value,
                       data, previous));
      previous = $urandom;
      reg_write_word(REG_SCRATCH, previous);
      reg_expect(REG_SCRATCH, previous, 32'hFFFF_FFFF, "SCRATCH after reg_rst_n");
    end

    // Reset with the bus idle: no phantom access
    stage = "reg_rst_n with an idle bus";
    reg_phase();
    pulse_reset(0, 1, RESET_MIN_NS);
    cycles(200);
    reg_expect(REG_SCRATCH, previous, 32'hFFFF_FFFF, "SCRATCH after reg_rst_n with an idle bus");
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    drain(4000);
    quiet_check("reg_rst_n alone");
  endtask

  // ---------------------------------------------------------------------------
  // Both resets together at the minimum length
  // ---------------------------------------------------------------------------
  task automatic test_reset_both();
    logic [31:0] data;
    bit          ok;

    for (int round = 0; round < 4; round++) begin
      stage = $sformatf("both resets, round %0d", round);
      random_traffic(0, 512, 700, 900, 6);
      cycles(300 + $urandom_range(600));
      reg_start(1, REG_SCRATCH, $urandom);
      #($urandom_range(40000) / 1000.0);
      traffic_off();
      reg_phase();
      rst_n = 0;
      reg_rst_n = 0;
      tm.enq_script.delete();
      tm.deq_script.delete();
      enqueue_packet(9, 2, 1);
      #(RESET_MIN_NS);
      reg_finish(data, ok);
      reg_start(0, REG_SCRATCH, '0);
      rst_n = 1;
      reg_rst_n = 1;
      reg_finish(data, ok);
      if (!ok)
        defer_fail("both resets: the read in the first reg_clk cycle after them was not acknowledged");
      else begin
        if (data != 0)
          fail($sformatf("both resets: SCRATCH read %h in the first cycle after them", data));
        if (model.in_init)
          fail("both resets: reg_ack before the init sweep ended");
      end
      wait_ready();
      wait_scripts(100);
      check_first_arrival("both resets");
      tm.deq_script.push_back(9);
      tm.deq_script.push_back(9);
      random_traffic(0, 512, 600, 900, 6);
      cycles(300);
      drain(4000);
      quiet_check("both resets");
    end
  endtask

  // ---------------------------------------------------------------------------
  // R1 and case 4: half tail blocks
  // ---------------------------------------------------------------------------
  task automatic test_closes();
    int     lengths [4] = '{1, 3, 5, 7};
    int     worst;
    int     qid;
    longint start;
    longint count;
    longint writes [8];

    // Odd-length packets to idle queues
    stage = "R1 odd packets";
    for (int q = 300; q < 364; q++)
      enqueue_packet(q, lengths[q % 4], 1);
    wait_scripts(1000);
    cycles(100);
    drain(6000);
    $display("note: odd packets to idle queues, worst request-to-cell %0d cycles", model.latency_max);

    // Requested as soon as known
    stage = "R1 requested at once";
    for (int q = 400; q < 416; q++) begin
      enqueue_packet(q, 3, 2);
      repeat (3)
        tm.deq_script.push_back(q);
    end
    drain(6000);

    // The last cell under full enqueue load
    stage = "R1 under full load";
    hbm.wr_rate = 900;
    hbm.rd_rate = 900;
    random_traffic(0, 256, 1000, 1000, 4);
    worst = 0;
    for (int i = 0; i < 8; i++) begin
      qid = 700 + i;
      cycles(150);
      enqueue_packet(qid, (i % 3) * 2 + 1, 1);
      wait_scripts(200);
      cycles(12);
      repeat (model.avail[qid])
        tm.deq_script.push_back(qid);
      start = cycle;
      while (model.cells[qid].size() > 0) begin
        @(negedge clk);
        if (cycle - start > 3000)
          fail($sformatf("R1: queue %0d still holds %0d cells under full enqueue load", qid, model.cells[qid].size()));
      end
      if (model.queue_latency[qid] > worst)
        worst = model.queue_latency[qid];
    end
    $display("note: last cell of a packet under full enqueue load, worst %0d cycles", worst);
    drain(8000);

    // One-cell tails requested one at a time under unbroken arrivals, each
    // queue's next cell 30 cycles after its request. The last queue gets no
    // next cell, and its one cell must still leave while the arrivals go on.
    stage = "R1 closes waiting under full load";
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;
    for (int q = 560; q < 567; q++)
      enqueue_packet(q, 1, 1);
    wait_scripts(100);
    cycles(12);
    set_list(tm.enq_set, 600, 64);
    tm.enq_pattern = PAT_RANDOM;
    tm.pkt_min = 2;
    tm.pkt_max = 2;
    tm.pkt_even = 1;
    tm.min_gap = 0;
    tm.deq_rate = 0;
    tm.backlog_limit = 1_000_000;
    tm.enq_rate = 1000;
    for (int q = 560; q < 566; q++) begin
      count = model.departures_total;
      tm.deq_script.push_back(q);
      cycles(30);
      enqueue_packet(q, 1, 1);
      wait_departures(count + 1, 1000);
    end
    tm.deq_script.push_back(566);
    start = cycle;
    while (model.cells[566].size() > 0) begin
      @(negedge clk);
      if (cycle - start > 500)
        fail($sformatf("R1: the one cell of queue 566 is still held %0d cycles after its request under unbroken arrivals",
                       cycle - start));
    end
    $display("note: last one-cell tail left %0d cycles after its request under unbroken arrivals", cycle - start);
    cycles(200);
    tm.enq_rate = 0;
    drain(8000);
    hbm_random();

    // Case 4: an empty queue, writeback stopped, cells 0 and 1 then a half block
    stage = "case 4";
    hbm.wr_rate = 0;
    enqueue_packet(500, 3, 2);
    wait_scripts(100);
    cycles(12);
    tm.deq_script.push_back(500);
    cycles(200);
    hbm.wr_rate = 750;
    tm.deq_script.push_back(500);
    tm.deq_script.push_back(500);
    drain(3000);

    // Case 4 with the writeback output full of other blocks
    stage = "case 4, output full";
    hbm.wr_rate = 0;
    for (int q = 510; q < 515; q++)
      enqueue_packet(q, 2, 1);
    enqueue_packet(501, 3, 2);
    wait_scripts(100);
    cycles(12);
    tm.deq_script.push_back(501);
    cycles(200);
    hbm.wr_rate = 750;
    tm.deq_script.push_back(501);
    tm.deq_script.push_back(501);
    drain(3000);

    // Relinked half blocks stay out of the deficit: three of them, then a
    // backlog in HBM that the prefetch may fetch only up to LOOKAHEAD
    stage = "half blocks, then a backlog";
    for (int i = 0; i < 3; i++) begin
      count = model.departures_total;
      enqueue_packet(520, 1, 1);
      wait_scripts(100);
      cycles(12);
      tm.deq_script.push_back(520);
      wait_departures(count + 1, 2000);
    end
    enqueue_packet(520, 12, 1);
    wait_scripts(100);
    cycles(400);
    repeat (12)
      tm.deq_script.push_back(520);
    drain(3000);

    // Cell 0 of each queue is asked for while its first full blocks are in
    // writes that the write port holds, so the close check finds the ring
    // not empty and the tail stays open. With only cell 0 asked for, the
    // prefetch stops at LOOKAHEAD, and each last cell leaves later through a
    // close once its ring is empty.
    stage = "case 4, eight closes refused behind writes";
    for (int q = 530; q < 538; q++) begin
      hbm.wr_rate = 0;
      count = model.departures_total;
      enqueue_packet(q, 13, 1);
      wait_scripts(100);
      cycles(12);
      tm.deq_script.push_back(q);
      cycles(100);
      hbm.wr_rate = 750;
      wait_departures(count + 1, 2000);
    end
    for (int q = 530; q < 538; q++)
      repeat (12)
        tm.deq_script.push_back(q);
    drain(6000);

    // Five full blocks of other queues fill the write output first, so each
    // queue's ring is still empty when cell 0 is asked for, and its six full
    // blocks wait in the writeback FIFO. The enqueue must refuse the close at
    // the reservation count. One more cell then completes the open tail, so
    // each queue writes exactly seven blocks.
    stage = "case 4, eight closes refused at the reservation count";
    for (int q = 870; q < 878; q++) begin
      hbm.wr_rate = 0;
      count = model.departures_total;
      writes[q - 870] = hbm.queue_writes[q];
      for (int other = 0; other < 5; other++)
        enqueue_packet(880 + 5 * (q - 870) + other, 2, 1);
      enqueue_packet(q, 13, 1);
      wait_scripts(100);
      cycles(12);
      tm.deq_script.push_back(q);
      cycles(100);
      hbm.wr_rate = 750;
      wait_departures(count + 1, 2000);
      cycles(100);
    end
    for (int q = 870; q < 878; q++)
      enqueue_packet(q, 1, 1);
    wait_scripts(100);
    cycles(12);
    for (int q = 877; q >= 870; q--)
      repeat (13)
        tm.deq_script.push_back(q);
    drain(6000);
    for (int q = 870; q < 878; q++)
      if (hbm.queue_writes[q] - writes[q - 870] != 7)
        defer_fail($sformatf("%s: queue %0d wrote %0d blocks, expected 7 with its tail still open after the close",
                             stage, q, hbm.queue_writes[q] - writes[q - 870]));

    // Each queue's close is refused while its one full block waits behind a
    // full write output, and the block is then fetched and left half read
    // with the tail open. Cells 1 and 2 of all nine are then asked for, and
    // each last cell leaves through a close once its list is empty.
    stage = "case 4, nine half-read heads with open tails";
    for (int q = 540; q < 549; q++) begin
      hbm.wr_rate = 0;
      count = model.departures_total;
      for (int other = 0; other < 5; other++)
        enqueue_packet(550 + 5 * (q - 540) + other, 2, 1);
      enqueue_packet(q, 3, 1);
      wait_scripts(100);
      cycles(12);
      tm.deq_script.push_back(q);
      cycles(100);
      hbm.wr_rate = 750;
      wait_departures(count + 1, 2000);
      cycles(100);
    end
    for (int q = 548; q >= 540; q--)
      repeat (2)
        tm.deq_script.push_back(q);
    drain(6000);

    // All three cells are asked for while the full block waits behind a full
    // write output, so every close sent for them is refused at the
    // reservation count. The close of cell 2 must be sent again once the
    // block has reached the head list and left it empty. The half block is
    // relinked, never written.
    stage = "case 4, close sent again after a refusal";
    for (int q = 930; q < 934; q++) begin
      hbm.wr_rate = 0;
      count = model.departures_total;
      writes[0] = hbm.queue_writes[q];
      for (int other = 0; other < 5; other++)
        enqueue_packet(940 + 5 * (q - 930) + other, 2, 1);
      enqueue_packet(q, 3, 1);
      wait_scripts(100);
      cycles(12);
      repeat (3)
        tm.deq_script.push_back(q);
      cycles(100);
      hbm.wr_rate = 750;
      wait_departures(count + 3, 2000);
      if (hbm.queue_writes[q] - writes[0] != 1)
        defer_fail($sformatf("%s: queue %0d wrote %0d blocks, expected 1 with its half block relinked",
                             stage, q, hbm.queue_writes[q] - writes[0]));
    end
    drain(3000);

    // Case 4 with the half block arriving after the miss
    stage = "case 4, half block after the miss";
    hbm.wr_rate = 0;
    enqueue_packet(502, 2, 2);
    wait_scripts(100);
    cycles(12);
    tm.deq_script.push_back(502);
    cycles(20);
    enqueue_packet(502, 1, 1);
    wait_scripts(100);
    cycles(12);
    tm.deq_script.push_back(502);
    tm.deq_script.push_back(502);
    cycles(200);
    hbm.wr_rate = 750;
    drain(3000);
    quiet_check("closes");
  endtask

  // ---------------------------------------------------------------------------
  // R2 and case 5: drops
  // ---------------------------------------------------------------------------
  task automatic test_drops();
    int  queue;
    longint written;
    int  packet;
    int  first;
    bit  dropped;
    bit  pattern [4];
    longint drops;

    model.drops_allowed = 1;

    // Queue sweep with writeback stopped
    stage = "R2 sweep";
    hbm.wr_rate = 0;
    set_list(tm.enq_set, 0, QUEUES);
    tm.enq_pattern = PAT_ROUND;
    tm.pkt_min = 1;
    tm.pkt_max = 1;
    tm.enq_rate = 1000;
    cycles(2 * QUEUES + 400);
    tm.enq_rate = 0;
    cycles(20);
    if (model.drops_total < 300)
      fail($sformatf("R2: %0d drops after a sweep of %0d cells with hbm_wr_ready low", model.drops_total,
                     model.arrivals_total));

    // Case 5: let exactly one block out, then a 4-cell packet
    stage = "case 5";
    packet = 200;
    if (!model.fate_of(packet[9:0], 2, dropped) || !dropped)
      fail("case 5: the setup cell was not dropped");
    hbm.wr_budget = 2;
    hbm.wr_rate = 1000;
    while (hbm.wr_budget != 0)
      @(negedge clk);
    cycles(40);
    first = tm.next_seq(packet);
    enqueue_packet(packet, 4, 12);
    wait_scripts(200);
    cycles(20);
    for (int i = 0; i < 4; i++)
      if (!model.fate_of(packet[9:0], first + i, pattern[i]))
        fail("case 5: cell outcome unknown");
    if (pattern[0] || pattern[1] || !pattern[2] || !pattern[3])
      defer_fail($sformatf("case 5: 4-cell packet on queue %0d with one free writeback slot, drops seen on cells 1-4: %0d%0d%0d%0d, expected 0011",
                           packet, pattern[0], pattern[1], pattern[2], pattern[3]));

    // Writeback resumes; the next packet of that queue must enter
    stage = "case 5, next packet";
    hbm.wr_budget = -1;
    hbm.wr_rate = 750;
    cycles(400);
    drops = model.drops_total;
    first = tm.next_seq(packet);
    enqueue_packet(packet, 3, 12);
    wait_scripts(200);
    cycles(20);
    if (model.drops_total != drops)
      fail("case 5: the next packet was dropped after writeback resumed");

    // Every surviving cell
    stage = "R2 survivors";
    drain(12000);
    quiet_check("drops");
    reg_write_word(REG_DROP, 0);
    model.drop_count = 0;
    reg_expect(REG_DROP, 0, 32'hFFFF_FFFF, "DROP_COUNT after a write");

    // The slices' writeback output full while hbm_wr_ready is low, with the
    // oldest beat of each cell in each entry in turn. Blocks written since
    // the reset set the entry, so single blocks are written to place it.
    stage = "writeback output full";
    queue = 900;
    hbm.wr_rate = 1000;
    for (int position = 0; position < 4; position++) begin
      while (hbm.blocks_written % 4 != position) begin
        written = hbm.blocks_written;
        enqueue_packet(queue++, 2, 1);
        while (hbm.blocks_written == written)
          @(negedge clk);
      end
      cycles(20);
      hbm.wr_rate = 0;
      for (int i = 0; i < 5; i++)
        enqueue_packet(queue++, 2, 1);
      wait_scripts(100);
      cycles(100);
      hbm.wr_rate = 1000;
      while (hbm.blocks_written % 4 != (position + 5) % 4 || hbm_wr_valid)
        @(negedge clk);
    end
    hbm.wr_rate = 750;
    drain(4000);
    quiet_check("writeback output full");

    // Writeback stalls in random traffic: the writeback FIFO spills into its
    // SRAM and drains again while blocks keep completing
    stage = "writeback stalls";
    random_traffic(0, 256, 600, 900, 4);
    for (int i = 0; i < 12; i++) begin
      hbm.wr_rate = 0;
      cycles(100 + 10 * i);
      hbm.wr_rate = 1000;
      cycles(250);
    end
    hbm.wr_rate = 750;
    drain(8000);
    quiet_check("writeback stalls");
  endtask

  // ---------------------------------------------------------------------------
  // R5, R8, R16 and case 3
  // ---------------------------------------------------------------------------
  task automatic test_sweep();
    // 1,024-queue round robin: every cycle of the second pass completes a block
    stage = "R5 round robin";
    set_list(tm.enq_set, 0, QUEUES);
    tm.enq_pattern = PAT_ROUND;
    tm.pkt_min = 1;
    tm.pkt_max = 1;
    tm.enq_rate = 1000;
    cycles(2 * QUEUES);
    tm.enq_rate = 0;
    drain(12000);
    quiet_check("round robin");

    // Rings that empty while written back, with the second beat held back
    stage = "rings that empty";
    hbm.hold_rate = 300;
    hbm.hold_cycles = 30;
    tm.enq_set = '{7, 9};
    tm.deq_set = '{7, 9};
    tm.enq_pattern = PAT_RANDOM;
    tm.deq_pattern = PAT_RANDOM;
    tm.pkt_min = 1;
    tm.pkt_max = 3;
    tm.enq_rate = 150;
    tm.deq_rate = 1000;
    cycles(1000);

    // Queue 7 with three blocks drains while queue 9 is written back
    for (int round = 0; round < 8; round++) begin
      tm.enq_rate = 0;
      wait_scripts(100);
      enqueue_packet(7, 6, 1);
      tm.enq_set = '{9};
      tm.enq_rate = 100;
      cycles(150);
    end
    tm.enq_rate = 0;
    drain(6000);
    hbm_random();
    quiet_check("rings");

    // Every block once as a relinked half block: a one-cell packet on each
    // queue, requested once known, in two passes of 1,024 allocations
    stage = "half blocks on every block";
    for (int pass = 0; pass < 2; pass++) begin
      set_list(tm.enq_set, 0, QUEUES);
      tm.enq_pattern = PAT_ROUND;
      tm.pkt_min = 1;
      tm.pkt_max = 1;
      tm.enq_rate = 1000;
      cycles(QUEUES);
      tm.enq_rate = 0;
      drain(40000);
    end
    quiet_check("half blocks on every block");

    // Case 3: departures and arrivals in the first bank pair after reset
    stage = "case 3";
    traffic_off();
    reg_phase();
    pulse_reset(1, 1, 100.0);
    wait_ready();
    hot_bank(500, 8, 6, 200, 30);
    quiet_check("hot bank pair, departures and arrivals");

    // Case 6 inside the staging: every bank pair in turn
    reg_phase();
    pulse_reset(1, 1, 100.0);
    wait_ready();
    hot_pairs();

    reg_phase();
    pulse_reset(1, 1, 100.0);
    wait_ready();
    staged_reads();
  endtask

  // Blocks are handed out in order after reset, so the first ones share a bank
  // pair: prefill queues, let their blocks come back, then depart from them
  // while new arrivals take the next blocks.
  task automatic hot_bank(input int enq_rate, input int queues, input int length, input int arrivals_first,
                          input int window);
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;
    hbm.latency_min = 20;
    hbm.latency_max = 30;
    for (int q = 0; q < queues; q++)
      enqueue_packet(40 + q, length, 1);
    wait_scripts(400);
    cycles(300);
    set_list(tm.enq_set, arrivals_first, 64);
    set_list(tm.deq_set, 40, queues);
    tm.enq_pattern = PAT_BURST;
    tm.deq_pattern = PAT_ROUND;
    tm.pkt_min = 2;
    tm.pkt_max = 2;
    tm.pkt_even = 1;
    tm.enq_rate = enq_rate;
    tm.deq_rate = 1000;
    cycles(window);
    tm.enq_rate = 0;
    hbm_random();
    drain(6000);
  endtask

  // ---------------------------------------------------------------------------
  // Case 1: half-read head blocks on every queue
  // ---------------------------------------------------------------------------
  task automatic test_cache();
    longint start;
    model.drops_allowed = 1;
    model.request_timeout = 3000;
    hbm.wr_rate = 950;
    hbm.rd_rate = 950;
    stage = "case 1 arrivals";
    for (int group = 0; group < QUEUES / 16; group++)
      for (int pass = 0; pass < 5; pass++)
        for (int i = 0; i < 16; i++)
          tm.enq_script.push_back('{1, 10'(group * 16 + i), pass == 4});
    wait_scripts(8000);
    cycles(200);
    $display("note: case 1 enqueue done, %0d cells held, %0d dropped", model.total_cells, model.drops_total);
    if (model.drops_total > 0)
      defer_fail($sformatf("case 1: %0d of %0d cells dropped while five cells were sent to each of 1,024 queues",
                           model.drops_total, model.arrivals_total));

    // One cell of each queue in turn, so every head block is left half read
    // after the first round; drain() would ask for pairs and avoid that
    stage = "case 1 requests in turn";
    tm.deq_set.delete();
    tm.deq_pattern = PAT_ROUND;
    tm.deq_rate = 1000;
    start = cycle;
    while (!model.idle() || tm.busy()) begin
      @(negedge clk);
      if (cycle - start > 20000)
        fail($sformatf("case 1: cells left %0d cycles after the requests began: %0d requests outstanding, %0d cells held, %0d blocks read again; %s; %s",
                       cycle - start, model.outstanding(), model.total_cells, hbm.reads_again, model.holder(),
                       hbm.ring_state(model.holder_queue())));
    end
    $display("note cycle %0d: case 1 requests done in %0d cycles, %0d slow, %0d blocks read again", cycle,
             cycle - start, model.slow_count, hbm.reads_again);
    drain(2000);
    quiet_check("half-read head blocks");
  endtask

  // ---------------------------------------------------------------------------
  // Case 2: one ring full while another queue flows
  // ---------------------------------------------------------------------------
  task automatic test_ring();
    localparam int RING_HELD = 1022;
    localparam int LOOKAHEAD = 4;
    localparam int DRAINED   = 200;
    localparam int REFILL    = 300;
    localparam int ROUNDS    = 1100;
    localparam int PACKET    = 3;
    longint count;
    longint drops;
    longint writes;
    int     first;
    int     fetched;
    int     returned;
    int     accepted;
    int     expected;
    int     mismatches;
    bit     dropped;
    bit     drop_due;
    longint start;

    model.drops_allowed = 1;
    model.request_timeout = 1500;
    hbm.wr_rate = 950;
    hbm.rd_rate = 950;
    tm.enq_set = '{33, 33, 33, 33, 33, 33, 33, 34};
    tm.deq_set = '{34};
    tm.enq_pattern = PAT_RANDOM;
    tm.deq_pattern = PAT_ROUND;
    tm.pkt_min = 1;
    tm.pkt_max = 4;
    tm.enq_rate = 1000;
    tm.deq_rate = 1000;
    stage = "queue 33 fills its ring";
    while (tm.next_seq(33) < 1900)
      @(negedge clk);

    // The cells around the full ring come three cycles apart, beyond the
    // two cycles in which the model matches a late drop report
    tm.min_gap = 3;
    while (tm.next_seq(33) < 2200)
      @(negedge clk);
    tm.min_gap = 0;
    $display("note: case 2 at cycle %0d, %s", cycle, hbm.ring_state(33));

    // A packet left open on the full ring, so queue 33 stays in its drop
    stage = "queue 33 left dropping";
    tm.enq_rate = 0;
    wait_scripts(100);
    cycles(20);
    first = tm.next_seq(33);
    tm.enq_script.push_back('{1, 10'd33, 0});
    wait_scripts(100);
    cycles(20);
    if (!model.fate_of(10'd33, first, dropped) || !dropped)
      fail("case 2: a cell of queue 33 needing a block was accepted on its full ring");
    if (model.cells[33].size() != 2 * RING_HELD)
      defer_fail($sformatf("case 2: queue 33 holds %0d cells at its full ring, expected %0d (1,022 full blocks)",
                           model.cells[33].size(), 2 * RING_HELD));

    stage = "queue 34 alone";
    tm.enq_set = '{34};
    tm.enq_rate = 100;
    count = model.departures_total;
    cycles(3000);
    $display("note: case 2, queue 33 holds %0d cells, %0d cells of queue 34 left in 3,000 cycles",
             model.cells[33].size(), model.departures_total - count);

    // One queue drains at about four cells per HBM round trip, so only the
    // head of queue 33 is checked before a reset clears the rest
    stage = "queue 33 head";
    tm.enq_rate = 0;
    tm.deq_rate = 0;
    wait_scripts(100);
    cycles(100);
    while (model.outstanding() > 0)
      @(negedge clk);
    repeat (DRAINED)
      tm.deq_script.push_back(33);
    wait_scripts(8000);
    while (model.outstanding() > 0)
      @(negedge clk);

    // The prefetch refills the lookahead after the departures, and every
    // read of ring index 4k+3 returns four reservations
    stage = "queue 33 refill";
    fetched = (LOOKAHEAD + DRAINED) / 2;
    returned = 4 * (fetched / 4);
    start = cycle;
    while (hbm.ring_top[33] != fetched % 1024) begin
      @(negedge clk);
      if (cycle - start > 2000)
        fail($sformatf("case 2: queue 33 fetched up to ring index %0d after %0d departures, expected %0d",
                       hbm.ring_top[33], DRAINED, fetched));
    end
    cycles(100);
    if (hbm.ring_top[33] != fetched % 1024)
      fail($sformatf("case 2: queue 33 fetched up to ring index %0d after %0d departures, expected %0d",
                     hbm.ring_top[33], DRAINED, fetched));

    // The open packet ends at its first enq_eop, dropped although
    // reservations are free again; the returned ones then take two cells each
    first = tm.next_seq(33);
    for (int i = 0; i < REFILL / PACKET; i++)
      enqueue_packet(33, PACKET, 3);
    wait_scripts(3000);
    cycles(20);
    accepted = 0;
    mismatches = 0;
    for (int i = 0; i < REFILL; i++) begin
      if (!model.fate_of(10'd33, first + i, dropped))
        fail($sformatf("case 2: outcome of queue 33 cell %0d unknown", first + i));
      drop_due = i < PACKET || i >= PACKET + 2 * returned;
      accepted += !dropped;
      if (dropped != drop_due) begin
        if (mismatches == 0)
          defer_fail($sformatf("case 2: cell %0d of %0d sent to queue 33 after its refill was %0s", i + 1, REFILL,
                               dropped ? "dropped" : "accepted"));
        mismatches++;
      end
    end
    expected = 2 * returned;
    $display("note cycle %0d: case 2, %0d of %0d cells accepted on queue 33 after %0d reservations returned", cycle,
             accepted, REFILL, returned);
    if (accepted != expected)
      defer_fail($sformatf("case 2: %0d of %0d cells accepted on queue 33 after %0d departures, expected %0d",
                           accepted, REFILL, DRAINED, expected));

    // Every round opens two blocks and closes a half block, so without the
    // reservations returned by the reads and the closes the ring would fill
    // A shorter HBM latency keeps the rounds inside the run's time
    stage = "3-cell rounds";
    hbm.latency_max = 30;
    drops = model.drops_total;
    writes = hbm.queue_writes[35];
    for (int round = 0; round < ROUNDS; round++) begin
      enqueue_packet(35, PACKET, 1);
      repeat (PACKET)
        tm.deq_script.push_back(35);
      start = cycle;
      while (model.cells[35].size() > 0 || tm.scripted() || model.pending.size() > 0) begin
        @(negedge clk);
        if (model.drops_total != drops)
          fail($sformatf("case 2: round %0d of 3-cell packets on queue 35 dropped a cell; %s", round,
                         hbm.ring_state(35)));
        if (cycle - start > 1000)
          fail($sformatf("case 2: round %0d of 3-cell packets on queue 35 not done after 1,000 cycles; %s; %s", round,
                         model.holder(), hbm.ring_state(35)));
      end
    end
    if (hbm.queue_writes[35] - writes != ROUNDS)
      defer_fail($sformatf("case 2: %0d rounds of 3-cell packets wrote %0d blocks of queue 35, expected one a round",
                           ROUNDS, hbm.queue_writes[35] - writes));

    stage = "reset after the full ring";
    rst_n = 0;
    #(RESET_MIN_NS);
    rst_n = 1;
    wait_ready();
    cycles(100);
    quiet_check("full ring");
  endtask

  // ---------------------------------------------------------------------------
  // Case 6: bank hot spots
  // ---------------------------------------------------------------------------
  localparam int PAIRS        = 6;
  localparam int HELD         = 9;
  localparam int SWEEP        = 12;
  localparam int ROTATE_FIRST = 1008;
  int            pair_run     = HELD + SWEEP;
  int            first_pair   = 0;
  localparam int RESERVE_OFF  = 2047;
  localparam int RESERVE_BASE = 32;

  // The free list hands out ids pair by pair in turn after reset, and a freed
  // id goes to its back. With the prefetch held off by RESERVE, only arrivals
  // take ids, so the order is set here: 6 x pair_run blocks are opened, then
  // completed pair by pair, and 2-cell packets on queues 1008 to 1023 use up
  // the rest of the init fill. The list then hands out pair_run ids of
  // first_pair, then of the pair after it, and so on. The completions come
  // every third cycle, because one a cycle in a single pair is itself a hot
  // spot on bank 2p+1.
  task automatic order_free_list();
    reg_write_word(REG_RESERVE, RESERVE_OFF);
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;
    hbm.latency_min = 20;
    hbm.latency_max = 30;
    for (int q = 0; q < PAIRS * pair_run; q++)
      tm.enq_script.push_back('{1, 10'(q), 0});
    for (int p = 0; p < PAIRS; p++)
      for (int q = (first_pair + p) % PAIRS; q < PAIRS * pair_run; q += PAIRS)
        enqueue_packet(q, 1, 3);
    for (int i = 0; i < BLOCKS - PAIRS * pair_run; i++)
      enqueue_packet(ROTATE_FIRST + i % (QUEUES - ROTATE_FIRST), 2, 1);
    wait_scripts(8000);
    while (!hbm.idle() || hbm_wr_valid)
      @(negedge clk);
    cycles(20);
  endtask

  // One bank pair from its run of ids: held blocks are read for writeback
  // while one arrival a cycle opens blocks in bank 2p, then the new blocks
  // are completed one a cycle in bank 2p+1 while they are read back
  task automatic hot_pair(input int first, input int held, input int sweep, input bit complete);
    hbm.wr_rate = 0;
    for (int i = 0; i < held; i++)
      enqueue_packet(first + i, 2, 1);
    wait_scripts(200);
    cycles(30);
    hbm.wr_rate = 1000;
    for (int i = 0; i < sweep; i++)
      tm.enq_script.push_back('{1, 10'(first + held + i), 0});
    if (complete)
      for (int i = 0; i < sweep; i++)
        tm.enq_script.push_back('{1, 10'(first + held + i), 1});
    wait_scripts(200);
    while (!hbm.idle() || hbm_wr_valid)
      @(negedge clk);
    cycles(20);
  endtask

  // Waits for count more HBM reads after the log entry first
  task automatic wait_reads(input int first, input int count, input int limit);
    longint start;
    start = cycle;
    while (hbm.read_log.size() < first + count) begin
      @(negedge clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d of %0d reads seen after %0d cycles", stage, hbm.read_log.size() - first, count,
                       limit));
    end
  endtask

  // Lets the prefetch take exactly count more blocks. It allocates while the
  // free blocks exceed WB_CAP less TB plus RESERVE, and the caller gives TB,
  // the open tail blocks and the blocks waiting for writeback.
  task automatic allow_fetches(input int count, input int blocks_held = 0);
    logic [31:0] status;
    bit          ok;
    reg_read(REG_STATUS, status, ok);
    reg_write_word(REG_RESERVE, int'(status[31:16]) - (WB_CAP - blocks_held) - count);
  endtask

  // Staging bypass in every bank. The free list is ordered as for the hot
  // spots, so the ids of a pair go first to fetched blocks, then to timed
  // fills and to arrivals. A train of departures of cell 0 of the fetched
  // blocks holds bank 2p while the timed fills land, and their cells are then
  // requested newest first, which reads the staging from its top entry down,
  // with two entries and with six. A train of cell 1 then holds bank 2p+1
  // while two fills and four 2-cell packets are staged there, so the
  // writeback reads of the packets wait and find them in entries 2 to 5.
  localparam int TRAIN    = 24;
  localparam int LATE_LAG = 150;
  localparam int ARRIVALS = 4;

  int staged_seen [int];

  // Fetches that follow the order of the free list, in fetch order
  task automatic fetch_blocks(input int count, input int latency, ref int queues [$], input int blocks_held = 0);
    int first;
    queues.delete();
    hbm.latency_min = latency;
    hbm.latency_max = latency;
    first = hbm.read_log.size();
    allow_fetches(count, blocks_held);
    wait_reads(first, count, 2000);
    reg_write_word(REG_RESERVE, RESERVE_OFF);
    hbm.latency_min = 20;
    hbm.latency_max = 30;
    if (hbm.read_log.size() != first + count)
      fail($sformatf("%s: %0d blocks fetched with RESERVE set for %0d", stage, hbm.read_log.size() - first, count));
    for (int i = first; i < hbm.read_log.size(); i++)
      if (!staged_seen.exists(hbm.read_log[i])) begin
        staged_seen[hbm.read_log[i]] = 1;
        queues.push_back(hbm.read_log[i]);
      end
  endtask

  // A train's departures begin about 8 cycles after its first request
  task automatic wait_fill_due(input int lead);
    while (hbm.reads.size() > 0 && hbm.reads[0].due > cycle + lead)
      @(negedge clk);
  endtask

  task automatic staged_reads();
    int train [$];
    int part [$];
    int late [$];
    int queue;
    int counts [2] = '{2, 6};
    stage = "staged reads, free list order";
    pair_run = 2 * TRAIN + counts[0] + counts[1] + 2 + ARRIVALS;
    order_free_list();
    staged_seen.delete();
    hbm.read_log.delete();
    queue = 600;
    for (int p = 0; p < PAIRS; p++) begin
      train.delete();
      foreach (counts[k]) begin
        stage = $sformatf("staged reads, bank %0d, %0d entries", 2 * p, counts[k]);
        fetch_blocks(TRAIN, 20, part);
        cycles(100);
        fetch_blocks(counts[k], LATE_LAG, late);
        wait_fill_due(10);
        foreach (part[i]) begin
          tm.deq_script.push_back(part[i]);
          train.push_back(part[i]);
        end
        for (int i = late.size() - 1; i >= 0; i--)
          tm.deq_script.push_back(late[i]);
        wait_scripts(2000);
        while (model.outstanding() > 0)
          @(negedge clk);
      end

      stage = $sformatf("staged reads, bank %0d", 2 * p + 1);
      fetch_blocks(2, LATE_LAG, late);
      wait_fill_due(15);
      foreach (train[i])
        tm.deq_script.push_back(train[i]);
      while (hbm.reads.size() > 0 || !hbm.idle())
        @(negedge clk);
      for (int i = 0; i < ARRIVALS; i++)
        enqueue_packet(queue + i, 2, 1);
      queue += ARRIVALS;
      wait_scripts(2000);
      while (model.outstanding() > 0 || !hbm.idle() || hbm_wr_valid)
        @(negedge clk);
    end
    stage = "staged reads, drain";
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    drain(12000);
    quiet_check("staged reads");
  endtask

  // Every bank pair in turn, each staging filled to six entries
  task automatic hot_pairs();
    stage = "case 6 free list order";
    pair_run = HELD + SWEEP;
    order_free_list();
    for (int p = 0; p < PAIRS; p++) begin
      stage = $sformatf("case 6 bank pair %0d", p);
      hot_pair(pair_run * p, HELD, SWEEP, 1);
    end
    reg_expect(REG_ERROR, 0, 32'h1, "ERROR[0] after hot spots that fit the staging");
    stage = "case 6 drain";
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    hbm_random();
    drain(12000);
    quiet_check("bank hot spots inside the staging");
  endtask

  // Departures of a bank that takes an arrival every cycle are held until
  // the arrivals stop. The last arrival command is in the slice command
  // registers 5 cycles after its enq_valid, the hold ends at most 10 cycles
  // later, the held request is decided again within 3 and leaves 6 after
  // its decision.
  localparam int HOT_FETCHED = 8;
  localparam int HOT_OPENS   = 32;
  localparam int HOLD_BOUND  = 5 + 10 + 3 + 6;

  // Two fills land in the hot bank about FILL_LEAD cycles after the arrivals
  // begin, when the held departures have raised its staging. Together with
  // one arrival a cycle that is two writes more than the cycles of the run,
  // the most that the staging takes, so a departure admitted at two staged
  // writes left would overflow it.
  localparam int HOT_FILLS       = 2;
  localparam int FILL_LEAD       = 15;

  // An even bank gets writeback reads too, from 2-cell packets held in the
  // writeback FIFO until WRITE_DELAY cycles after the arrivals are sent, so
  // the first reads come while the arrivals keep one write staged. An odd
  // bank has them from the blocks that its arrivals complete.
  localparam int HOT_WRITES      = 8;
  localparam int HOT_WRITE_FIRST = 680;
  localparam int WRITE_DELAY     = 4;

  int hot_train [$];

  task automatic hot_departures(input int bank);
    longint last_arrival;
    longint count;
    int     filled [$];
    fetch_blocks(HOT_FILLS, LATE_LAG, filled, bank % 2 == 1 ? HOT_OPENS : 0);
    if (bank % 2 == 0) begin
      hbm.wr_rate = 0;
      for (int i = 0; i < HOT_WRITES; i++)
        enqueue_packet(HOT_WRITE_FIRST + i, 2, 1);
      wait_scripts(200);
    end
    wait_fill_due(FILL_LEAD);
    count = model.departures_total;
    for (int i = 0; i < HOT_OPENS; i++)
      tm.enq_script.push_back('{1, 10'(640 + i), bank % 2 == 1});
    cycles(WRITE_DELAY);
    hbm.wr_rate = 1000;
    cycles(6 - WRITE_DELAY);
    foreach (hot_train[i])
      tm.deq_script.push_back(hot_train[i]);
    wait_scripts(500);
    last_arrival = model.last_arrival_cycle;
    wait_departures(count + hot_train.size(), 2000);
    if (model.last_departure_cycle > last_arrival + HOLD_BOUND + hot_train.size())
      defer_fail($sformatf("case 6: %0d departures of hot bank %0d ended at cycle %0d, %0d cycles after the last arrival into it",
                           hot_train.size(), bank, model.last_departure_cycle, model.last_departure_cycle - last_arrival));
    $display("note cycle %0d: hot bank %0d, departures ended %0d cycles after the last arrival", cycle, bank,
             model.last_departure_cycle - last_arrival);
  endtask

  // Case 6 under the rule that reads give way to staged writes: one arrival
  // a cycle into bank 0 while its held blocks are read for writeback, then
  // into banks 0 and 1, and 4 and 5, while departures wait for them. No
  // write is lost and ERROR[0] stays clear.
  task automatic test_hotspot();
    stage = "case 6 arrivals over writeback reads";
    pair_run = 48;
    order_free_list();
    hot_pair(0, pair_run / 2, pair_run / 2, 1);
    reg_expect(REG_ERROR, 0, 32'h1, "ERROR[0] after one arrival a cycle into bank 0");
    stage = "case 6 drain";
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    hbm_random();
    drain(12000);
    quiet_check("bank 0 hot spot over writeback reads");

    // Every pair in turn, with the free list turned to start at it, so an
    // arrival finds three writes staged in every bank
    for (int pair = 0; pair < PAIRS; pair++) begin
      stage = $sformatf("case 6 departures held, pair %0d", pair);
      reg_phase();
      pulse_reset(1, 1, 100.0);
      wait_ready();
      pair_run = HOT_FETCHED + 2 * HOT_OPENS;
      first_pair = pair;
      order_free_list();
      first_pair = 0;
      staged_seen.delete();
      hbm.read_log.delete();
      fetch_blocks(HOT_FETCHED, 20, hot_train);
      cycles(100);
      hot_departures(2 * pair);
      hot_departures(2 * pair + 1);
      reg_expect(REG_ERROR, 0, 32'h1, "ERROR[0] after hot banks with departures");
      reg_write_word(REG_RESERVE, RESERVE_BASE);
      drain(12000);
      quiet_check($sformatf("hot banks %0d and %0d with departures", 2 * pair, 2 * pair + 1));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests that start from reset
  // ---------------------------------------------------------------------------
  // A test that sets the credit pool or the free list order starts from both
  // resets, and gives the next test the pool it had
  task automatic restart(input int pool);
    hbm.credit_pool = pool;
    reg_phase();
    pulse_reset(1, 1, 100.0);
    wait_ready();
  endtask

  // ---------------------------------------------------------------------------
  // Drop reports at one latency
  // ---------------------------------------------------------------------------
  // Every drop must be reported exactly DROP_LATENCY cycles after its
  // enq_valid, under arrivals in every cycle. Two one-cell tails are asked
  // for first, so that two closes are executed beside the arrivals, and the
  // write port is then stalled until TB reaches WB_CAP. After a few idle
  // cycles, a request for a third tail sends one more close. In between,
  // queue A sends two cells in consecutive cycles: the
  // first completes its tail and the second is dropped. Later the first is
  // dropped and the second takes the block that one write frees, the write
  // being let through 0 to DROP_SWEEP - 1 cycles after the first cell, so
  // that some offset frees the block between the two. The round robin has
  // by then passed every queue once at WB_CAP, so every other arrival needs
  // a block and takes one that is freed before queue A.
  localparam int DROP_LATENCY = 5;
  localparam int DROP_STAGE   = 64;
  localparam int DROP_FLOOD   = 256;
  localparam int DROP_SWEEP   = 4;
  localparam int DROP_SWEEP_Q = 120;

  task automatic drop_stage(input string label, input int drops);
    longint first;
    longint start;
    first = model.drops_total;
    start = cycle;
    stage = $sformatf("drop latency, %s", label);
    while (model.drops_total < first + drops) begin
      @(negedge clk);
      if (cycle - start > 4000)
        fail($sformatf("%s: %0d drops in 4,000 cycles with the write port stalled", stage, model.drops_total - first));
    end
    $display("note cycle %0d: %s, drop latencies so far: %s", cycle, stage, model.drop_histogram());
  endtask

  task automatic test_drop_latency();
    int     queue;
    int     first;
    int     reached;
    bit     dropped [2];
    longint count;
    longint drops;
    model.drops_allowed = 1;
    model.drop_latency = DROP_LATENCY;
    model.clear_drop_histogram();
    drops = model.drops_total;
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;

    stage = "drop latency, one-cell tails";
    for (int q = 200; q < 204; q++)
      enqueue_packet(q, 1, 1);
    wait_scripts(100);
    cycles(12);

    // Arrivals in every cycle from here to the drain
    set_list(tm.enq_set, 300, DROP_FLOOD);
    tm.enq_pattern = PAT_ROUND;
    tm.pkt_min = 1;
    tm.pkt_max = 1;
    tm.pkt_even = 0;
    tm.min_gap = 0;
    tm.backlog_limit = 1_000_000;
    tm.enq_rate = 1000;
    cycles(20);

    stage = "drop latency, two closes under unbroken arrivals";
    for (int q = 200; q < 202; q++) begin
      count = model.departures_total;
      tm.deq_script.push_back(q);
      wait_departures(count + 1, 1000);
    end
    hbm.wr_rate = 0;
    drop_stage("two closes beside the arrivals", DROP_STAGE);

    // A few idle cycles
    tm.enq_rate = 0;
    cycles(4);
    tm.enq_rate = 1000;
    drop_stage("no close since idle cycles", DROP_STAGE);

    // Queue A completes its tail, then needs a block at WB_CAP
    stage = "drop latency, queue A completes, then dropped";
    first = tm.next_seq(203);
    tm.enq_script.push_back('{1, 10'd203, 0});
    tm.enq_script.push_back('{1, 10'd203, 1});
    wait_scripts(100);
    cycles(20);
    for (int i = 0; i < 2; i++)
      if (!model.fate_of(10'd203, first + i, dropped[i]))
        fail($sformatf("%s: outcome of cell %0d unknown", stage, first + i));
    if (dropped[0] || !dropped[1])
      defer_fail($sformatf("%s: drops of the two cells %0d%0d, expected 01 with TB at WB_CAP", stage, dropped[0],
                           dropped[1]));

    // One close, then a whole round at WB_CAP
    tm.deq_script.push_back(202);
    drop_stage("one close beside the arrivals", DROP_FLOOD);

    // Queue A dropped, then given the block of the one write let through.
    // The writeback issues in every other cycle, so each offset is tried
    // with the first cell in both phases.
    stage = "drop latency, queue A dropped, then opens a block";
    reached = 0;
    queue = DROP_SWEEP_Q;
    for (int parity = 0; parity < 2; parity++)
      for (int offset = 0; offset < DROP_SWEEP; offset++) begin
        while ((cycle - model.init_done_cycle) % 2 != parity)
          @(negedge clk);
        first = tm.next_seq(queue);
        tm.enq_script.push_back('{1, 10'(queue), 1});
        tm.enq_script.push_back('{1, 10'(queue), 1});
        cycles(offset);
        hbm.wr_budget = 2;
        hbm.wr_rate = 1000;
        wait_scripts(100);
        cycles(30);
        for (int i = 0; i < 2; i++)
          if (!model.fate_of(10'(queue), first + i, dropped[i]))
            fail($sformatf("%s: outcome of queue %0d cell %0d unknown", stage, queue, first + i));
        if (dropped[0] && !dropped[1])
          reached++;
        $display("note cycle %0d: %s, write let through %0d cycles after the first cell in phase %0d, drops %0d%0d",
                 cycle, stage, offset, parity, dropped[0], dropped[1]);
        queue++;
      end
    if (reached == 0)
      defer_fail($sformatf("%s: no offset gave a drop and then a new block", stage));
    drops = model.drops_total - drops;
    $display("note cycle %0d: drop latency, %0d drops: %s", cycle, drops, model.drop_histogram());
    if (model.drop_off_latency > 0)
      defer_fail($sformatf("drop latency: %0d of %0d drops not reported %0d cycles after their enq_valid (%s)",
                           model.drop_off_latency, drops, DROP_LATENCY, model.drop_histogram()));

    // The last close's request waits behind the whole writeback FIFO
    stage = "drop latency, drain";
    model.request_timeout = 8000;
    hbm.wr_budget = -1;
    hbm.wr_rate = 1000;
    drain(12000);
    quiet_check("drop latency");
  endtask

  // ---------------------------------------------------------------------------
  // Every request answered under random traffic over many queues
  // ---------------------------------------------------------------------------
  // Arrivals at 0.6 to 1.0 a cycle go to a quarter of the queues that
  // changes every DEADLOCK_PERIOD cycles, with pauses now and then and
  // while the block holds four cells a queue. A request is sent whenever
  // allowed, half the time for a queue with no arrival in the last 9
  // cycles. No queue is left without requests.
  localparam int DEADLOCK_PERIOD = 250;
  localparam int DEADLOCK_ROUNDS = 12;
  localparam int DEADLOCK_WAIT   = 3000;

  task automatic deadlock_random(input int queues);
    int all [$];
    stage = $sformatf("random traffic over %0d queues", queues);
    model.drops_allowed = 1;
    set_list(all, 0, queues);
    tm.deq_set = all;
    tm.deq_pattern = PAT_QUIET;
    tm.deq_age = 9;
    tm.deq_rate = 1000;
    tm.enq_pattern = PAT_RANDOM;
    tm.pkt_min = 1;
    tm.pkt_max = 6;
    tm.pkt_even = 0;
    tm.min_gap = 0;
    tm.backlog_limit = 4 * queues;
    for (int round = 0; round < DEADLOCK_ROUNDS; round++) begin
      all.shuffle();
      tm.enq_set.delete();
      for (int i = 0; i < queues / 4; i++)
        tm.enq_set.push_back(all[i]);
      tm.enq_rate = $urandom_range(1000, 600);
      cycles(DEADLOCK_PERIOD);
      if ($urandom_range(2) == 0) begin
        tm.enq_rate = 0;
        cycles($urandom_range(30, 1));
      end
    end
    $display("note cycle %0d: %s, %0d arrivals, %0d departures, %0d drops, worst request-to-cell %0d cycles", cycle,
             stage, model.arrivals_total, model.departures_total, model.drops_total, model.latency_max);
    drain(20000);
    quiet_check(stage);
  endtask

  // A queue whose full blocks wait in the writeback FIFO behind a full write
  // output, with one cell in its tail, has cell 0 asked for. The close is
  // refused at the reservation count, so the tail stays open, and cell 0
  // leaves once its block is written and fetched.
  task automatic refused_close(input int queue, input int cells, input int helpers);
    longint count;
    hbm.wr_rate = 0;
    count = model.departures_total;
    for (int other = 0; other < 5; other++)
      enqueue_packet(helpers + other, 2, 1);
    enqueue_packet(queue, cells, 1);
    wait_scripts(100);
    cycles(12);
    tm.deq_script.push_back(queue);
    cycles(100);
    hbm.wr_rate = 1000;
    wait_departures(count + 1, 2000);
    cycles(100);
  endtask

  // Ten queues are left with a half-read head block and an open one-cell
  // tail. Two of them then take four more cells, which complete their tails
  // and put two more blocks of each in HBM. Eight other queues have their
  // lookahead fetched and one more block in HBM. A one-cell tail of another
  // queue is then asked for, with every other cell after it.
  localparam int HEAD_FIRST    = 540;
  localparam int HEAD_HELPERS  = 550;
  localparam int HEAD_LAST     = 600;
  localparam int HEAD_BACKLOGS = 8;

  task automatic deadlock_half_read_heads();
    stage = "open tails behind half-read heads, then a one-cell tail asked for";
    hbm.rd_rate = 1000;
    for (int q = HEAD_FIRST; q < HEAD_FIRST + 10; q++)
      refused_close(q, 3, HEAD_HELPERS + 5 * (q - HEAD_FIRST));
    for (int q = HEAD_LAST + 1; q < HEAD_LAST + 1 + HEAD_BACKLOGS; q++)
      enqueue_packet(q, 4, 1);
    wait_scripts(100);
    cycles(300);
    enqueue_packet(HEAD_FIRST + 8, 4, 1);
    enqueue_packet(HEAD_FIRST + 9, 4, 1);
    wait_scripts(100);
    cycles(200);
    for (int q = HEAD_LAST + 1; q < HEAD_LAST + 1 + HEAD_BACKLOGS; q++)
      enqueue_packet(q, 2, 1);
    enqueue_packet(HEAD_LAST, 1, 1);
    wait_scripts(100);
    cycles(12);
    tm.deq_script.push_back(HEAD_LAST);
    cycles(20);
    for (int q = HEAD_FIRST; q < HEAD_LAST + 1 + HEAD_BACKLOGS; q++)
      repeat (model.avail[q])
        tm.deq_script.push_back(q);
    hbm_random();
    drain(8000);
    quiet_check(stage);
  endtask

  // Nine queues each have a close refused behind six full blocks, with only
  // cell 0 asked for, and are left with two blocks fetched, four in HBM and
  // a one-cell tail open. A one-cell tail of another queue is then asked
  // for, and every other cell after it.
  localparam int BACKLOG_FIRST   = 870;
  localparam int BACKLOG_HELPERS = 700;
  localparam int BACKLOG_LAST    = 960;

  task automatic deadlock_ring_backlogs();
    stage = "open tails behind ring backlogs, then a one-cell tail asked for";
    hbm.rd_rate = 1000;
    for (int q = BACKLOG_FIRST; q < BACKLOG_FIRST + 9; q++)
      refused_close(q, 13, BACKLOG_HELPERS + 5 * (q - BACKLOG_FIRST));
    enqueue_packet(BACKLOG_LAST, 1, 1);
    wait_scripts(100);
    cycles(12);
    tm.deq_script.push_back(BACKLOG_LAST);
    cycles(20);
    for (int q = BACKLOG_FIRST; q < BACKLOG_FIRST + 9; q++)
      repeat (model.avail[q])
        tm.deq_script.push_back(q);
    hbm_random();
    drain(8000);
    quiet_check(stage);
  endtask

  task automatic test_deadlock();
    string part;
    int    wait_limit;
    if (!$value$plusargs("deadlock_part=%s", part))
      part = "all";
    if (!$value$plusargs("deadlock_wait=%d", wait_limit))
      wait_limit = DEADLOCK_WAIT;
    model.request_timeout = wait_limit;
    if (part == "all" || part == "heads")
      deadlock_half_read_heads();
    if (part == "all" || part == "backlogs")
      deadlock_ring_backlogs();
    if (part == "all" || part == "random") begin
      hbm_random();
      deadlock_random(300);
      deadlock_random(QUEUES);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Response beats with the tag of a read that has ended
  // ---------------------------------------------------------------------------
  // One credit, so one read. Its response comes with tag T, and the credit
  // it frees is kept back, so no read can take T again. A two-beat response
  // with T then follows its last beat after d cycles. It must be dropped
  // with ERROR[3] set, and both cells of the block must leave with their
  // own data. +stray_delay=D runs d = D alone.
  localparam int STRAY_FIRST = 1;
  localparam int STRAY_LAST  = 6;
  localparam int STRAY_QUEUE = 300;

  task automatic test_stray_beats();
    logic [31:0] error;
    bit          ok;
    int          pool;
    int          first;
    int          last;
    int          queue;
    int          tag;
    longint      start;
    longint      count;
    if ($value$plusargs("stray_delay=%d", first))
      last = first;
    else begin
      first = STRAY_FIRST;
      last = STRAY_LAST;
    end
    pool = hbm.credit_pool;
    restart(1);
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;
    hbm.latency_min = 20;
    hbm.latency_max = 20;
    for (int d = first; d <= last; d++) begin
      stage = $sformatf("stray beats %0d cycles after the last beat", d);
      queue = STRAY_QUEUE + d;
      reg_write_word(REG_ERROR, 32'hF);
      enqueue_packet(queue, 2, 1);
      wait_scripts(100);
      start = cycle;
      while (hbm.reads.size() == 0) begin
        @(negedge clk);
        if (cycle - start > 500)
          fail($sformatf("%s: the block of queue %0d was not read", stage, queue));
      end
      tag = int'(hbm.reads[0].tag);
      hbm.credits_hold = 1;
      hbm.stray_tag = 6'(tag);
      hbm.stray_delay = d;
      hbm.stray_data = {tm.make_cell(queue, 20'hFFFFF), tm.make_cell(queue, 20'hFFFFE)};
      hbm.stray_armed = 1;
      count = hbm.strays_sent;
      while (hbm.strays_sent == count) begin
        @(negedge clk);
        if (cycle - start > 500)
          fail($sformatf("%s: the stray response was not sent", stage));
      end
      cycles(30);
      reg_read(REG_ERROR, error, ok);
      if (ok && !error[3])
        defer_fail($sformatf("%s: ERROR[3] clear after two beats with tag %0d, whose read had ended", stage, tag));
      count = model.departures_total;
      repeat (2)
        tm.deq_script.push_back(queue);
      wait_departures(count + 2, 500);
      hbm.credits_hold = 0;
      while (!hbm.idle())
        @(negedge clk);
    end
    reg_write_word(REG_ERROR, 32'h8);
    quiet_check("stray beats");
    restart(pool);
  endtask

  // ---------------------------------------------------------------------------
  // Response beats with the tag of a read not yet accepted
  // ---------------------------------------------------------------------------
  // One credit, so one read, which hbm_rd_ready holds for a few cycles. A
  // two-beat response with the read's tag comes k cycles after hbm_rd_valid
  // rises (k = 0 to EARLY_LAST), before the read is accepted, and in a last
  // run its second beat comes in the cycle of the acceptance. A read is
  // outstanding from its acceptance to its last beat, so these beats must be
  // dropped with ERROR[3] set. The read's own response follows 30 cycles
  // after the acceptance, and both cells must leave with their own data.
  // +stray_early=K runs k = K alone, and K = EARLY_LAST + 1 the last run.
  localparam int EARLY_LAST    = 5;
  localparam int EARLY_GAP     = 3;
  localparam int EARLY_QUEUE   = 330;
  localparam int EARLY_LATENCY = 30;

  task automatic test_stray_before_accept();
    logic [31:0] error;
    bit          ok;
    int          pool;
    int          first;
    int          last;
    int          delay;
    int          accept;
    int          queue;
    longint      start;
    longint      count;
    if ($value$plusargs("stray_early=%d", first))
      last = first;
    else begin
      first = 0;
      last = EARLY_LAST + 1;
    end
    pool = hbm.credit_pool;
    restart(1);
    hbm.wr_rate = 1000;
    hbm.rd_rate = 0;
    hbm.latency_min = EARLY_LATENCY;
    hbm.latency_max = EARLY_LATENCY;
    for (int k = first; k <= last; k++) begin
      if (k <= EARLY_LAST) begin
        delay = k;
        accept = k + 2 + EARLY_GAP;
        stage = $sformatf("stray beats %0d cycles after hbm_rd_valid rises", k);
      end else begin
        delay = EARLY_GAP;
        accept = EARLY_GAP + 1;
        stage = "stray beats ending in the cycle of the acceptance";
      end
      queue = EARLY_QUEUE + k;
      reg_write_word(REG_ERROR, 32'hF);
      count = hbm.strays_sent;
      hbm.arm_early(delay, accept, {tm.make_cell(queue, 20'hFFFFF), tm.make_cell(queue, 20'hFFFFE)});
      enqueue_packet(queue, 2, 1);
      wait_scripts(100);
      start = cycle;
      while (hbm.early_armed) begin
        @(negedge clk);
        if (cycle - start > 500)
          fail($sformatf("%s: the block of queue %0d was not read", stage, queue));
      end
      if (hbm.strays_sent != count + 1 || hbm.early_accepted - hbm.early_rise != accept)
        fail($sformatf("%s: %0d stray responses sent, read accepted %0d cycles after hbm_rd_valid rose", stage,
                       hbm.strays_sent - count, hbm.early_accepted - hbm.early_rise));
      while (!hbm.idle()) begin
        @(negedge clk);
        if (cycle - start > 500)
          fail($sformatf("%s: the response to the read of queue %0d did not end", stage, queue));
      end
      cycles(10);
      reg_read(REG_ERROR, error, ok);
      if (ok && !error[3])
        defer_fail($sformatf("%s: ERROR[3] clear after two beats with tag %0d, whose read was not yet accepted", stage,
                             hbm.early_tag));
      count = model.departures_total;
      repeat (2)
        tm.deq_script.push_back(queue);
      wait_departures(count + 2, 500);
      $display("note cycle %0d: %s, read of queue %0d with tag %0d accepted %0d cycles after it was raised", cycle,
               stage, queue, hbm.early_tag, accept);
    end
    reg_write_word(REG_ERROR, 32'h8);
    hbm.rd_rate = 1000;
    quiet_check("stray beats before the acceptance");
    restart(pool);
  endtask

  // ---------------------------------------------------------------------------
  // Line-rate arrivals and fills in one bank pair
  // ---------------------------------------------------------------------------
  // From reset one cell arrives every cycle round robin over 128 queues, two
  // at random lanes of each group of 16 (queue 16g plus the lane), with
  // enq_eop on one cell in eight at random. From cycle 6,000 one request a
  // cycle goes to the queue whose next cell is oldest, in odd loads also in
  // a cycle in which a cell leaves while 16 were outstanding before it. The
  // HBM answers after 40 cycles with both ports always ready and 64
  // credits. Now and then a bank can take an arrival in every cycle while
  // cell 0 fills of its pair and a writeback read come, which overflows its
  // staging unless the schedule keeps the bound. Each of PAIR_LOADS loads
  // from reset draws its own lanes and runs to cycle PAIR_END. Every cell
  // must leave with its data, none may be dropped and ERROR[0] must stay
  // clear. +pair_loads=N, +pair_end=C, +pair_departure=0 or 1 (every load),
  // +pair_credits=N and +pair_latency_min/max=C change the loads.
  localparam int PAIR_LOADS    = 6;
  localparam int PAIR_END      = 10_000;
  localparam int PAIR_QUEUES   = 128;
  localparam int PAIR_EOP_RATE = 125;

  task automatic test_pair_line_rate();
    logic [31:0] error;
    bit          ok;
    int          pool;
    int          loads;
    int          end_cycle;
    int          on_departure;
    int          credits;
    int          latency_min;
    int          latency_max;
    int          queue;
    int          set [$];
    if (!$value$plusargs("pair_loads=%d", loads))
      loads = PAIR_LOADS;
    if (!$value$plusargs("pair_end=%d", end_cycle))
      end_cycle = PAIR_END;
    if (!$value$plusargs("pair_departure=%d", on_departure))
      on_departure = -1;
    if (!$value$plusargs("pair_credits=%d", credits))
      credits = 64;
    if (!$value$plusargs("pair_latency_min=%d", latency_min))
      latency_min = 40;
    if (!$value$plusargs("pair_latency_max=%d", latency_max))
      latency_max = 40;
    pool = hbm.credit_pool;
    for (int load = 0; load < loads; load++) begin
      stage = $sformatf("line-rate arrivals and fills, load %0d", load);
      restart(credits);
      hbm.wr_rate = 1000;
      hbm.rd_rate = 1000;
      hbm.latency_min = latency_min;
      hbm.latency_max = latency_max;

      // Lanes
      set.delete();
      for (int i = 0; i < PAIR_QUEUES; i++) begin
        queue = 16 * (i % 64) + $urandom_range(15);
        while (i >= 64 && queue == set[i - 64])
          queue = 16 * (i % 64) + $urandom_range(15);
        set.push_back(queue);
      end

      tm.enq_set = set;
      tm.deq_set = set;
      tm.enq_pattern = PAT_ROUND;
      tm.deq_pattern = PAT_OLDEST;
      tm.deq_on_departure = (on_departure < 0) ? load % 2 : on_departure;
      tm.eop_rate = PAIR_EOP_RATE;
      tm.min_gap = 0;
      tm.backlog_limit = 1_000_000;
      tm.enq_rate = 1000;
      cycles(LINE_REQUESTS);
      tm.deq_rate = 1000;
      cycles(end_cycle - LINE_REQUESTS);
      traffic_off();
      tm.eop_rate = 0;
      tm.deq_on_departure = 0;
      reg_read(REG_ERROR, error, ok);
      if (ok && error[0])
        defer_fail($sformatf("%s: ERROR[0] set", stage));
      $display("note cycle %0d: %s, %0d departures in all, first queues %0d %0d %0d %0d", cycle, stage,
               model.departures_total, set[0], set[1], set[2], set[3]);
    end
    restart(pool);
    cycles(100);
    quiet_check("line-rate arrivals and fills");
  endtask

  // ---------------------------------------------------------------------------
  // Writeback under aged requests over a long load
  // ---------------------------------------------------------------------------
  // From reset one cell arrives every cycle round robin over the 256 queues
  // 4i in 8-cell packets. From cycle 6,000 one request goes in every cycle
  // that rules T2 and T3 allow, the cycle of a departure included, to a
  // random queue whose next cell is at least 1,000 cycles old. The HBM
  // answers after 40 cycles with both ports always ready and 64 credits.
  // Every WB_PERIOD cycles from WB_WARM on, the blocks written must reach
  // WB_FLOOR a cycle, and no cell may be dropped. A writeback 1% short of
  // one block every two cycles (0.005 a cycle) takes 155,000 cycles to fill
  // the 775 blocks that WB_CAP leaves beside the 256 open tails, so the run
  // lasts to WB_END, where that shortfall shows as drops.
  localparam int  WB_QUEUES = 256;
  localparam int  WB_WARM   = 10_000;
  localparam int  WB_PERIOD = 10_000;
  localparam int  WB_END    = 170_000;
  localparam real WB_FLOOR  = 0.495;

  task automatic test_wb_aged();
    int     pool;
    int     end_cycle;
    int     set [$];
    longint writes;
    real    rate;
    real    lowest;
    if (!$value$plusargs("wb_end=%d", end_cycle))
      end_cycle = WB_END;
    stage = "writeback under aged requests";
    pool = hbm.credit_pool;
    restart(64);
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;
    hbm.latency_min = 40;
    hbm.latency_max = 40;
    spread_set(WB_QUEUES, set);
    tm.enq_set = set;
    tm.deq_set = set;
    tm.enq_pattern = PAT_ROUND;
    tm.deq_pattern = PAT_AGED;
    tm.deq_age = 1000;
    tm.deq_on_departure = 1;
    tm.pkt_min = 8;
    tm.pkt_max = 8;
    tm.pkt_even = 0;
    tm.min_gap = 0;
    tm.backlog_limit = 1_000_000;
    tm.enq_rate = 1000;
    cycles(LINE_REQUESTS);
    tm.deq_rate = 1000;
    cycles(WB_WARM - LINE_REQUESTS);
    lowest = 1.0;
    for (int from = WB_WARM; from + WB_PERIOD <= end_cycle; from += WB_PERIOD) begin
      writes = hbm.blocks_written;
      cycles(WB_PERIOD);
      rate = real'(hbm.blocks_written - writes) / WB_PERIOD;
      lowest = (rate < lowest) ? rate : lowest;
      $display("note cycle %0d: %s, cycles %0d to %0d of the load: %0.4f blocks written a cycle, %0d cells held, %0d requests in departure cycles",
               cycle, stage, from, from + WB_PERIOD, rate, model.total_cells, tm.departure_requests);
      if (rate < WB_FLOOR)
        defer_fail($sformatf("%s: %0.4f blocks written a cycle in cycles %0d to %0d of the load, below %0.3f", stage,
                             rate, from, from + WB_PERIOD, WB_FLOOR));
    end
    traffic_off();
    tm.deq_on_departure = 0;
    tm.departure_requests = 0;
    $display("FIGURE wb_aged_blocks_per_cycle %0.4f", lowest);
    restart(pool);
    cycles(100);
    quiet_check(stage);
  endtask

  // ---------------------------------------------------------------------------
  // Writeback in every slot of a long line-rate load
  // ---------------------------------------------------------------------------
  // The load of test line_rate over the 256 queues 4i, in turn, with
  // requests in departure cycles too. From cycle 9,300 every writeback slot
  // has a block waiting, so the write port must write one block every two
  // cycles. Its blocks then end on the port every second cycle, so any
  // WBL_WINDOW cycles from then hold exactly WBL_WINDOW / 2 block ends, and
  // a single lost slot fails the run. No cell may be dropped.
  // +wbl_window=C changes the window, and the watchdog follows it.
  localparam int WBL_QUEUES = 256;
  localparam int WBL_WINDOW = 200_000;
  localparam int WBL_PART   = 50_000;

  task automatic test_wb_line_rate();
    int     pool;
    int     window;
    int     set [$];
    longint first;
    longint writes;
    if (!$value$plusargs("wbl_window=%d", window))
      window = WBL_WINDOW;
    watchdog_limit = cycle + LINE_START + window + 20_000;
    stage = "writeback in every slot at line rate";
    pool = hbm.credit_pool;
    restart(64);
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;
    hbm.latency_min = 40;
    hbm.latency_max = 40;
    spread_set(WBL_QUEUES, set);
    tm.enq_set = set;
    tm.deq_set = set;
    tm.enq_pattern = PAT_ROUND;
    tm.deq_pattern = PAT_OLDEST;
    tm.deq_on_departure = 1;
    tm.pkt_min = 8;
    tm.pkt_max = 8;
    tm.pkt_even = 0;
    tm.min_gap = 0;
    tm.backlog_limit = 1_000_000;
    tm.enq_rate = 1000;
    cycles(LINE_REQUESTS);
    tm.deq_rate = 1000;
    cycles(LINE_START - LINE_REQUESTS);

    // Window in parts
    first = hbm.blocks_written;
    for (int from = 0; from < window; from += WBL_PART) begin
      writes = hbm.blocks_written;
      cycles((window - from < WBL_PART) ? window - from : WBL_PART);
      $display("note cycle %0d: %s, cycles %0d to %0d of the window: %0d blocks written, %0d cells held, %0d departures",
               cycle, stage, from, (window - from < WBL_PART) ? window : from + WBL_PART,
               hbm.blocks_written - writes, model.total_cells, model.departures_total);
    end
    writes = hbm.blocks_written - first;
    $display("note: %s: %0d blocks written in %0d cycles from cycle %0d of the load", stage, writes, window,
             LINE_START);
    if (writes < window / 2)
      defer_fail($sformatf("%s: %0d blocks written in %0d cycles, below %0d", stage, writes, window, window / 2));
    traffic_off();
    tm.deq_on_departure = 0;
    tm.departure_requests = 0;
    restart(pool);
    cycles(100);
    quiet_check(stage);
  endtask

  // ---------------------------------------------------------------------------
  // Arrivals and fills of one bank pair
  // ---------------------------------------------------------------------------
  // From reset allocation k takes a block of pair k mod 6. Queues 0 to 899
  // open tails of pair q mod 6, the 150 queues of pair 0 complete theirs,
  // and 636 two-cell packets on those queues use up the blocks never taken,
  // so the pair 0 blocks freed by the writeback are next in the free list.
  // No credit is given until one cell of each of the 150 queues arrives, one
  // a cycle, and each arrival and each fetch of those queues then takes a
  // pair 0 block. Every cell must leave with its data and ERROR[0] stay clear.
  localparam int PAIR_OPEN    = 900;
  localparam int PAIR_STRIDE  = 6;
  localparam int PAIR_PACKETS = BLOCKS - PAIR_OPEN;

  task automatic test_pair_fills();
    logic [31:0] error;
    bit          ok;
    int          pool;
    int          queues;
    longint      start;
    pool = hbm.credit_pool;
    hbm.credits_hold = 1;
    restart(64);
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;
    hbm.latency_min = 40;
    hbm.latency_max = 40;
    queues = PAIR_OPEN / PAIR_STRIDE;

    stage = "bank pair fills, tails of every pair";
    for (int q = 0; q < PAIR_OPEN; q++)
      tm.enq_script.push_back('{1, 10'(q), 0});
    for (int q = 0; q < PAIR_OPEN; q += PAIR_STRIDE)
      tm.enq_script.push_back('{1, 10'(q), 1});
    for (int i = 0; i < PAIR_PACKETS; i++) begin
      tm.enq_script.push_back('{1, 10'(PAIR_STRIDE * (i % queues)), 0});
      tm.enq_script.push_back('{1, 10'(PAIR_STRIDE * (i % queues)), 1});
    end
    wait_scripts(4000);
    start = cycle;
    while (hbm.blocks_written < queues + PAIR_PACKETS || hbm_wr_valid) begin
      @(negedge clk);
      if (cycle - start > 2000)
        fail($sformatf("%s: %0d blocks written, expected %0d", stage, hbm.blocks_written, queues + PAIR_PACKETS));
    end
    cycles(20);

    stage = "bank pair fills, arrivals and fills of pair 0";
    hbm.credits_hold = 0;
    for (int q = 0; q < PAIR_OPEN; q += PAIR_STRIDE)
      tm.enq_script.push_back('{1, 10'(q), 1});
    wait_scripts(200);
    cycles(400);
    reg_read(REG_ERROR, error, ok);
    if (ok && error[0])
      defer_fail($sformatf("%s: ERROR[0] set", stage));
    drain(12000);
    quiet_check("arrivals and fills of one bank pair");
    restart(pool);
  endtask

  // ---------------------------------------------------------------------------
  // Fills refused in a hot bank
  // ---------------------------------------------------------------------------
  // From both resets with the free list turned to start at the pair, the
  // prefetch takes HOT_FILL_BLOCKS blocks of the pair at a latency that lands
  // their responses about hot_fill_lead cycles into a run of one arrival a
  // cycle. In an even bank the run opens HOT_FILL_OPENS tail blocks. In an
  // odd bank it completes tails opened before, so the writeback reads of the
  // completed blocks meet the run and the fills there. Either way the run
  // keeps the bank's staging up until its fills are refused and read again,
  // with few reads in flight, so a read again finds a credit and the read
  // stage free. Every cell must depart with its data and ERROR stay clear.
  //
  // The odd bank also gets a train of departures. HOT_FILL_TRAIN blocks of
  // the pair are fetched before the run, and both their cells are asked for
  // hot_train_wait cycles into it, cell 0 of every block first. The cell 1
  // departures then come while the writeback reads have raised the staging
  // to three writes, which calls for their hold.
  localparam int HOT_FILL_OPENS  = 48;
  localparam int HOT_FILL_BLOCKS = 12;
  localparam int HOT_FILL_QUEUE  = 640;
  localparam int HOT_FILL_TRAIN  = 8;

  int hot_fill_lead  = 10;
  int hot_train_wait = 4;

  task automatic hot_fills(input int bank);
    int     filled [$];
    int     train [$];
    int     opens;
    int     blocks;
    int     pair;
    bit     odd;
    longint again;
    if (!$value$plusargs("fill_opens=%d", opens))
      opens = HOT_FILL_OPENS;
    if (!$value$plusargs("fill_blocks=%d", blocks))
      blocks = HOT_FILL_BLOCKS;
    void'($value$plusargs("fill_lead=%d", hot_fill_lead));
    void'($value$plusargs("train_wait=%d", hot_train_wait));
    pair = bank / 2;
    odd = bank % 2 == 1;

    stage = $sformatf("fills refused in bank %0d, free list order", bank);
    reg_phase();
    pulse_reset(1, 1, 100.0);
    wait_ready();
    pair_run = opens + blocks + HOT_FILL_TRAIN + 8;
    first_pair = pair;
    order_free_list();
    first_pair = 0;
    staged_seen.delete();
    hbm.read_log.delete();
    again = hbm.reads_again;

    if (odd) begin
      stage = $sformatf("fills refused in bank %0d, tails opened in bank %0d", bank, bank - 1);
      for (int i = 0; i < opens; i++)
        tm.enq_script.push_back('{1, 10'(HOT_FILL_QUEUE + i), 0});
      wait_scripts(500);
      cycles(30);
      fetch_blocks(HOT_FILL_TRAIN, 20, train, opens);
      cycles(100);
    end

    stage = $sformatf("fills refused in bank %0d, run of arrivals", bank);
    fetch_blocks(blocks, LATE_LAG, filled, odd ? opens : 0);
    wait_fill_due(hot_fill_lead);
    for (int i = 0; i < opens; i++)
      tm.enq_script.push_back('{1, 10'(HOT_FILL_QUEUE + i), odd});
    if (odd) begin
      cycles(hot_train_wait);
      for (int k = 0; k < 2; k++)
        foreach (train[i])
          tm.deq_script.push_back(train[i]);
    end
    wait_scripts(500);
    while (hbm.reads.size() > 0 || !hbm.idle() || hbm_wr_valid)
      @(negedge clk);
    cycles(20);
    reg_expect(REG_ERROR, 0, 32'h1, $sformatf("ERROR[0] after fills refused in bank %0d", bank));
    $display("note cycle %0d: bank %0d, %0d of %0d blocks read again", cycle, bank, hbm.reads_again - again,
             filled.size());
    if (hbm.reads_again == again)
      defer_fail($sformatf("%s: no fill of bank %0d was refused", stage, bank));

    stage = $sformatf("fills refused in bank %0d, drain", bank);
    reg_write_word(REG_RESERVE, RESERVE_BASE);
    drain(12000);
    quiet_check($sformatf("fills refused in bank %0d", bank));
  endtask

  // A run that opens blocks in bank 0
  task automatic test_read_again_free();
    hot_fill_lead = 10;
    hot_fills(0);
  endtask

  // A run that completes blocks in bank 11 under their writeback reads
  task automatic test_writeback_hot_fills();
    hot_fill_lead = 40;
    hot_fills(11);
  endtask

  // ---------------------------------------------------------------------------
  // One-cell tails asked for under line-rate arrivals
  // ---------------------------------------------------------------------------
  // Queues 200 to 205 each hold one cell in an open tail. One cell a cycle
  // then arrives, round robin over queues 600 to 899 in 3-cell packets, and
  // the six tails are asked for at once. Every request must be answered
  // while the arrivals go on, each within TAIL_WAIT cycles of becoming the
  // oldest. After a drain, queue 210 + d (d = 0 to 19) gets a one-cell
  // tail that is asked for, and a second cell d cycles after the request,
  // so that over the 20 delays the second cell meets the close in each of
  // its cycles. Whichever comes first, both cells must depart in order.
  // The sweep is then repeated from RACE_EARLY cycles before the request to
  // RACE_LATE after it, once from each cycle parity, because the close is
  // checked in a ring slot of one phase and the arrival meets it at any
  // offset only over both. Last, the write port stops for PUSH_BACKLOG
  // cycles under 2-cell packets round robin over PUSH_ROUND queues, and
  // PUSH_BURSTS bursts of 16 one-cell tails are then asked for while the
  // backlog drains, each burst PUSH_STEP cycles later in the round.
  localparam int TAIL_FIRST   = 200;
  localparam int TAIL_COUNT   = 6;
  localparam int TAIL_WAIT    = 300;
  localparam int RACE_QUEUE   = 210;
  localparam int RACE_COUNT   = 20;
  localparam int RACE_EARLY   = 4;
  localparam int RACE_LATE    = 24;
  localparam int PHASE_QUEUE  = 230;
  localparam int PUSH_ROUND   = 128;
  localparam int PUSH_BACKLOG = 600;
  localparam int PUSH_TAILS   = 960;
  localparam int PUSH_BURSTS  = 4;
  localparam int PUSH_STEP    = 37;
  localparam int PUSH_CLOSES  = 16;

  task automatic test_tails_under_load();
    longint count;
    int     queue;
    stage = "one-cell tails under line-rate arrivals";
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;
    for (int q = TAIL_FIRST; q < TAIL_FIRST + TAIL_COUNT; q++)
      enqueue_packet(q, 1, 1);
    wait_scripts(100);
    cycles(12);
    set_list(tm.enq_set, 600, 300);
    tm.enq_pattern = PAT_ROUND;
    tm.pkt_min = 3;
    tm.pkt_max = 3;
    tm.pkt_even = 0;
    tm.min_gap = 0;
    tm.backlog_limit = 1_000_000;
    tm.enq_rate = 1000;
    cycles(20);
    model.head_timeout = TAIL_WAIT;
    count = model.departures_total;
    for (int q = TAIL_FIRST; q < TAIL_FIRST + TAIL_COUNT; q++)
      tm.deq_script.push_back(q);
    wait_departures(count + TAIL_COUNT, TAIL_COUNT * TAIL_WAIT);
    $display("note cycle %0d: %s, all %0d answered, the last %0d cycles after its request", cycle, stage, TAIL_COUNT,
             model.last_latency);

    model.head_timeout = 0;
    tm.enq_rate = 0;
    hbm_random();
    drain(8000);

    stage = "one-cell tails asked for as their next cell arrives";
    model.head_timeout = TAIL_WAIT;
    for (int d = 0; d < RACE_COUNT; d++) begin
      count = model.departures_total;
      enqueue_packet(RACE_QUEUE + d, 1, 1);
      wait_scripts(100);
      cycles(12);
      tm.deq_script.push_back(RACE_QUEUE + d);
      cycles(d);
      enqueue_packet(RACE_QUEUE + d, 1, 1);
      wait_scripts(100);
      cycles(12);
      tm.deq_script.push_back(RACE_QUEUE + d);
      wait_departures(count + 2, 2 * TAIL_WAIT);
    end
    $display("note cycle %0d: %s, %0d queues answered", cycle, stage, RACE_COUNT);

    stage = "one-cell tails meeting their next cell in both phases";
    for (int parity = 0; parity < 2; parity++)
      for (int d = -RACE_EARLY; d <= RACE_LATE; d++) begin
        queue = PHASE_QUEUE + parity * (RACE_EARLY + RACE_LATE + 1) + d + RACE_EARLY;
        count = model.departures_total;
        enqueue_packet(queue, 1, 1);
        wait_scripts(100);
        cycles(12);
        while (cycle % 2 != parity)
          @(negedge clk);
        if (d < 0) begin
          enqueue_packet(queue, 1, 1);
          cycles(-d);
          tm.deq_script.push_back(queue);
        end else begin
          tm.deq_script.push_back(queue);
          cycles(d);
          enqueue_packet(queue, 1, 1);
        end
        wait_scripts(100);
        cycles(12);
        tm.deq_script.push_back(queue);
        wait_departures(count + 2, 2 * TAIL_WAIT);
      end
    $display("note cycle %0d: %s, %0d queues answered", cycle, stage, 2 * (RACE_EARLY + RACE_LATE + 1));
    model.head_timeout = 0;
    drain(8000);
    quiet_check("one-cell tails under line-rate arrivals");

    // A backlog of completed blocks in the writeback FIFO's banks, then
    // bursts of closes while every arrival of a round completes a tail,
    // so that both push ports take entries in consecutive cycles while
    // the banks spill and refill
    stage = "closes beside completions into a writeback backlog";
    hbm.wr_rate = 0;
    hbm.rd_rate = 1000;
    set_list(tm.enq_set, 600, PUSH_ROUND);
    tm.enq_pattern = PAT_ROUND;
    tm.pkt_min = 2;
    tm.pkt_max = 2;
    tm.pkt_even = 1;
    tm.min_gap = 0;
    tm.deq_rate = 0;
    tm.backlog_limit = 1_000_000;
    tm.enq_rate = 1000;
    cycles(PUSH_BACKLOG);
    hbm.wr_rate = 1000;
    for (int burst = 0; burst < PUSH_BURSTS; burst++) begin
      count = model.departures_total;
      for (int q = PUSH_TAILS; q < PUSH_TAILS + PUSH_CLOSES; q++)
        enqueue_packet(q, 1, 1);
      wait_scripts(100);
      cycles(12 + burst * PUSH_STEP);
      for (int q = PUSH_TAILS; q < PUSH_TAILS + PUSH_CLOSES; q++)
        tm.deq_script.push_back(q);
      wait_departures(count + PUSH_CLOSES, 4000);
    end
    $display("note cycle %0d: %s, %0d bursts of %0d closes answered", cycle, stage, PUSH_BURSTS, PUSH_CLOSES);
    tm.enq_rate = 0;
    hbm_random();
    drain(12000);
    quiet_check(stage);
  endtask

  // ---------------------------------------------------------------------------
  // Line rate in both directions
  // ---------------------------------------------------------------------------
  // One cell arrives in every cycle, round robin over a set of queues in
  // ascending order from its first queue, in 8-cell packets. From a given
  // cycle on, one request a cycle goes to the queue whose next cell is
  // oldest (in turn), or to a random queue whose next cell is at least 1,000
  // cycles old (aged). With on_departure set, a request also goes in a cycle
  // in which a cell leaves while 16 were outstanding before it (rule T3).
  // The HBM takes every beat and read and answers after 40 cycles, with 64
  // credits.
  localparam int LINE_QUEUES   = 128;
  localparam int LINE_REQUESTS = 6000;
  localparam int LINE_START    = 9300;
  localparam int LINE_WINDOW   = 5000;
  localparam int LINE_SLACK    = 4;

  // Queues i x 1,024 / N
  task automatic spread_set(input int count, ref int set [$]);
    set.delete();
    for (int i = 0; i < count; i++)
      set.push_back(i * (QUEUES / count));
  endtask

  // count distinct queues drawn at random, in queue order. The draw has a
  // generator of its own, seeded by the set's number and size, so that
  // random set k is the same in every run and every seed.
  task automatic random_set(input int count, input int number, ref int set [$]);
    int          all [$];
    int          pick;
    int          swap;
    int unsigned state;
    state = 32'h9E37_79B9 * (number + 1) + count;
    set_list(all, 0, QUEUES);
    set.delete();
    for (int i = 0; i < count; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pick = i + int'(state % (QUEUES - i));
      swap = all[i];
      all[i] = all[pick];
      all[pick] = swap;
      set.push_back(all[i]);
    end
    set.sort();
  endtask

  task automatic line_traffic(ref int queues [$], input string order, input bit on_departure);
    hbm.wr_rate = 1000;
    hbm.rd_rate = 1000;
    hbm.latency_min = 40;
    hbm.latency_max = 40;
    tm.enq_set = queues;
    tm.deq_set = queues;
    tm.enq_pattern = PAT_ROUND;
    tm.enq_pointer = 0;
    tm.deq_pattern = (order == "aged") ? PAT_AGED : PAT_OLDEST;
    tm.deq_age = 1000;
    tm.deq_on_departure = on_departure;
    tm.pkt_min = 8;
    tm.pkt_max = 8;
    tm.pkt_even = 0;
    tm.min_gap = 0;
    tm.backlog_limit = 1_000_000;
    tm.enq_rate = 1000;
  endtask

  // The workload's load, with arrivals from the second cycle after the
  // init sweep and the figures of one window
  task automatic line_load(ref int queues [$], input string order, input bit on_departure, input int requests,
                           input int start, input int window, output real enq, output real deq, output real wb,
                           output real pf);
    longint arrivals;
    longint departures;
    longint writes;
    longint reads;
    longint slow;
    restart(64);
    line_traffic(queues, order, on_departure);
    cycles(requests);
    tm.deq_rate = 1000;
    cycles(start - requests);

    arrivals = model.arrivals_total;
    departures = model.departures_total;
    writes = hbm.blocks_written;
    reads = hbm.reads_accepted;
    slow = model.slow_count;
    rd_idle = 0;
    wr_idle = 0;
    window_watch = 1;
    cycles(window);
    window_watch = 0;
    enq = real'(model.arrivals_total - arrivals) / window;
    deq = real'(model.departures_total - departures) / window;
    wb = real'(hbm.blocks_written - writes) / window;
    pf = real'(hbm.reads_accepted - reads) / window;
    $display("note: %s, cycles %0d to %0d of the load: hbm_rd_valid low %0d cycles, hbm_wr_valid low %0d cycles, %0d requests took over 8 cycles, %0d requests in departure cycles",
             stage, start, start + window, rd_idle, wr_idle, model.slow_count - slow, tm.departure_requests);
    traffic_off();
    tm.deq_on_departure = 0;
    tm.departure_requests = 0;
  endtask

  // Totals at the end of each cycle of a line-rate run, index 0 being the
  // first cycle with enq_ready high after the init sweep
  longint line_arrived [];
  longint line_departed [];
  longint line_written [];
  longint line_fetched [];

  // The load of the specification's Throughput table from reset to cycle
  // last. The first cell is offered during the init sweep, so it enters in
  // cycle 0. A request offered after edge R - 1 is taken at edge R, so the
  // requests are let go two cycles ahead of the first.
  task automatic line_run(ref int queues [$], input string order, input bit on_departure, input int first_request,
                          input int last);
    longint base;
    longint drops;
    hbm.credit_pool = 64;
    reg_phase();
    pulse_reset(1, 1, 100.0);
    line_traffic(queues, order, on_departure);
    wait_ready();
    base = model.init_done_cycle;
    drops = model.drops_total;
    if (cycle != base || model.first_arrival_cycle != base)
      fail($sformatf("bench: %s: first arrival in cycle %0d after the init sweep, expected 0", stage,
                     model.first_arrival_cycle - base));
    line_arrived = new[last + 1];
    line_departed = new[last + 1];
    line_written = new[last + 1];
    line_fetched = new[last + 1];
    for (int now = 0; now <= last; now++) begin
      line_arrived[now] = model.arrivals_total;
      line_departed[now] = model.departures_total;
      line_written[now] = hbm.blocks_written;
      line_fetched[now] = hbm.reads_accepted;
      if ((now == first_request - 1 && model.outstanding() != 0) || (now == first_request && model.outstanding() != 1))
        fail($sformatf("bench: %s: first request not taken in cycle %0d", stage, first_request));
      if (now == first_request - 2)
        tm.deq_rate = 1000;
      @(negedge clk);
    end
    if (model.drops_total != drops)
      defer_fail($sformatf("%s: %0d cells dropped", stage, model.drops_total - drops));
    traffic_off();
    tm.deq_on_departure = 0;
    tm.departure_requests = 0;
  endtask

  // Lowest count of the windows of one length that start from cycle first
  // to cycle last_start, and the start of the first such window
  task automatic line_lowest(ref longint totals [], input int first, input int last_start, input int window,
                             output longint lowest, output int at);
    longint count;
    lowest = -1;
    at = first;
    for (int start = first; start <= last_start; start++) begin
      count = totals[start + window - 1] - totals[start - 1];
      if (lowest < 0 || count < lowest) begin
        lowest = count;
        at = start;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Throughput figures of the specification
  // ---------------------------------------------------------------------------
  // The lowest figures of test line_rate over the spread set and random
  // sets 1 to 16, both request timings, the first request in cycles 5,700
  // to 6,300 and the 20,000-cycle window from any cycle of 9,000 to 9,600,
  // as the specification's Throughput table gives them. Writeback figures
  // are blocks in the window. make bench-throughput runs that sweep.
  localparam int  RATE_ROWS   = 5;
  localparam int  RATE_WINDOW = 20_000;
  localparam int  RATE_SHIFT  = 300;
  localparam int  RATE_QUEUES      [RATE_ROWS] = '{   16,    32,    64,   128,   256};
  localparam real RATE_DEQ_IN_TURN [RATE_ROWS] = '{0.607, 0.759, 0.831, 0.976, 0.975};
  localparam real RATE_PF_IN_TURN  [RATE_ROWS] = '{0.303, 0.380, 0.416, 0.488, 0.487};
  localparam int  RATE_WB_IN_TURN  [RATE_ROWS] = '{ 9999,  9998,  9996,  9998,  9998};
  localparam real RATE_DEQ_AGED    [RATE_ROWS] = '{0.317, 0.434, 0.524, 0.716, 0.357};
  localparam real RATE_PF_AGED     [RATE_ROWS] = '{0.159, 0.217, 0.262, 0.358, 0.264};
  localparam int  RATE_WB_AGED     [RATE_ROWS] = '{ 9999,  9999,  9998,  9996,  9998};

  // A count of the window below a table figure, rounded down to three
  // places in integers so that an exact figure is never read short
  function automatic bit below_table(input longint count, input int window, input real stated);
    return count * 1000 / window < longint'(stated * 1000.0);
  endfunction

  // The loads of one queue count and order: each queue set (the spread set
  // and random sets 1 to line_sets, or set line_set alone) in each request
  // timing (+line_timing=plain, departure or both), with the first request
  // from line_requests - line_request_shift to line_requests +
  // line_request_shift in steps of line_request_step, and windows that
  // start in every cycle within line_start_shift of line_start. Each load
  // prints a line of its lowest counts and where they start. The run fails
  // when a window writes fewer than one block every two cycles less
  // LINE_SLACK, and, for a load inside the table's spread, below the
  // table's figure for its queue count and order.
  localparam int LINE_SETS = 1;

  task automatic test_line_rate();
    string  order;
    string  timing;
    string  name;
    string  order_name;
    string  timing_name;
    int     queues;
    int     requests;
    int     request_shift;
    int     request_step;
    int     start;
    int     start_shift;
    int     window;
    int     sets;
    int     first_set;
    int     last;
    int     pool;
    int     row;
    int     set [$];
    int     deq_at;
    int     pf_at;
    int     wb_at;
    int     enq_at;
    longint deq;
    longint pf;
    longint wb;
    longint enq;
    bit     in_table;
    real    low_deq;
    real    low_pf;
    real    low_wb;
    real    high_deq;
    string  low_deq_load;
    string  low_pf_load;
    string  low_wb_load;
    real    stated_deq;
    real    stated_pf;
    int     stated_wb;
    if (!$value$plusargs("line_queues=%d", queues))
      queues = LINE_QUEUES;
    if (!$value$plusargs("line_order=%s", order))
      order = "oldest";
    if (!$value$plusargs("line_requests=%d", requests))
      requests = LINE_REQUESTS;
    if (!$value$plusargs("line_request_shift=%d", request_shift))
      request_shift = 0;
    if (!$value$plusargs("line_request_step=%d", request_step))
      request_step = 100;
    if (!$value$plusargs("line_start=%d", start))
      start = LINE_START;
    if (!$value$plusargs("line_start_shift=%d", start_shift))
      start_shift = 0;
    if (!$value$plusargs("line_window=%d", window))
      window = LINE_WINDOW;
    if (!$value$plusargs("line_sets=%d", sets))
      sets = LINE_SETS;
    first_set = 0;
    if ($value$plusargs("line_set=%d", first_set))
      sets = first_set;
    if (!$value$plusargs("line_timing=%s", timing))
      timing = "both";
    order_name = (order == "aged") ? "aged" : "in turn";
    last = start + start_shift + window - 1;
    if (requests - request_shift < 10 || start - start_shift <= requests + request_shift || request_step < 1)
      fail($sformatf("line_rate: first request %0d +/- %0d, window from %0d +/- %0d", requests, request_shift, start,
                     start_shift));

    // Stated figures for this queue count and order
    row = -1;
    foreach (RATE_QUEUES[i])
      if (RATE_QUEUES[i] == queues)
        row = i;
    if (row >= 0) begin
      stated_deq = (order == "aged") ? RATE_DEQ_AGED[row] : RATE_DEQ_IN_TURN[row];
      stated_pf = (order == "aged") ? RATE_PF_AGED[row] : RATE_PF_IN_TURN[row];
      stated_wb = (order == "aged") ? RATE_WB_AGED[row] : RATE_WB_IN_TURN[row];
    end
    in_table = row >= 0 && window == RATE_WINDOW && start - start_shift >= LINE_START - RATE_SHIFT
               && start + start_shift <= LINE_START + RATE_SHIFT;

    pool = hbm.credit_pool;
    low_deq = 2.0;
    low_pf = 2.0;
    low_wb = 2.0;
    high_deq = 0.0;
    for (int k = first_set; k <= sets; k++)
      for (int departure = 0; departure < 2; departure++)
        for (int first = requests - request_shift; first <= requests + request_shift; first += request_step) begin
          if ((timing == "plain" && departure == 1) || (timing == "departure" && departure == 0))
            continue;
          if (k == 0)
            spread_set(queues, set);
          else
            random_set(queues, k, set);
          name = (k == 0) ? "spread set" : $sformatf("random set %0d", k);
          timing_name = departure ? "departure" : "plain";
          stage = $sformatf("line rate over %0d queues, %s, %s, %s timing, first request %0d", queues, name,
                            order_name, timing_name, first);
          watchdog_limit = cycle + last + 2000;
          line_run(set, order, departure, first, last);

          line_lowest(line_arrived, start - start_shift, start + start_shift, window, enq, enq_at);
          line_lowest(line_departed, start - start_shift, start + start_shift, window, deq, deq_at);
          line_lowest(line_fetched, start - start_shift, start + start_shift, window, pf, pf_at);
          line_lowest(line_written, start - start_shift, start + start_shift, window, wb, wb_at);
          $display("line load N %0d %s set %0d %s request %0d window %0d: deq %0d at %0d, pf %0d at %0d, wb %0d at %0d",
                   queues, order, k, timing_name, first, window, deq, deq_at, pf, pf_at, wb, wb_at);
          if (enq < window)
            defer_fail($sformatf("%s: %0d cells in %0d cycles from cycle %0d", stage, enq, window, enq_at));
          if (wb < window / 2 - LINE_SLACK)
            defer_fail($sformatf("%s: %0d blocks written in %0d cycles from cycle %0d, below one every two cycles",
                                 stage, wb, window, wb_at));
          if (in_table && first >= LINE_REQUESTS - RATE_SHIFT && first <= LINE_REQUESTS + RATE_SHIFT) begin
            if (below_table(deq, window, stated_deq))
              defer_fail($sformatf("%s: dequeue %0d cells from cycle %0d (%0.4f a cycle), below the stated %0.3f",
                                   stage, deq, deq_at, real'(deq) / window, stated_deq));
            if (below_table(pf, window, stated_pf))
              defer_fail($sformatf("%s: prefetch %0d blocks from cycle %0d (%0.4f a cycle), below the stated %0.3f",
                                   stage, pf, pf_at, real'(pf) / window, stated_pf));
            if (wb < stated_wb)
              defer_fail($sformatf("%s: writeback %0d blocks from cycle %0d, below the stated %0d", stage, wb, wb_at,
                                   stated_wb));
          end
          if (real'(deq) / window < low_deq) begin
            low_deq = real'(deq) / window;
            low_deq_load = stage;
          end
          if (real'(pf) / window < low_pf) begin
            low_pf = real'(pf) / window;
            low_pf_load = stage;
          end
          if (real'(wb) / window < low_wb) begin
            low_wb = real'(wb) / window;
            low_wb_load = stage;
          end
          high_deq = (real'(deq) / window > high_deq) ? real'(deq) / window : high_deq;
        end

    $display("FIGURE line_rate_deq_cells_per_cycle %0.4f", low_deq);
    $display("FIGURE line_rate_wb_blocks_per_cycle %0.4f", low_wb);
    $display("FIGURE line_rate_pf_blocks_per_cycle %0.4f", low_pf);
    $display("note: line rate over %0d queues, %s: dequeue %0.4f to %0.4f, lowest in %s", queues, order_name, low_deq,
             high_deq, low_deq_load);
    $display("note: prefetch from %0.4f in %s", low_pf, low_pf_load);
    $display("note: writeback from %0.4f in %s", low_wb, low_wb_load);
    restart(pool);
    cycles(100);
    quiet_check("line rate");
  endtask

  // ---------------------------------------------------------------------------
  // Dequeue rate over 64 queues in turn
  // ---------------------------------------------------------------------------
  // The load of test line_rate over the spread set of 64 queues (16i), in
  // turn, with the first request in cycle 6,000, in the plain and in the
  // departure timing. Dequeue over cycles 9,300 to 29,299 must reach
  // DLR_RATE cells a cycle in both timings. No cell may be dropped.
  localparam int  DLR_QUEUES = 64;
  localparam int  DLR_WINDOW = 20_000;
  localparam real DLR_RATE   = 0.865;

  task automatic test_deq_line_rate();
    int     pool;
    int     set [$];
    int     deq_at;
    int     wb_at;
    longint deq;
    longint wb;
    pool = hbm.credit_pool;
    for (int departure = 0; departure < 2; departure++) begin
      spread_set(DLR_QUEUES, set);
      stage = $sformatf("dequeue over %0d queues in turn, %s timing", DLR_QUEUES, departure ? "departure" : "plain");
      watchdog_limit = cycle + LINE_START + DLR_WINDOW + 2000;
      line_run(set, "oldest", departure, LINE_REQUESTS, LINE_START + DLR_WINDOW - 1);
      line_lowest(line_departed, LINE_START, LINE_START, DLR_WINDOW, deq, deq_at);
      line_lowest(line_written, LINE_START, LINE_START, DLR_WINDOW, wb, wb_at);
      $display("note: %s: %0d cells departed and %0d blocks written in cycles %0d to %0d (%0.4f cells a cycle)",
               stage, deq, wb, LINE_START, LINE_START + DLR_WINDOW - 1, real'(deq) / DLR_WINDOW);
      if (below_table(deq, DLR_WINDOW, DLR_RATE))
        defer_fail($sformatf("%s: %0d cells in %0d cycles (%0.4f a cycle), below %0.3f", stage, deq, DLR_WINDOW,
                             real'(deq) / DLR_WINDOW, DLR_RATE));
    end
    restart(pool);
    cycles(100);
    quiet_check("dequeue over 64 queues in turn");
  endtask

  // ---------------------------------------------------------------------------
  // Refused fills and reads again
  // ---------------------------------------------------------------------------
  // Stage one repeats the load of test pair_fills, then completes the 150
  // blocks that its arrivals opened, one a cycle, so that bank 1 takes an
  // arrival in every cycle while the reads again of the blocks refused in
  // bank 0 return. Their cell 0 beats are staged and their cell 1 beats
  // meet bank 1 at five staged writes, so a read again follows a staged
  // cell 0. Every cell must leave with its data and ERROR[0] stay clear.
  // The stage gives the reads and reads again of the HBM read port from
  // the first credit to the end of the drain.
  //
  // Stage two sends a two-beat response with the tag of a read whose cell
  // 0 beat comes in the very cycle of the read's acceptance and its cell 1
  // beat in the cycle after. The first beat has no response due and is
  // dropped with ERROR[3] set. The read's own response follows 30 cycles
  // after the acceptance, and both cells must leave with their own data.
  //
  // Stage three refuses a block of a queue whose ring holds 1,021 blocks
  // and holds its read again back for want of a credit. From reset the
  // free list hands out ids of pair k mod 6 in turn, an arrival takes the
  // first id and a fetch alone the second, and the stage follows the ids
  // that way. Queue 1000 writes 1,023 blocks into ring slots 0 to 1,022,
  // slots 0 and 1 are fetched and depart, and slots 2 (X) and 3 (Y) are
  // fetched into blocks of pairs 0 and 1 with a long latency, which sets
  // R to 4 and returns four reservations. 30 one-block queues are written,
  // then 900 queues open tail blocks, of which queues 5 mod 6 take pair 0.
  // Their tails are completed one a cycle into bank 1 from RING_LEAD cycles
  // before X's response is due, while the 30 queues are fetched with the
  // last 30 credits, five of them into pair 0, and the HBM model returns no
  // credit. X's cell 1 beat then finds bank 1 at five writes and is
  // refused. Queue 1000 writes four more blocks, into slots 1,023, 0, 1 and
  // 2, and the credits come back. The read again of slot 2 must find the
  // block that was read before (interface specification, Ordering of one
  // address).
  //
  // +refusal_part=pairs, early or ring runs one stage alone, and
  // +refusal_completions=0 leaves out the completions of stage one.
  localparam int REFUSAL_QUEUE  = 350;
  localparam int REFUSAL_ACCEPT = 4;
  localparam int RING_QUEUE     = 1000;
  localparam int RING_BLOCKS    = 1023;
  localparam int RING_FILLERS   = 30;
  localparam int RING_FIRST     = 900;
  localparam int RING_TAILS     = 900;
  localparam int RING_LATE      = 1500;
  localparam int RING_LEAD      = 110;

  // The write port idle for 50 cycles in a row
  task automatic wait_writes(input int limit);
    longint start;
    int     idle;
    start = cycle;
    idle = 0;
    while (idle < 50) begin
      @(negedge clk);
      idle = hbm_wr_valid ? 0 : idle + 1;
      if (cycle - start > limit)
        fail($sformatf("%s: the write port still busy after %0d cycles", stage, limit));
    end
  endtask

  task automatic test_refusals();
    logic [31:0] error;
    bit          ok;
    string       part;
    int          completions;
    int          pool;
    int          queues;
    int          queue;
    longint      start;
    longint      count;
    longint      reads;
    longint      again;
    longint      due;
    int          lead;
    int          first;
    bit          found;
    int          reserve_lead;
    if (!$value$plusargs("refusal_part=%s", part))
      part = "all";
    if (!$value$plusargs("refusal_completions=%d", completions))
      completions = 1;
    pool = hbm.credit_pool;

    if (part == "all" || part == "pairs") begin
      hbm.credits_hold = 1;
      restart(64);
      hbm.wr_rate = 1000;
      hbm.rd_rate = 1000;
      hbm.latency_min = 40;
      hbm.latency_max = 40;
      queues = PAIR_OPEN / PAIR_STRIDE;

      stage = "refusals, tails of every pair";
      for (int q = 0; q < PAIR_OPEN; q++)
        tm.enq_script.push_back('{1, 10'(q), 0});
      for (int q = 0; q < PAIR_OPEN; q += PAIR_STRIDE)
        tm.enq_script.push_back('{1, 10'(q), 1});
      for (int i = 0; i < PAIR_PACKETS; i++) begin
        tm.enq_script.push_back('{1, 10'(PAIR_STRIDE * (i % queues)), 0});
        tm.enq_script.push_back('{1, 10'(PAIR_STRIDE * (i % queues)), 1});
      end
      wait_scripts(4000);
      start = cycle;
      while (hbm.blocks_written < queues + PAIR_PACKETS || hbm_wr_valid) begin
        @(negedge clk);
        if (cycle - start > 2000)
          fail($sformatf("%s: %0d blocks written, expected %0d", stage, hbm.blocks_written, queues + PAIR_PACKETS));
      end
      cycles(20);

      stage = "refusals, opens into bank 0, then completions into bank 1";
      reads = hbm.reads_accepted;
      again = hbm.reads_again;
      start = cycle;
      hbm.credits_hold = 0;
      for (int q = 0; q < PAIR_OPEN; q += PAIR_STRIDE)
        tm.enq_script.push_back('{1, 10'(q), 0});
      if (completions != 0)
        for (int q = 0; q < PAIR_OPEN; q += PAIR_STRIDE)
          tm.enq_script.push_back('{1, 10'(q), 1});
      wait_scripts(400);
      cycles(400);
      reg_read(REG_ERROR, error, ok);
      if (ok && error[0])
        defer_fail($sformatf("%s: ERROR[0] set", stage));
      $display("note cycle %0d: %s, %0d reads accepted in %0d cycles, %0d of them to a slot read before", cycle,
               stage, hbm.reads_accepted - reads, cycle - start, hbm.reads_again - again);
      drain(12000);
      $display("note cycle %0d: %s, %0d reads accepted to the end of the drain, %0d of them to a slot read before",
               cycle, stage, hbm.reads_accepted - reads, hbm.reads_again - again);
      quiet_check("refused cell 1 beats behind staged cell 0 beats");
    end

    if (part == "all" || part == "early") begin
      stage = "refusals, cell 0 beat in the cycle of the acceptance";
      restart(1);
      hbm.wr_rate = 1000;
      hbm.rd_rate = 0;
      hbm.latency_min = 30;
      hbm.latency_max = 30;
      queue = REFUSAL_QUEUE;
      reg_write_word(REG_ERROR, 32'hF);
      count = hbm.strays_sent;
      hbm.arm_early(REFUSAL_ACCEPT, REFUSAL_ACCEPT, {tm.make_cell(queue, 20'hFFFFF), tm.make_cell(queue, 20'hFFFFE)});
      enqueue_packet(queue, 2, 1);
      wait_scripts(100);
      start = cycle;
      while (hbm.early_armed) begin
        @(negedge clk);
        if (cycle - start > 500)
          fail($sformatf("%s: the block of queue %0d was not read", stage, queue));
      end
      if (hbm.strays_sent != count + 1 || hbm.early_accepted - hbm.early_rise != REFUSAL_ACCEPT)
        fail($sformatf("%s: %0d stray responses sent, read accepted %0d cycles after hbm_rd_valid rose", stage,
                       hbm.strays_sent - count, hbm.early_accepted - hbm.early_rise));
      while (!hbm.idle()) begin
        @(negedge clk);
        if (cycle - start > 500)
          fail($sformatf("%s: the response to the read of queue %0d did not end", stage, queue));
      end
      cycles(10);
      reg_read(REG_ERROR, error, ok);
      if (ok && !error[3])
        defer_fail($sformatf("%s: ERROR[3] clear after a beat with tag %0d in the cycle of its acceptance", stage,
                             hbm.early_tag));
      count = model.departures_total;
      repeat (2)
        tm.deq_script.push_back(queue);
      wait_departures(count + 2, 500);
      reg_write_word(REG_ERROR, 32'h8);
      hbm.rd_rate = 1000;
      quiet_check("cell 0 beat in the cycle of the acceptance");
    end

    if (part == "all" || part == "ring") begin
      if (!$value$plusargs("refusal_lead=%d", lead))
        lead = RING_LEAD;
      if (!$value$plusargs("refusal_release=%d", reserve_lead))
        reserve_lead = 60;
      stage = "refusals, ring of 1,023 blocks";
      restart(2 + RING_FILLERS);
      hbm.wr_rate = 1000;
      hbm.rd_rate = 1000;
      hbm.latency_min = 20;
      hbm.latency_max = 20;
      model.drops_allowed = 1;
      reg_write_word(REG_RESERVE, RESERVE_OFF);
      for (int i = 0; i < RING_BLOCKS; i++)
        enqueue_packet(RING_QUEUE, 2, 1);
      wait_scripts(3000);
      wait_writes(3000);

      // Slots 0 and 1, then X and Y
      stage = "refusals, ring slots 0 and 1";
      first = hbm.read_log.size();
      allow_fetches(2);
      wait_reads(first, 2, 500);
      reg_write_word(REG_RESERVE, RESERVE_OFF);
      count = model.departures_total;
      repeat (4)
        tm.deq_script.push_back(RING_QUEUE);
      wait_departures(count + 4, 500);
      while (!hbm.idle())
        @(negedge clk);
      cycles(20);
      stage = "refusals, ring slots 2 and 3";
      hbm.latency_min = RING_LATE;
      hbm.latency_max = RING_LATE;
      first = hbm.read_log.size();
      allow_fetches(2);
      while (hbm.read_log.size() == first)
        @(negedge clk);
      due = cycle + RING_LATE;
      wait_reads(first, 2, 500);
      hbm.latency_min = 20;
      hbm.latency_max = 20;
      reg_write_word(REG_RESERVE, RESERVE_OFF);

      // One-block queues, then the open tails
      stage = "refusals, ring, open tails";
      for (int i = 0; i < RING_FILLERS; i++)
        enqueue_packet(RING_FIRST + i, 2, 1);
      for (int q = 0; q < RING_TAILS; q++)
        tm.enq_script.push_back('{1, 10'(q), 0});
      wait_scripts(1200);
      hbm.credits_hold = 1;
      if (cycle > due - lead - reserve_lead)
        fail($sformatf("%s: tails opened at cycle %0d, too late for X's response at %0d", stage, cycle, due));

      // Completions into bank 1 around X's response
      stage = "refusals, ring, completions into bank 1";
      while (cycle < due - lead - reserve_lead)
        @(negedge clk);
      reads = hbm.reads_accepted;
      reg_write_word(REG_RESERVE, RESERVE_BASE);
      while (cycle < due - lead)
        @(negedge clk);
      $display("note cycle %0d: %s, X due at %0d, %0d reads accepted since the reserve was released", cycle, stage,
               due, hbm.reads_accepted - reads);
      for (int q = 5; q < RING_TAILS; q += 6)
        tm.enq_script.push_back('{1, 10'(q), 1});
      wait_scripts(400);
      $display("note cycle %0d: %s, last completion sent, %0d reads accepted since the reserve was released", cycle,
               stage, hbm.reads_accepted - reads);

      // Four more blocks, the last into slot 2
      stage = "refusals, ring, four more blocks";
      count = hbm.queue_writes[RING_QUEUE];
      for (int i = 0; i < 4; i++)
        enqueue_packet(RING_QUEUE, 2, 1);
      wait_scripts(200);
      start = cycle;
      while (hbm.queue_writes[RING_QUEUE] < count + 4) begin
        @(negedge clk);
        if (cycle - start > 3000)
          fail($sformatf("%s: %0d of 4 blocks written", stage, hbm.queue_writes[RING_QUEUE] - count));
      end
      $display("note cycle %0d: %s, %s", cycle, stage, hbm.ring_state(RING_QUEUE));

      stage = "refusals, ring, reads again";
      again = hbm.again_log.size();
      hbm.credits_hold = 0;
      start = cycle;
      found = 0;
      while (!found) begin
        @(negedge clk);
        for (int i = again; i < hbm.again_log.size(); i++)
          if (hbm.again_log[i] == RING_QUEUE)
            found = 1;
        if (!found && cycle - start > 2000) begin
          for (int i = again; i < hbm.again_log.size(); i++)
            $display("note: read again of queue %0d", hbm.again_log[i]);
          fail($sformatf("%s: no read again of queue %0d, so its block at ring index 2 was not refused", stage,
                         RING_QUEUE));
        end
      end
      $display("note cycle %0d: %s, queue %0d read again", cycle, stage, RING_QUEUE);
    end
    restart(pool);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  task automatic run_test(input string name);
    int budget;
    test_name = name;
    stage = "start";
    case (name)
      "workload", "latency":                          budget = 20_000;
      "hotspot":                                      budget = 75_000;
      "ring":                                         budget = 150_000;
      "sweep":                                        budget = 100_000;
      "registers":                                    budget = 40_000;
      "reset_clk", "reset_reg", "reset_both":         budget = 30_000;
      "line_rate":                                    budget = 400_000;
      "pair_line_rate":                               budget = 200_000;
      "wb_aged":                                      budget = 200_000;
      "wb_line_rate":                                 budget = 230_000;
      "deq_line_rate":                                budget = 80_000;
      default:                                        budget = 50_000;
    endcase
    watchdog_limit = cycle + budget;
    model.drops_allowed = 0;
    model.request_timeout = 4000;
    model.drop_latency = DROP_LATENCY;
    hbm_random();
    traffic_off();
    case (name)
      "workload":   test_workload();
      "latency":    test_latency();
      "registers":  test_registers();
      "reset_clk":  test_reset_clk();
      "reset_reg":  test_reset_reg();
      "reset_both": test_reset_both();
      "closes":     test_closes();
      "drops":      test_drops();
      "sweep":      test_sweep();
      "cache":      test_cache();
      "ring":       test_ring();
      "hotspot":    test_hotspot();
      "drop_latency":    test_drop_latency();
      "deadlock":        test_deadlock();
      "stray_beats":     test_stray_beats();
      "line_rate":       test_line_rate();
      "pair_fills":      test_pair_fills();
      "tails_under_load": test_tails_under_load();
      "stray_before_accept": test_stray_before_accept();
      "pair_line_rate":  test_pair_line_rate();
      "wb_aged":         test_wb_aged();
      "wb_line_rate":    test_wb_line_rate();
      "deq_line_rate":   test_deq_line_rate();
      "refusals":        test_refusals();
      "read_again_free":     test_read_again_free();
      "writeback_hot_fills": test_writeback_hot_fills();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    string names;
    string name;
    int    seed;
    real   power_on_ns;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", names))
      names = "workload";
    hbm.credit_pool = $urandom_range(64, 16);
    if (names == "workload" || names == "latency")
      hbm.credit_pool = 64;

    // The reset runs start at the minimum reset length
    power_on_ns = (names.substr(0, 4) == "reset") ? RESET_MIN_NS : 100.0;
    power_on(power_on_ns);
    $display("note: test %s, clk period %0.3f ns, credit pool %0d, ready at cycle %0d", names, period_ns,
             hbm.credit_pool, model.init_done_cycle);

    name = "";
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        run_test(name);
        name = "";
      end else
        name = {name, names[i]};
    end

    foreach (figures[i])
      $display("%s", figures[i]);
    $display("FIGURE cycles %0d", cycle);
    if (deferred.size() > 0) begin
      foreach (deferred[i])
        $display("error %s", deferred[i]);
      $display("BENCH FAIL cycle %0d: %0d deferred errors, first: %s", cycle, deferred.size(), deferred[0]);
    end else
      $display("BENCH PASS");
    $finish;
  end

endmodule
