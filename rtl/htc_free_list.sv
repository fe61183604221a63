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
      if (init_started & ~init_running & pf_alloc_available) begin
        init_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Block FIFO
  // ---------------------------------------------------------------------------

  logic [1:0]       head_valid;
  logic [1:0][10:0] head_block;

  htc_word_fifo #(
    .WIDTH      (11),
    .PER_WORD   (PER_WORD),
    .COUNT_BITS (11)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .push_valid (init_running ? init_push_valid : release_valid),
    .push_data  (init_running ? init_push_block : release_block),
    .pop        ({pf_alloc, enq_alloc}),
    .head_valid (head_valid),
    .head_data  (head_block),
    .load_valid (init_loading),
    .load_word  (load_word),
    .count      (free_count),
    .error      (fifo_error)
  );

  assign enq_alloc_available = head_valid[0];
  assign enq_alloc_block     = head_block[0];
  assign pf_alloc_available  = head_valid[1];
  assign pf_alloc_block      = head_block[1];

endmodule
