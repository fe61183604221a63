// -----------------------------------------------------------------------------
// htc_slice_read_queue.sv  In-order queue of writeback reads
// -----------------------------------------------------------------------------
module htc_slice_read_queue #(
  parameter int DEPTH = 6
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        rst_n,

  input  logic        command_valid,
  input  logic [11:0] command_slot,

  input  logic        pop,
  output logic        head_valid,
  output logic [11:0] head_slot
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [11:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic        empty;
  logic        push;
  logic        dequeue;

  // -----------------------------------------------------------------------------
  // Head
  // -----------------------------------------------------------------------------
  // A command that finds the queue empty is offered in the cycle it is
  // registered and is stored only if its bank is taken by a departure.
  assign empty      = count == '0;
  assign head_valid = !empty | command_valid;
  assign head_slot  = empty ? command_slot : entry[read_pointer];
  assign push       = command_valid & !(empty & pop);
  assign dequeue    = pop & !empty;

  // -----------------------------------------------------------------------------
  // Storage
  // -----------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= command_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count         <= count + COUNT_BITS'(push) - COUNT_BITS'(dequeue);
    end
  end

  // -----------------------------------------------------------------------------
  // Checks
  // -----------------------------------------------------------------------------
  // The pin reset also holds the check off, because reset_n is a plain
  // flop that starts at a random value.
  queue_overflow : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
    !(push & !dequeue & (count == COUNT_BITS'(DEPTH))));

endmodule
