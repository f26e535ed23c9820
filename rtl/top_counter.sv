// Wrapping 32-bit event counter in two halves with a registered carry.
module top_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  // The high half takes the carry one cycle late, so the low half is read
  // through a one-cycle delay as well and the two always agree.
  logic [16:0] low_sum;
  logic [15:0] low;
  logic [15:0] low_delayed;
  logic [15:0] high;
  logic        carry;

  assign low_sum = {1'b0, low} + 17'(increment);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low         <= '0;
      low_delayed <= '0;
      high        <= '0;
      carry       <= 1'b0;
    end else begin
      low         <= low_sum[15:0];
      carry       <= low_sum[16];
      low_delayed <= low;
      high        <= high + 16'(carry);
    end
  end

  assign count = {high, low_delayed};

endmodule
