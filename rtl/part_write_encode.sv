// Crossbar input register and SEC-DED encoder of the bank writes.
module part_write_encode #(
  parameter int BANKS = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             xbi_valid,
  input  logic             xbi_last,
  input  logic [7:0]       xbi_cell,
  input  logic [1:0]       xbi_word,
  input  logic [511:0]     xbi_data,

  input  logic             inject_single,
  input  logic             inject_double,
  output logic             inject_taken,

  output logic [BANKS-1:0]     push,
  output logic [BANKS-1:0]     push_next,
  output logic [BANKS*8-1:0]   push_addr,
  output logic [BANKS-1:0]     push_last,
  output logic [BANKS*576-1:0] push_data
);

  // INPUT REGISTER
  logic         word_valid;
  logic         word_last;
  logic [7:0]   word_cell;
  logic [1:0]   word_index;
  logic [511:0] word_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= xbi_valid;
  end

  always_ff @(posedge clk) begin
    word_last  <= xbi_last;
    word_cell  <= xbi_cell;
    word_index <= xbi_word;
    word_data  <= xbi_data;
  end

  // ENCODE
  logic [63:0] check;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    part_ecc_parity u_parity (
      .data   (word_data[64*lane +: 64]),
      .parity (check[8*lane +: 8])
    );
  end

  // ERROR INJECTION
  // The flip is applied after encoding, so the stored word carries one or two
  // wrong data bits in lane 0 against correct check bits.
  logic [1:0] flip;

  assign flip         = {inject_double, inject_single || inject_double};
  assign inject_taken = word_valid && (inject_single || inject_double);

  // W1 REGISTER
  // The bank decode is done before the register, and its input terms go to
  // the buffers as push_next for their registered gate enables.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_push
    assign push_next[bank] = word_valid && (word_cell[7:6] == 2'(bank));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      push <= '0;
    else
      push <= push_next;
  end

  // Each bank gets its own copy of the encoded word, which the placer can
  // put next to that bank's buffer.
  logic [575:0] encoded;

  assign encoded = {check, word_data[511:2], word_data[1:0] ^ flip};

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      push_addr[8*bank +: 8]     <= {word_cell[5:0], word_index};
      push_last[bank]            <= word_last;
      push_data[576*bank +: 576] <= encoded;
    end
  end

endmodule
