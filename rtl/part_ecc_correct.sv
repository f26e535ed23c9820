// Single-bit correction and double-bit detection of one 64-bit lane.
module part_ecc_correct
  import part_ecc_pkg::*;
(
  input  logic [63:0] data,
  input  logic [15:0] syndrome_low,       // one-hot of syndrome[3:0]
  input  logic [15:0] syndrome_high,      // one-hot of syndrome[7:4]
  output logic [63:0] corrected,
  output logic        single,
  output logic        uncorrectable
);

  // DATA BITS
  logic [63:0] flip;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data
    localparam logic [7:0] COLUMN = check_column(6'(bit_index));
    assign flip[bit_index] = syndrome_high[COLUMN[7:4]] && syndrome_low[COLUMN[3:0]];
  end

  assign corrected = data ^ flip;

  // CHECK BITS
  logic [7:0] check_hit;

  for (genvar row = 0; row < 4; row++) begin : g_check
    assign check_hit[row]     = syndrome_high[0] && syndrome_low[1 << row];
    assign check_hit[row + 4] = syndrome_high[1 << row] && syndrome_low[0];
  end

  // STATUS
  assign single        = (|flip) || (|check_hit);
  assign uncorrectable = !(syndrome_high[0] && syndrome_low[0]) && !single;

endmodule
