// -----------------------------------------------------------------------------
// htc_staging_mirror.sv  Slice bank staging copy and departure hold
// -----------------------------------------------------------------------------
module htc_staging_mirror #(
  parameter int BANKS = 12,
  parameter int QUEUE = 4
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
  input  logic        fetch_valid,
  input  logic [2:0]  fetch_pair,

  output logic [15:0] departure_hold,
  output logic        writeback_room,
  output logic [7:0]  fetch_open,
  output logic [23:0] fetch_level
);

  // The slices register these commands one cycle later and then run the
  // same schedule, so every register here leads its slice twin by a cycle.
  localparam int DEPTH        = 6;
  localparam int POINTER_BITS = $clog2(QUEUE);
  localparam int COUNT_BITS   = $clog2(QUEUE + 1);
  localparam int PAIRS        = BANKS / 2;
  localparam int FETCH_LIMIT  = 6;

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

  // -----------------------------------------------------------------------------
  // Staging counts and hold
  // -----------------------------------------------------------------------------
  // The hold is for a departure decided in the next cycle, which reads its
  // bank three cycles after that. At most one staged write may be left
  // after the bank's access of the cycle after next, since three arrivals
  // and two fills can still come before the read.
  logic [BANKS-1:0] bank_overflow;
  logic [BANKS-1:0] hold_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [2:0] count;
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
    assign staging_high[b]  = count >= 3'd3;
    assign hold_next[b]     = (count_next - {2'b0, access_write_next}) >= 3'd2;

    always_ff @(posedge clk) begin
      if (rst) begin
        count        <= '0;
        access_write <= 1'b0;
      end else begin
        count        <= count_next;
        access_write <= access_write_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      departure_hold <= '0;
    end else begin
      departure_hold <= 16'(hold_next);
    end
  end

  // -----------------------------------------------------------------------------
  // Fills due and fetch gate
  // -----------------------------------------------------------------------------
  // A fill beat that meets an arrival in a bank written every cycle stays
  // staged until the arrivals stop, and the HBM may return every read of a
  // pair inside one such run. A read of a pair is therefore issued only
  // while each of its banks has fewer than FETCH_LIMIT writes staged (at
  // least one, the level that a run holds) and due from reads not yet
  // filled. The issue is registered first because it is decided late, and
  // the next one comes two cycles later at the earliest.
  logic                  fetch_issued;
  logic [2:0]            fetch_issued_pair;
  logic [PAIRS-1:0][2:0] fills_due;
  logic [PAIRS-1:0][2:0] fills_due_next;
  logic [PAIRS-1:0]      fetch_open_next;
  logic [PAIRS-1:0][2:0] fetch_level_next;

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic            issued;
    logic            filled;
    logic [1:0][3:0] level;
    logic [1:0][3:0] load;

    assign issued = fetch_issued & (fetch_issued_pair == 3'(p));
    assign filled = fill_cmd_valid & fill_cmd_slot[0] & (fill_cmd_slot[11:9] == 3'(p));

    assign fills_due_next[p]   = fills_due[p] + 3'(issued) - 3'(filled);
    assign level[0]            = (g_bank[2*p].count_next > 3'd1) ? 4'(g_bank[2*p].count_next) : 4'd1;
    assign level[1]            = (g_bank[2*p+1].count_next > 3'd1) ? 4'(g_bank[2*p+1].count_next) : 4'd1;
    assign load[0]             = level[0] + 4'(fills_due_next[p]);
    assign load[1]             = level[1] + 4'(fills_due_next[p]);
    assign fetch_open_next[p]  = (load[0] < 4'(FETCH_LIMIT)) & (load[1] < 4'(FETCH_LIMIT));
    assign fetch_level_next[p] = (load[0] > 4'd7 || load[1] > 4'd7) ? 3'd7 :
                                 (load[0] > load[1]) ? load[0][2:0] : load[1][2:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        fills_due[p] <= '0;
      end else begin
        fills_due[p] <= fills_due_next[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_issued_pair <= fetch_pair;
    if (rst) begin
      fetch_issued <= 1'b0;
      fetch_open   <= '0;
      fetch_level  <= '0;
    end else begin
      fetch_issued <= fetch_valid;
      fetch_open   <= 8'(fetch_open_next);
      fetch_level  <= 24'(fetch_level_next);
    end
  end

  // -----------------------------------------------------------------------------
  // Checks
  // -----------------------------------------------------------------------------
  mirror_staging_full : assert property (@(posedge clk) disable iff (rst)
    bank_overflow == '0);

  mirror_fetch_open : assert property (@(posedge clk) disable iff (rst)
    !fetch_valid || (fetch_open[fetch_pair] && !fetch_issued));

  for (genvar p = 0; p < PAIRS; p++) begin : g_fills_check
    mirror_fills_due : assert property (@(posedge clk) disable iff (rst)
      fills_due[p] <= 3'(FETCH_LIMIT - 1));
  end

endmodule
