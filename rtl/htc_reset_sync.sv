// -----------------------------------------------------------------------------
// htc_reset_sync.sv  Reset synchronizer with test bypass
// -----------------------------------------------------------------------------
module htc_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  // The start values stand for the asynchronous clear at power-up, which an
  // event simulator misses when reset_n_in is already low at time zero. The
  // register port resets its flops synchronously from this output, so a
  // random start would last over the first reg_clk edge.
  /* verilator lint_off PROCASSINIT */
  logic sync_meta = 1'b0;
  logic sync_out  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // Asserts asynchronously, releases after two edges
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // Scan takes the port reset directly so it stays controllable
  assign reset_n_out = test_mode ? reset_n_in : sync_out;

endmodule
