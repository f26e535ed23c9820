// Two-flop reset synchronizer with a test bypass.
module lib_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic first;
  logic second;

  // Only the first stage has an asynchronous clear. No scan flop of the kit
  // has one, so the second stage samples the cleared first stage at the next
  // edge instead, which keeps it on the scan chains.
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      first <= 1'b0;
    end else begin
      first <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    second <= first;
  end

  // Under test_mode the reset comes straight from the pin, so that scan shift
  // through these flops never resets the domain.
  assign reset_n_out = test_mode ? reset_n_in : second;

endmodule
