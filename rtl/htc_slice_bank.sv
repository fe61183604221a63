// -----------------------------------------------------------------------------
// htc_slice_bank.sv  One cell bank with its write staging
// -----------------------------------------------------------------------------
module htc_slice_bank (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clock_test,

  input  logic         arrival_push,
  input  logic [7:0]   arrival_row,
  input  logic [127:0] arrival_data,
  input  logic         fill_push,
  input  logic [7:0]   fill_row,
  input  logic [127:0] fill_data,
  output logic         overflow,
  output logic         staging_high,

  input  logic         departure_read,
  input  logic         writeback_read,
  input  logic [7:0]   departure_row,
  input  logic [7:0]   writeback_row,

  output logic         departure_data_valid,
  output logic         writeback_data_valid,

  input  logic [127:0] departure_chain_in,
  input  logic [127:0] writeback_chain_in,
  output logic [127:0] departure_chain_out,
  output logic [127:0] writeback_chain_out
);

  // Six entries: the top issues a departure only when at most one write
  // would be left after the bank's next access, and three arrivals and two
  // fills can still come before the read.
  localparam int DEPTH = 6;

  logic [2:0]       count;
  logic [127:0]     entry_data [DEPTH];
  logic [7:0]       entry_row  [DEPTH];

  logic             access_read;
  logic             access_departure;
  logic             access_write;
  logic [7:0]       read_row;
  logic [127:0]     memory_data;

  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] newest;

  // -----------------------------------------------------------------------------
  // Staging occupancy
  // -----------------------------------------------------------------------------
  // A write scheduled in the previous cycle leaves entry 0 at this edge, so new
  // writes are placed after the shift. The arrival goes ahead of the fill.
  logic [2:0] base;
  logic [2:0] fill_position;
  logic       arrival_accept;
  logic       fill_accept;
  logic [2:0] count_next;

  always_comb begin
    base           = count - {2'b0, access_write};
    fill_position  = base + {2'b0, arrival_push};
    arrival_accept = arrival_push & (base < 3'(DEPTH));
    fill_accept    = fill_push & (fill_position < 3'(DEPTH));
    count_next     = base + {2'b0, arrival_accept} + {2'b0, fill_accept};
  end

  assign overflow = (arrival_push & !arrival_accept) | (fill_push & !fill_accept);

  // Writeback reads give way at four staged writes, and in the cycle after
  // four, so that a staging that drains after a run of writes reaches one
  // write before reads take the bank. The flag has its own register,
  // because a compare of count shared with the entry shifts was folded into
  // every data bit of entry 1 and buffered.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count        <= '0;
      staging_high <= 1'b0;
    end else begin
      count        <= count_next;
      staging_high <= (count_next >= 3'd4) | (count >= 3'd4);
    end
  end

  // -----------------------------------------------------------------------------
  // Staging entries
  // -----------------------------------------------------------------------------
  // The entries shift toward entry 0 on every drain, so entry 0 is always the
  // oldest write and feeds the bank without a mux.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         take_arrival;
    logic         take_fill;
    logic         take_shift;
    logic [127:0] shift_data;
    logic [7:0]   shift_row;
    logic         entry_clk;
    logic [127:0] data;
    logic [7:0]   row;

    assign take_arrival = arrival_push & (base == 3'(k));
    assign take_fill    = fill_push & (fill_position == 3'(k));

    if (k < DEPTH - 1) begin : g_shift
      assign take_shift = access_write & (count > 3'(k + 1));
      assign shift_data = entry_data[k + 1];
      assign shift_row  = entry_row[k + 1];
    end else begin : g_top
      assign take_shift = 1'b0;
      assign shift_data = '0;
      assign shift_row  = '0;
    end

    htc_clock_gate u_gate (
      .clk         (clk),
      .enable      (take_arrival | take_fill | take_shift),
      .test_enable (clock_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= ({128{take_arrival}} & arrival_data)
            | ({128{take_fill}}    & fill_data)
            | ({128{take_shift}}   & shift_data);
      row  <= ({8{take_arrival}}   & arrival_row)
            | ({8{take_fill}}      & fill_row)
            | ({8{take_shift}}     & shift_row);
    end

    assign entry_data[k] = data;
    assign entry_row[k]  = row;
  end

  // -----------------------------------------------------------------------------
  // Access register
  // -----------------------------------------------------------------------------
  // One access per cycle: a departure read, else a writeback read, else the
  // oldest staged write. The choice is registered next to the macro, and a
  // write pushed at this edge can already be drained in the next cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_read      <= 1'b0;
      access_departure <= 1'b0;
      access_write     <= 1'b0;
    end else begin
      access_read      <= departure_read | writeback_read;
      access_departure <= departure_read;
      access_write     <= !(departure_read | writeback_read) & (count_next != '0);
    end
  end

  assign read_row = access_departure ? departure_row : writeback_row;

  // -----------------------------------------------------------------------------
  // Bank
  // -----------------------------------------------------------------------------
  htc_ram_256x128 u_ram (
    .clk   (clk),
    .ce    (access_read | access_write),
    .we    (access_write),
    .addr  (access_write ? entry_row[0] : read_row),
    .wdata (entry_data[0]),
    .rdata (memory_data)
  );

  // -----------------------------------------------------------------------------
  // Staging bypass
  // -----------------------------------------------------------------------------
  // The compare runs in the access cycle, when the staging holds exactly the
  // writes that the bank has not seen. The matched entry cannot move before the
  // data is used, because a read cycle never drains.
  always_comb begin
    newest = '0;
    for (int k = 0; k < DEPTH; k++) begin
      match[k] = (count > 3'(k)) & (entry_row[k] == read_row);
      if (match[k]) begin
        newest = DEPTH'(1) << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      departure_data_valid <= 1'b0;
      writeback_data_valid <= 1'b0;
    end else begin
      departure_data_valid <= access_read & access_departure;
      writeback_data_valid <= access_read & !access_departure;
    end
  end

  // -----------------------------------------------------------------------------
  // Read data and crossbar stage
  // -----------------------------------------------------------------------------
  // The crossbar is a set of OR chains through the banks, departure towards
  // the west edge and writeback towards the east, so that every bank column
  // is crossed by one word of each chain. The bank's module is kept in
  // synthesis, which keeps a chain from being rebalanced into a tree.
  //
  // The read selects are registered once for each group of 32 bits, so that
  // no select drives the whole word. The copies carry keep, without which
  // synthesis merges them back into one register.
  //
  // The macro's data comes last in the cycle, so it has a select of its own
  // for each chain and joins the chain in its last gate. Through a shared
  // read word it passed four gates before the chain.
  localparam int COPIES = 4;
  localparam int WIDTH  = 128 / COPIES;

  for (genvar g = 0; g < COPIES; g++) begin : g_read
    logic [DEPTH-1:0] select_entry;
    logic             select_departure;
    logic             select_writeback;
    logic             memory_departure;
    logic             memory_writeback;
    logic [WIDTH-1:0] staged_data;
    logic [WIDTH-1:0] memory_word;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        select_entry     <= '0;
        select_departure <= 1'b0;
        select_writeback <= 1'b0;
        memory_departure <= 1'b0;
        memory_writeback <= 1'b0;
      end else begin
        select_entry     <= access_read ? newest : '0;
        select_departure <= access_read & access_departure;
        select_writeback <= access_read & !access_departure;
        memory_departure <= access_read & access_departure & (match == '0);
        memory_writeback <= access_read & !access_departure & (match == '0);
      end
    end

    always_comb begin
      staged_data = '0;
      for (int k = 0; k < DEPTH; k++) begin
        staged_data = staged_data | ({WIDTH{select_entry[k]}} & entry_data[k][g*WIDTH +: WIDTH]);
      end
    end

    assign memory_word = memory_data[g*WIDTH +: WIDTH];

    assign departure_chain_out[g*WIDTH +: WIDTH] = departure_chain_in[g*WIDTH +: WIDTH]
                                                 | ({WIDTH{select_departure}} & staged_data)
                                                 | ({WIDTH{memory_departure}} & memory_word);
    assign writeback_chain_out[g*WIDTH +: WIDTH] = writeback_chain_in[g*WIDTH +: WIDTH]
                                                 | ({WIDTH{select_writeback}} & staged_data)
                                                 | ({WIDTH{memory_writeback}} & memory_word);
  end

endmodule
