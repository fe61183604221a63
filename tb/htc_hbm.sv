// -----------------------------------------------------------------------------
// htc_hbm.sv  HBM controller model with protocol checks
// -----------------------------------------------------------------------------
`timescale 1ns/1ps
module htc_hbm (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         init_done,
  input  logic         hbm_wr_valid,
  output logic         hbm_wr_ready,
  input  logic [19:0]  hbm_wr_addr,
  input  logic         hbm_wr_last,
  input  logic [511:0] hbm_wr_data,
  input  logic         hbm_rd_valid,
  output logic         hbm_rd_ready,
  input  logic [19:0]  hbm_rd_addr,
  input  logic [5:0]   hbm_rd_tag,
  output logic         hbm_rsp_valid,
  output logic [5:0]   hbm_rsp_tag,
  output logic         hbm_rsp_last,
  output logic [511:0] hbm_rsp_data,
  output logic         hbm_credit_return
);

  localparam int TAGS       = 64;
  localparam int CREDIT_MAX = 64;
  localparam int RING       = 1024;

  // Ring slots: a read block stays readable until a write reaches it again
  typedef enum int {SLOT_EMPTY, SLOT_WRITING, SLOT_UNREAD, SLOT_READ} slot_t;

  typedef struct {
    logic [5:0]    tag;
    logic [19:0]   addr;
    logic [1023:0] data;
    longint        due;
  } read_t;

  // ---------------------------------------------------------------------------
  // Controls, set by the test sequence
  // ---------------------------------------------------------------------------
  int wr_rate = 750;
  int rd_rate = 750;
  int latency_min = 20;
  int latency_max = 60;
  int credit_pool = 48;
  int wr_budget = -1;
  int hold_rate = 0;
  int hold_cycles = 0;

  // Credits owed are kept back while credits_hold is set
  bit credits_hold = 0;

  // A stray two-beat response with stray_tag, its first beat stray_delay
  // cycles after the last beat of the next response to that tag
  bit            stray_armed = 0;
  logic [5:0]    stray_tag = '0;
  int            stray_delay = 1;
  logic [1023:0] stray_data = '0;

  // A stray two-beat response with the tag of the next read, around its
  // acceptance: the first beat early_delay cycles after the cycle in which
  // hbm_rd_valid rises, and hbm_rd_ready high only early_accept cycles after
  // that rise. The test holds rd_rate at 0 meanwhile.
  bit            early_armed = 0;
  logic [5:0]    early_tag = '0;
  int            early_delay = 0;
  int            early_accept = 4;
  logic [1023:0] early_data = '0;
  longint        early_rise = -1;
  longint        early_accepted = -1;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  logic [1023:0] memory [bit [19:0]];
  slot_t         slot [bit [19:0]];
  read_t         reads [$];
  bit            tag_busy [TAGS];
  bit            tag_read [TAGS];
  logic [19:0]   tag_addr [TAGS];
  int            ring_write [RING];
  int            ring_read [RING];
  int            ring_last [RING];
  int            ring_top [RING];
  longint        queue_writes [RING];
  int            blocks_unread = 0;
  int            credits_held = 0;
  int            credits_owed = 0;
  bit            pool_given = 0;
  int            beat = 0;
  logic [19:0]   first_addr = '0;
  logic [511:0]  first_data = '0;
  bit            second_due = 0;
  read_t         current;
  int            hold = 0;
  bit            tag_to_free = 0;
  logic [5:0]    tag_freed = '0;
  bit            stray_due = 0;
  bit            stray_second = 0;
  longint        stray_at = 0;
  longint        strays_sent = 0;

  // Payload of an offer that was not taken, which must stay put
  bit            wr_stalled = 0;
  logic [19:0]   wr_stalled_addr = '0;
  logic          wr_stalled_last = 0;
  logic [511:0]  wr_stalled_data = '0;
  bit            rd_stalled = 0;
  logic [19:0]   rd_stalled_addr = '0;
  logic [5:0]    rd_stalled_tag = '0;

  longint        blocks_written = 0;
  longint        reads_accepted = 0;
  longint        reads_again = 0;

  // Queues of accepted reads and of second reads in order, kept until a
  // test clears them
  int            read_log [$];
  int            again_log [$];

  initial begin
    hbm_wr_ready = 0;
    hbm_rd_ready = 0;
    hbm_rsp_valid = 0;
    hbm_rsp_tag = '0;
    hbm_rsp_last = 0;
    hbm_rsp_data = '0;
    hbm_credit_return = 0;
    clear();
  end

  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    $finish;
  endtask

  task automatic clear();
    memory.delete();
    slot.delete();
    blocks_unread = 0;
    reads.delete();
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = 0;
      tag_read[t] = 0;
    end
    for (int q = 0; q < RING; q++) begin
      ring_write[q] = 0;
      ring_read[q] = 0;
      ring_last[q] = -1;
      ring_top[q] = 0;
      queue_writes[q] = 0;
    end
    credits_held = 0;
    credits_owed = 0;
    blocks_written = 0;
    pool_given = 0;
    beat = 0;
    second_due = 0;
    hold = 0;
    tag_to_free = 0;
    wr_stalled = 0;
    rd_stalled = 0;
    stray_armed = 0;
    stray_due = 0;
    stray_second = 0;
    early_armed = 0;
  endtask

  function automatic string block_name(input logic [19:0] addr);
    return $sformatf("queue %0d ring index %0d", addr[19:10], addr[9:0]);
  endfunction

  function automatic slot_t slot_state(input logic [19:0] addr);
    return slot.exists(addr) ? slot[addr] : SLOT_EMPTY;
  endfunction

  // ---------------------------------------------------------------------------
  // Write port
  // ---------------------------------------------------------------------------
  task automatic check_markers(input logic [19:0] addr, input logic [511:0] data);
    logic [31:0] marker;
    for (int k = 0; k < 4; k++) begin
      marker = data[128*k+96 +: 32];
      if (marker[31:30] != k[1:0] || marker[29:0] != data[125:96])
        fail($sformatf("write of %s: quarter %0d of cell 0 is not the same cell as quarter 0", block_name(addr), k));
    end
    if (data[125:116] != addr[19:10])
      fail($sformatf("write of %s carries a cell of queue %0d", block_name(addr), data[125:116]));
  endtask

  task automatic take_write_beat();
    int q;
    q = int'(hbm_wr_addr[19:10]);
    if (wr_budget > 0)
      wr_budget--;
    if (beat == 0) begin
      if (hbm_wr_last)
        fail($sformatf("write of %s starts with hbm_wr_last set", block_name(hbm_wr_addr)));
      if (int'(hbm_wr_addr[9:0]) != ring_write[q])
        fail($sformatf("write of %s, expected ring index %0d of that queue", block_name(hbm_wr_addr), ring_write[q]));
      if (slot_state(hbm_wr_addr) == SLOT_UNREAD)
        fail($sformatf("write of %s overwrites a block that was never read (ring full)", block_name(hbm_wr_addr)));
      check_markers(hbm_wr_addr, hbm_wr_data);
      slot[hbm_wr_addr] = SLOT_WRITING;
      first_addr = hbm_wr_addr;
      first_data = hbm_wr_data;
      beat = 1;
      if (hold_rate > 0 && $urandom_range(999) < hold_rate)
        hold = hold_cycles;
    end else begin
      if (!hbm_wr_last)
        fail($sformatf("second beat of the write of %s without hbm_wr_last", block_name(first_addr)));
      if (hbm_wr_addr != first_addr)
        fail($sformatf("second beat to %s after a first beat to %s", block_name(hbm_wr_addr), block_name(first_addr)));
      memory[first_addr] = {hbm_wr_data, first_data};
      slot[first_addr] = SLOT_UNREAD;
      blocks_unread++;
      ring_write[q] = (ring_write[q] + 1) % RING;
      queue_writes[q]++;
      blocks_written++;
      beat = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  task automatic take_read();
    read_t r;
    int    q;
    int    index;
    int    back;
    bit    again;
    q = int'(hbm_rd_addr[19:10]);
    index = int'(hbm_rd_addr[9:0]);
    if (credits_held <= 0)
      fail($sformatf("read of %s without a credit", block_name(hbm_rd_addr)));
    credits_held--;
    if (tag_busy[hbm_rd_tag])
      fail($sformatf("read of %s with tag %0d, which is still in flight", block_name(hbm_rd_addr), hbm_rd_tag));

    // Ring order, or up to two slots back after a rewind
    back = (ring_read[q] - index + RING) % RING;
    if (back != 0 && (ring_last[q] < 0 || back > 2))
      fail($sformatf("read of %s, expected ring index %0d of that queue or one of the two before it",
                     block_name(hbm_rd_addr), ring_read[q]));

    // A first read needs the written block, a second read the one read before
    again = 0;
    if (index == ring_top[q]) begin
      if (slot_state(hbm_rd_addr) != SLOT_UNREAD)
        fail($sformatf("read of %s before the last beat of its write was accepted", block_name(hbm_rd_addr)));
      ring_top[q] = (index + 1) % RING;
      blocks_unread--;
    end else begin
      if (slot_state(hbm_rd_addr) != SLOT_READ)
        fail($sformatf("second read of %s after a later write reached the slot", block_name(hbm_rd_addr)));

      // A reclaim takes only a block whose fill is done, so the first read
      // has given both beats before the slot is read again
      if (second_due && current.addr == hbm_rd_addr)
        fail($sformatf("second read of %s while the response to its first read is still going out",
                       block_name(hbm_rd_addr)));
      foreach (reads[i])
        if (reads[i].addr == hbm_rd_addr)
          fail($sformatf("second read of %s while its first read (tag %0d) has no response yet",
                         block_name(hbm_rd_addr), reads[i].tag));
      reads_again++;
      again_log.push_back(q);

      // A read again repeats the tag and address of the tag's last read. It
      // goes to one of the two slots before the queue's next one and leaves
      // the queue's ring order as it was. A rewind that happens to take the
      // tag of its slot's last read looks the same and is taken for one, so
      // after such a rewind by two the queue's next read may also skip the
      // slot behind it. A read of the queue's next slot is a ring read, even
      // when a rewind's read gives it the tag of that slot's last read.
      again = index != ring_read[q] && tag_read[hbm_rd_tag] && tag_addr[hbm_rd_tag] == hbm_rd_addr;
    end
    tag_read[hbm_rd_tag] = 1;
    tag_addr[hbm_rd_tag] = hbm_rd_addr;
    slot[hbm_rd_addr] = SLOT_READ;
    if (!again) begin
      ring_last[q] = index;
      ring_read[q] = (index + 1) % RING;
    end

    tag_busy[hbm_rd_tag] = 1;
    r.tag = hbm_rd_tag;
    r.addr = hbm_rd_addr;
    r.data = memory[hbm_rd_addr];
    r.due = cycle + $urandom_range(latency_max, latency_min);
    reads.push_back(r);
    reads_accepted++;
    read_log.push_back(q);
  endtask

  // ---------------------------------------------------------------------------
  // Per-cycle step
  // ---------------------------------------------------------------------------
  task automatic step();
    int choice;
    int ready_count;

    if (!rst_n) begin
      clear();
      hbm_wr_ready <= 0;
      hbm_rd_ready <= 0;
      hbm_rsp_valid <= 0;
      hbm_rsp_last <= 0;
      hbm_credit_return <= 0;
      return;
    end

    // Offers that were not taken must not change
    if (wr_stalled && (!hbm_wr_valid || hbm_wr_addr != wr_stalled_addr ||
                       hbm_wr_last != wr_stalled_last || hbm_wr_data !== wr_stalled_data))
      fail("hbm_wr_valid or its payload changed while hbm_wr_ready was low");
    if (rd_stalled && (!hbm_rd_valid || hbm_rd_addr != rd_stalled_addr || hbm_rd_tag != rd_stalled_tag))
      fail("hbm_rd_valid or its payload changed while hbm_rd_ready was low");

    // Transfers of the cycle that ends at this edge
    if (hbm_wr_valid && hbm_wr_ready)
      take_write_beat();
    if (hbm_rd_valid && hbm_rd_ready)
      take_read();
    if (hbm_credit_return)
      credits_held++;
    if (credits_held > CREDIT_MAX)
      fail("bench: credit pool above 64");
    if (tag_to_free) begin
      tag_busy[tag_freed] = 0;
      tag_to_free = 0;
      credits_owed++;
    end

    wr_stalled = hbm_wr_valid && !hbm_wr_ready;
    wr_stalled_addr = hbm_wr_addr;
    wr_stalled_last = hbm_wr_last;
    wr_stalled_data = hbm_wr_data;
    rd_stalled = hbm_rd_valid && !hbm_rd_ready;
    rd_stalled_addr = hbm_rd_addr;
    rd_stalled_tag = hbm_rd_tag;

    // Credit pool once the block is up
    if (init_done && !pool_given) begin
      credits_owed += credit_pool;
      pool_given = 1;
    end
    hbm_credit_return <= credits_owed > 0 && !credits_hold;
    if (credits_owed > 0 && !credits_hold)
      credits_owed--;

    // Responses: two beats on consecutive cycles, tags in any order
    if (second_due) begin
      hbm_rsp_valid <= 1;
      hbm_rsp_last <= 1;
      hbm_rsp_tag <= current.tag;
      hbm_rsp_data <= current.data[1023:512];
      second_due = 0;
      tag_to_free = 1;
      tag_freed = current.tag;
      if (stray_armed && current.tag == stray_tag) begin
        stray_armed = 0;
        stray_due = 1;
        stray_at = cycle + stray_delay;
      end
    end else if (stray_second) begin
      hbm_rsp_valid <= 1;
      hbm_rsp_last <= 1;
      hbm_rsp_tag <= stray_tag;
      hbm_rsp_data <= stray_data[1023:512];
      stray_second = 0;
      strays_sent++;
    end else if (stray_due && cycle >= stray_at) begin
      hbm_rsp_valid <= 1;
      hbm_rsp_last <= 0;
      hbm_rsp_tag <= stray_tag;
      hbm_rsp_data <= stray_data[511:0];
      stray_due = 0;
      stray_second = 1;
    end else begin
      ready_count = 0;
      choice = -1;
      foreach (reads[i])
        if (reads[i].due <= cycle) begin
          ready_count++;
          if ($urandom_range(ready_count - 1) == 0)
            choice = i;
        end
      if (choice >= 0) begin
        current = reads[choice];
        reads.delete(choice);
        hbm_rsp_valid <= 1;
        hbm_rsp_last <= 0;
        hbm_rsp_tag <= current.tag;
        hbm_rsp_data <= current.data[511:0];
        second_due = 1;
      end else begin
        hbm_rsp_valid <= 0;
        hbm_rsp_last <= 0;
        hbm_rsp_data <= {16{$urandom}};
      end
    end

    // Ready, random unless a test holds it
    if (hold > 0) begin
      hold--;
      hbm_wr_ready <= 0;
    end else if (wr_budget == 0)
      hbm_wr_ready <= 0;
    else
      hbm_wr_ready <= $urandom_range(999) < wr_rate;
    hbm_rd_ready <= $urandom_range(999) < rd_rate;
  endtask

  // ---------------------------------------------------------------------------
  // Stray beats before a read is accepted
  // ---------------------------------------------------------------------------
  // Driven half a cycle ahead of the edge that samples them, because a beat
  // in the very cycle in which hbm_rd_valid rises must be on the port before
  // step() sees that rise. cycle + 1 is the cycle that the next edge ends.
  always @(negedge clk)
    if (rst_n && early_armed) begin
      if (early_rise < 0 && hbm_rd_valid) begin
        early_rise = cycle + 1;
        early_tag = hbm_rd_tag;
      end
      if (early_rise >= 0) begin
        if (cycle + 1 == early_rise + early_delay) begin
          hbm_rsp_valid = 1;
          hbm_rsp_last = 0;
          hbm_rsp_tag = early_tag;
          hbm_rsp_data = early_data[511:0];
        end else if (cycle + 1 == early_rise + early_delay + 1) begin
          hbm_rsp_valid = 1;
          hbm_rsp_last = 1;
          hbm_rsp_tag = early_tag;
          hbm_rsp_data = early_data[1023:512];
          strays_sent++;
        end
        if (cycle + 1 == early_rise + early_accept) begin
          hbm_rd_ready = 1;
          early_accepted = cycle + 1;
        end
        if (cycle + 1 >= early_rise + early_accept && cycle + 1 >= early_rise + early_delay + 1)
          early_armed = 0;
      end
    end

  task automatic arm_early(input int delay, input int accept, input logic [1023:0] data);
    early_delay = delay;
    early_accept = accept;
    early_data = data;
    early_rise = -1;
    early_accepted = -1;
    early_armed = 1;
  endtask

  function automatic bit idle();
    return reads.size() == 0 && !second_due && !tag_to_free && credits_owed == 0 && !hbm_credit_return
           && beat == 0 && !stray_due && !stray_second && !early_armed;
  endfunction

  function automatic string ring_state(input int qid);
    string text;
    text = $sformatf("HBM ring of queue %0d: write index %0d, read index %0d, first unread %0d, %0d credits held, reads in flight:",
                     qid, ring_write[qid], ring_read[qid], ring_top[qid], credits_held);
    foreach (reads[i])
      text = {text, $sformatf(" tag %0d due %0d", reads[i].tag, reads[i].due)};
    return text;
  endfunction

  function automatic int blocks_stored();
    return blocks_unread;
  endfunction

endmodule
