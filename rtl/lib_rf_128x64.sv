// Wrapper of the 128x64 two-port register file with its MBIST mux and compare.
module lib_rf_128x64 (
  input  logic        clk,

  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  input  logic        bist_en,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_match
);

  // MBIST MUX
  // Bundle addresses beyond this macro's range are ignored, so that macros of
  // different depths can share one bundle without aliasing.
  logic        in_range;
  logic        macro_read;
  logic [6:0]  macro_read_addr;
  logic        macro_write;
  logic [6:0]  macro_write_addr;
  logic [63:0] macro_data;
  logic [63:0] macro_mask;

  assign in_range         = !bist_addr[7];
  assign macro_read       = bist_en ? (bist_read & in_range) : read_enable;
  assign macro_read_addr  = bist_en ? bist_addr[6:0] : read_addr;
  assign macro_write      = bist_en ? (bist_write & in_range) : write_enable;
  assign macro_write_addr = bist_en ? bist_addr[6:0] : write_addr;
  assign macro_data       = bist_en ? {64{bist_data}} : write_data;
  assign macro_mask       = bist_en ? {64{1'b1}} : write_mask;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_read),
    .raddr_in  (macro_read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (macro_write),
    .waddr_in  (macro_write_addr),
    .wdata_in  (macro_data),
    .wmask_in  (macro_mask)
  );

  // MBIST COMPARE
  logic expected;
  logic checked;

  always_ff @(posedge clk) begin
    expected   <= bist_data;
    checked    <= in_range;
    bist_match <= !checked || (expected ? (&read_data) : !(|read_data));
  end

endmodule
