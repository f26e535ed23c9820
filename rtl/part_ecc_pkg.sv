// Check matrix of the (72,64) SEC-DED code on every bank lane.
package part_ecc_pkg;

  // Row r selects the data bits that check bit r covers. The columns are the
  // 56 bytes of weight 3 followed by the 8 rotations of 8'h1f, so every column
  // has odd weight and every row covers 26 data bits.
  localparam logic [7:0][63:0] CHECK_ROWS = {
    64'hf8ed348d221a4420,
    64'h7cdaaa4a91152210,
    64'h3eb65926488c9108,
    64'h1f71c711c4438884,
    64'h8f0fc0f03c207842,
    64'hc7003ff003e007c1,
    64'he300000fffe0003f,
    64'hf1000000001fffff
  };

  function automatic logic [7:0] check_column(input logic [5:0] index);
    for (int row = 0; row < 8; row++)
      check_column[row] = CHECK_ROWS[row][index];
  endfunction

  // Syndromes of a single flipped bit: the 64 data columns and the 8 check bits.
  function automatic logic [255:0] correctable_syndromes();
    correctable_syndromes = '0;
    for (int index = 0; index < 64; index++)
      correctable_syndromes[check_column(6'(index))] = 1'b1;
    for (int row = 0; row < 8; row++)
      correctable_syndromes[1 << row] = 1'b1;
  endfunction

endpackage
