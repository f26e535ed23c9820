// Wrapper of the 256x128 bank data macro with its MBIST mux and compare.
module lib_sram_256x128 (
  input  logic         clk,

  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data,

  input  logic         bist_en,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_match
);

  // MBIST MUX
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [127:0] macro_data;

  assign macro_enable = bist_en ? (bist_write | bist_read) : enable;
  assign macro_write  = bist_en ? bist_write : write;
  assign macro_addr   = bist_en ? bist_addr : addr;
  assign macro_data   = bist_en ? {128{bist_data}} : write_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

  // MBIST COMPARE
  logic expected;

  always_ff @(posedge clk) begin
    expected   <= bist_data;
    bist_match <= expected ? (&read_data) : !(|read_data);
  end

endmodule
