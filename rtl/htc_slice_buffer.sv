// -----------------------------------------------------------------------------
// htc_slice_buffer.sv  Capture buffer for cell data
// -----------------------------------------------------------------------------
module htc_slice_buffer #(
  parameter int COPIES  = 16,
  parameter int ENTRIES = 5
) (
  input  logic                   clk,
  input  logic                   clock_test,
  input  logic [2:0]             write_index,
  input  logic [127:0]           write_data,
  input  logic [2:0]             read_command,
  output logic [127:0]           read_data
);

  localparam int WIDTH = 128 / COPIES;

  // The index writes each entry again ENTRIES cycles after it, and a
  // command is read in the cycle after it reaches the slice, so its data
  // may come at most ENTRIES - 1 cycles before the command. The top sends
  // an arrival's command four cycles after its data and a fill's two.
  logic [127:0] entry [ENTRIES];

  // -----------------------------------------------------------------------------
  // Entries
  // -----------------------------------------------------------------------------
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic         entry_clk;
    logic [127:0] value;

    htc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_index == 3'(k)),
      .test_enable (clock_test),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[k] = value;
  end

  // -----------------------------------------------------------------------------
  // Read port
  // -----------------------------------------------------------------------------
  // The read index is registered once for every group of bits, so that no
  // select net reaches the whole word. The copies carry keep, without which
  // synthesis merges them back into one register.
  for (genvar g = 0; g < COPIES; g++) begin : g_read
    logic [2:0]       read_index;
    logic [WIDTH-1:0] group [ENTRIES];

    (* keep *)
    always_ff @(posedge clk) begin
      read_index <= read_command;
    end

    for (genvar k = 0; k < ENTRIES; k++) begin : g_group
      assign group[k] = entry[k][g*WIDTH +: WIDTH];
    end

    assign read_data[g*WIDTH +: WIDTH] = group[read_index];
  end

endmodule
