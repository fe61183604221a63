// -----------------------------------------------------------------------------
// htc_writeback.sv  Writeback FIFO, in-flight writes, HBM write stage
// -----------------------------------------------------------------------------

module htc_writeback #(
  parameter int WB_CAP       = 1031,
  parameter int SLICE_BEATS  = 12,
  parameter int WRITES       = SLICE_BEATS / 2,
  parameter int STREAM_BEATS = 6
) (
  input  logic         clk,
  input  logic         rst,

  // Full and closed tail blocks from the enqueue pipeline
  input  logic         complete_valid,
  input  logic [10:0]  complete_block,
  input  logic [9:0]   complete_qid,
  input  logic         half_valid,
  input  logic [10:0]  half_block,
  input  logic [9:0]   half_qid,
  input  logic         enq_alloc,
  output logic         wb_cap_ok,

  // Ring pipeline
  output logic         wbq_valid,
  output logic [10:0]  wbq_block,
  output logic [9:0]   wbq_qid,
  output logic         wbq_half,
  input  logic         wbq_take,
  output logic         wbq_offer_next,
  output logic         wb_space_ok,
  input  logic         wb_issue_valid,
  input  logic [10:0]  wb_issue_block,
  input  logic [19:0]  wb_issue_addr,
  input  logic         wb_relink_valid,
  output logic [WRITES-1:0]    inflight_valid,
  output logic [10*WRITES-1:0] inflight_qid,
  output logic [10*WRITES-1:0] inflight_index,

  // Slice writeback reads
  output logic         wbr_cmd_valid,
  output logic [11:0]  wbr_cmd_slot,
  input  logic         writeback_room,

  // HBM write port
  input  logic         wb_valid_slice0,
  input  logic         hbm_wr_ready,
  output logic [19:0]  hbm_wr_addr,
  output logic         hbm_wr_last,

  // Last beat accepted
  output logic         wb_free_valid,
  output logic [10:0]  wb_free_block,
  output logic         accept_valid,
  output logic [9:0]   accept_qid,

  output logic         fifo_error
);

  // ---------------------------------------------------------------------------
  // Tail and pending block count
  // ---------------------------------------------------------------------------

  // The enqueue's allocation and the ring's issue or relink decide late in
  // the cycle, so both reach the count a cycle later. held_settled is the
  // count without the changes of the cycle before, and the cap flag of each
  // case is registered from it.
  logic [10:0] held_settled;
  logic [10:0] held_now;
  logic        alloc_last;
  logic        taken_last;
  logic        below_cap;
  logic        below_cap_in;
  logic        below_cap_out;

  assign held_now = held_settled + 11'(alloc_last) - 11'(taken_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_settled  <= '0;
      alloc_last    <= 1'b0;
      taken_last    <= 1'b0;
      below_cap     <= 1'b1;
      below_cap_in  <= 1'b1;
      below_cap_out <= 1'b1;
    end else begin
      held_settled  <= held_now;
      alloc_last    <= enq_alloc;
      taken_last    <= wb_issue_valid | wb_relink_valid;
      below_cap     <= held_now < 11'(WB_CAP);
      below_cap_in  <= held_now < 11'(WB_CAP - 1);
      below_cap_out <= held_now < 11'(WB_CAP + 1);
    end
  end

  always_comb begin
    case ({alloc_last, taken_last})
      2'b10:   wb_cap_ok = below_cap_in;
      2'b01:   wb_cap_ok = below_cap_out;
      default: wb_cap_ok = below_cap;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Writeback FIFO
  // ---------------------------------------------------------------------------

  logic [1:0]       push_valid;
  logic [1:0][21:0] push_entry;
  logic [21:0]      head_entry;
  logic        queue_error;

  // Second pop port and count are left unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  head_valid;
  logic [21:0] head_second;
  logic [10:0] queue_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // A close and an arrival of one queue never complete in one cycle, so the
  // order of the two pushes is free.
  always_ff @(posedge clk) begin
    push_entry[0] <= {complete_block, complete_qid, 1'b0};
    push_entry[1] <= {half_block, half_qid, 1'b1};
    if (rst) begin
      push_valid <= '0;
    end else begin
      push_valid <= {half_valid, complete_valid};
    end
  end

  htc_word_fifo #(
    .WIDTH      (22),
    .PER_WORD   (2),
    .COUNT_BITS (11)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .push_valid (push_valid),
    .push_data  (push_entry),
    .pop        ({1'b0, wbq_take}),
    .head_valid (head_valid),
    .head_data  ({head_second, head_entry}),
    .load_valid (1'b0),
    .load_word  ('0),
    .count      (queue_count),
    .error      (queue_error)
  );

  logic        read_space_ok;

  assign wbq_valid = head_valid[0] & read_space_ok;
  assign {wbq_block, wbq_qid, wbq_half} = head_entry;

  // ---------------------------------------------------------------------------
  // Slice writeback reads
  // ---------------------------------------------------------------------------

  // Both next counts are formed before hbm_wr_ready arrives, and the pop
  // only selects one, as a load enable would.
  logic [4:0]  beats_out;
  logic [4:0]  beats_issued;
  logic        beat_accept;
  logic        second_pending;
  logic [10:0] second_block;
  logic        issue_clash;

  // The ring reads the FIFO head a cycle before it issues, so the read
  // allows one beat more and the issue checks the room again. While every
  // beat reaches the write port in time, STREAM_BEATS are in flight at the
  // decide, and each late beat (below) adds one to the room. Both checks
  // are the sign bits of registered room less beats in flight, because the
  // FIFO head's valid starts a long path into the ring table.
  logic [3:0]        issue_room;
  logic [3:0]        room_next;
  logic signed [5:0] issue_slack;
  logic signed [5:0] read_slack;
  logic signed [5:0] slack_base;
  logic signed [5:0] slack_issued;
  logic signed [5:0] read_issued;

  assign read_space_ok = ~read_slack[5];
  assign wb_space_ok   = ~issue_slack[5] & writeback_room;

  // Offer of the FIFO head in the next cycle, for the ring's choice of a
  // cycle ahead. While the read has no room nothing issues, so the next
  // read slack is slack_base + 1, or + 2 with a beat accepted. A head held
  // only by the room keeps its writeback slot when the room returns in
  // time. Both compares are formed ahead of hbm_wr_ready.
  logic space_held;
  logic space_accepted;

  assign space_held     = slack_base >= -6'sd1;
  assign space_accepted = slack_base >= -6'sd2;
  assign wbq_offer_next = head_valid[0] & (read_space_ok | (beat_accept ? space_accepted : space_held));
  assign beats_issued = beats_out + (wb_issue_valid ? 5'd2 : 5'd0);
  assign issue_clash = wb_issue_valid & second_pending;

  always_ff @(posedge clk) begin
    if (wb_issue_valid) begin
      second_block <= wb_issue_block;
    end
    wbr_cmd_slot <= second_pending ? {second_block, 1'b1} : {wb_issue_block, 1'b0};
    if (rst) begin
      beats_out      <= '0;
      issue_slack    <= 6'(STREAM_BEATS);
      read_slack     <= 6'(STREAM_BEATS + 1);
      second_pending <= 1'b0;
      wbr_cmd_valid  <= 1'b0;
    end else begin
      beats_out      <= beat_accept ? beats_issued - 5'd1 : beats_issued;
      issue_slack    <= beat_accept ? slack_issued + 6'sd1 : slack_issued;
      read_slack     <= beat_accept ? read_issued + 6'sd1 : read_issued;
      second_pending <= wb_issue_valid & ~second_pending;
      wbr_cmd_valid  <= wb_issue_valid | second_pending;
    end
  end

  // ---------------------------------------------------------------------------
  // In-flight writes
  // ---------------------------------------------------------------------------

  // Pointers are {lap, entry}, and the entry counts to WRITES - 1
  function automatic logic [3:0] next_write(input logic [3:0] pointer);
    if (pointer[2:0] == 3'(WRITES - 1)) begin
      return {~pointer[3], 3'd0};
    end
    return {pointer[3], pointer[2:0] + 3'd1};
  endfunction

  logic [19:0] inflight_addr [WRITES];
  logic [10:0] inflight_block [WRITES];
  logic [3:0]  inflight_tail;
  logic [3:0]  inflight_head;
  logic        inflight_overflow;
  logic        last_popped;

  // An entry stays visible for the cycle after its last beat is accepted, and
  // an issue in that cycle may take its place.
  assign inflight_overflow = wb_issue_valid & inflight_valid[inflight_tail[2:0]] & ~last_popped;

  always_ff @(posedge clk) begin
    if (wb_issue_valid) begin
      inflight_addr[inflight_tail[2:0]]  <= wb_issue_addr;
      inflight_block[inflight_tail[2:0]] <= wb_issue_block;
    end
    if (rst) begin
      inflight_valid <= '0;
      inflight_tail  <= '0;
      inflight_head  <= '0;
    end else begin
      if (last_popped) begin
        inflight_valid[inflight_head[2:0]] <= 1'b0;
        inflight_head <= next_write(inflight_head);
      end
      if (wb_issue_valid) begin
        inflight_valid[inflight_tail[2:0]] <= 1'b1;
        inflight_tail <= next_write(inflight_tail);
      end
    end
  end

  // The ring's compares read a copy of the addresses of their own, placed
  // by the ring's table in the band, while the write stage's stay by the
  // east edge. With one copy the compares were placed at the east edge,
  // 50 um south of the band, on the ring's decision path.
  // (packed, because synthesis merged an unpacked copy into the original)
  (* keep *) logic [WRITES-1:0][19:0] inflight_addr_ring;

  always_ff @(posedge clk) begin
    if (wb_issue_valid) begin
      inflight_addr_ring[inflight_tail[2:0]] <= wb_issue_addr;
    end
  end

  // (generate loop, because Icarus takes no variable index into a
  // packed array inside always_comb)
  for (genvar i = 0; i < WRITES; i++) begin : g_ring_copy
    assign inflight_qid[10*i +: 10]   = inflight_addr_ring[i][19:10];
    assign inflight_index[10*i +: 10] = inflight_addr_ring[i][9:0];
  end

  // ---------------------------------------------------------------------------
  // HBM write output stage
  // ---------------------------------------------------------------------------

  // The stage holds the address of the oldest beat not yet accepted, so it
  // matches the slices' output stage whenever wb_valid_slice0 is high. The
  // beat pointer is {write pointer, beat}.
  logic [4:0] beat_pointer;
  logic       stage_valid;
  logic       next_beat;
  logic       stage_load;

  assign next_beat   = (beat_pointer[4:1] != inflight_tail);
  assign beat_accept = wb_valid_slice0 & hbm_wr_ready;
  assign stage_load  = next_beat & (~stage_valid | beat_accept);

  always_ff @(posedge clk) begin
    accept_qid <= hbm_wr_addr[19:10];
    if (rst) begin
      hbm_wr_addr  <= '0;
      hbm_wr_last  <= 1'b0;
      beat_pointer <= '0;
      stage_valid  <= 1'b0;
      last_popped  <= 1'b0;
    end else begin
      if (stage_load) begin
        hbm_wr_addr  <= inflight_addr[beat_pointer[3:1]];
        hbm_wr_last  <= beat_pointer[0];
        beat_pointer <= beat_pointer[0] ? {next_write(beat_pointer[4:1]), 1'b0} : {beat_pointer[4:1], 1'b1};
      end
      stage_valid <= next_beat | (stage_valid & ~beat_accept);
      last_popped <= beat_accept & hbm_wr_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Late beats
  // ---------------------------------------------------------------------------

  // A block's beats are due at the write port 6 and 7 cycles after its
  // issue. A cycle in which the stage holds a due beat that is missing from
  // the slices' output stage is a late beat: the slices' settle, by which a
  // block that starts from idle leaves them 7 cycles late, or a writeback
  // read held back beyond the port's lag. The port then stays a cycle
  // behind while the load lasts. Each such cycle lets the issue hold one
  // beat more in flight, up to SLICE_BEATS after an issue, so that the
  // settle costs no writeback slot. The room returns to STREAM_BEATS once
  // the stage holds no due beat.
  logic [2:0] entry_age [WRITES];
  logic [2:0] stage_age;
  logic       stage_due;
  logic       beat_late;

  function automatic logic [2:0] older(input logic [2:0] age);
    return (age == 3'd7) ? age : age + 3'd1;
  endfunction

  assign stage_due = stage_valid & (stage_age >= (hbm_wr_last ? 3'd7 : 3'd6));
  assign beat_late = stage_due & ~wb_valid_slice0;

  always_comb begin
    room_next = issue_room;
    if (!stage_due) begin
      room_next = 4'(STREAM_BEATS);
    end else if (beat_late && issue_room < 4'(SLICE_BEATS - 2)) begin
      room_next = issue_room + 4'd1;
    end
  end

  assign slack_base   = $signed(6'(room_next)) - $signed(6'(beats_out));
  assign slack_issued = wb_issue_valid ? slack_base - 6'sd2 : slack_base;
  assign read_issued  = wb_issue_valid ? slack_base - 6'sd1 : slack_base + 6'sd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WRITES; i++) begin
      entry_age[i] <= (wb_issue_valid && inflight_tail[2:0] == 3'(i)) ? 3'd1 : older(entry_age[i]);
    end
    stage_age <= stage_load ? older(entry_age[beat_pointer[3:1]]) : older(stage_age);
    if (rst) begin
      issue_room <= 4'(STREAM_BEATS);
    end else begin
      issue_room <= room_next;
    end
  end

  assign accept_valid  = last_popped;
  assign wb_free_valid = last_popped;
  assign wb_free_block = inflight_block[inflight_head[2:0]];

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_error <= 1'b0;
    end else begin
      fifo_error <= queue_error
                  | inflight_overflow
                  | issue_clash
                  | (wb_issue_valid & ~wb_space_ok)
                  | (beat_accept & ~stage_valid);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Plain count, for the check of the cap flag
  logic [10:0] held_blocks;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_blocks <= '0;
    end else begin
      held_blocks <= held_blocks + 11'(enq_alloc) - 11'(wb_issue_valid) - 11'(wb_relink_valid);
    end
  end

  a_cap_flag: assert property (@(posedge clk) disable iff (rst)
    wb_cap_ok == (held_blocks < 11'(WB_CAP)));

  // The slices' output FIFOs hold every beat in flight, and the sign bits
  // give the plain compares
  a_beats_held: assert property (@(posedge clk) disable iff (rst)
    beats_out <= 5'(SLICE_BEATS));

  a_room_form: assert property (@(posedge clk) disable iff (rst)
    (wb_space_ok == ((beats_out <= 5'(issue_room)) & writeback_room)) & (read_space_ok == (beats_out <= 5'(issue_room) + 5'd1)));

  // The ring's copy of each address in flight
  for (genvar i = 0; i < WRITES; i++) begin : g_copy_check
    a_ring_copy: assert property (@(posedge clk) disable iff (rst)
      !inflight_valid[i] || (inflight_addr_ring[i] == inflight_addr[i]));
  end

  // A head offered for the next cycle while the read has no room is offered
  // there
  logic offer_made;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_made <= 1'b0;
    end else begin
      offer_made <= head_valid[0] & ~read_space_ok & wbq_offer_next;
    end
  end

  a_offer_next: assert property (@(posedge clk) disable iff (rst)
    !offer_made || wbq_valid);

  // WB_CAP keeps the FIFO below the count at which its tail buffer overflows
  a_no_fifo_error: assert property (@(posedge clk) disable iff (rst)
    !fifo_error);

endmodule
