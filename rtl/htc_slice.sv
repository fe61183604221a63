// -----------------------------------------------------------------------------
// htc_slice.sv  Slice partition: cell banks, staging and crossbars
// -----------------------------------------------------------------------------
module htc_slice #(
  parameter int BANKS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out,

  input  logic [127:0] arr_data,
  output logic [127:0] dep_data,
  input  logic [127:0] fill_data,
  output logic [127:0] wb_data,
  output logic         wb_valid,
  input  logic         wb_ready,

  input  logic         arr_cmd_valid,
  input  logic [11:0]  arr_cmd_slot,
  input  logic [2:0]   arr_cmd_tag,
  input  logic         fill_cmd_valid,
  input  logic [11:0]  fill_cmd_slot,
  input  logic [5:0]   fill_cmd_tag,
  input  logic [2:0]   fill_cmd_buf,
  input  logic         dep_cmd_valid,
  input  logic [11:0]  dep_cmd_slot,
  input  logic         wbr_cmd_valid,
  input  logic [11:0]  wbr_cmd_slot,

  output logic         fill_done_valid,
  output logic [5:0]   fill_done_tag,
  output logic         staging_overflow
);

  // A slot is {block, cell}: block[10:8] names the bank pair, block[7:0] the
  // row, and the cell picks the bank within the pair.
  function automatic logic [BANKS-1:0] bank_of(input logic [2:0] pair, input logic second);
    for (int b = 0; b < BANKS; b++) begin
      bank_of[b] = (pair == 3'(b / 2)) & (second == 1'(b % 2));
    end
  endfunction

  // -----------------------------------------------------------------------------
  // Reset, test and capture index
  // -----------------------------------------------------------------------------
  logic       reset_n;
  logic       clock_test;
  logic [2:0] capture_index;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  assign clock_test = test_mode | scan_en;

  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // The capture index counts 0 to 4 and wraps, as the top's arrival and
  // fill counts do, over the capture buffers' five entries. (A localparam
  // here would reach the top's netlist as a parameter of the slice.)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_index <= '0;
    end else begin
      capture_index <= (capture_index == 3'd4) ? 3'd0 : capture_index + 3'd1;
    end
  end

  // -----------------------------------------------------------------------------
  // Command registers
  // -----------------------------------------------------------------------------
  logic        arrival_valid;
  logic [11:0] arrival_slot;
  logic        fill_valid;
  logic [11:0] fill_slot;
  logic [5:0]  fill_tag;
  logic        departure_valid;
  logic [11:0] departure_slot;
  logic        writeback_valid;
  logic [11:0] writeback_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid   <= 1'b0;
      fill_valid      <= 1'b0;
      departure_valid <= 1'b0;
      writeback_valid <= 1'b0;
    end else begin
      arrival_valid   <= arr_cmd_valid;
      fill_valid      <= fill_cmd_valid;
      departure_valid <= dep_cmd_valid;
      writeback_valid <= wbr_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrival_slot   <= arr_cmd_slot;
    fill_slot      <= fill_cmd_slot;
    fill_tag       <= fill_cmd_tag;
    departure_slot <= dep_cmd_slot;
    writeback_slot <= wbr_cmd_slot;
  end

  // -----------------------------------------------------------------------------
  // Capture buffers
  // -----------------------------------------------------------------------------
  logic [127:0] arrival_data;
  logic [127:0] fill_data_read;

  htc_slice_buffer u_arrival_buffer (
    .clk          (clk),
    .clock_test   (clock_test),
    .write_index  (capture_index),
    .write_data   (arr_data),
    .read_command (arr_cmd_tag),
    .read_data    (arrival_data)
  );

  htc_slice_buffer u_fill_buffer (
    .clk          (clk),
    .clock_test   (clock_test),
    .write_index  (capture_index),
    .write_data   (fill_data),
    .read_command (fill_cmd_buf),
    .read_data    (fill_data_read)
  );

  // -----------------------------------------------------------------------------
  // Writeback read queues
  // -----------------------------------------------------------------------------
  // Cell 0 reads go to even banks and cell 1 reads to odd banks, one queue
  // each. The beats of a block come one a cycle, so each queue is offered
  // half a read a cycle and can serve a whole one: a read that a departure
  // or a busy staging holds back is caught up in the next cycle.
  logic [1:0]        head_valid;
  logic [1:0][11:0]  head_slot;
  logic [1:0]        head_stored;
  logic [1:0]        writeback_go;
  logic              writeback_went;

  for (genvar c = 0; c < 2; c++) begin : g_read_queue
    htc_slice_read_queue u_read_queue (
      .clk           (clk),
      .reset_n       (reset_n),
      .rst_n         (rst_n),
      .command_valid (writeback_valid & (writeback_slot[0] == 1'(c))),
      .command_slot  (writeback_slot),
      .pop           (writeback_go[c]),
      .head_valid    (head_valid[c]),
      .head_slot     (head_slot[c]),
      .stored        (head_stored[c])
    );
  end

  // A read chosen in the previous cycle is in its bank's access stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_went <= 1'b0;
    end else begin
      writeback_went <= writeback_go != '0;
    end
  end

  // -----------------------------------------------------------------------------
  // Bank schedule
  // -----------------------------------------------------------------------------
  // Each bank takes one access per cycle, chosen here and registered in the
  // bank: the departure read, else the head of the writeback queue of its
  // cell while the bank stages at most two writes, else the oldest staged
  // write. Each writeback queue is served in order, so a blocked head holds
  // back the later reads of that cell.
  //
  // Arrivals and fills cannot wait, so reads give way to them. The top
  // holds a departure while its bank could overflow before the read, from
  // an exact copy of this schedule, which therefore must not change alone.
  //
  // A read compares its row with the staging of its bank in the access cycle,
  // after the writes registered in the same cycle as the read command have
  // been pushed. A departure read therefore sees every write commanded in its
  // own cycle or earlier, and no later one. A writeback read that waits in the
  // queue also sees writes commanded while it waits, so a slot must not be
  // written while a writeback read of it is outstanding.
  logic [BANKS-1:0] arrival_bank;
  logic [BANKS-1:0] fill_bank;
  logic [BANKS-1:0] departure_bank;
  logic [1:0][BANKS-1:0] head_bank;
  logic [BANKS-1:0] writeback_bank;
  logic [BANKS-1:0] staging_high;

  assign arrival_bank   = bank_of(arrival_slot[11:9], arrival_slot[0]) & {BANKS{arrival_valid}};
  assign fill_bank      = bank_of(fill_slot[11:9], fill_slot[0]) & {BANKS{fill_valid}};
  assign departure_bank = bank_of(departure_slot[11:9], departure_slot[0]) & {BANKS{departure_valid}};
  for (genvar c = 0; c < 2; c++) begin : g_head_bank
    assign head_bank[c]    = bank_of(head_slot[c][11:9], 1'(c)) & {BANKS{head_valid[c]}};
    assign writeback_go[c] = (head_bank[c] != '0) & ((head_bank[c] & (departure_bank | staging_high)) == '0);
  end

  assign writeback_bank = (head_bank[0] & {BANKS{writeback_go[0]}}) | (head_bank[1] & {BANKS{writeback_go[1]}});

  // Read rows, shared in the access cycle by all banks of one cell
  logic [7:0]      departure_row;
  logic [1:0][7:0] writeback_row;

  always_ff @(posedge clk) begin
    departure_row    <= departure_slot[8:1];
    writeback_row[0] <= head_slot[0][8:1];
    writeback_row[1] <= head_slot[1][8:1];
  end

  // -----------------------------------------------------------------------------
  // Banks
  // -----------------------------------------------------------------------------
  logic [BANKS-1:0] bank_overflow;
  logic [BANKS-1:0] departure_data_valid;
  logic [BANKS-1:0] writeback_data_valid;

  // The read crossbar runs through the banks: a bank serves at most one read
  // a cycle, so at most one bank puts data on each chain. Writeback data
  // leaves on one port per cell of a block, so the even and the odd banks
  // each have a writeback chain of their own.
  //
  // The departure chain is cut in two halves, east and west of bank
  // DEPARTURE_SPLIT, which are joined at the departure register. Through all
  // twelve banks the chain was twelve gates long and missed setup at SS by
  // up to 80 ps on the routed slice; the east half now crosses the west
  // half on plain wire.
  localparam int DEPARTURE_SPLIT = BANKS / 2;

  logic [127:0]     departure_chain [BANKS + 1];
  logic [127:0]     writeback_chain [BANKS + 2];
  logic [127:0]     departure_west_in;

  assign departure_chain[BANKS] = '0;
  assign departure_west_in      = '0;
  assign writeback_chain[0]     = '0;
  assign writeback_chain[1]     = '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // Icarus cannot bind the chain outputs while this select stands in the
    // port list, so it is named here
    logic [127:0] departure_in;

    assign departure_in = b == DEPARTURE_SPLIT - 1 ? departure_west_in : departure_chain[b + 1];

    htc_slice_bank u_bank (
      .clk                  (clk),
      .reset_n              (reset_n),
      .clock_test           (clock_test),
      .arrival_push         (arrival_bank[b]),
      .arrival_row          (arrival_slot[8:1]),
      .arrival_data         (arrival_data),
      .fill_push            (fill_bank[b]),
      .fill_row             (fill_slot[8:1]),
      .fill_data            (fill_data_read),
      .overflow             (bank_overflow[b]),
      .staging_high         (staging_high[b]),
      .departure_read       (departure_bank[b]),
      .writeback_read       (writeback_bank[b]),
      .departure_row        (departure_row),
      .writeback_row        (writeback_row[b % 2]),
      .departure_data_valid (departure_data_valid[b]),
      .writeback_data_valid (writeback_data_valid[b]),
      .departure_chain_in   (departure_in),
      .writeback_chain_in   (writeback_chain[b]),
      .departure_chain_out  (departure_chain[b]),
      .writeback_chain_out  (writeback_chain[b + 2])
    );
  end

  // -----------------------------------------------------------------------------
  // Read crossbar
  // -----------------------------------------------------------------------------
  // Bank 0 stands at the west edge, so the departure chain ends there and
  // the writeback chains at the east edge.
  logic [127:0]      departure_read_data;
  logic [1:0][127:0] writeback_read_data;
  logic              departure_arrives;
  logic [1:0]        writeback_arrives;

  assign departure_read_data    = departure_chain[0] | departure_chain[DEPARTURE_SPLIT];
  assign writeback_read_data[0] = writeback_chain[BANKS];
  assign writeback_read_data[1] = writeback_chain[BANKS + 1];
  assign departure_arrives      = departure_data_valid != '0;

  always_comb begin
    writeback_arrives = '0;
    for (int b = 0; b < BANKS; b++) begin
      writeback_arrives[b % 2] = writeback_arrives[b % 2] | writeback_data_valid[b];
    end
  end

  // -----------------------------------------------------------------------------
  // Departure register
  // -----------------------------------------------------------------------------
  logic departure_clk;

  htc_clock_gate u_departure_gate (
    .clk         (clk),
    .enable      (departure_arrives),
    .test_enable (clock_test),
    .gated_clk   (departure_clk)
  );

  always_ff @(posedge departure_clk) begin
    dep_data <= departure_read_data;
  end

  // -----------------------------------------------------------------------------
  // Writeback output
  // -----------------------------------------------------------------------------
  htc_slice_output_fifo u_output_fifo (
    .clk          (clk),
    .reset_n      (reset_n),
    .rst_n        (rst_n),
    .clock_test   (clock_test),
    .push         (writeback_arrives),
    .push_data    (writeback_read_data),
    .read_command (writeback_valid),
    .reads_quiet  ((head_stored == '0) & ~writeback_went),
    .ready        (wb_ready),
    .valid        (wb_valid),
    .data         (wb_data)
  );

  // -----------------------------------------------------------------------------
  // Fill done and overflow
  // -----------------------------------------------------------------------------
  // A tag is reported when its last beat enters the staging. From then on the
  // staging bypass serves both beats to every later read, so the block may be
  // read before the beats reach the banks.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_done_valid  <= 1'b0;
      fill_done_tag    <= '0;
      staging_overflow <= 1'b0;
    end else begin
      fill_done_valid  <= fill_valid & fill_slot[0];
      fill_done_tag    <= fill_tag;
      staging_overflow <= bank_overflow != '0;
    end
  end

  // -----------------------------------------------------------------------------
  // Checks
  // -----------------------------------------------------------------------------
  staging_full : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
    bank_overflow == '0);

  arrival_slot_range : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
    !arrival_valid | (arrival_bank != '0));

  fill_slot_range : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
    !fill_valid | (fill_bank != '0));

  departure_slot_range : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
    !departure_valid | (departure_bank != '0));

  writeback_slot_range : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
    (!head_valid[0] | (head_bank[0] != '0)) & (!head_valid[1] | (head_bank[1] != '0)));

  // A half of the departure chain carries a word only in the cycle after a
  // departure read of one of its own banks, so the join at the register
  // gives the word of the whole chain.
  departure_west_quiet : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
    (departure_data_valid[DEPARTURE_SPLIT-1:0] != '0) | (departure_chain[0] == '0));

  departure_east_quiet : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
    (departure_data_valid[BANKS-1:DEPARTURE_SPLIT] != '0) | (departure_chain[DEPARTURE_SPLIT] == '0));

endmodule
