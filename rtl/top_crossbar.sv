// Crossbar of the top band, from every partition's drain to every partition's bank writes.
module top_crossbar (
  input  logic          clk,
  input  logic          rst_n,

  // From the partitions' drains, partition p in slice p
  input  logic [3:0]    xbo_valid,
  input  logic [3:0]    xbo_first,
  input  logic [3:0]    xbo_last,
  input  logic [39:0]   xbo_cell,
  input  logic [7:0]    xbo_word,
  input  logic [2047:0] xbo_data,

  // To the partitions' bank writes
  output logic [3:0]    xbi_valid,
  output logic [3:0]    xbi_last,
  output logic [31:0]   xbi_cell,
  output logic [7:0]    xbi_word,
  output logic [2047:0] xbi_data
);

  // BAND REGISTERS
  // Nothing but the register sits at the end of the leg from each source.
  logic [3:0]    band_valid;
  logic [3:0]    band_last;
  logic [39:0]   band_cell;
  logic [7:0]    band_word;
  logic [2047:0] band_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      band_valid <= '0;
    else
      band_valid <= xbo_valid;
  end

  always_ff @(posedge clk) begin
    band_last <= xbo_last;
    band_cell <= xbo_cell;
    band_word <= xbo_word;
    band_data <= xbo_data;
  end

  // A cell burst starts with its word 0
  for (genvar s = 0; s < 4; s++) begin : gen_source_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     xbo_valid[s] && xbo_first[s] |-> xbo_word[2*s +: 2] == 2'd0)
      else $error("crossbar source %0d: first word with index %0d", s, xbo_word[2*s +: 2]);
  end

  // DESTINATION SLICES
  for (genvar d = 0; d < 4; d++) begin : gen_slice
    top_crossbar_slice #(
      .DESTINATION (d)
    ) u_slice (
      .clk        (clk),
      .rst_n      (rst_n),
      .band_valid (band_valid),
      .band_last  (band_last),
      .band_cell  (band_cell),
      .band_word  (band_word),
      .band_data  (band_data),
      .xbi_valid  (xbi_valid[d]),
      .xbi_last   (xbi_last[d]),
      .xbi_cell   (xbi_cell[8*d +: 8]),
      .xbi_word   (xbi_word[2*d +: 2]),
      .xbi_data   (xbi_data[512*d +: 512])
    );
  end

endmodule
