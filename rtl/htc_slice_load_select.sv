// -----------------------------------------------------------------------------
// htc_slice_load_select.sv  AND-OR select of the output data word
// -----------------------------------------------------------------------------
module htc_slice_load_select #(
  parameter int WIDTH = 1
) (
  input  logic             load,
  input  logic             hold,
  input  logic [WIDTH-1:0] load_value,
  input  logic [WIDTH-1:0] hold_value,
  output logic [WIDTH-1:0] next
);

  assign next = ({WIDTH{load}} & load_value) | ({WIDTH{hold}} & hold_value);

endmodule
