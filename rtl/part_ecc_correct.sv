// Single-bit correction of one 64-bit lane.
module part_ecc_correct
  import part_ecc_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  syndrome,
  output logic [63:0] corrected
);

  // SYNDROME NIBBLES
  // Each nibble is decoded to one-hot, so that a column is matched with a
  // single two-input gate.
  logic [15:0] syndrome_low;
  logic [15:0] syndrome_high;

  for (genvar value = 0; value < 16; value++) begin : g_decode
    assign syndrome_low[value]  = (syndrome[3:0] == 4'(value));
    assign syndrome_high[value] = (syndrome[7:4] == 4'(value));
  end

  // DATA BITS
  logic [63:0] flip;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_data
    localparam logic [7:0] COLUMN = check_column(6'(bit_index));
    assign flip[bit_index] = syndrome_high[COLUMN[7:4]] && syndrome_low[COLUMN[3:0]];
  end

  assign corrected = data ^ flip;

endmodule
