// -----------------------------------------------------------------------------
// htc_nfb.sv  New-first-block buffer, searched by queue
// -----------------------------------------------------------------------------

module htc_nfb #(
  parameter int DEPTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       push_valid,
  input  logic [9:0]                 push_qid,
  input  logic [10:0]                push_block,

  input  logic                       remove_valid,
  input  logic [$clog2(DEPTH)-1:0]   remove_index,

  input  logic [9:0]                 search_next_qid,
  output logic                       search_hit,
  output logic [$clog2(DEPTH)-1:0]   search_index,
  output logic [10:0]                search_block,

  output logic [DEPTH-1:0]           entry_valid,
  output logic [DEPTH-1:0][9:0]      entry_qid,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int IW = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Free entry
  // ---------------------------------------------------------------------------

  logic [IW-1:0] free_index;
  logic          free_found;

  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        free_index = IW'(i);
        free_found = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (push_valid && free_index == IW'(i)) begin
          entry_valid[i] <= 1'b1;
        end else if (remove_valid && remove_index == IW'(i)) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  logic [DEPTH-1:0][10:0] entry_block;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid && free_index == IW'(i)) begin
        entry_qid[i]   <= push_qid;
        entry_block[i] <= push_block;
      end
    end
  end

  // The count with a push and the count without one are formed ahead in
  // kept nets, and the push, which the ring decides late in the cycle,
  // picks last
  (* keep *) logic [IW:0] count_pushed;
  (* keep *) logic [IW:0] count_held;

  assign count_pushed = remove_valid ? count : count + (IW+1)'(1);
  assign count_held   = remove_valid ? count - (IW+1)'(1) : count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= push_valid ? count_pushed : count_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Search by queue
  // ---------------------------------------------------------------------------

  // The queue searched in the next cycle is compared now with the entries as
  // they will stand, this cycle's push and removal applied, and the matches
  // are registered one-hot. The search then takes no compare in its cycle.
  // The matches with and without a push are formed apart, and the push
  // picks last, as for the count
  logic [DEPTH-1:0]            search_match;
  (* keep *) logic [DEPTH-1:0] match_pushed;
  (* keep *) logic [DEPTH-1:0] match_held;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match_held[i]   = entry_valid[i] & ~(remove_valid && remove_index == IW'(i)) &
                        (entry_qid[i] == search_next_qid);
      match_pushed[i] = (free_index == IW'(i)) ? (push_qid == search_next_qid) : match_held[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      search_match <= '0;
    end else begin
      search_match <= push_valid ? match_pushed : match_held;
    end
  end

  always_comb begin
    search_hit   = |search_match;
    search_index = '0;
    search_block = '0;
    for (int i = 0; i < DEPTH; i++) begin
      search_index = search_index | ({IW{search_match[i]}} & IW'(i));
      search_block = search_block | ({11{search_match[i]}} & entry_block[i]);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Search of the registered queue by compare, for the check of the
  // registered matches
  logic [9:0]    plain_qid;
  logic          plain_hit;
  logic [IW-1:0] plain_index;
  logic [10:0]   plain_block;

  always_ff @(posedge clk) begin
    plain_qid <= search_next_qid;
  end

  always_comb begin
    plain_hit   = 1'b0;
    plain_index = '0;
    plain_block = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_valid[i] && entry_qid[i] == plain_qid) begin
        plain_hit   = 1'b1;
        plain_index = IW'(i);
        plain_block = entry_block[i];
      end
    end
  end

  a_search_match: assert property (@(posedge clk) disable iff (rst)
    search_hit == plain_hit && (!plain_hit || (search_index == plain_index && search_block == plain_block)));

  a_no_overflow: assert property (@(posedge clk) disable iff (rst)
    !push_valid || free_found);

  a_remove_valid_entry: assert property (@(posedge clk) disable iff (rst)
    !remove_valid || entry_valid[remove_index]);

  for (genvar i = 0; i < DEPTH; i++) begin : g_unique
    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      a_one_entry_per_queue: assert property (@(posedge clk) disable iff (rst)
        !(entry_valid[i] && entry_valid[j] && entry_qid[i] == entry_qid[j]));
    end
  end

endmodule
