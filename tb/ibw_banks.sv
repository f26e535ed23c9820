`timescale 1ns/1ps

// Sets the bank count of the four partitions for the rate runs. ibw_top
// passes no BANKS to its partitions, so a second top reaches them by
// defparam, and the simulator's -G sets the value here.
module ibw_banks #(
  parameter int BANKS = 4
);

  defparam ibw_tb.dut.u_part0.BANKS = BANKS;
  defparam ibw_tb.dut.u_part1.BANKS = BANKS;
  defparam ibw_tb.dut.u_part2.BANKS = BANKS;
  defparam ibw_tb.dut.u_part3.BANKS = BANKS;

  // The elaborated count of every partition, which the rate check compares
  // with the count it was asked for.
  initial
    $display("banks %0d %0d %0d %0d", ibw_tb.dut.u_part0.BANKS, ibw_tb.dut.u_part1.BANKS,
             ibw_tb.dut.u_part2.BANKS, ibw_tb.dut.u_part3.BANKS);

endmodule
