// Header copy of each packet's first 128 bytes in lane-aligned beats.
module ingress_header
  import ibw_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [PORT_BITS-1:0]   next_port,
  input  logic [WORD_BITS-1:0]   word_data,
  input  logic [PORT_BITS-1:0]   word_port,
  input  logic                   low,
  input  logic                   high,
  input  logic                   low_residue,
  input  logic                   high_residue,
  input  logic [2:0]             lane,
  input  logic                   ends,
  input  logic [5:0]             last_position,
  input  logic [8:0]             length_open,
  input  logic [8:0]             length_new,
  input  logic [TAG_BITS-1:0]    tag,
  input  logic                   residue_write,

  output logic [1:0]             hdr_valid,
  output logic [PORT_BITS-1:0]   hdr_port,
  output logic [TAG_BITS-1:0]    hdr_tag,
  output logic [7:0]             hdr_count,
  output logic                   hdr_last,
  output logic [2*WORD_BITS-1:0] hdr_data
);

  localparam int RESIDUE_BITS = WORD_BITS - LANE_BITS;

  // RESIDUE REGISTERS
  // Lanes 1 to 7 of a packet's word 0 or word 1, written at most twice per
  // packet, so each port's bank runs on its own gated clock.
  logic [RESIDUE_BITS-1:0] residue_all [GROUP_PORTS];

  for (genvar p = 0; p < GROUP_PORTS; p++) begin : g_residue
    logic                    gated_clk;
    logic [RESIDUE_BITS-1:0] residue_q;

    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (residue_write & (word_port == 3'(p))),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      residue_q <= word_data[WORD_BITS-1:LANE_BITS];
    end

    assign residue_all[p] = residue_q;
  end

  // RESIDUE READ
  // The next word's residue is read one stage early. When the word now in I2
  // writes the same port's residue, its lanes are taken instead.
  logic [RESIDUE_BITS-1:0] residue_read_q;

  always_ff @(posedge clk) begin
    if (residue_write & (word_port == next_port))
      residue_read_q <= word_data[WORD_BITS-1:LANE_BITS];
    else
      residue_read_q <= residue_all[next_port];
  end

  // BEAT ASSEMBLY
  // Beat lane j holds word lane j + lane. Lanes j < 8 - lane come from the
  // residue when the beat spans two words.
  logic [WORD_BITS-1:0]   residue;
  logic [2*WORD_BITS-1:0] word_twice;
  logic [WORD_BITS-1:0]   rotated_word;
  logic [WORD_BITS-1:0]   shifted_residue;
  logic [WORD_BITS-1:0]   low_beat;
  logic [WORD_BITS-1:0]   high_beat;

  assign residue         = {residue_read_q, {LANE_BITS{1'b0}}};
  assign word_twice      = {word_data, word_data};
  assign rotated_word    = word_twice[{1'b0, lane, 6'd0} +: WORD_BITS];
  assign shifted_residue = residue >> {lane, 6'd0};

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic from_residue;
      from_residue = (lane != 3'd0) & ({1'b0, lane} + 4'(j) < 4'd8);
      low_beat[LANE_BITS*j +: LANE_BITS]  = (low_residue & from_residue) ?
                                            shifted_residue[LANE_BITS*j +: LANE_BITS] :
                                            rotated_word[LANE_BITS*j +: LANE_BITS];
      high_beat[LANE_BITS*j +: LANE_BITS] = (high_residue & from_residue) ?
                                            shifted_residue[LANE_BITS*j +: LANE_BITS] :
                                            rotated_word[LANE_BITS*j +: LANE_BITS];
    end
  end

  // MASKS
  // The packet length is known here only when the packet ends in this word.
  logic [8:0]  length;
  logic        in_header;
  logic [63:0] low_keep;
  logic [63:0] high_keep;

  assign length    = low_residue ? length_open : length_new;
  assign in_header = ends & (length <= 9'd128);

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic before_end;
      before_end       = 6'(i) <= last_position;
      low_keep[i]  = low & (high | !in_header | before_end);
      high_keep[i] = high & (!in_header | before_end);
    end
  end

  // OUTPUT REGISTER
  logic [2*WORD_BITS-1:0] beats;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      beats[8*i +: 8]             = low_beat[8*i +: 8] & {8{low_keep[i]}};
      beats[WORD_BITS+8*i +: 8]   = high_beat[8*i +: 8] & {8{high_keep[i]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 2'b00;
      hdr_last  <= 1'b0;
    end else begin
      hdr_valid <= {high, low};
      hdr_last  <= high | (low & ends);
    end
  end

  always_ff @(posedge clk) begin
    hdr_port  <= (low | high) ? word_port : '0;
    hdr_tag   <= (low | high) ? tag : '0;
    hdr_count <= !(low | high) ? 8'd0 :
                 in_header     ? length[7:0] :
                                 8'd128;
    hdr_data  <= beats;
  end

endmodule
