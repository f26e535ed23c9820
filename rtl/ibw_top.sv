// Top level of the ingress writer, four partitions under a band of shared logic.
module ibw_top #(
  parameter int BANKS = 4                // banks per partition, as the partitions are built
) (
  // Clocks, resets and test (west)
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ctl_clk,
  input  logic          ctl_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  // Port group 0 (south)
  input  logic          mac0_valid,
  input  logic [2:0]    mac0_port,
  input  logic          mac0_sop,
  input  logic          mac0_eop,
  input  logic [2:0]    mac0_start,
  input  logic [5:0]    mac0_end,
  input  logic          mac0_error,
  input  logic [511:0]  mac0_data,
  output logic [1:0]    hdr0_valid,
  output logic [2:0]    hdr0_port,
  output logic [7:0]    hdr0_tag,
  output logic [7:0]    hdr0_count,
  output logic          hdr0_last,
  output logic [1023:0] hdr0_data,
  input  logic          egr0_rsv_valid,
  input  logic [1:0]    egr0_rsv_bank,
  input  logic          egr0_req_valid,
  input  logic [7:0]    egr0_req_cell,
  input  logic [1:0]    egr0_req_word,
  output logic          egr0_rsp_valid,
  output logic [3:0]    egr0_rsp_status,
  output logic [9:0]    egr0_rsp_next,
  output logic          egr0_rsp_end,
  output logic [8:0]    egr0_rsp_bytes,
  output logic [511:0]  egr0_rsp_data,

  // Port group 1 (south)
  input  logic          mac1_valid,
  input  logic [2:0]    mac1_port,
  input  logic          mac1_sop,
  input  logic          mac1_eop,
  input  logic [2:0]    mac1_start,
  input  logic [5:0]    mac1_end,
  input  logic          mac1_error,
  input  logic [511:0]  mac1_data,
  output logic [1:0]    hdr1_valid,
  output logic [2:0]    hdr1_port,
  output logic [7:0]    hdr1_tag,
  output logic [7:0]    hdr1_count,
  output logic          hdr1_last,
  output logic [1023:0] hdr1_data,
  input  logic          egr1_rsv_valid,
  input  logic [1:0]    egr1_rsv_bank,
  input  logic          egr1_req_valid,
  input  logic [7:0]    egr1_req_cell,
  input  logic [1:0]    egr1_req_word,
  output logic          egr1_rsp_valid,
  output logic [3:0]    egr1_rsp_status,
  output logic [9:0]    egr1_rsp_next,
  output logic          egr1_rsp_end,
  output logic [8:0]    egr1_rsp_bytes,
  output logic [511:0]  egr1_rsp_data,

  // Port group 2 (south)
  input  logic          mac2_valid,
  input  logic [2:0]    mac2_port,
  input  logic          mac2_sop,
  input  logic          mac2_eop,
  input  logic [2:0]    mac2_start,
  input  logic [5:0]    mac2_end,
  input  logic          mac2_error,
  input  logic [511:0]  mac2_data,
  output logic [1:0]    hdr2_valid,
  output logic [2:0]    hdr2_port,
  output logic [7:0]    hdr2_tag,
  output logic [7:0]    hdr2_count,
  output logic          hdr2_last,
  output logic [1023:0] hdr2_data,
  input  logic          egr2_rsv_valid,
  input  logic [1:0]    egr2_rsv_bank,
  input  logic          egr2_req_valid,
  input  logic [7:0]    egr2_req_cell,
  input  logic [1:0]    egr2_req_word,
  output logic          egr2_rsp_valid,
  output logic [3:0]    egr2_rsp_status,
  output logic [9:0]    egr2_rsp_next,
  output logic          egr2_rsp_end,
  output logic [8:0]    egr2_rsp_bytes,
  output logic [511:0]  egr2_rsp_data,

  // Port group 3 (south)
  input  logic          mac3_valid,
  input  logic [2:0]    mac3_port,
  input  logic          mac3_sop,
  input  logic          mac3_eop,
  input  logic [2:0]    mac3_start,
  input  logic [5:0]    mac3_end,
  input  logic          mac3_error,
  input  logic [511:0]  mac3_data,
  output logic [1:0]    hdr3_valid,
  output logic [2:0]    hdr3_port,
  output logic [7:0]    hdr3_tag,
  output logic [7:0]    hdr3_count,
  output logic          hdr3_last,
  output logic [1023:0] hdr3_data,
  input  logic          egr3_rsv_valid,
  input  logic [1:0]    egr3_rsv_bank,
  input  logic          egr3_req_valid,
  input  logic [7:0]    egr3_req_cell,
  input  logic [1:0]    egr3_req_word,
  output logic          egr3_rsp_valid,
  output logic [3:0]    egr3_rsp_status,
  output logic [9:0]    egr3_rsp_next,
  output logic          egr3_rsp_end,
  output logic [8:0]    egr3_rsp_bytes,
  output logic [511:0]  egr3_rsp_data,

  // Descriptors and pointer returns (east)
  output logic          desc0_valid,
  output logic [2:0]    desc0_port,
  output logic [9:0]    desc0_head,
  output logic [13:0]   desc0_length,
  output logic [7:0]    desc0_tag,
  output logic [2:0]    desc0_flags,
  output logic          desc1_valid,
  output logic [2:0]    desc1_port,
  output logic [9:0]    desc1_head,
  output logic [13:0]   desc1_length,
  output logic [7:0]    desc1_tag,
  output logic [2:0]    desc1_flags,
  output logic          desc2_valid,
  output logic [2:0]    desc2_port,
  output logic [9:0]    desc2_head,
  output logic [13:0]   desc2_length,
  output logic [7:0]    desc2_tag,
  output logic [2:0]    desc2_flags,
  output logic          desc3_valid,
  output logic [2:0]    desc3_port,
  output logic [9:0]    desc3_head,
  output logic [13:0]   desc3_length,
  output logic [7:0]    desc3_tag,
  output logic [2:0]    desc3_flags,
  input  logic          fptr0_valid,
  input  logic [7:0]    fptr0_cell,
  input  logic          fptr1_valid,
  input  logic [7:0]    fptr1_cell,
  input  logic          fptr2_valid,
  input  logic [7:0]    fptr2_cell,
  input  logic          fptr3_valid,
  input  logic [7:0]    fptr3_cell,

  // AXI4-Lite control on ctl_clk (west)
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [15:0]   axi_awaddr,
  input  logic [2:0]    axi_awprot,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [15:0]   axi_araddr,
  input  logic [2:0]    axi_arprot,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp
);

  // RESETS
  logic       ctl_reset_n;
  logic       regs_reset_n;
  logic       crossbar_reset_n;
  logic       writer_reset_n;
  logic [3:0] part_reset_n;

  top_reset u_reset (
    .clk              (clk),
    .ctl_clk          (ctl_clk),
    .rst_n            (rst_n),
    .ctl_rst_n        (ctl_rst_n),
    .test_mode        (test_mode),
    .ctl_reset_n      (ctl_reset_n),
    .regs_reset_n     (regs_reset_n),
    .crossbar_reset_n (crossbar_reset_n),
    .writer_reset_n   (writer_reset_n),
    .part_reset_n     (part_reset_n)
  );

  // PARTITION NETS
  logic [3:0]    part_enable;
  logic [3:0]    part_xbo_valid;
  logic [3:0]    part_xbo_first;
  logic [3:0]    part_xbo_last;
  logic [39:0]   part_xbo_cell;
  logic [7:0]    part_xbo_word;
  logic [2047:0] part_xbo_data;
  logic [3:0]    part_xbi_valid;
  logic [3:0]    part_xbi_last;
  logic [31:0]   part_xbi_cell;
  logic [7:0]    part_xbi_word;
  logic [2047:0] part_xbi_data;
  logic [7:0]    part_sch_push;
  logic [159:0]  part_sch_rec0;
  logic [159:0]  part_sch_rec1;
  logic [3:0]    part_sch_credit;
  logic [3:0]    part_sch_grant;
  logic [39:0]   part_sch_grant_cell;
  logic [3:0]    part_sch_grant_drop;
  logic [3:0]    part_sch_drop_count;
  logic [15:0]   part_sch_commit;
  logic [3:0]    part_lnk_req_valid;
  logic [31:0]   part_lnk_req_cell;
  logic [39:0]   part_lnk_rsp_next;
  logic [3:0]    part_lnk_rsp_end;
  logic [35:0]   part_lnk_rsp_bytes;
  logic [3:0]    part_lnk_rsp_free;
  logic [3:0]    part_reg_valid;
  logic [3:0]    part_reg_write;
  logic [31:0]   part_reg_addr;
  logic [127:0]  part_reg_wdata;
  logic [127:0]  part_reg_rdata;
  logic [3:0]    part_bist_start;
  logic [3:0]    part_bist_done;
  logic [3:0]    part_bist_fail;

  // PARTITIONS
  // BANKS is not passed down. The partitions take their bank count from their
  // own build, and a hardened partition's netlist has no parameter to set.
  ibw_part u_part0 (
    .clk            (clk),
    .rst_n          (part_reset_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:4]),
    .scan_out       (scan_out[11:4]),
    .enable         (part_enable[0]),
    .mac_valid      (mac0_valid),
    .mac_port       (mac0_port),
    .mac_sop        (mac0_sop),
    .mac_eop        (mac0_eop),
    .mac_start      (mac0_start),
    .mac_end        (mac0_end),
    .mac_error      (mac0_error),
    .mac_data       (mac0_data),
    .hdr_valid      (hdr0_valid),
    .hdr_port       (hdr0_port),
    .hdr_tag        (hdr0_tag),
    .hdr_count      (hdr0_count),
    .hdr_last       (hdr0_last),
    .hdr_data       (hdr0_data),
    .egr_rsv_valid  (egr0_rsv_valid),
    .egr_rsv_bank   (egr0_rsv_bank),
    .egr_req_valid  (egr0_req_valid),
    .egr_req_cell   (egr0_req_cell),
    .egr_req_word   (egr0_req_word),
    .egr_rsp_valid  (egr0_rsp_valid),
    .egr_rsp_status (egr0_rsp_status),
    .egr_rsp_next   (egr0_rsp_next),
    .egr_rsp_end    (egr0_rsp_end),
    .egr_rsp_bytes  (egr0_rsp_bytes),
    .egr_rsp_data   (egr0_rsp_data),
    .xbo_valid      (part_xbo_valid[0]),
    .xbo_first      (part_xbo_first[0]),
    .xbo_last       (part_xbo_last[0]),
    .xbo_cell       (part_xbo_cell[9:0]),
    .xbo_word       (part_xbo_word[1:0]),
    .xbo_data       (part_xbo_data[511:0]),
    .xbi_valid      (part_xbi_valid[0]),
    .xbi_last       (part_xbi_last[0]),
    .xbi_cell       (part_xbi_cell[7:0]),
    .xbi_word       (part_xbi_word[1:0]),
    .xbi_data       (part_xbi_data[511:0]),
    .sch_push       (part_sch_push[1:0]),
    .sch_rec0       (part_sch_rec0[39:0]),
    .sch_rec1       (part_sch_rec1[39:0]),
    .sch_credit     (part_sch_credit[0]),
    .sch_grant      (part_sch_grant[0]),
    .sch_grant_cell (part_sch_grant_cell[9:0]),
    .sch_grant_drop (part_sch_grant_drop[0]),
    .sch_drop_count (part_sch_drop_count[0]),
    .sch_commit     (part_sch_commit[3:0]),
    .lnk_req_valid  (part_lnk_req_valid[0]),
    .lnk_req_cell   (part_lnk_req_cell[7:0]),
    .lnk_rsp_next   (part_lnk_rsp_next[9:0]),
    .lnk_rsp_end    (part_lnk_rsp_end[0]),
    .lnk_rsp_bytes  (part_lnk_rsp_bytes[8:0]),
    .lnk_rsp_free   (part_lnk_rsp_free[0]),
    .reg_valid      (part_reg_valid[0]),
    .reg_write      (part_reg_write[0]),
    .reg_addr       (part_reg_addr[7:0]),
    .reg_wdata      (part_reg_wdata[31:0]),
    .reg_rdata      (part_reg_rdata[31:0]),
    .bist_start     (part_bist_start[0]),
    .bist_done      (part_bist_done[0]),
    .bist_fail      (part_bist_fail[0])
  );

  ibw_part u_part1 (
    .clk            (clk),
    .rst_n          (part_reset_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:12]),
    .scan_out       (scan_out[19:12]),
    .enable         (part_enable[1]),
    .mac_valid      (mac1_valid),
    .mac_port       (mac1_port),
    .mac_sop        (mac1_sop),
    .mac_eop        (mac1_eop),
    .mac_start      (mac1_start),
    .mac_end        (mac1_end),
    .mac_error      (mac1_error),
    .mac_data       (mac1_data),
    .hdr_valid      (hdr1_valid),
    .hdr_port       (hdr1_port),
    .hdr_tag        (hdr1_tag),
    .hdr_count      (hdr1_count),
    .hdr_last       (hdr1_last),
    .hdr_data       (hdr1_data),
    .egr_rsv_valid  (egr1_rsv_valid),
    .egr_rsv_bank   (egr1_rsv_bank),
    .egr_req_valid  (egr1_req_valid),
    .egr_req_cell   (egr1_req_cell),
    .egr_req_word   (egr1_req_word),
    .egr_rsp_valid  (egr1_rsp_valid),
    .egr_rsp_status (egr1_rsp_status),
    .egr_rsp_next   (egr1_rsp_next),
    .egr_rsp_end    (egr1_rsp_end),
    .egr_rsp_bytes  (egr1_rsp_bytes),
    .egr_rsp_data   (egr1_rsp_data),
    .xbo_valid      (part_xbo_valid[1]),
    .xbo_first      (part_xbo_first[1]),
    .xbo_last       (part_xbo_last[1]),
    .xbo_cell       (part_xbo_cell[19:10]),
    .xbo_word       (part_xbo_word[3:2]),
    .xbo_data       (part_xbo_data[1023:512]),
    .xbi_valid      (part_xbi_valid[1]),
    .xbi_last       (part_xbi_last[1]),
    .xbi_cell       (part_xbi_cell[15:8]),
    .xbi_word       (part_xbi_word[3:2]),
    .xbi_data       (part_xbi_data[1023:512]),
    .sch_push       (part_sch_push[3:2]),
    .sch_rec0       (part_sch_rec0[79:40]),
    .sch_rec1       (part_sch_rec1[79:40]),
    .sch_credit     (part_sch_credit[1]),
    .sch_grant      (part_sch_grant[1]),
    .sch_grant_cell (part_sch_grant_cell[19:10]),
    .sch_grant_drop (part_sch_grant_drop[1]),
    .sch_drop_count (part_sch_drop_count[1]),
    .sch_commit     (part_sch_commit[7:4]),
    .lnk_req_valid  (part_lnk_req_valid[1]),
    .lnk_req_cell   (part_lnk_req_cell[15:8]),
    .lnk_rsp_next   (part_lnk_rsp_next[19:10]),
    .lnk_rsp_end    (part_lnk_rsp_end[1]),
    .lnk_rsp_bytes  (part_lnk_rsp_bytes[17:9]),
    .lnk_rsp_free   (part_lnk_rsp_free[1]),
    .reg_valid      (part_reg_valid[1]),
    .reg_write      (part_reg_write[1]),
    .reg_addr       (part_reg_addr[15:8]),
    .reg_wdata      (part_reg_wdata[63:32]),
    .reg_rdata      (part_reg_rdata[63:32]),
    .bist_start     (part_bist_start[1]),
    .bist_done      (part_bist_done[1]),
    .bist_fail      (part_bist_fail[1])
  );

  ibw_part u_part2 (
    .clk            (clk),
    .rst_n          (part_reset_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:20]),
    .scan_out       (scan_out[27:20]),
    .enable         (part_enable[2]),
    .mac_valid      (mac2_valid),
    .mac_port       (mac2_port),
    .mac_sop        (mac2_sop),
    .mac_eop        (mac2_eop),
    .mac_start      (mac2_start),
    .mac_end        (mac2_end),
    .mac_error      (mac2_error),
    .mac_data       (mac2_data),
    .hdr_valid      (hdr2_valid),
    .hdr_port       (hdr2_port),
    .hdr_tag        (hdr2_tag),
    .hdr_count      (hdr2_count),
    .hdr_last       (hdr2_last),
    .hdr_data       (hdr2_data),
    .egr_rsv_valid  (egr2_rsv_valid),
    .egr_rsv_bank   (egr2_rsv_bank),
    .egr_req_valid  (egr2_req_valid),
    .egr_req_cell   (egr2_req_cell),
    .egr_req_word   (egr2_req_word),
    .egr_rsp_valid  (egr2_rsp_valid),
    .egr_rsp_status (egr2_rsp_status),
    .egr_rsp_next   (egr2_rsp_next),
    .egr_rsp_end    (egr2_rsp_end),
    .egr_rsp_bytes  (egr2_rsp_bytes),
    .egr_rsp_data   (egr2_rsp_data),
    .xbo_valid      (part_xbo_valid[2]),
    .xbo_first      (part_xbo_first[2]),
    .xbo_last       (part_xbo_last[2]),
    .xbo_cell       (part_xbo_cell[29:20]),
    .xbo_word       (part_xbo_word[5:4]),
    .xbo_data       (part_xbo_data[1535:1024]),
    .xbi_valid      (part_xbi_valid[2]),
    .xbi_last       (part_xbi_last[2]),
    .xbi_cell       (part_xbi_cell[23:16]),
    .xbi_word       (part_xbi_word[5:4]),
    .xbi_data       (part_xbi_data[1535:1024]),
    .sch_push       (part_sch_push[5:4]),
    .sch_rec0       (part_sch_rec0[119:80]),
    .sch_rec1       (part_sch_rec1[119:80]),
    .sch_credit     (part_sch_credit[2]),
    .sch_grant      (part_sch_grant[2]),
    .sch_grant_cell (part_sch_grant_cell[29:20]),
    .sch_grant_drop (part_sch_grant_drop[2]),
    .sch_drop_count (part_sch_drop_count[2]),
    .sch_commit     (part_sch_commit[11:8]),
    .lnk_req_valid  (part_lnk_req_valid[2]),
    .lnk_req_cell   (part_lnk_req_cell[23:16]),
    .lnk_rsp_next   (part_lnk_rsp_next[29:20]),
    .lnk_rsp_end    (part_lnk_rsp_end[2]),
    .lnk_rsp_bytes  (part_lnk_rsp_bytes[26:18]),
    .lnk_rsp_free   (part_lnk_rsp_free[2]),
    .reg_valid      (part_reg_valid[2]),
    .reg_write      (part_reg_write[2]),
    .reg_addr       (part_reg_addr[23:16]),
    .reg_wdata      (part_reg_wdata[95:64]),
    .reg_rdata      (part_reg_rdata[95:64]),
    .bist_start     (part_bist_start[2]),
    .bist_done      (part_bist_done[2]),
    .bist_fail      (part_bist_fail[2])
  );

  ibw_part u_part3 (
    .clk            (clk),
    .rst_n          (part_reset_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:28]),
    .scan_out       (scan_out[35:28]),
    .enable         (part_enable[3]),
    .mac_valid      (mac3_valid),
    .mac_port       (mac3_port),
    .mac_sop        (mac3_sop),
    .mac_eop        (mac3_eop),
    .mac_start      (mac3_start),
    .mac_end        (mac3_end),
    .mac_error      (mac3_error),
    .mac_data       (mac3_data),
    .hdr_valid      (hdr3_valid),
    .hdr_port       (hdr3_port),
    .hdr_tag        (hdr3_tag),
    .hdr_count      (hdr3_count),
    .hdr_last       (hdr3_last),
    .hdr_data       (hdr3_data),
    .egr_rsv_valid  (egr3_rsv_valid),
    .egr_rsv_bank   (egr3_rsv_bank),
    .egr_req_valid  (egr3_req_valid),
    .egr_req_cell   (egr3_req_cell),
    .egr_req_word   (egr3_req_word),
    .egr_rsp_valid  (egr3_rsp_valid),
    .egr_rsp_status (egr3_rsp_status),
    .egr_rsp_next   (egr3_rsp_next),
    .egr_rsp_end    (egr3_rsp_end),
    .egr_rsp_bytes  (egr3_rsp_bytes),
    .egr_rsp_data   (egr3_rsp_data),
    .xbo_valid      (part_xbo_valid[3]),
    .xbo_first      (part_xbo_first[3]),
    .xbo_last       (part_xbo_last[3]),
    .xbo_cell       (part_xbo_cell[39:30]),
    .xbo_word       (part_xbo_word[7:6]),
    .xbo_data       (part_xbo_data[2047:1536]),
    .xbi_valid      (part_xbi_valid[3]),
    .xbi_last       (part_xbi_last[3]),
    .xbi_cell       (part_xbi_cell[31:24]),
    .xbi_word       (part_xbi_word[7:6]),
    .xbi_data       (part_xbi_data[2047:1536]),
    .sch_push       (part_sch_push[7:6]),
    .sch_rec0       (part_sch_rec0[159:120]),
    .sch_rec1       (part_sch_rec1[159:120]),
    .sch_credit     (part_sch_credit[3]),
    .sch_grant      (part_sch_grant[3]),
    .sch_grant_cell (part_sch_grant_cell[39:30]),
    .sch_grant_drop (part_sch_grant_drop[3]),
    .sch_drop_count (part_sch_drop_count[3]),
    .sch_commit     (part_sch_commit[15:12]),
    .lnk_req_valid  (part_lnk_req_valid[3]),
    .lnk_req_cell   (part_lnk_req_cell[31:24]),
    .lnk_rsp_next   (part_lnk_rsp_next[39:30]),
    .lnk_rsp_end    (part_lnk_rsp_end[3]),
    .lnk_rsp_bytes  (part_lnk_rsp_bytes[35:27]),
    .lnk_rsp_free   (part_lnk_rsp_free[3]),
    .reg_valid      (part_reg_valid[3]),
    .reg_write      (part_reg_write[3]),
    .reg_addr       (part_reg_addr[31:24]),
    .reg_wdata      (part_reg_wdata[127:96]),
    .reg_rdata      (part_reg_rdata[127:96]),
    .bist_start     (part_bist_start[3]),
    .bist_done      (part_bist_done[3]),
    .bist_fail      (part_bist_fail[3])
  );

  // CROSSBAR
  top_crossbar u_crossbar (
    .clk       (clk),
    .rst_n     (crossbar_reset_n),
    .xbo_valid (part_xbo_valid),
    .xbo_first (part_xbo_first),
    .xbo_last  (part_xbo_last),
    .xbo_cell  (part_xbo_cell),
    .xbo_word  (part_xbo_word),
    .xbo_data  (part_xbo_data),
    .xbi_valid (part_xbi_valid),
    .xbi_last  (part_xbi_last),
    .xbi_cell  (part_xbi_cell),
    .xbi_word  (part_xbi_word),
    .xbi_data  (part_xbi_data)
  );

  // WRITER
  logic          regs_writer_enable;
  logic [3:0]    east_fptr_valid;
  logic [31:0]   east_fptr_cell;
  logic          writer_enable;
  logic [3:0]    desc_valid;
  logic [11:0]   desc_port;
  logic [39:0]   desc_head;
  logic [55:0]   desc_length;
  logic [31:0]   desc_tag;
  logic [11:0]   desc_flags;
  logic [111:0]  free_count;
  logic [3:0]    stray_return;
  logic          link_stall;
  logic          pending_stall;
  logic [3:0]    picks;
  logic          bist_en;
  logic          bist_write;
  logic          bist_read;
  logic [7:0]    bist_addr;
  logic          bist_data;
  logic [11:0]   bist_match;

  top_writer #(
    .BANKS (BANKS)
  ) u_writer (
    .clk            (clk),
    .rst_n          (writer_reset_n),
    .enable         (writer_enable),
    .sch_push       (part_sch_push),
    .sch_rec0       (part_sch_rec0),
    .sch_rec1       (part_sch_rec1),
    .sch_commit     (part_sch_commit),
    .lnk_req_valid  (part_lnk_req_valid),
    .lnk_req_cell   (part_lnk_req_cell),
    .fptr_valid     (east_fptr_valid),
    .fptr_cell      (east_fptr_cell),
    .bist_en        (bist_en),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_match     (bist_match),
    .sch_credit     (part_sch_credit),
    .sch_grant      (part_sch_grant),
    .sch_grant_cell (part_sch_grant_cell),
    .sch_grant_drop (part_sch_grant_drop),
    .sch_drop_count (part_sch_drop_count),
    .lnk_rsp_next   (part_lnk_rsp_next),
    .lnk_rsp_end    (part_lnk_rsp_end),
    .lnk_rsp_bytes  (part_lnk_rsp_bytes),
    .lnk_rsp_free   (part_lnk_rsp_free),
    .desc_valid     (desc_valid),
    .desc_port      (desc_port),
    .desc_head      (desc_head),
    .desc_length    (desc_length),
    .desc_tag       (desc_tag),
    .desc_flags     (desc_flags),
    .free_count     (free_count),
    .stray_return   (stray_return),
    .link_stall     (link_stall),
    .pending_stall  (pending_stall),
    .picks          (picks)
  );

  // EAST PINS
  // Descriptors and pointer returns cross the band to the east edge through
  // their own registers, so that placement can put them at the pins. Only the
  // descriptor valid bits are reset, with the writer, so that they are 0 on
  // the same edge as the other valid outputs. A return reaches the writer one
  // cycle later, so the writer's enable copy has one stage more here too.
  logic [3:0]  east_desc_valid;
  logic [11:0] east_desc_port;
  logic [39:0] east_desc_head;
  logic [55:0] east_desc_length;
  logic [31:0] east_desc_tag;
  logic [11:0] east_desc_flags;

  always_ff @(posedge clk) begin
    if (!writer_reset_n)
      east_desc_valid <= '0;
    else
      east_desc_valid <= desc_valid;
  end

  always_ff @(posedge clk) begin
    east_desc_port   <= desc_port;
    east_desc_head   <= desc_head;
    east_desc_length <= desc_length;
    east_desc_tag    <= desc_tag;
    east_desc_flags  <= desc_flags;
    east_fptr_valid  <= {fptr3_valid, fptr2_valid, fptr1_valid, fptr0_valid};
    east_fptr_cell   <= {fptr3_cell, fptr2_cell, fptr1_cell, fptr0_cell};
  end

  always_ff @(posedge clk) begin
    if (!writer_reset_n)
      writer_enable <= 1'b0;
    else
      writer_enable <= regs_writer_enable;
  end

  assign desc0_valid  = east_desc_valid[0];
  assign desc0_port   = east_desc_port[2:0];
  assign desc0_head   = east_desc_head[9:0];
  assign desc0_length = east_desc_length[13:0];
  assign desc0_tag    = east_desc_tag[7:0];
  assign desc0_flags  = east_desc_flags[2:0];

  assign desc1_valid  = east_desc_valid[1];
  assign desc1_port   = east_desc_port[5:3];
  assign desc1_head   = east_desc_head[19:10];
  assign desc1_length = east_desc_length[27:14];
  assign desc1_tag    = east_desc_tag[15:8];
  assign desc1_flags  = east_desc_flags[5:3];

  assign desc2_valid  = east_desc_valid[2];
  assign desc2_port   = east_desc_port[8:6];
  assign desc2_head   = east_desc_head[29:20];
  assign desc2_length = east_desc_length[41:28];
  assign desc2_tag    = east_desc_tag[23:16];
  assign desc2_flags  = east_desc_flags[8:6];

  assign desc3_valid  = east_desc_valid[3];
  assign desc3_port   = east_desc_port[11:9];
  assign desc3_head   = east_desc_head[39:30];
  assign desc3_length = east_desc_length[55:42];
  assign desc3_tag    = east_desc_tag[31:24];
  assign desc3_flags  = east_desc_flags[11:9];

  // TOP MBIST
  logic        top_bist_start;
  logic        top_bist_busy;
  logic        top_bist_done;
  logic        top_bist_fail;
  logic [11:0] top_bist_fail_map;

  lib_mbist #(
    .MACROS    (12),
    .ADDR_BITS (7)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (regs_reset_n),
    .start      (top_bist_start),
    .busy       (top_bist_busy),
    .done       (top_bist_done),
    .fail       (top_bist_fail),
    .fail_map   (top_bist_fail_map),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_match (bist_match)
  );

  // CONTROL
  logic        request_valid;
  logic        request_write;
  logic [15:2] request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        core_ready;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;

  top_axi u_axi (
    .clk            (ctl_clk),
    .rst_n          (ctl_reset_n),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_strb   (request_strb),
    .core_ready     (core_ready),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  top_regs u_regs (
    .clk               (clk),
    .rst_n             (regs_reset_n),
    .request_valid     (request_valid),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .request_strb      (request_strb),
    .core_ready        (core_ready),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .reg_valid         (part_reg_valid),
    .reg_write         (part_reg_write),
    .reg_addr          (part_reg_addr),
    .reg_wdata         (part_reg_wdata),
    .reg_rdata         (part_reg_rdata),
    .part_enable       (part_enable),
    .writer_enable     (regs_writer_enable),
    .part_bist_start   (part_bist_start),
    .part_bist_done    (part_bist_done),
    .part_bist_fail    (part_bist_fail),
    .top_bist_start    (top_bist_start),
    .top_bist_busy     (top_bist_busy),
    .top_bist_done     (top_bist_done),
    .top_bist_fail     (top_bist_fail),
    .top_bist_fail_map (top_bist_fail_map),
    .free_count        (free_count),
    .stray_return      (stray_return),
    .link_stall        (link_stall),
    .pending_stall     (pending_stall),
    .picks             (picks)
  );

  // TOP SCAN CHAINS
  // Chains 0 to 3 are stitched in layout.
  assign scan_out[3:0] = '0;

endmodule
