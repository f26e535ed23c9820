// Wrapper of the 256x64 bank check-bit macro with its MBIST mux and compare.
module lib_sram_256x64 (
  input  logic         clk,

  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data,

  input  logic         bist_en,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic         bist_match
);

  // MBIST BUNDLE REGISTER
  // The shared bundle is registered here, so that each copy drives only the
  // pins of its own macro.
  logic         local_en;
  logic         local_write;
  logic         local_read;
  logic [7:0]   local_addr;
  logic         local_data;

  always_ff @(posedge clk) begin
    local_en    <= bist_en;
    local_write <= bist_write;
    local_read  <= bist_read;
    local_addr  <= bist_addr;
    local_data  <= bist_data;
  end

  // The data mux takes its select and value from copies of the bundle
  // register, one per 16 bits, so that no bundle flop drives the whole word.
  localparam int SLICES = 4;

  logic [SLICES-1:0] slice_en;
  logic [SLICES-1:0] slice_data;

  always_ff @(posedge clk) begin
    slice_en   <= {SLICES{bist_en}};
    slice_data <= {SLICES{bist_data}};
  end

  // MBIST MUX
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_addr;
  logic [63:0]  macro_data;

  assign macro_enable = local_en ? (local_write | local_read) : enable;
  assign macro_write  = local_en ? local_write : write;
  assign macro_addr   = local_en ? local_addr : addr;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign macro_data[16*slice +: 16] = slice_en[slice] ? {16{slice_data[slice]}} : write_data[16*slice +: 16];
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_addr),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

  // MBIST COMPARE
  // Each 16-bit group is checked for all ones and all zeros as the read data
  // arrives, and the expected value picks one of the two in the next cycle.
  logic         expected;
  logic         expected_late;
  logic [3:0]   group_ones;
  logic [3:0]   group_zeros;

  always_ff @(posedge clk) begin
    expected      <= local_data;
    expected_late <= expected;
    for (int group = 0; group < 4; group++) begin
      group_ones[group]  <= &read_data[16*group +: 16];
      group_zeros[group] <= !(|read_data[16*group +: 16]);
    end
    bist_match <= expected_late ? (&group_ones) : (&group_zeros);
  end

endmodule
