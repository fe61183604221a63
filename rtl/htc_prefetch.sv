// -----------------------------------------------------------------------------
// htc_prefetch.sv  HBM read requests, tags, credits, fills and reads again
// -----------------------------------------------------------------------------

module htc_prefetch (
  input  logic        clk,
  input  logic        rst,

  input  logic        rd_issue_valid,
  input  logic [19:0] rd_issue_addr,
  input  logic [10:0] rd_issue_block,
  output logic        rd_issue_ok,
  output logic [1:0]  rd_pending_valid,
  output logic [39:0] rd_pending_addr,

  output logic        hbm_rd_valid,
  input  logic        hbm_rd_ready,
  output logic [19:0] hbm_rd_addr,
  output logic [5:0]  hbm_rd_tag,
  input  logic        hbm_rsp_valid,
  input  logic [5:0]  hbm_rsp_tag,
  input  logic        hbm_rsp_last,
  input  logic        hbm_credit_return,
  output logic [6:0]  credits,

  output logic        fill_cmd_valid,
  output logic [11:0] fill_cmd_slot,
  output logic [5:0]  fill_cmd_tag,
  output logic [2:0]  fill_cmd_buf,
  input  logic [3:0]  fill_done_valid,
  input  logic [23:0] fill_done_tag,
  input  logic [11:0] fill_room,

  output logic [63:0]       tag_busy,
  output logic [63:0][10:0] tag_block,

  output logic        error_disagree,
  output logic        error_rsp_tag
);

  // ---------------------------------------------------------------------------
  // Fill buffer counter
  // ---------------------------------------------------------------------------

  // Runs in step with the slices' own counter, so a beat taken at the east
  // edge in cycle t sits in fill buffer entry count(t) of every slice.
  logic [2:0] fill_buffer_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buffer_count <= '0;
    end else begin
      fill_buffer_count <= (fill_buffer_count == 3'd4) ? 3'd0 : fill_buffer_count + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  // A block with a busy tag is not filled yet; the dequeue reads this
  // table in place of a per-block filled flag.
  logic              tag_free_found;
  logic [5:0]        tag_free;
  logic              tag_available;
  logic [5:0]        tag_next;
  logic              tag_release;
  logic [5:0]        tag_release_tag;

  always_comb begin
    tag_free_found = 1'b0;
    tag_free       = '0;
    for (int t = 63; t >= 0; t--) begin
      if (!tag_busy[t]) begin
        tag_free_found = 1'b1;
        tag_free       = 6'(t);
      end
    end
  end

  // An issue sets its tag's flop a cycle later, and the busy flags add the
  // tag issued in the cycle before, so the late issue decision reaches one
  // flop instead of 64 enables. The other state that an issue changes takes
  // it from the same flop (issued_last), because the credits and the tag
  // offer stand by the register port's status read, far from the ring.
  logic [63:0] tag_held;
  logic        issued_last;
  logic [5:0]  issued_tag;
  logic        tag_offer;

  // The free tag is looked up one cycle ahead. Issues come at most every
  // second cycle, so the registered choice never repeats a tag.
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_offer <= 1'b0;
    end else begin
      tag_offer <= tag_free_found;
    end
    tag_next <= tag_free;
  end

  assign tag_available = tag_offer & ~issued_last;

  assign tag_busy = tag_held | (issued_last ? 64'(1) << issued_tag : '0);

  always_ff @(posedge clk) begin
    issued_tag <= tag_next;
    if (rst) begin
      issued_last <= 1'b0;
      tag_held    <= '0;
    end else begin
      issued_last <= rd_issue_valid;
      for (int t = 0; t < 64; t++) begin
        if (issued_last && issued_tag == 6'(t)) begin
          tag_held[t] <= 1'b1;
        end else if (tag_release && tag_release_tag == 6'(t)) begin
          tag_held[t] <= 1'b0;
        end
      end
    end
  end

  // The entry of the free tag is written whenever one is offered, issued or
  // not, so the late issue decision does not reach 704 write enables. Only
  // entries of busy tags are ever read.
  always_ff @(posedge clk) begin
    if (tag_available) begin
      tag_block[tag_next] <= rd_issue_block;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // Requests between issue and the registered acceptance are held against
  // the credit count.
  // in_transit_settled leaves out the load of the cycle before.
  logic       credit_return_q;
  logic       rd_accept;
  logic       rd_accept_q;
  logic [1:0] in_transit_settled;
  logic [6:0] credits_next;
  logic [1:0] in_transit_kept;
  logic       loaded_last;

  assign credits_next    = credits + 7'(credit_return_q) - 7'(rd_accept_q);
  assign in_transit_kept = in_transit_settled + 2'(loaded_last) - 2'(rd_accept_q);

  // The issue check counts the credits in a copy of its own. The register
  // port's status read holds the count's flops at the south edge, and the
  // check's path went there and back.
  (* keep *) logic [6:0] issue_credits;
  logic [6:0]            issue_credits_next;

  assign issue_credits_next = issue_credits + 7'(credit_return_q) - 7'(rd_accept_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return_q    <= 1'b0;
      rd_accept_q        <= 1'b0;
      credits            <= '0;
      issue_credits      <= '0;
      in_transit_settled <= '0;
    end else begin
      credit_return_q    <= hbm_credit_return;
      rd_accept_q        <= rd_accept;
      credits            <= credits_next;
      issue_credits      <= issue_credits_next;
      in_transit_settled <= in_transit_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Read request stages
  // ---------------------------------------------------------------------------

  // The request register sits with the ring pipeline; the output stage at
  // the east edge is the only logic that hbm_rd_ready reaches.
  logic        request_valid;
  logic        request_held;
  logic [19:0] request_addr;
  logic [5:0]  request_tag;
  logic        request_move;
  logic        request_free_next;
  logic        credit_room_next;
  logic        issue_room;
  logic        reread_room;
  logic        reread_want;
  logic        reread_want_next;
  logic [5:0]  reread_tag;
  logic        reread_go;
  logic        reread_last;
  logic [63:0] address_word;

  assign loaded_last   = issued_last | reread_last;
  assign request_valid = request_held | loaded_last;
  assign request_move  = request_valid & ~hbm_rd_valid;
  assign rd_accept     = hbm_rd_valid & hbm_rd_ready;

  // The issue condition is registered from next-cycle values, because the
  // ring's decision, far from here, waits for it. A load in this cycle
  // fills the request stage and so clears it. A read again needs no free
  // tag, and while one waits the ring is not offered the stage.
  assign request_free_next = ~(request_valid & ~request_move) & ~reread_go;
  assign credit_room_next  = issue_credits_next > 7'(in_transit_kept);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_room  <= 1'b0;
      reread_room <= 1'b0;
    end else begin
      issue_room  <= request_free_next & credit_room_next & tag_free_found & ~reread_want_next;
      reread_room <= request_free_next & credit_room_next;
    end
  end

  assign rd_issue_ok = issue_room & ~issued_last;
  assign reread_go   = reread_want & reread_room & ~issued_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_held <= 1'b0;
      reread_last  <= 1'b0;
      hbm_rd_valid <= 1'b0;
    end else begin
      request_held <= request_valid & ~request_move;
      reread_last  <= reread_go;
      if (request_move) begin
        hbm_rd_valid <= 1'b1;
      end else if (rd_accept) begin
        hbm_rd_valid <= 1'b0;
      end
    end
    // Loaded while the stage is empty, which every issue requires
    if (!request_valid) begin
      request_addr <= reread_go ? address_word[19:0] : rd_issue_addr;
      request_tag  <= reread_go ? reread_tag : tag_next;
    end
    if (rst) begin
      hbm_rd_addr <= '0;
      hbm_rd_tag  <= '0;
    end else if (request_move) begin
      hbm_rd_addr <= request_addr;
      hbm_rd_tag  <= request_tag;
    end
  end

  // Reads not yet accepted, for the ring pipeline's write check
  assign rd_pending_valid = {hbm_rd_valid, request_valid};
  assign rd_pending_addr  = {hbm_rd_addr, request_addr};

  // ---------------------------------------------------------------------------
  // Response registers
  // ---------------------------------------------------------------------------

  logic       response_valid;
  logic [5:0] response_tag;
  logic       response_last;
  logic [2:0] response_buf;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= hbm_rsp_valid;
    end
    response_tag  <= hbm_rsp_tag;
    response_last <= hbm_rsp_last;
    response_buf  <= fill_buffer_count;
  end

  // ---------------------------------------------------------------------------
  // Fill commands
  // ---------------------------------------------------------------------------

  // The tag selects its entry through a one-hot decode held as kept nets.
  // As a multiplexer select, each tag bit fanned out to several hundred
  // cells, which placement buffered as one long chain.
  logic [7:0]             response_low;
  logic [7:0]             response_high;
  (* keep *) logic [63:0] response_select;
  logic [10:0]            response_block;
  logic                   response_matched;
  logic                   response_known;
  logic [63:0]            response_due;
  logic                   cell_0_taken;
  logic [5:0]             cell_0_tag;
  logic                   cell_0_ahead;

  always_comb begin
    response_low     = 8'(1) << response_tag[2:0];
    response_high    = 8'(1) << response_tag[5:3];
    response_block   = '0;
    response_matched = 1'b0;
    for (int t = 0; t < 64; t++) begin
      response_select[t] = response_low[t % 8] & response_high[t / 8];
      response_block     = response_block | ({11{response_select[t]}} & tag_block[t]);
      response_matched   = response_matched | (response_select[t] & response_due[t]);
    end
  end

  // A cell 1 beat belongs to its read's response only right behind the
  // cell 0 beat of the same tag that had a response due. Any other is
  // dropped as a stray and the read waits for its own response, because a
  // read again while that response can still come would put two reads of
  // one tag in flight.
  assign cell_0_ahead   = cell_0_taken & (cell_0_tag == response_tag);
  assign response_known = response_matched & (~response_last | cell_0_ahead);

  always_ff @(posedge clk) begin
    if (rst) begin
      cell_0_taken <= 1'b0;
    end else begin
      cell_0_taken <= response_valid & response_known & ~response_last;
    end
    cell_0_tag <= response_tag;
  end

  // A tag stays busy until the slices report its fill, several cycles after
  // its last beat, so a beat is matched against a flag of its own instead:
  // set in the cycle after the read's acceptance, cleared by its last beat.
  // A beat of the acceptance cycle reaches the match in the cycle after and
  // finds the flag still clear. The output stage still holds the accepted
  // tag then, because it loads the next read at the end of that cycle at
  // the earliest.
  always_ff @(posedge clk) begin
    if (rst) begin
      response_due <= '0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (rd_accept_q && hbm_rd_tag == 6'(t)) begin
          response_due[t] <= 1'b1;
        end else if (response_valid && response_last && cell_0_ahead && response_select[t]) begin
          response_due[t] <= 1'b0;
        end
      end
    end
  end

  // A beat is refused while its bank's fill room flag is clear, and a cell
  // 1 beat also behind a refused cell 0. Its block is then read again whole.
  logic [15:0] room_by_bank;
  logic        response_room;
  logic        response_refused;
  logic        cell_0_refused;
  logic        reread_mark;

  assign room_by_bank     = 16'(fill_room);
  assign response_room    = room_by_bank[{response_block[10:8], response_last}];
  assign response_refused = ~response_room | (response_last & cell_0_refused);
  assign reread_mark      = response_valid & response_known & response_last & response_refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_cmd_valid <= 1'b0;
      error_rsp_tag  <= 1'b0;
      cell_0_refused <= 1'b0;
    end else begin
      fill_cmd_valid <= response_valid & response_known & ~response_refused;
      error_rsp_tag  <= response_valid & ~response_known;
      cell_0_refused <= response_valid & response_known & ~response_last & response_refused;
    end
    fill_cmd_slot <= {response_block, response_last};
    fill_cmd_tag  <= response_tag;
    fill_cmd_buf  <= response_buf;
  end

  // ---------------------------------------------------------------------------
  // Reads again
  // ---------------------------------------------------------------------------

  // A refused read keeps its tag busy, since no slice reports its fill, and
  // waits here for its read again. The next one is chosen a cycle ahead,
  // with its address read from the file in the same cycle.
  logic [63:0] reread_due;
  logic [63:0] reread_left;
  logic        reread_found;
  logic [5:0]  reread_pick;
  logic        reread_choose;

  assign reread_left   = reread_due & ~(reread_want ? 64'(1) << reread_tag : '0);
  assign reread_choose = ~reread_want | reread_go;

  always_comb begin
    reread_found = 1'b0;
    reread_pick  = '0;
    for (int t = 63; t >= 0; t--) begin
      if (reread_left[t]) begin
        reread_found = 1'b1;
        reread_pick  = 6'(t);
      end
    end
  end

  assign reread_want_next = reread_choose ? reread_found : reread_want;

  always_ff @(posedge clk) begin
    if (rst) begin
      reread_due  <= '0;
      reread_want <= 1'b0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (reread_mark && response_select[t]) begin
          reread_due[t] <= 1'b1;
        end else if (reread_go && reread_tag == 6'(t)) begin
          reread_due[t] <= 1'b0;
        end
      end
      reread_want <= reread_want_next;
    end
    if (reread_choose) begin
      reread_tag <= reread_pick;
    end
  end

  // HBM address of each tag, written from the request stage in the cycle
  // after the issue
  htc_rf_64x64 u_address_file (
    .clk          (clk),
    .read_enable  (reread_choose & reread_found),
    .read_addr    (reread_pick),
    .read_data    (address_word),
    .write_enable (issued_last),
    .write_addr   (request_tag),
    .write_data   (64'(request_addr)),
    .write_mask   ('1)
  );

  // ---------------------------------------------------------------------------
  // Fill done
  // ---------------------------------------------------------------------------

  logic [3:0]  done_valid;
  logic [23:0] done_tag;
  logic        done_all;
  logic        done_any;
  logic        done_agree;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= '0;
    end else begin
      done_valid <= fill_done_valid;
    end
    done_tag <= fill_done_tag;
  end

  assign done_all   = &done_valid;
  assign done_any   = |done_valid;
  assign done_agree = (done_tag[5:0] == done_tag[11:6]) &
                      (done_tag[5:0] == done_tag[17:12]) &
                      (done_tag[5:0] == done_tag[23:18]);

  assign tag_release     = done_all;
  assign tag_release_tag = done_tag[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      error_disagree <= 1'b0;
    end else begin
      error_disagree <= done_any & ~(done_all & done_agree);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  a_credit_never_negative: assert property (@(posedge clk) disable iff (rst)
    !rd_accept_q || (credits != 7'd0 || credit_return_q));

  a_credit_at_most_limit: assert property (@(posedge clk) disable iff (rst)
    credits <= 7'd64);

  a_issue_credits: assert property (@(posedge clk) disable iff (rst)
    issue_credits == credits);

  a_issue_when_ok: assert property (@(posedge clk) disable iff (rst)
    !rd_issue_valid || (rd_issue_ok && !tag_busy[tag_next]));

  a_no_release_at_issue: assert property (@(posedge clk) disable iff (rst)
    !(issued_last && tag_release && tag_release_tag == issued_tag));

  a_done_for_busy_tag: assert property (@(posedge clk) disable iff (rst)
    !done_all || tag_busy[done_tag[5:0]]);

  a_due_tag_busy: assert property (@(posedge clk) disable iff (rst)
    (response_due & ~tag_busy) == '0);

  a_reread_tag_busy: assert property (@(posedge clk) disable iff (rst)
    (reread_due & ~tag_busy) == '0);

  a_reread_not_due: assert property (@(posedge clk) disable iff (rst)
    (reread_due & response_due) == '0);

  a_reread_stage_free: assert property (@(posedge clk) disable iff (rst)
    !reread_go || (!request_valid && !rd_issue_valid));

  a_reread_chosen: assert property (@(posedge clk) disable iff (rst)
    !reread_want || reread_due[reread_tag]);

  a_cell_0_refused: assert property (@(posedge clk) disable iff (rst)
    !cell_0_refused || (response_valid && response_last && response_tag == fill_cmd_tag));

  // A cell 1 fill follows the cell 0 fill of its block in the cycle before
  logic        fill_last_valid;
  logic [11:0] fill_last_slot;
  logic [5:0]  fill_last_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_last_valid <= 1'b0;
    end else begin
      fill_last_valid <= fill_cmd_valid;
    end
    fill_last_slot <= fill_cmd_slot;
    fill_last_tag  <= fill_cmd_tag;
  end

  a_cell_1_behind_cell_0: assert property (@(posedge clk) disable iff (rst)
    !(fill_cmd_valid && fill_cmd_slot[0]) ||
    (fill_last_valid && fill_last_slot == {fill_cmd_slot[11:1], 1'b0} && fill_last_tag == fill_cmd_tag));

  // Issue state registered from the issue itself, for the check of the
  // state taken from issued_last
  logic       plain_tag_available;
  logic       plain_issue_ok;
  logic       plain_request_valid;
  logic [1:0] plain_in_transit;

  always_ff @(posedge clk) begin
    if (rst) begin
      plain_tag_available <= 1'b0;
      plain_issue_ok      <= 1'b0;
      plain_request_valid <= 1'b0;
      plain_in_transit    <= '0;
    end else begin
      plain_tag_available <= tag_free_found & ~rd_issue_valid;
      plain_issue_ok      <= ~rd_issue_valid & ~reread_go & ~(plain_request_valid & hbm_rd_valid) &
                             (credits_next > 7'(plain_in_transit - 2'(rd_accept_q))) & tag_free_found &
                             ~reread_want_next;
      plain_request_valid <= rd_issue_valid | reread_go | (plain_request_valid & hbm_rd_valid);
      plain_in_transit    <= plain_in_transit - 2'(rd_accept_q) + 2'(rd_issue_valid | reread_go);
    end
  end

  a_issue_state: assert property (@(posedge clk) disable iff (rst)
    tag_available == plain_tag_available && rd_issue_ok == plain_issue_ok &&
    request_valid == plain_request_valid &&
    in_transit_settled + 2'(loaded_last) == plain_in_transit);

endmodule
