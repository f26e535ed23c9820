`timescale 1ns/1ps

module ibw_banks #(
  parameter int BANKS = 4
);

  // The top does not pass its count to the partitions, whose netlist takes no
  // parameter, so each partition is set here beside the top and the bench.
  defparam ibw_tb.BANKS = BANKS;
  defparam ibw_tb.dut.BANKS = BANKS;
  defparam ibw_tb.dut.u_part0.BANKS = BANKS;
  defparam ibw_tb.dut.u_part1.BANKS = BANKS;
  defparam ibw_tb.dut.u_part2.BANKS = BANKS;
  defparam ibw_tb.dut.u_part3.BANKS = BANKS;

endmodule
