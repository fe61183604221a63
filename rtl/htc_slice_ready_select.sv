// -----------------------------------------------------------------------------
// htc_slice_ready_select.sv  Late select between two register next values
// -----------------------------------------------------------------------------
module htc_slice_ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] if_ready,
  input  logic [WIDTH-1:0] if_hold,
  output logic [WIDTH-1:0] next
);

  assign next = ready ? if_ready : if_hold;

endmodule
