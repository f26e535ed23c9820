// Self-routing 4:1 crossbar slice and output register for one destination partition.
module top_crossbar_slice #(
  parameter int DESTINATION = 0
) (
  input  logic          clk,
  input  logic          rst_n,

  // Band registers of the four sources
  input  logic [3:0]    band_valid,
  input  logic [3:0]    band_last,
  input  logic [39:0]   band_cell,
  input  logic [7:0]    band_word,
  input  logic [2047:0] band_data,

  output logic          xbi_valid,
  output logic          xbi_last,
  output logic [7:0]    xbi_cell,
  output logic [1:0]    xbi_word,
  output logic [511:0]  xbi_data
);

  // SOURCE SELECT
  logic [3:0] match;

  always_comb begin
    for (int s = 0; s < 4; s++)
      match[s] = band_valid[s] && (band_cell[10*s+8 +: 2] == 2'(DESTINATION));
  end

  // The scheduler never lets two sources write one destination in a cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(match))
    else $error("crossbar slice %0d: sources %b collide", DESTINATION, match);

  // AND-OR MUX
  logic         select_last;
  logic [7:0]   select_cell;
  logic [1:0]   select_word;
  logic [511:0] select_data;

  always_comb begin
    select_last = 1'b0;
    select_cell = '0;
    select_word = '0;
    select_data = '0;
    for (int s = 0; s < 4; s++) begin
      select_last = select_last | (match[s] & band_last[s]);
      select_cell = select_cell | ({8{match[s]}} & band_cell[10*s +: 8]);
      select_word = select_word | ({2{match[s]}} & band_word[2*s +: 2]);
      select_data = select_data | ({512{match[s]}} & band_data[512*s +: 512]);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      xbi_valid <= 1'b0;
    else
      xbi_valid <= (match != '0);
  end

  always_ff @(posedge clk) begin
    xbi_last <= select_last;
    xbi_cell <= select_cell;
    xbi_word <= select_word;
    xbi_data <= select_data;
  end

endmodule
