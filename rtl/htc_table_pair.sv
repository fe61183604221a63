// -----------------------------------------------------------------------------
// htc_table_pair.sv  Migrating bank pair, one read and one write
// -----------------------------------------------------------------------------

module htc_table_pair #(
  parameter int READS = 1
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic [READS-1:0]      read_pick,
  input  logic [READS-1:0][7:0] read_rows,
  output logic [63:0]           read_data,

  input  logic        write_enable,
  input  logic [7:0]  write_row,
  input  logic [63:0] write_data
);

  // ---------------------------------------------------------------------------
  // Live value table
  // ---------------------------------------------------------------------------

  logic [255:0]     live_bank;
  logic             read_enable;
  logic [7:0]       read_row;
  logic [READS-1:0] read_flags;
  logic             read_bank;
  logic             write_bank;
  logic             flag_pending;
  logic [7:0]       flag_row;
  logic             flag_bank;

  assign read_enable = |read_pick;

  // Each candidate row's flag is looked up by one-hot selects held as kept
  // nets, because as a multiplexer select each row bit fanned out to over a
  // hundred cells. With several candidates the late pick selects among
  // their flags, so the lookup stays off the path from the pick to the
  // bank addresses.
  //
  // A written flag is stored a cycle later and forwarded to a read of its
  // row meanwhile, so the late bank choice reaches three flops instead of
  // every row. The table has no reset, and neither has the pending store,
  // so a write in reset is kept as before. A row's bank flag is defined by
  // the first write to the row, which the client's init sweep makes for
  // every row.
  for (genvar c = 0; c < READS; c++) begin : g_read
    (* keep *) logic [15:0] row_low;
    (* keep *) logic [15:0] row_high;
    logic                   stored;

    always_comb begin
      row_low  = 16'(1) << read_rows[c][3:0];
      row_high = 16'(1) << read_rows[c][7:4];
      stored   = 1'b0;
      for (int h = 0; h < 16; h++) begin
        stored = stored | (row_high[h] & |(live_bank[16 * h +: 16] & row_low));
      end
    end

    assign read_flags[c] = (flag_pending && flag_row == read_rows[c]) ? flag_bank : stored;
  end

  if (READS == 1) begin : g_one_read
    assign read_row  = read_rows[0];
    assign read_bank = read_flags[0];
  end else begin : g_picked_read
    always_comb begin
      read_row = '0;
      for (int c = 0; c < READS; c++) begin
        read_row = read_row | ({8{read_pick[c]}} & read_rows[c]);
      end
    end

    assign read_bank = |(read_pick & read_flags);
  end

  assign write_bank = ~(read_enable & read_bank);

  always_ff @(posedge clk) begin
    flag_pending <= write_enable;
    flag_row     <= write_row;
    flag_bank    <= write_bank;
    if (flag_pending) begin
      live_bank[flag_row] <= flag_bank;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_we[b]   = write_enable & (write_bank == 1'(b));
    assign bank_ce[b]   = bank_we[b] | (read_enable & (read_bank == 1'(b)));
    assign bank_addr[b] = bank_we[b] ? write_row : read_row;

    htc_ram_256x64 u_ram (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Read return with write bypass
  // ---------------------------------------------------------------------------

  // A write in the cycle of the read lands in the other bank, so its data is
  // returned in place of the stale bank word. The source is picked by
  // one-hot flags, a copy for each quarter of the word, to keep the select
  // fanout off the clients' decisions. Each copy is a flop of its own,
  // because synthesis merges the equal bits of one vector.
  logic        bypass_next;
  logic [63:0] bypass_data_q;

  assign bypass_next = read_enable & write_enable & (write_row == read_row);

  always_ff @(posedge clk) begin
    bypass_data_q <= write_data;
  end

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    (* keep *) logic pick_bypass;
    (* keep *) logic pick_low;
    (* keep *) logic pick_high;

    always_ff @(posedge clk) begin
      if (rst) begin
        pick_bypass <= 1'b0;
        pick_low    <= ~read_bank;
        pick_high   <= read_bank;
      end else begin
        pick_bypass <= bypass_next;
        pick_low    <= ~bypass_next & ~read_bank;
        pick_high   <= ~bypass_next & read_bank;
      end
    end

    assign read_data[16 * q +: 16] = ({16{pick_bypass}} & bypass_data_q[16 * q +: 16]) |
                                     ({16{pick_low}}    & bank_rdata[0][16 * q +: 16]) |
                                     ({16{pick_high}}   & bank_rdata[1][16 * q +: 16]);
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Bank flags stored in the cycle of their write, for the check of the
  // forwarded ones
  logic [255:0] plain_bank;
  logic [255:0] plain_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      plain_written <= '0;
    end else if (write_enable) begin
      plain_written[write_row] <= 1'b1;
    end
    if (write_enable) begin
      plain_bank[write_row] <= write_bank;
    end
  end

  a_bank_flag: assert property (@(posedge clk) disable iff (rst)
    (READS > 1 && !read_enable) || !plain_written[read_row] || read_bank == plain_bank[read_row]);

  // Flag of the picked row by a single lookup, as before the candidates
  logic plain_read_bank;

  always_comb begin
    plain_read_bank = live_bank[read_row];
    if (flag_pending && flag_row == read_row) begin
      plain_read_bank = flag_bank;
    end
  end

  a_read_bank: assert property (@(posedge clk) disable iff (rst)
    !read_enable || read_bank == plain_read_bank);

  a_one_read_pick: assert property (@(posedge clk) disable iff (rst)
    $onehot0(read_pick));

endmodule
