// -----------------------------------------------------------------------------
// htc_slice_tb.sv  Slice bench for the bank write staging and the writeback settle
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
module htc_slice_tb;

  localparam int BANKS    = 12;
  localparam int DEPTH    = 6;
  localparam int WATCHDOG = 4000;

  // Rows used in every bank
  localparam logic [7:0] ROW_FILLER = 8'hC8;
  localparam logic [7:0] ROW_FIRST  = 8'h10;
  localparam logic [7:0] ROW_SECOND = 8'h40;
  localparam logic [7:0] ROW_FILL   = 8'h24;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  real    period_ns = 1.176;
  logic   clk = 0;
  logic   rst_n = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic [127:0] arr_data = '0;
  logic [127:0] fill_data = '0;
  logic         arr_cmd_valid = 0;
  logic [11:0]  arr_cmd_slot = '0;
  logic [2:0]   arr_cmd_tag = '0;
  logic         fill_cmd_valid = 0;
  logic [11:0]  fill_cmd_slot = '0;
  logic [5:0]   fill_cmd_tag = '0;
  logic [2:0]   fill_cmd_buf = '0;
  logic         dep_cmd_valid = 0;
  logic [11:0]  dep_cmd_slot = '0;
  logic         wbr_cmd_valid = 0;
  logic [11:0]  wbr_cmd_slot = '0;
  logic [127:0] dep_data;
  logic [127:0] wb_data;
  logic         wb_valid;
  logic         fill_done_valid;
  logic [5:0]   fill_done_tag;
  logic         staging_overflow;

  htc_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .arr_data         (arr_data),
    .dep_data         (dep_data),
    .fill_data        (fill_data),
    .wb_data          (wb_data),
    .wb_valid         (wb_valid),
    .wb_ready         (1'b1),
    .arr_cmd_valid    (arr_cmd_valid),
    .arr_cmd_slot     (arr_cmd_slot),
    .arr_cmd_tag      (arr_cmd_tag),
    .fill_cmd_valid   (fill_cmd_valid),
    .fill_cmd_slot    (fill_cmd_slot),
    .fill_cmd_tag     (fill_cmd_tag),
    .fill_cmd_buf     (fill_cmd_buf),
    .dep_cmd_valid    (dep_cmd_valid),
    .dep_cmd_slot     (dep_cmd_slot),
    .wbr_cmd_valid    (wbr_cmd_valid),
    .wbr_cmd_slot     (wbr_cmd_slot),
    .fill_done_valid  (fill_done_valid),
    .fill_done_tag    (fill_done_tag),
    .staging_overflow (staging_overflow)
  );

  // ---------------------------------------------------------------------------
  // Failures and watchdog
  // ---------------------------------------------------------------------------
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG)
      fail($sformatf("watchdog: still running at cycle %0d", WATCHDOG));
  end

  // ---------------------------------------------------------------------------
  // Capture index
  // ---------------------------------------------------------------------------
  // The top's count of 0 to 4, which starts at 0 in the first cycle after
  // the slice has seen rst_n high and wraps. Data driven in a cycle is taken
  // into the buffer entry of that cycle's count.
  logic       reset_seen = 0;
  logic [2:0] capture = '0;

  always @(posedge clk) begin
    capture    <= !reset_seen ? 3'd0 : (capture == 3'd4) ? 3'd0 : capture + 3'd1;
    reset_seen <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Expected contents and checks
  // ---------------------------------------------------------------------------
  // A departure returns the newest write commanded in its own cycle or
  // earlier, on dep_data four cycles after its command. A fill of cell 1
  // gives fill_done_valid with its tag two cycles after its command. No
  // write here finds its staging full, so staging_overflow stays low.
  typedef struct {
    longint       due;
    logic [11:0]  slot;
    logic [127:0] data;
  } read_check_t;

  logic [127:0] contents [logic [11:0]];
  read_check_t  reads [$];
  read_check_t  beats [$];
  int           beats_checked = 0;
  longint       done_due [$];
  logic [5:0]   done_tag [$];
  int           reads_checked = 0;

  always @(negedge clk) begin
    if (rst_n && reset_seen) begin
      while (reads.size() > 0 && reads[0].due == cycle) begin
        if (dep_data !== reads[0].data)
          fail($sformatf("departure of bank %0d row %h: dep_data %h, expected %h", bank_of(reads[0].slot),
                         reads[0].slot[8:1], dep_data, reads[0].data));
        reads_checked++;
        void'(reads.pop_front());
      end
      if (staging_overflow !== 1'b0)
        fail("staging_overflow with no write lost");
      if (done_due.size() > 0 && done_due[0] == cycle) begin
        if (fill_done_valid !== 1'b1 || fill_done_tag !== done_tag[0])
          fail($sformatf("fill of cell 1 with tag %0d: fill_done_valid %b, fill_done_tag %0d", done_tag[0],
                         fill_done_valid, fill_done_tag));
        void'(done_due.pop_front());
        void'(done_tag.pop_front());
      end else if (fill_done_valid !== 1'b0)
        fail("fill_done_valid with no fill of cell 1");
      if (beats.size() > 0 && beats[0].due == cycle) begin
        if (wb_valid !== 1'b1 || wb_data !== beats[0].data)
          fail($sformatf("writeback beat of bank %0d row %h: wb_valid %b, wb_data %h, expected %h",
                         bank_of(beats[0].slot), beats[0].slot[8:1], wb_valid, wb_data, beats[0].data));
        beats_checked++;
        void'(beats.pop_front());
      end else if (wb_valid !== 1'b0)
        fail("wb_valid in a cycle with no writeback beat due");
    end
  end

  function automatic int bank_of(input logic [11:0] slot);
    return 2 * slot[11:9] + slot[0];
  endfunction

  function automatic logic [11:0] slot_of(input int bank, input logic [7:0] row);
    return {3'(bank / 2), row, 1'(bank % 2)};
  endfunction

  // ---------------------------------------------------------------------------
  // Commands, one cycle at a time
  // ---------------------------------------------------------------------------
  // The commands of a cycle are set up with the calls below and go out at
  // the next step(). Writes of a cycle come before its departure.
  bit           next_arrival;
  logic [11:0]  next_arrival_slot;
  bit           next_fill;
  logic [11:0]  next_fill_slot;
  bit           next_departure;
  logic [11:0]  next_departure_slot;
  bit           next_writeback;
  logic [11:0]  next_writeback_slot;

  task automatic arrival(input int bank, input logic [7:0] row);
    next_arrival      = 1;
    next_arrival_slot = slot_of(bank, row);
  endtask

  task automatic fill(input int bank, input logic [7:0] row);
    next_fill      = 1;
    next_fill_slot = slot_of(bank, row);
  endtask

  task automatic departure(input int bank, input logic [7:0] row);
    next_departure      = 1;
    next_departure_slot = slot_of(bank, row);
  endtask

  // Writeback read of one cell, whose beat is expected on wb_data in cycle
  // due (wb_ready is always high here)
  task automatic writeback(input int bank, input logic [7:0] row, input longint due);
    next_writeback      = 1;
    next_writeback_slot = slot_of(bank, row);
    if (!contents.exists(next_writeback_slot))
      fail($sformatf("bench: writeback read of bank %0d row %h, which was never written", bank, row));
    beats.push_back('{due, next_writeback_slot, contents[next_writeback_slot]});
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic step();
    @(negedge clk);
    arr_data       = random_word();
    fill_data      = random_word();
    arr_cmd_valid  = next_arrival;
    arr_cmd_slot   = next_arrival_slot;
    arr_cmd_tag    = capture;
    fill_cmd_valid = next_fill;
    fill_cmd_slot  = next_fill_slot;
    fill_cmd_tag   = 6'(cycle);
    fill_cmd_buf   = capture;
    dep_cmd_valid  = next_departure;
    dep_cmd_slot   = next_departure_slot;
    wbr_cmd_valid  = next_writeback;
    wbr_cmd_slot   = next_writeback_slot;
    if (next_arrival)
      contents[next_arrival_slot] = arr_data;
    if (next_fill) begin
      contents[next_fill_slot] = fill_data;
      if (next_fill_slot[0]) begin
        done_due.push_back(cycle + 2);
        done_tag.push_back(fill_cmd_tag);
      end
    end
    if (next_departure) begin
      if (!contents.exists(next_departure_slot))
        fail($sformatf("bench: departure of bank %0d row %h, which was never written", bank_of(next_departure_slot),
                       next_departure_slot[8:1]));
      reads.push_back('{cycle + 4, next_departure_slot, contents[next_departure_slot]});
    end
    next_arrival   = 0;
    next_fill      = 0;
    next_departure = 0;
    next_writeback = 0;
  endtask

  task automatic idle(input int count);
    repeat (count)
      step();
  endtask

  // ---------------------------------------------------------------------------
  // Staging of one bank
  // ---------------------------------------------------------------------------
  // A departure read takes the bank in the second cycle after its command,
  // and a write commanded in cycle m is staged at the end of m+1. The bank
  // writes its oldest staged entry in every cycle without a read.
  //
  // Full staging: departures of the filler row keep the bank reading while
  // six arrivals fill entries 0 to 5, and the six rows are then read newest
  // first, from entry 5 down to entry 0.
  task automatic full_staging(input int bank);
    arrival(bank, ROW_FILLER);
    idle(4);
    for (int k = 0; k < DEPTH; k++) begin
      departure(bank, ROW_FILLER);
      arrival(bank, ROW_FIRST + 8'(k));
      step();
    end
    departure(bank, ROW_FILLER);
    step();
    for (int k = DEPTH - 1; k >= 0; k--) begin
      departure(bank, ROW_FIRST + 8'(k));
      step();
    end
    idle(DEPTH + 4);
  endtask

  // Entries above the count: four writes are staged, two drain, and while
  // departures hold the bank again a newer write of the last row goes to
  // entry 2, leaving the older one in entry 3 above the count of three. The
  // departure of that row must return the newer write. With with_fill, a
  // fill in the same cycle goes to entry 3 and must keep its own data.
  task automatic entries_above_count(input int bank, input bit with_fill);
    for (int k = 0; k < 4; k++) begin
      departure(bank, ROW_FILLER);
      arrival(bank, ROW_SECOND + 8'(k));
      step();
    end
    idle(2);
    departure(bank, ROW_FILLER);
    step();
    departure(bank, ROW_FILLER);
    arrival(bank, ROW_SECOND + 8'd3);
    if (with_fill)
      fill(bank, ROW_FILL);
    step();
    departure(bank, ROW_SECOND + 8'd3);
    step();
    idle(DEPTH + 4);
  endtask

  // Every row from the bank itself, once all writes have drained
  task automatic read_back(input int bank);
    for (int k = 0; k < DEPTH; k++) begin
      departure(bank, ROW_FIRST + 8'(k));
      step();
    end
    for (int k = 0; k < 4; k++) begin
      departure(bank, ROW_SECOND + 8'(k));
      step();
    end
    departure(bank, ROW_FILL);
    step();
    idle(6);
  endtask

  // ---------------------------------------------------------------------------
  // Writeback settle
  // ---------------------------------------------------------------------------
  // A block's cell 0 read goes to an even bank and its cell 1 read to the odd
  // bank of the pair, a cycle later. A block that finds the slice idle leaves
  // the output stage SETTLE = 7 cycles later than its reads allow: with its
  // cell 0 command in cycle m, its beats are on wb_data in cycles m + 12 and
  // m + 13 (specification, section Writeback pipeline). Blocks that follow
  // with no cycle between them keep that lag, so their beats come one a
  // cycle. After the last beat the slice is idle again and the next block
  // settles again.
  localparam int SETTLE_DUE = 12;

  task automatic writeback_blocks(input int blocks, input int pair, input logic [7:0] row);
    longint first;
    first = cycle + 1 + SETTLE_DUE;
    for (int k = 0; k < blocks; k++) begin
      writeback(2 * pair, row + 8'(k % DEPTH), first + 2 * k);
      step();
      writeback(2 * pair + 1, row + 8'(k % DEPTH), first + 2 * k + 1);
      step();
    end
  endtask

  task automatic writeback_settle();
    for (int pair = 0; pair < BANKS / 2; pair++) begin
      writeback_blocks(1, pair, ROW_FIRST);
      idle(SETTLE_DUE + 4);
      writeback_blocks(6, pair, ROW_FIRST);
      idle(SETTLE_DUE + 4);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "staging";
    if (test != "staging")
      fail($sformatf("unknown test %s", test));

    rst_n = 0;
    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (4) @(negedge clk);

    for (int bank = 0; bank < BANKS; bank++) begin
      full_staging(bank);
      entries_above_count(bank, 0);
      entries_above_count(bank, 1);
      read_back(bank);
    end
    idle(8);
    writeback_settle();
    idle(8);

    if (reads.size() > 0 || done_due.size() > 0 || beats.size() > 0)
      fail("checks left over at the end of the run");
    $display("note: %0d departures checked", reads_checked);
    $display("note: %0d writeback beats checked", beats_checked);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
