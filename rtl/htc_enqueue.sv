// -----------------------------------------------------------------------------
// htc_enqueue.sv  Enqueue pipeline and tail table
// -----------------------------------------------------------------------------

module htc_enqueue (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_active,
  output logic        init_done,

  // West edge
  input  logic        enq_valid,
  input  logic [9:0]  enq_qid,
  input  logic        enq_eop,
  // No register holds a byte count, so enq_bytes is not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  enq_bytes,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        enq_drop,
  output logic [9:0]  enq_drop_qid,

  input  logic        close_valid,
  input  logic [9:0]  close_qid,
  input  logic [9:0]  close_reserved,

  // Allocation from free list port 0, cap from writeback
  output logic        enq_alloc,
  input  logic        enq_alloc_available,
  input  logic [10:0] enq_alloc_block,
  input  logic        wb_cap_ok,

  // Ring reads issued by the ring pipeline, {qid, ring index}
  input  logic        fetch_valid,
  input  logic [19:0] fetch_addr,

  // Blocks leaving the tail, full and closed
  output logic        complete_valid,
  output logic [10:0] complete_block,
  output logic [9:0]  complete_qid,
  output logic        half_valid,
  output logic [10:0] half_block,
  output logic [9:0]  half_qid,

  output logic        arr_cmd_valid,
  output logic [11:0] arr_cmd_slot,
  output logic [2:0]  arr_cmd_tag
);

  typedef struct packed {
    logic [9:0] qid;
    logic       eop;
    logic [2:0] tag;
  } arrival_t;

  // ---------------------------------------------------------------------------
  // Init sweep
  // ---------------------------------------------------------------------------

  logic       init_running;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_running <= 1'b0;
      init_row     <= '0;
      init_done    <= 1'b0;
    end else begin
      if (init_active & ~init_running & ~init_done) begin
        init_running <= 1'b1;
      end
      if (init_running) begin
        init_row <= init_row + 8'd1;
        if (init_row == 8'hFF) begin
          init_running <= 1'b0;
          init_done    <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E0 port registers
  // ---------------------------------------------------------------------------

  // The slices write arr_data into their arrival buffers at this same count.
  logic [2:0] arrival_counter;
  logic       port_valid;
  arrival_t   port;

  always_ff @(posedge clk) begin
    port.qid <= enq_qid;
    port.eop <= enq_eop;
    port.tag <= arrival_counter;
    if (rst) begin
      arrival_counter <= '0;
      port_valid      <= 1'b0;
    end else begin
      arrival_counter <= (arrival_counter == 3'd4) ? 3'd0 : arrival_counter + 3'd1;
      port_valid      <= enq_valid & init_done;
    end
  end

  // ---------------------------------------------------------------------------
  // C1 close register
  // ---------------------------------------------------------------------------

  // The ring passes at most one close a cycle and the close stages take one
  // in every cycle, so a close waits in no queue. The close queue registers
  // are kept, because synthesis otherwise merged them with the replenish
  // unit's copy of the same ring register, 300 um east of the flags.
  logic            c1_valid;
  (* keep *) logic [9:0] c1_qid;
  logic [9:0]      c1_reserved;

  // The flag lookup's selects are decoded a cycle ahead, so that the queue
  // register drives no decoder and buffer chain in front of the 1,024 flags
  (* keep *) logic [31:0] c1_low;
  (* keep *) logic [31:0] c1_high;

  always_ff @(posedge clk) begin
    c1_qid      <= close_qid;
    c1_low      <= 32'(1) << close_qid[4:0];
    c1_high     <= 32'(1) << close_qid[9:5];
    c1_reserved <= close_reserved;
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= close_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Tail table
  // ---------------------------------------------------------------------------

  logic        table_write;
  logic [7:0]  table_write_row;
  logic [63:0] table_write_data;
  logic [63:0] table_data;
  logic        e2_arrival;
  arrival_t    e2;

  htc_table_pair u_tail_table (
    .clk          (clk),
    .rst          (rst),
    .read_pick    (port_valid),
    .read_rows    (port.qid[9:2]),
    .read_data    (table_data),
    .write_enable (table_write),
    .write_row    (table_write_row),
    .write_data   (table_write_data)
  );

  always_ff @(posedge clk) begin
    e2 <= port;
    if (rst) begin
      e2_arrival <= 1'b0;
    end else begin
      e2_arrival <= port_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring reservations
  // ---------------------------------------------------------------------------

  // A queue's reservation count A keeps bits [1:0] in its tail lane and
  // bits [9:2] in the count file. The limit file holds floor(R/4) - 1 for
  // the ring read index R, so the queue is full from A = 4 x limit + 2, with
  // 1,022 entries held. The entry short of the ring's 1,023 keeps the slot
  // two behind R unwritten, where a refused block can wait for its read
  // again.
  logic        files_init;
  logic [63:0] count_word;
  logic [63:0] limit_word;
  logic        count_write;
  logic [7:0]  count_next;
  logic        count_enable;
  logic [6:0]  count_address;
  logic [63:0] count_data;
  logic [63:0] count_mask;
  logic        fetch_quad;
  logic [9:0]  fetch_qid;
  logic [7:0]  fetch_limit;

  assign files_init = init_running & ~init_row[7];

  assign count_enable  = files_init | count_write;
  assign count_address = files_init ? init_row[6:0] : e2.qid[9:3];
  assign count_data    = files_init ? 64'd0 : {8{count_next}};
  assign count_mask    = files_init ? {64{1'b1}} : (64'hFF << (8 * e2.qid[2:0]));

  htc_rf_128x64 u_count_file (
    .clk          (clk),
    .read_enable  (port_valid),
    .read_addr    (port.qid[9:3]),
    .read_data    (count_word),
    .write_enable (count_enable),
    .write_addr   (count_address),
    .write_data   (count_data),
    .write_mask   (count_mask)
  );

  // The write lags the read issue by a cycle, and a read of the same word
  // in the write cycle returns the old limit. Both only delay a release.
  always_ff @(posedge clk) begin
    fetch_qid   <= fetch_addr[19:10];
    fetch_limit <= fetch_addr[9:2];
    if (rst) begin
      fetch_quad <= 1'b0;
    end else begin
      fetch_quad <= fetch_valid & (fetch_addr[1:0] == 2'b11);
    end
  end

  htc_rf_128x64 u_limit_file (
    .clk          (clk),
    .read_enable  (port_valid),
    .read_addr    (port.qid[9:3]),
    .read_data    (limit_word),
    .write_enable (files_init | fetch_quad),
    .write_addr   (files_init ? init_row[6:0] : fetch_qid[9:3]),
    .write_data   (files_init ? {64{1'b1}} : {8{fetch_limit}}),
    .write_mask   (files_init ? {64{1'b1}} : (64'hFF << (8 * fetch_qid[2:0])))
  );

  // The count file is written one cycle after its read, so an arrival of
  // the same queue right behind takes the count from the one ahead.
  logic       count_forward;
  logic [7:0] count_ahead;
  logic       same_port;

  assign same_port = port.qid == e2.qid;

  always_ff @(posedge clk) begin
    count_ahead <= count_next;
    if (rst) begin
      count_forward <= 1'b0;
    end else begin
      count_forward <= e2_arrival & port_valid & same_port;
    end
  end

  // ---------------------------------------------------------------------------
  // Closed tails
  // ---------------------------------------------------------------------------

  // Arrivals take the tail table and the count file in every cycle, so a
  // close writes neither. It sets the queue's flag instead, which makes the
  // queue's stored tail read as absent and its stored count as holding one
  // reservation more than the queue uses. The next allocation of the queue
  // takes that reservation and clears the flag. Flags are written a cycle
  // after their decision, and each lookup forwards both updates. The init
  // sweep clears the flags of its row's four queues, so they need no reset.
  logic [1023:0] closed;
  logic [31:0]   set_low;
  logic [31:0]   set_high;
  logic [31:0]   clear_low;
  logic [31:0]   clear_high;
  logic          set_valid;
  logic [9:0]    set_qid;
  logic          clear_valid;
  logic [9:0]    clear_qid;
  logic          close_go;
  (* keep *) logic [9:0] c2_qid;
  logic          release_flag;
  logic          arrival_closed;
  logic          close_closed;
  logic          e2_closed;

  assign set_low    = {32{set_valid}} & (32'(1) << set_qid[4:0]);
  assign set_high   = 32'(1) << set_qid[9:5];
  assign clear_low  = init_running ? (32'hF << {init_row[2:0], 2'b00}) : ({32{clear_valid}} & (32'(1) << clear_qid[4:0]));
  assign clear_high = 32'(1) << (init_running ? init_row[7:3] : clear_qid[9:5]);

  always_ff @(posedge clk) begin
    set_qid   <= c2_qid;
    clear_qid <= e2.qid;
    if (rst) begin
      set_valid   <= 1'b0;
      clear_valid <= 1'b0;
    end else begin
      set_valid   <= close_go;
      clear_valid <= release_flag;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 32; h++) begin
      for (int l = 0; l < 32; l++) begin
        closed[32 * h + l] <= (set_high[h] & set_low[l]) | (closed[32 * h + l] & ~(clear_high[h] & clear_low[l]));
      end
    end
  end

  // Flag lookups
  logic [31:0] arrival_low;
  logic [31:0] arrival_high;
  logic [31:0] close_low;
  logic [31:0] close_high;
  logic        arrival_stored;
  logic        close_stored;

  assign arrival_low  = 32'(1) << port.qid[4:0];
  assign arrival_high = 32'(1) << port.qid[9:5];
  assign close_low    = c1_low;
  assign close_high   = c1_high;

  always_comb begin
    arrival_stored = 1'b0;
    close_stored   = 1'b0;
    for (int h = 0; h < 32; h++) begin
      arrival_stored = arrival_stored | (arrival_high[h] & |(closed[32 * h +: 32] & arrival_low));
      close_stored   = close_stored | (close_high[h] & |(closed[32 * h +: 32] & close_low));
    end
  end

  assign arrival_closed = (arrival_stored | (set_valid & (set_qid == port.qid)) | (close_go & (c2_qid == port.qid))) &
                          ~(clear_valid & (clear_qid == port.qid)) & ~(release_flag & same_port);
  assign close_closed   = (close_stored | (set_valid & (set_qid == c1_qid)) | (close_go & (c2_qid == c1_qid))) &
                          ~(clear_valid & (clear_qid == c1_qid));

  always_ff @(posedge clk) begin
    e2_closed <= arrival_closed;
  end

  // ---------------------------------------------------------------------------
  // Close copies
  // ---------------------------------------------------------------------------

  // Every write of the tail table and of the count file is made again to a
  // copy, whose read port serves the closes alone.
  logic [63:0] tail_copy [2];
  logic [63:0] count_copy;

  for (genvar h = 0; h < 2; h++) begin : g_tail_copy
    htc_rf_128x64 u_tail_copy (
      .clk          (clk),
      .read_enable  (c1_valid & (c1_qid[9] == 1'(h))),
      .read_addr    (c1_qid[8:2]),
      .read_data    (tail_copy[h]),
      .write_enable (table_write & (table_write_row[7] == 1'(h))),
      .write_addr   (table_write_row[6:0]),
      .write_data   (table_write_data),
      .write_mask   ({64{1'b1}})
    );
  end

  htc_rf_128x64 u_count_copy (
    .clk          (clk),
    .read_enable  (c1_valid),
    .read_addr    (c1_qid[9:3]),
    .read_data    (count_copy),
    .write_enable (count_enable),
    .write_addr   (count_address),
    .write_data   (count_data),
    .write_mask   (count_mask)
  );

  // ---------------------------------------------------------------------------
  // C2 close decide
  // ---------------------------------------------------------------------------

  // An arrival of the queue that writes in the cycle of the copy read, or
  // decides beside the close, cancels it. The close would find the tail
  // completed or still absent if it came after that arrival, and does
  // nothing in either order.
  logic        c2_valid;
  logic [9:0]  c2_reserved;
  logic        c2_behind;
  logic        c2_closed;
  logic [63:0] copy_word;
  logic [15:0] copy_lane;
  logic [7:0]  copy_count;
  logic        close_clash;

  always_ff @(posedge clk) begin
    c2_qid      <= c1_qid;
    c2_reserved <= c1_reserved;
    c2_behind   <= e2_arrival & (e2.qid == c1_qid);
    c2_closed   <= close_closed;
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  assign copy_word   = tail_copy[c2_qid[9]];
  assign copy_lane   = copy_word[16 * c2_qid[1:0] +: 16];
  assign copy_count  = count_copy[8 * c2_qid[2:0] +: 8];
  assign close_clash = c2_behind | (e2_arrival & (e2.qid == c2_qid));

  // A close makes a half block only while no completed block of the queue
  // waits for writeback, which is when the reservation count is one past
  // the ring write index that the close check read. The half block then
  // relinks when it reaches the writeback slot. Otherwise the request's
  // cell is in a block ahead of the tail, or its close comes again once
  // those blocks have reached the list.
  assign close_go   = c2_valid & ~close_clash & ~c2_closed & copy_lane[15] &
                      ({copy_count, copy_lane[2:1]} == c2_reserved);
  assign half_valid = close_go;
  assign half_block = copy_lane[14:4];
  assign half_qid   = c2_qid;

  // ---------------------------------------------------------------------------
  // E2 decide
  // ---------------------------------------------------------------------------

  // Lane layout: [15] tail valid, [14:4] tail block, [3] dropping,
  // [2:1] reservation count bits [1:0], [0] zero
  logic [15:1] lane;
  logic        tail_valid;
  logic [10:0] tail_block;
  logic        dropping;
  logic [1:0]  count_low;
  logic [7:0]  count_high;
  logic [7:0]  limit;
  logic        ring_full;
  logic        reserve;
  logic [1:0]  next_low;
  logic        drop;
  logic        next_valid;
  logic [10:0] next_block;
  logic        next_dropping;

  assign lane       = table_data[16 * e2.qid[1:0] + 1 +: 15];
  assign tail_valid = lane[15] & ~e2_closed;
  assign tail_block = lane[14:4];
  assign dropping   = lane[3];
  assign count_low  = lane[2:1];
  assign count_high = count_forward ? count_ahead : count_word[8 * e2.qid[2:0] +: 8];
  assign limit      = limit_word[8 * e2.qid[2:0] +: 8];
  assign ring_full  = count_low[1] & (count_high == limit);

  // A closed queue allocates on the reservation that its half block left
  assign enq_alloc    = e2_arrival & ~dropping & ~tail_valid & enq_alloc_available & wb_cap_ok &
                        (e2_closed | ~ring_full);
  assign drop         = e2_arrival & (dropping | (~tail_valid & ~enq_alloc));
  assign reserve      = enq_alloc & ~e2_closed;
  assign release_flag = enq_alloc & e2_closed;
  assign count_write  = e2_arrival;

  // The stepped count is formed ahead of the decision and picked last.
  // Synthesis otherwise took the reservation as the carry into the count's
  // increment, so the late decision rippled through all eight bits ahead
  // of both files' write data.
  (* keep *) logic [7:0] count_step;

  assign count_step = count_high + 8'd1;

  always_comb begin
    next_low   = count_low;
    count_next = count_high;
    if (reserve) begin
      next_low = count_low + 2'd1;
      if (count_low == 2'b11) begin
        count_next = count_step;
      end
    end
  end

  always_comb begin
    next_valid    = tail_valid;
    next_block    = tail_block;
    next_dropping = dropping;
    if (drop) begin
      next_dropping = ~e2.eop;
    end else if (~tail_valid) begin
      next_valid = 1'b1;
      next_block = enq_alloc_block;
    end else begin
      next_valid = 1'b0;
    end
  end

  assign complete_valid = e2_arrival & ~dropping & tail_valid;
  assign complete_block = tail_block;
  assign complete_qid   = e2.qid;

  always_comb begin
    table_write      = e2_arrival | init_running;
    table_write_row  = init_running ? init_row : e2.qid[9:2];
    table_write_data = init_running ? '0 : table_data;

    // Lanes are written through constant part-selects. Yosys writes a
    // variable-offset part-select store as a negative-base select, and the
    // sign-off mutant simulation reads that select as zero.
    for (int k = 0; k < 4; k++) begin
      if (~init_running & (e2.qid[1:0] == 2'(k))) begin
        table_write_data[16*k +: 16] = {next_valid, next_block, next_dropping, next_low, 1'b0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // E3 slice command and drop report
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    arr_cmd_slot <= tail_valid ? {tail_block, 1'b1} : {enq_alloc_block, 1'b0};
    arr_cmd_tag  <= e2.tag;
    if (rst) begin
      arr_cmd_valid <= 1'b0;
    end else begin
      arr_cmd_valid <= e2_arrival & ~drop;
    end
  end

  // A drop is reported 5 cycles after its enq_valid
  logic [1:0] drop_delay_valid;
  logic [9:0] drop_delay_qid [2];

  always_ff @(posedge clk) begin
    drop_delay_qid[0] <= e2.qid;
    drop_delay_qid[1] <= drop_delay_qid[0];
    enq_drop_qid      <= drop_delay_qid[1];
    if (rst) begin
      drop_delay_valid <= '0;
      enq_drop         <= 1'b0;
    end else begin
      drop_delay_valid <= {drop_delay_valid[0], drop};
      enq_drop         <= drop_delay_valid[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A queue's flag is never set and cleared in one cycle
  a_flag_alone: assert property (@(posedge clk) disable iff (rst)
    !(set_valid && clear_valid && set_qid == clear_qid));

  // Decoded selects against the queue register
  a_close_select: assert property (@(posedge clk) disable iff (rst)
    close_low == 32'(1) << c1_qid[4:0] && close_high == 32'(1) << c1_qid[9:5]);

  // A close takes the queue's open tail, so a flagged queue has none
  a_flag_closed: assert property (@(posedge clk) disable iff (rst)
    !close_go || !closed[c2_qid]);

endmodule
