// Partition of the ingress writer: eight MAC ports in, four banks, one egress read port.
module ibw_part
  import ibw_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,
  input  logic          enable,

  // SOUTH EDGE
  input  logic          mac_valid,
  input  logic [2:0]    mac_port,
  input  logic          mac_sop,
  input  logic          mac_eop,
  input  logic [2:0]    mac_start,
  input  logic [5:0]    mac_end,
  input  logic          mac_error,
  input  logic [511:0]  mac_data,

  output logic [1:0]    hdr_valid,
  output logic [2:0]    hdr_port,
  output logic [7:0]    hdr_tag,
  output logic [7:0]    hdr_count,
  output logic          hdr_last,
  output logic [1023:0] hdr_data,

  input  logic          egr_rsv_valid,
  input  logic [1:0]    egr_rsv_bank,
  input  logic          egr_req_valid,
  input  logic [7:0]    egr_req_cell,
  input  logic [1:0]    egr_req_word,
  output logic          egr_rsp_valid,
  output logic [3:0]    egr_rsp_status,
  output logic [9:0]    egr_rsp_next,
  output logic          egr_rsp_end,
  output logic [8:0]    egr_rsp_bytes,
  output logic [511:0]  egr_rsp_data,

  // NORTH EDGE
  output logic          xbo_valid,
  output logic          xbo_first,
  output logic          xbo_last,
  output logic [9:0]    xbo_cell,
  output logic [1:0]    xbo_word,
  output logic [511:0]  xbo_data,

  input  logic          xbi_valid,
  input  logic          xbi_last,
  input  logic [7:0]    xbi_cell,
  input  logic [1:0]    xbi_word,
  input  logic [511:0]  xbi_data,

  output logic [1:0]    sch_push,
  output logic [39:0]   sch_rec0,
  output logic [39:0]   sch_rec1,
  input  logic          sch_credit,
  input  logic          sch_grant,
  input  logic [9:0]    sch_grant_cell,
  input  logic          sch_grant_drop,
  input  logic          sch_drop_count,
  output logic [3:0]    sch_commit,

  output logic          lnk_req_valid,
  output logic [7:0]    lnk_req_cell,
  input  logic [9:0]    lnk_rsp_next,
  input  logic          lnk_rsp_end,
  input  logic [8:0]    lnk_rsp_bytes,
  input  logic          lnk_rsp_free,

  input  logic          reg_valid,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic [31:0]   reg_rdata,

  input  logic          bist_start,
  output logic          bist_done,
  output logic          bist_fail
);

  localparam int BANK_MACROS = 5 * BANKS;
  localparam int MACROS      = BANK_MACROS + 8;

  // RESET DISTRIBUTION
  // Each unit gets its own copy of the reset register, so the reset leaves a
  // flop close to the logic it clears. The top feeds rst_n one stage earlier
  // than its own logic, which keeps the two reset depths equal.
  logic control_reset_n;
  logic ingress_reset_n;
  logic encode_reset_n;
  logic [BANKS-1:0] bank_reset_n;
  logic read_reset_n;
  logic mbist_reset_n;
  logic regs_reset_n;

  always_ff @(posedge clk) begin
    control_reset_n <= rst_n;
    ingress_reset_n <= rst_n;
    encode_reset_n  <= rst_n;
    bank_reset_n    <= {BANKS{rst_n}};
    read_reset_n    <= rst_n;
    mbist_reset_n   <= rst_n;
    regs_reset_n    <= rst_n;
  end

  // CONTROL INPUTS
  logic traffic_enable;
  logic bist_request;
  logic test_enable;

  always_ff @(posedge clk) begin
    if (!control_reset_n) begin
      traffic_enable <= 1'b0;
      bist_request   <= 1'b0;
    end else begin
      traffic_enable <= enable;
      bist_request   <= bist_start;
    end
  end

  assign test_enable = test_mode || scan_en;

  // Chains are stitched in layout.
  assign scan_out = 8'd0;

  // INGRESS
  logic       drop_word;
  logic       drop_packet;
  logic       bist_en;
  logic       bist_write;
  logic       bist_read;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic [7:0] gather_match;

  part_ingress u_ingress (
    .clk               (clk),
    .rst_n             (ingress_reset_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .enable            (traffic_enable),
    .mac_valid         (mac_valid),
    .mac_port          (mac_port),
    .mac_sop           (mac_sop),
    .mac_eop           (mac_eop),
    .mac_start         (mac_start),
    .mac_end           (mac_end),
    .mac_error         (mac_error),
    .mac_data          (mac_data),
    .hdr_valid         (hdr_valid),
    .hdr_port          (hdr_port),
    .hdr_tag           (hdr_tag),
    .hdr_count         (hdr_count),
    .hdr_last          (hdr_last),
    .hdr_data          (hdr_data),
    .xbo_valid         (xbo_valid),
    .xbo_first         (xbo_first),
    .xbo_last          (xbo_last),
    .xbo_cell          (xbo_cell),
    .xbo_word          (xbo_word),
    .xbo_data          (xbo_data),
    .sch_push          (sch_push),
    .sch_rec0          (sch_rec0),
    .sch_rec1          (sch_rec1),
    .sch_credit        (sch_credit),
    .sch_grant         (sch_grant),
    .sch_grant_cell    (sch_grant_cell),
    .sch_grant_drop    (sch_grant_drop),
    .sch_drop_count    (sch_drop_count),
    .drop_word         (drop_word),
    .drop_packet       (drop_packet),
    .gather_bist_en    (bist_en),
    .gather_bist_write (bist_write),
    .gather_bist_read  (bist_read),
    .gather_bist_addr  (bist_addr),
    .gather_bist_data  (bist_data),
    .gather_bist_match (gather_match)
  );

  // BANK WRITE
  logic [BANKS-1:0]     push;
  logic [BANKS-1:0]     push_next;
  logic [BANKS*8-1:0]   push_addr;
  logic [BANKS-1:0]     push_last;
  logic [BANKS*576-1:0] push_data;
  logic                 inject_single;
  logic                 inject_double;
  logic                 inject_taken;

  part_write_encode #(
    .BANKS (BANKS)
  ) u_encode (
    .clk           (clk),
    .rst_n         (encode_reset_n),
    .xbi_valid     (xbi_valid),
    .xbi_last      (xbi_last),
    .xbi_cell      (xbi_cell),
    .xbi_word      (xbi_word),
    .xbi_data      (xbi_data),
    .inject_single (inject_single),
    .inject_double (inject_double),
    .inject_taken  (inject_taken),
    .push          (push),
    .push_next     (push_next),
    .push_addr     (push_addr),
    .push_last     (push_last),
    .push_data     (push_data)
  );

  // BANK INSTANCES
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0]       bank_hold;
  logic [BANKS-1:0]       bank_gate_hold;
  logic [BANKS*8-1:0]     bank_addr;
  logic [BANKS*576-1:0]   bank_data;
  logic [BANKS-1:0]       bank_commit;
  logic [BANK_MACROS-1:0] bank_match;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    part_bank u_bank (
      .clk         (clk),
      .rst_n       (bank_reset_n[bank]),
      .test_enable (test_enable),
      .push        (push[bank]),
      .push_next   (push_next[bank]),
      .push_addr   (push_addr[8*bank +: 8]),
      .push_last   (push_last[bank]),
      .push_data   (push_data[576*bank +: 576]),
      .read        (bank_read[bank]),
      .hold        (bank_hold[bank]),
      .gate_hold   (bank_gate_hold[bank]),
      .read_addr   (bank_addr[8*bank +: 8]),
      .read_data   (bank_data[576*bank +: 576]),
      .commit      (bank_commit[bank]),
      .bist_en     (bist_en),
      .bist_write  (bist_write),
      .bist_read   (bist_read),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_match  (bank_match[5*bank +: 5])
    );
  end

  always_comb begin
    sch_commit            = 4'd0;
    sch_commit[BANKS-1:0] = bank_commit;
  end

  // READ PATH
  part_read #(
    .BANKS (BANKS)
  ) u_read (
    .clk            (clk),
    .rst_n          (read_reset_n),
    .enable         (traffic_enable),
    .egr_rsv_valid  (egr_rsv_valid),
    .egr_rsv_bank   (egr_rsv_bank),
    .egr_req_valid  (egr_req_valid),
    .egr_req_cell   (egr_req_cell),
    .egr_req_word   (egr_req_word),
    .egr_rsp_valid  (egr_rsp_valid),
    .egr_rsp_status (egr_rsp_status),
    .egr_rsp_next   (egr_rsp_next),
    .egr_rsp_end    (egr_rsp_end),
    .egr_rsp_bytes  (egr_rsp_bytes),
    .egr_rsp_data   (egr_rsp_data),
    .lnk_req_valid  (lnk_req_valid),
    .lnk_req_cell   (lnk_req_cell),
    .lnk_rsp_next   (lnk_rsp_next),
    .lnk_rsp_end    (lnk_rsp_end),
    .lnk_rsp_bytes  (lnk_rsp_bytes),
    .lnk_rsp_free   (lnk_rsp_free),
    .bank_read      (bank_read),
    .bank_hold      (bank_hold),
    .bank_gate_hold (bank_gate_hold),
    .bank_addr      (bank_addr),
    .bank_data      (bank_data)
  );

  // MEMORY BIST
  // A start is taken only while traffic is disabled. The fail register keeps
  // bank b macro m at bit 5b+m and gather macro l at bit 20+l for any BANKS.
  logic              bist_busy;
  logic              bist_finished;
  logic              bist_failed;
  logic [MACROS-1:0] bist_fail_map;
  logic [27:0]       fail_register;

  lib_mbist #(
    .MACROS    (MACROS),
    .ADDR_BITS (8)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (mbist_reset_n),
    .start      (bist_request && !traffic_enable),
    .busy       (bist_busy),
    .done       (bist_finished),
    .fail       (bist_failed),
    .fail_map   (bist_fail_map),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_match ({gather_match, bank_match})
  );

  // The result ports get flops of their own, placed at the pins, so they
  // follow the controller by one cycle.
  always_ff @(posedge clk) begin
    if (!mbist_reset_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_finished;
      bist_fail <= bist_failed;
    end
  end

  always_comb begin
    fail_register                  = 28'd0;
    fail_register[BANK_MACROS-1:0] = bist_fail_map[BANK_MACROS-1:0];
    fail_register[27:20]           = bist_fail_map[MACROS-1:BANK_MACROS];
  end

  // REGISTERS
  part_regs #(
    .BANKS (BANKS)
  ) u_regs (
    .clk           (clk),
    .rst_n         (regs_reset_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .drop_word     (drop_word),
    .drop_packet   (drop_packet),
    .corrected     (egr_rsp_status[STATUS_CORRECTED]),
    .uncorrectable (egr_rsp_status[STATUS_UNCORRECTED]),
    .refused       (egr_rsp_status[STATUS_REFUSED]),
    .unallocated   (egr_rsp_status[STATUS_UNALLOCATED]),
    .inject_single (inject_single),
    .inject_double (inject_double),
    .inject_taken  (inject_taken),
    .bist_busy     (bist_busy),
    .bist_done     (bist_finished),
    .bist_fail     (bist_failed),
    .bist_fail_map (fail_register)
  );

endmodule
