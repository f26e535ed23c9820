// Check bits of one 64-bit lane.
module part_ecc_parity
  import part_ecc_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  parity
);

  for (genvar row = 0; row < 8; row++) begin : g_row
    assign parity[row] = ^(data & CHECK_ROWS[row]);
  end

endmodule
