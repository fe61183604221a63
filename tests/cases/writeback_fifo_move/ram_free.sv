// -----------------------------------------------------------------------------
// ram_free.sv  256x64 SRAM wrapper with free read data
// -----------------------------------------------------------------------------
// The FIFO's control never reads the stored words, so the proof leaves the
// read data free, which keeps the memory out of the state.
module htc_ram_256x64 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  (* anyseq *) logic [63:0] free_data;

  assign rdata = free_data;

endmodule
