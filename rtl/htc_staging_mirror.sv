// -----------------------------------------------------------------------------
// htc_staging_mirror.sv  Slice bank staging copy and departure hold
// -----------------------------------------------------------------------------
module htc_staging_mirror #(
  parameter int BANKS = 12,
  parameter int QUEUE = 6
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        arr_cmd_valid,
  input  logic [11:0] arr_cmd_slot,
  input  logic        fill_cmd_valid,
  input  logic [11:0] fill_cmd_slot,
  input  logic        dep_cmd_valid,
  input  logic [11:0] dep_cmd_slot,
  input  logic        wbr_cmd_valid,
  input  logic [11:0] wbr_cmd_slot,

  output logic [15:0]      departure_hold,
  output logic [BANKS-1:0] fill_room,
  output logic             writeback_room
);

  // The slices register these commands one cycle later and then run the
  // same schedule, so every register here leads its slice twin by a cycle.
  localparam int DEPTH        = 6;
  localparam int POINTER_BITS = $clog2(QUEUE);
  localparam int COUNT_BITS   = $clog2(QUEUE + 1);
  // A writeback read that has waited WAIT_OLD cycles in its queue holds the
  // departures of its bank, so that a read that waits only for departures
  // is chosen at most five cycles late, within the eight cycles that the
  // slices' write port lag covers, with three left for a wait on the
  // bank's staging. A hold costs a departure replay, so it starts later
  // than the first cycle of waiting.
  localparam int WAIT_OLD     = 2;

  function automatic logic [BANKS-1:0] bank_of(input logic [2:0] pair, input logic second);
    for (int b = 0; b < BANKS; b++) begin
      bank_of[b] = (pair == 3'(b / 2)) & (second == 1'(b % 2));
    end
  endfunction

  // -----------------------------------------------------------------------------
  // Commands by bank
  // -----------------------------------------------------------------------------
  logic [BANKS-1:0] arrival_bank;
  logic [BANKS-1:0] fill_bank;
  logic [BANKS-1:0] departure_bank;

  assign arrival_bank   = bank_of(arr_cmd_slot[11:9], arr_cmd_slot[0]) & {BANKS{arr_cmd_valid}};
  assign fill_bank      = bank_of(fill_cmd_slot[11:9], fill_cmd_slot[0]) & {BANKS{fill_cmd_valid}};
  assign departure_bank = bank_of(dep_cmd_slot[11:9], dep_cmd_slot[0]) & {BANKS{dep_cmd_valid}};

  // -----------------------------------------------------------------------------
  // Writeback read queues
  // -----------------------------------------------------------------------------
  // Only the bank pair of each read is kept, because the cell is the queue's.
  logic [BANKS-1:0]      staging_high;
  logic [1:0][BANKS-1:0] head_bank;
  logic [1:0]            writeback_go;
  logic [BANKS-1:0]      writeback_bank;
  logic [BANKS-1:0]      writeback_wait;

  for (genvar c = 0; c < 2; c++) begin : g_queue
    logic [2:0]              entry [QUEUE];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   count_next;
    logic                    command_valid;
    logic                    empty;
    logic                    head_valid;
    logic [2:0]              head_pair;
    logic                    push;
    logic                    dequeue;

    assign command_valid = wbr_cmd_valid & (wbr_cmd_slot[0] == 1'(c));
    assign empty         = count == '0;
    assign head_valid    = !empty | command_valid;
    assign head_pair     = empty ? wbr_cmd_slot[11:9] : entry[read_pointer];
    assign push          = command_valid & !(empty & writeback_go[c]);
    assign dequeue       = writeback_go[c] & !empty;

    assign head_bank[c]    = bank_of(head_pair, 1'(c)) & {BANKS{head_valid}};
    assign writeback_go[c] = (head_bank[c] != '0) & ((head_bank[c] & (departure_bank | staging_high)) == '0);

    always_ff @(posedge clk) begin
      if (push) begin
        entry[write_pointer] <= wbr_cmd_slot[11:9];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        count         <= '0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == POINTER_BITS'(QUEUE - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (dequeue) begin
          read_pointer <= (read_pointer == POINTER_BITS'(QUEUE - 1)) ? '0 : read_pointer + 1'b1;
        end
        count <= count_next;
      end
    end

    assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(dequeue);

    // Banks of the reads that wait after this cycle and were stored at
    // least WAIT_OLD cycles before it
    logic [POINTER_BITS-1:0] read_next;
    logic [1:0]              age [QUEUE];
    logic [BANKS-1:0]        waiting;

    assign read_next = dequeue ? ((read_pointer == POINTER_BITS'(QUEUE - 1)) ? '0 : read_pointer + 1'b1) : read_pointer;

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int k = 0; k < QUEUE; k++) begin
          age[k] <= '0;
        end
      end else begin
        for (int k = 0; k < QUEUE; k++) begin
          if (push && write_pointer == POINTER_BITS'(k)) begin
            age[k] <= '0;
          end else if (age[k] != 2'd3) begin
            age[k] <= age[k] + 1'b1;
          end
        end
      end
    end

    always_comb begin
      waiting = '0;
      for (int k = 0; k < QUEUE; k++) begin
        logic [POINTER_BITS-1:0] place;
        place = POINTER_BITS'(k) - read_next;
        if (COUNT_BITS'(place) < count_next && !(push && write_pointer == POINTER_BITS'(k)) && age[k] >= 2'(WAIT_OLD)) begin
          waiting = waiting | bank_of(entry[k], 1'(c));
        end
      end
    end
  end

  // A writeback decided in the next cycle sends its cell 0 read after the
  // cell 1 read of the writeback before it, which this copy has not seen
  // yet, so the decide needs one free entry for cell 0 and two for cell 1.
  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_room <= 1'b1;
    end else begin
      writeback_room <= (g_queue[0].count_next <= COUNT_BITS'(QUEUE - 1)) &
                        (g_queue[1].count_next <= COUNT_BITS'(QUEUE - 2));
    end
  end

  assign writeback_bank = (head_bank[0] & {BANKS{writeback_go[0]}}) | (head_bank[1] & {BANKS{writeback_go[1]}});
  assign writeback_wait = g_queue[0].waiting | g_queue[1].waiting;

  // -----------------------------------------------------------------------------
  // Staging counts and hold
  // -----------------------------------------------------------------------------
  // The hold is for a departure decided in the next cycle, which reads its
  // bank three cycles after that. At most one staged write may be left
  // after the bank's access of the cycle after next, since three arrivals
  // and two fills can still come before the read.
  // The room flag is for a fill command decided in the next cycle, which
  // enters the staging two cycles after that. At most four writes may be
  // left after the bank's access of the cycle after next, so the fill and
  // an arrival still fit even when a read takes the bank in between.
  logic [BANKS-1:0] bank_overflow;
  logic [BANKS-1:0] hold_next;
  logic [BANKS-1:0] room_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0] count;
    logic       count_was_high;
    logic       access_write;
    logic [2:0] base;
    logic [2:0] fill_position;
    logic       arrival_accept;
    logic       fill_accept;
    logic [2:0] count_next;
    logic       access_write_next;

    always_comb begin
      base              = count - {2'b0, access_write};
      fill_position     = base + {2'b0, arrival_bank[b]};
      arrival_accept    = arrival_bank[b] & (base < 3'(DEPTH));
      fill_accept       = fill_bank[b] & (fill_position < 3'(DEPTH));
      count_next        = base + {2'b0, arrival_accept} + {2'b0, fill_accept};
      access_write_next = !(departure_bank[b] | writeback_bank[b]) & (count_next != '0);
    end

    assign bank_overflow[b] = (arrival_bank[b] & !arrival_accept) | (fill_bank[b] & !fill_accept);
    assign staging_high[b]  = (count >= 3'd4) | count_was_high;
    assign hold_next[b]     = ((count_next - {2'b0, access_write_next}) >= 3'd2) | writeback_wait[b];
    assign room_next[b]     = (count_next - {2'b0, access_write_next}) <= 3'd4;

    always_ff @(posedge clk) begin
      if (rst) begin
        count          <= '0;
        count_was_high <= 1'b0;
        access_write   <= 1'b0;
      end else begin
        count          <= count_next;
        count_was_high <= count >= 3'd4;
        access_write   <= access_write_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      departure_hold <= '0;
      fill_room      <= '1;
    end else begin
      departure_hold <= 16'(hold_next);
      fill_room      <= room_next;
    end
  end

  // -----------------------------------------------------------------------------
  // Checks
  // -----------------------------------------------------------------------------
  mirror_staging_full : assert property (@(posedge clk) disable iff (rst)
    bank_overflow == '0);

  // Flags of the cycle in which each fill command was decided
  logic [BANKS-1:0] fill_room_used;

  always_ff @(posedge clk) begin
    fill_room_used <= fill_room;
  end

  mirror_fill_room : assert property (@(posedge clk) disable iff (rst)
    (fill_bank & ~fill_room_used) == '0);

endmodule
