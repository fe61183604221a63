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
  output logic [11:0] head_slot,
  output logic        stored
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // Pointers with a lap bit, which need no count
  logic [11:0]             entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    write_lap;
  logic                    read_lap;
  logic        same_slot;
  logic        empty;
  logic        push;
  logic        dequeue;

  // -----------------------------------------------------------------------------
  // Head
  // -----------------------------------------------------------------------------
  // A command that finds the queue empty is offered in the cycle it is
  // registered and is stored only if its bank is taken by a departure.
  assign same_slot  = write_pointer == read_pointer;
  assign empty      = same_slot & (write_lap == read_lap);
  assign head_valid = !empty | command_valid;
  assign stored     = !empty;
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
      write_lap     <= 1'b0;
      read_pointer  <= '0;
      read_lap      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        write_lap     <= write_lap ^ (write_pointer == POINTER_BITS'(DEPTH - 1));
      end
      if (dequeue) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        read_lap     <= read_lap ^ (read_pointer == POINTER_BITS'(DEPTH - 1));
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Checks
  // -----------------------------------------------------------------------------
  // The pin reset also holds the check off, because reset_n is a plain
  // flop that starts at a random value.
  queue_overflow : assert property (@(posedge clk) disable iff (!(reset_n & rst_n))
    !(push & !dequeue & same_slot & (write_lap != read_lap)));

endmodule
