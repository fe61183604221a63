// -----------------------------------------------------------------------------
// move_env.sv  Writeback FIFO paced as the ring pops it
// -----------------------------------------------------------------------------
module move_env (
  input  logic        clk,
  input  logic        push_in,
  input  logic [21:0] data_in,
  input  logic        pop_in
);

  logic             rst = 1'b1;
  logic             phase = 1'b0;
  logic [1:0]       head_valid;
  logic [1:0][21:0] head_data;
  logic [10:0]      count;
  logic             error;
  logic             pop;

  always_ff @(posedge clk) begin
    rst   <= 1'b0;
    phase <= rst ? 1'b0 : ~phase;
  end

  // The ring takes the FIFO head only in the decide cycle of a writeback
  // slot, so at most every other cycle. UNPACED drops that rule to show that
  // the check below depends on it.
`ifdef UNPACED
  assign pop = pop_in & head_valid[0] & ~rst;
`else
  assign pop = pop_in & phase & head_valid[0] & ~rst;
`endif

  htc_word_fifo #(
    .WIDTH      (22),
    .PER_WORD   (2),
    .COUNT_BITS (11)
  ) u_fifo (
    .clk        (clk),
    .rst        (rst),
    .push_valid ({1'b0, push_in & ~rst}),
    .push_data  ({22'd0, data_in}),
    .pop        ({1'b0, pop}),
    .head_valid (head_valid),
    .head_data  (head_data),
    .load_valid (1'b0),
    .load_word  ('0),
    .count      (count),
    .error      (error)
  );

  // Tail entry 1 reaches the head buffer only through the SRAM
  always @(posedge clk) begin
    if (!rst) begin
      no_pair_move : assert (!(u_fifo.tail_move && u_fifo.move_count == 2));
    end
  end

endmodule
