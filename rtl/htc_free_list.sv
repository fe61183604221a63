// -----------------------------------------------------------------------------
// htc_free_list.sv  Free-block FIFO with init fill
// -----------------------------------------------------------------------------

module htc_free_list #(
  parameter int BLOCKS = 1536
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        init_active,
  output logic        init_done,

  // Allocation
  input  logic        enq_alloc,
  output logic        enq_alloc_available,
  output logic [10:0] enq_alloc_block,
  input  logic        pf_alloc,
  output logic        pf_alloc_available,
  output logic [10:0] pf_alloc_block,
  input  logic [7:0]  fetch_open,
  input  logic [23:0] fetch_level,

  // Release
  input  logic        dq_free_valid,
  input  logic [10:0] dq_free_block,
  input  logic        wb_free_valid,
  input  logic [10:0] wb_free_block,

  output logic [10:0] free_count,
  output logic        fifo_error
);

  localparam int PER_WORD    = 5;
  localparam int LOAD_STEP   = 2 * PER_WORD;
  localparam int LOAD_END    = (BLOCKS / LOAD_STEP) * LOAD_STEP;
  localparam int PAIRS       = BLOCKS / 256;

  // ---------------------------------------------------------------------------
  // Release registers
  // ---------------------------------------------------------------------------

  logic [1:0]       release_valid;
  logic [1:0][10:0] release_block;

  always_ff @(posedge clk) begin
    release_block[0] <= dq_free_block;
    release_block[1] <= wb_free_block;
    if (rst) begin
      release_valid <= '0;
    end else begin
      release_valid <= {wb_free_valid, dq_free_valid};
    end
  end

  // ---------------------------------------------------------------------------
  // Init fill
  // ---------------------------------------------------------------------------

  // Whole word pairs go straight into both banks, and the ids left over are
  // pushed two a cycle, so the fill takes about BLOCKS / 10 cycles.
  logic             init_started;
  logic             init_running;
  logic [10:0]      init_id;
  logic [11:0]      init_id_next;
  logic             init_loading;
  logic             init_pushing;
  logic [1:0][63:0] load_word;
  logic [1:0]       init_push_valid;
  logic [1:0][10:0] init_push_block;
  logic [2:0]       init_pair;
  logic [7:0]       init_row;
  logic [LOAD_STEP:0][10:0] init_block;

  // Ids leave in bank-pair order (pair 0 row 0, pair 1 row 0, ...), so that
  // consecutive allocations spread over every bank pair of the slices.
  always_comb begin
    logic [2:0] pair;
    logic [7:0] row;
    pair = init_pair;
    row  = init_row;
    for (int k = 0; k <= LOAD_STEP; k++) begin
      init_block[k] = {pair, row};
      if (pair == 3'(PAIRS - 1)) begin
        pair = '0;
        row  = row + 8'd1;
      end else begin
        pair = pair + 3'd1;
      end
    end
  end

  assign init_pushing = init_running & ~init_loading;
  assign init_id_next = init_loading ? 12'(init_id) + 12'(LOAD_STEP) : 12'(init_id) + 12'd2;

  always_comb begin
    load_word = '0;
    for (int k = 0; k < PER_WORD; k++) begin
      load_word[0][k*11 +: 11] = init_block[k];
      load_word[1][k*11 +: 11] = init_block[PER_WORD + k];
    end
  end

  assign init_push_block[0] = init_block[0];
  assign init_push_block[1] = init_block[1];
  assign init_push_valid[0] = init_pushing;
  assign init_push_valid[1] = init_pushing & (12'(init_id) + 12'd1 < 12'(BLOCKS));

  always_ff @(posedge clk) begin
    if (rst) begin
      init_started <= 1'b0;
      init_running <= 1'b0;
      init_id      <= '0;
      init_pair    <= '0;
      init_row     <= '0;
      init_done    <= 1'b0;
      init_loading <= 1'b0;
    end else begin
      if (init_active & ~init_started) begin
        init_started <= 1'b1;
        init_running <= 1'b1;
        init_loading <= 1'b1;
      end
      // The load flag steers the FIFO's count adder, so it is a flop
      if (init_running) begin
        init_id      <= init_id_next[10:0];
        init_loading <= init_id_next < 12'(LOAD_END);
        init_pair <= init_loading ? init_block[LOAD_STEP][10:8] : init_block[2][10:8];
        init_row  <= init_loading ? init_block[LOAD_STEP][7:0] : init_block[2][7:0];
        if (init_id_next >= 12'(BLOCKS)) begin
          init_running <= 1'b0;
        end
      end
      if (init_started & ~init_running & head_valid[1]) begin
        init_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block FIFO
  // ---------------------------------------------------------------------------

  logic [1:0]       head_valid;
  logic [1:0][10:0] head_block;
  logic [10:0]      fifo_count;

  htc_word_fifo #(
    .WIDTH      (11),
    .PER_WORD   (PER_WORD),
    .COUNT_BITS (11)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .push_valid (init_running ? init_push_valid : release_valid),
    .push_data  (init_running ? init_push_block : release_block),
    .pop        ({(pf_alloc & take_second) | stash_load | (enq_alloc & swap),
                  (enq_alloc & ~swap & head_valid[0]) | first_load}),
    .head_valid (head_valid),
    .head_data  (head_block),
    .load_valid (init_loading),
    .load_word  (load_word),
    .count      (fifo_count),
    .error      (fifo_error)
  );

  // ---------------------------------------------------------------------------
  // Fetch stash
  // ---------------------------------------------------------------------------

  // A fetch takes head entry 1 or a stashed block, whichever belongs to the
  // open pair with fewer writes staged and due, so that the reads spread
  // over the pairs and none reaches the staging mirror's limit. The stash
  // keeps up to two free blocks of each pair, loaded from head entries that
  // no allocation takes. An arrival takes head entry 0, or entry 1 when only
  // entry 0 is wanted by the stash, and a stashed block when the FIFO is
  // empty, so every free block stays open to arrivals. A fetch then leaves
  // one stashed block, as it leaves head entry 0 otherwise.
  logic [PAIRS-1:0][1:0]      stash_count_pair;
  logic [PAIRS-1:0]           stash_valid;
  logic [PAIRS-1:0]           stash_room;
  logic [PAIRS-1:0][1:0][7:0] stash_entry;
  logic [PAIRS-1:0][7:0]      stash_row;
  logic [PAIRS-1:0]           stash_push;
  logic [PAIRS-1:0][7:0]      stash_push_row;
  logic [PAIRS-1:0]           stash_pop;
  logic [3:0]                 stash_count;
  logic                       stash_ok;
  logic                       stash_load;
  logic                       first_load;
  logic                       first_wanted;
  logic                       second_wanted;
  logic                       second_ok;
  logic [2:0]                 first_pair;
  logic [2:0]                 second_pair;
  logic                       take_second;
  logic                       swap;
  logic                       enq_from_stash;

  logic [2:0]                 choice;
  logic                       choice_valid;
  logic [2:0]                 choice_level;
  logic [2:0]                 choice_next;
  logic                       choice_valid_next;
  logic [2:0]                 choice_level_next;
  logic [2:0]                 first_choice;
  logic                       first_valid;
  logic [2:0]                 first_level;
  logic                       first_ok;
  logic [2:0]                 backup;
  logic                       backup_valid;
  logic [2:0]                 backup_level;
  logic                       backup_ok;
  logic [2:0]                 backup_next;
  logic                       backup_valid_next;
  logic [2:0]                 backup_level_next;
  logic [2:0]                 spare;
  logic [2:0]                 spare_next;

  // Stash choice, registered with a second one in case the first has been
  // taken or closed in the cycle before
  always_comb begin
    choice_next       = '0;
    choice_valid_next = 1'b0;
    choice_level_next = '1;
    backup_next       = '0;
    backup_valid_next = 1'b0;
    backup_level_next = '1;
    spare_next        = '0;
    for (int p = 0; p < PAIRS; p++) begin
      if (stash_valid[p] && fetch_open[p]) begin
        if (!choice_valid_next || fetch_level[3*p +: 3] < choice_level_next) begin
          backup_next       = choice_next;
          backup_valid_next = choice_valid_next;
          backup_level_next = choice_level_next;
          choice_next       = 3'(p);
          choice_valid_next = 1'b1;
          choice_level_next = fetch_level[3*p +: 3];
        end else if (!backup_valid_next || fetch_level[3*p +: 3] < backup_level_next) begin
          backup_next       = 3'(p);
          backup_valid_next = 1'b1;
          backup_level_next = fetch_level[3*p +: 3];
        end
      end
    end
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (stash_valid[p] && !(choice_valid_next && choice_next == 3'(p))) begin
        spare_next = 3'(p);
      end
    end
    if (!stash_valid[spare_next]) begin
      spare_next = choice_next;
    end
  end

  always_ff @(posedge clk) begin
    first_choice <= choice_next;
    first_level  <= choice_level_next;
    backup       <= backup_next;
    backup_level <= backup_level_next;
    spare        <= spare_next;
    if (rst) begin
      first_valid  <= 1'b0;
      backup_valid <= 1'b0;
    end else begin
      first_valid  <= choice_valid_next;
      backup_valid <= backup_valid_next;
    end
  end

  assign first_ok     = first_valid & stash_valid[first_choice] & fetch_open[first_choice];
  assign backup_ok    = backup_valid & stash_valid[backup] & fetch_open[backup];
  assign choice       = first_ok ? first_choice : backup;
  assign choice_valid = first_ok | backup_ok;
  assign choice_level = first_ok ? first_level : backup_level;

  // Head entries
  assign second_pair    = head_block[1][10:8];
  assign stash_ok       = choice_valid & stash_valid[choice] & fetch_open[choice] &
                          (head_valid[0] | (stash_valid[spare] & (spare != choice)));
  assign second_ok      = head_valid[1] & fetch_open[second_pair];
  assign first_pair     = head_block[0][10:8];
  assign first_wanted   = head_valid[0] & stash_room[first_pair] & fetch_open[first_pair];
  assign second_wanted  = head_valid[1] & stash_room[second_pair] & fetch_open[second_pair];
  assign swap           = init_done & first_wanted & head_valid[1] & ~second_wanted & (second_pair != first_pair);
  assign take_second    = second_ok & ~swap & (~stash_ok | (fetch_level[3*second_pair +: 3] <= choice_level));
  assign stash_load     = init_done & head_valid[1] & ~swap & stash_room[second_pair] & ~(pf_alloc & take_second);
  assign first_load     = init_done & head_valid[0] & (swap | ~enq_alloc) & stash_room[first_pair] &
                          ~(stash_load & (second_pair == first_pair));
  assign enq_from_stash = ~head_valid[0] & stash_valid[spare];

  // Stash entries, two per pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_stash
    assign stash_push[p]     = (stash_load & (second_pair == 3'(p))) | (first_load & (first_pair == 3'(p)));
    assign stash_push_row[p] = (stash_load & (second_pair == 3'(p))) ? head_block[1][7:0] : head_block[0][7:0];
    assign stash_pop[p]      = (pf_alloc & ~take_second & (choice == 3'(p))) |
                               (enq_alloc & enq_from_stash & (spare == 3'(p)));
    assign stash_valid[p]    = stash_count_pair[p] != 2'd0;
    assign stash_room[p]     = stash_count_pair[p] != 2'd2;
    assign stash_row[p]      = stash_entry[p][0];

    always_ff @(posedge clk) begin
      if (stash_pop[p]) begin
        stash_entry[p][0] <= (stash_push[p] && stash_count_pair[p] == 2'd1) ? stash_push_row[p] : stash_entry[p][1];
        stash_entry[p][1] <= stash_push_row[p];
      end else if (stash_push[p]) begin
        stash_entry[p][stash_count_pair[p] == 2'd0 ? 0 : 1] <= stash_push_row[p];
      end
      if (rst) begin
        stash_count_pair[p] <= '0;
      end else begin
        stash_count_pair[p] <= stash_count_pair[p] + 2'(stash_push[p]) - 2'(stash_pop[p]);
      end
    end
  end

  always_comb begin
    stash_count = '0;
    for (int p = 0; p < PAIRS; p++) begin
      stash_count = stash_count + 4'(stash_count_pair[p]);
    end
  end

  // Allocation
  assign free_count = fifo_count + 11'(stash_count);

  assign enq_alloc_available = head_valid[0] | enq_from_stash;
  assign enq_alloc_block     = swap ? head_block[1] : head_valid[0] ? head_block[0] : {spare, stash_row[spare]};
  assign pf_alloc_available  = take_second | stash_ok;
  assign pf_alloc_block      = take_second ? head_block[1] : {choice, stash_row[choice]};

  a_stash_once: assert property (@(posedge clk) disable iff (rst)
    !(pf_alloc && !take_second && enq_alloc && enq_from_stash && spare == choice));

endmodule
