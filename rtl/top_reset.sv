// Reset synchronizers and the core reset pipeline of the block.
module top_reset (
  input  logic       clk,
  input  logic       ctl_clk,
  input  logic       rst_n,
  input  logic       ctl_rst_n,
  input  logic       test_mode,

  output logic       ctl_reset_n,
  output logic       regs_reset_n,      // register block and MBIST
  output logic       crossbar_reset_n,
  output logic       writer_reset_n,
  output logic [3:0] part_reset_n
);

  // SYNCHRONIZERS
  logic core_sync_n;

  lib_reset_sync u_core_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_sync_n)
  );

  lib_reset_sync u_ctl_sync (
    .clk         (ctl_clk),
    .reset_n_in  (ctl_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (ctl_reset_n)
  );

  // CORE PIPELINE
  // The top's logic is reset three flops after the synchronizer. The
  // partitions register rst_n at their pins, so their branch leaves one stage
  // earlier and their logic enters and leaves reset on the same edge as the
  // top's. The last stage is copied per branch to spread the load along the
  // band. The flops have no reset of their own so that they stay on the scan
  // chains.
  logic core_stage_1;
  logic core_stage_2;

  always_ff @(posedge clk) begin
    core_stage_1     <= core_sync_n;
    core_stage_2     <= core_stage_1;
    regs_reset_n     <= core_stage_2;
    crossbar_reset_n <= core_stage_2;
    writer_reset_n   <= core_stage_2;
    part_reset_n     <= {4{core_stage_1}};
  end

endmodule
