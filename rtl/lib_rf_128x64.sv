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

  // MBIST BUNDLE REGISTER
  // The shared bundle is registered here, so that each copy drives only the
  // pins of its own macro.
  logic        local_en;
  logic        local_write;
  logic        local_read;
  logic [7:0]  local_addr;
  logic        local_data;

  always_ff @(posedge clk) begin
    local_en    <= bist_en;
    local_write <= bist_write;
    local_read  <= bist_read;
    local_addr  <= bist_addr;
    local_data  <= bist_data;
  end

  // The data and mask muxes take their select and value from copies of the
  // bundle register, one per 16 bits, so that no bundle flop drives the whole
  // word.
  localparam int SLICES = 4;

  logic [SLICES-1:0] slice_en;
  logic [SLICES-1:0] slice_data;

  always_ff @(posedge clk) begin
    slice_en   <= {SLICES{bist_en}};
    slice_data <= {SLICES{bist_data}};
  end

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

  assign in_range         = !local_addr[7];
  assign macro_read       = local_en ? (local_read & in_range) : read_enable;
  assign macro_read_addr  = local_en ? local_addr[6:0] : read_addr;
  assign macro_write      = local_en ? (local_write & in_range) : write_enable;
  assign macro_write_addr = local_en ? local_addr[6:0] : write_addr;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    assign macro_data[16*slice +: 16] = slice_en[slice] ? {16{slice_data[slice]}} : write_data[16*slice +: 16];
    assign macro_mask[16*slice +: 16] = slice_en[slice] ? 16'hffff : write_mask[16*slice +: 16];
  end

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
  // Each 16-bit group is checked for all ones and all zeros as the read data
  // arrives, and the expected value picks one of the two in the next cycle.
  logic       expected;
  logic       expected_late;
  logic       addressed;
  logic       checked;
  logic [3:0] group_ones;
  logic [3:0] group_zeros;

  always_ff @(posedge clk) begin
    expected      <= local_data;
    expected_late <= expected;
    addressed     <= in_range;
    checked       <= addressed;
    for (int group = 0; group < 4; group++) begin
      group_ones[group]  <= &read_data[16*group +: 16];
      group_zeros[group] <= !(|read_data[16*group +: 16]);
    end
    bist_match <= !checked || (expected_late ? (&group_ones) : (&group_zeros));
  end

endmodule
