// Gather buffer of eight 64x64 register files, one per lane.
module ingress_gather
  import ibw_pkg::*;
(
  input  logic                 clk,

  input  logic [LANES-1:0]     write_enable,
  input  logic [6*LANES-1:0]   write_addr,
  input  logic [WORD_BITS-1:0] write_data,
  input  logic [LANES-1:0]     read_enable,
  input  logic [6*LANES-1:0]   read_addr,
  output logic [WORD_BITS-1:0] read_data,

  input  logic                 bist_en,
  input  logic                 bist_write,
  input  logic                 bist_read,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_data,
  output logic [LANES-1:0]     bist_match
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lib_rf_64x64 u_rf (
      .clk          (clk),
      .read_enable  (read_enable[l]),
      .read_addr    (read_addr[6*l +: 6]),
      .read_data    (read_data[LANE_BITS*l +: LANE_BITS]),
      .write_enable (write_enable[l]),
      .write_addr   (write_addr[6*l +: 6]),
      .write_data   (write_data[LANE_BITS*l +: LANE_BITS]),
      .write_mask   ({LANE_BITS{1'b1}}),
      .bist_en      (bist_en),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_match   (bist_match[l])
    );
  end

endmodule
