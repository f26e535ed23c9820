// Egress read pipeline from the request register R0 to the response register R4.
module part_read
  import ibw_pkg::*;
  import part_ecc_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enable,

  input  logic                   egr_rsv_valid,
  input  logic [1:0]             egr_rsv_bank,
  input  logic                   egr_req_valid,
  input  logic [7:0]             egr_req_cell,
  input  logic [1:0]             egr_req_word,

  output logic                   egr_rsp_valid,
  output logic [3:0]             egr_rsp_status,
  output logic [9:0]             egr_rsp_next,
  output logic                   egr_rsp_end,
  output logic [8:0]             egr_rsp_bytes,
  output logic [511:0]           egr_rsp_data,

  output logic                   lnk_req_valid,
  output logic [7:0]             lnk_req_cell,
  input  logic [9:0]             lnk_rsp_next,
  input  logic                   lnk_rsp_end,
  input  logic [8:0]             lnk_rsp_bytes,
  input  logic                   lnk_rsp_free,

  output logic [BANKS-1:0]       bank_read,
  output logic [BANKS-1:0]       bank_hold,
  output logic [BANKS-1:0]       bank_gate_hold,
  output logic [BANKS*8-1:0]     bank_addr,
  input  logic [BANKS*576-1:0]   bank_data
);

  // RESERVATIONS
  // A reservation on the pins in cycle t-2 sits in reserved in cycle t, next
  // to the request on the pins. Both are judged by the enable of their own
  // cycle, the one that MAC words and returns on the pins then see.
  logic             reserve_valid;
  logic [1:0]       reserve_bank;
  logic [BANKS-1:0] reserved;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserve_valid <= 1'b0;
      reserved      <= '0;
    end else begin
      reserve_valid <= egr_rsv_valid && enable;
      for (int bank = 0; bank < BANKS; bank++)
        reserved[bank] <= reserve_valid && (reserve_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    reserve_bank <= egr_rsv_bank;
  end

  // R0 REQUEST
  // The bank decision is taken at the input flops, so that R0 drives the
  // macros and the write buffers straight from registers. The write buffers
  // get two copies of it (bank_hold for the pop, bank_gate_hold for the head
  // gates), and the link request has flops of its own, which drive only the
  // ports. Each bank has its own copy of the word address.
  logic request_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid  <= 1'b0;
      lnk_req_valid  <= 1'b0;
      bank_read      <= '0;
      bank_hold      <= '0;
      bank_gate_hold <= '0;
    end else begin
      request_valid  <= egr_req_valid;
      lnk_req_valid  <= egr_req_valid;
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_read[bank]      <= egr_req_valid && (egr_req_cell[7:6] == 2'(bank)) && reserved[bank] && enable;
        bank_hold[bank]      <= egr_req_valid && (egr_req_cell[7:6] == 2'(bank)) && reserved[bank] && enable;
        bank_gate_hold[bank] <= egr_req_valid && (egr_req_cell[7:6] == 2'(bank)) && reserved[bank] && enable;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++)
      bank_addr[8*bank +: 8] <= {egr_req_cell[5:0], egr_req_word};
    lnk_req_cell <= egr_req_cell;
  end

  // R1 MACRO ACCESS
  // The bank select is held once per 64-bit group of the word, so that each
  // copy drives only its own slice of the bank mux.
  localparam int SLICES = LANES + 1;

  logic             valid_1;
  logic [BANKS-1:0] select_1;
  logic [BANKS-1:0] slice_select_1 [SLICES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1  <= 1'b0;
      select_1 <= '0;
      for (int slice = 0; slice < SLICES; slice++)
        slice_select_1[slice] <= '0;
    end else begin
      valid_1  <= request_valid;
      select_1 <= bank_read;
      for (int slice = 0; slice < SLICES; slice++)
        slice_select_1[slice] <= bank_read;
    end
  end

  // R2 BANK MUX
  // A refused request selects no bank, so its word is zero.
  logic         valid_2;
  logic         performed_2;
  logic [575:0] data_2;
  logic [575:0] bank_word;

  always_comb begin
    bank_word = '0;
    for (int slice = 0; slice < SLICES; slice++)
      for (int bank = 0; bank < BANKS; bank++)
        bank_word[64*slice +: 64] = bank_word[64*slice +: 64] | (bank_data[576*bank + 64*slice +: 64] & {64{slice_select_1[slice][bank]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2     <= 1'b0;
      performed_2 <= 1'b0;
    end else begin
      valid_2     <= valid_1;
      performed_2 <= |select_1;
    end
  end

  always_ff @(posedge clk) begin
    data_2 <= bank_word;
  end

  // R3 SYNDROME
  // The syndrome is held twice, once for the correction and once for the
  // status, so that neither waits on the other's load.
  logic         valid_3;
  logic         performed_3;
  logic [511:0] data_3;
  logic [63:0]  parity;
  logic [63:0]  syndrome_3;
  logic [63:0]  status_syndrome_3;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_syndrome
    part_ecc_parity u_parity (
      .data   (data_2[64*lane +: 64]),
      .parity (parity[8*lane +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3     <= 1'b0;
      performed_3 <= 1'b0;
    end else begin
      valid_3     <= valid_2;
      performed_3 <= performed_2;
    end
  end

  always_ff @(posedge clk) begin
    data_3            <= data_2[511:0];
    syndrome_3        <= parity ^ data_2[575:512];
    status_syndrome_3 <= parity ^ data_2[575:512];
  end

  // R4 CORRECTION AND RESPONSE
  // The status is looked up from the syndrome alone, so that it does not wait
  // for the column matches.
  localparam logic [255:0] CORRECTABLE   = correctable_syndromes();
  localparam logic [255:0] UNCORRECTABLE = ~CORRECTABLE & ~256'd1;

  logic [511:0]     corrected;
  logic [LANES-1:0] single;
  logic [LANES-1:0] uncorrectable;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_correct
    part_ecc_correct u_correct (
      .data      (data_3[64*lane +: 64]),
      .syndrome  (syndrome_3[8*lane +: 8]),
      .corrected (corrected[64*lane +: 64])
    );

    assign single[lane]        = CORRECTABLE[status_syndrome_3[8*lane +: 8]];
    assign uncorrectable[lane] = UNCORRECTABLE[status_syndrome_3[8*lane +: 8]];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_rsp_valid  <= 1'b0;
      egr_rsp_status <= 4'd0;
    end else begin
      egr_rsp_valid                      <= valid_3;
      egr_rsp_status[STATUS_CORRECTED]   <= valid_3 && (|single);
      egr_rsp_status[STATUS_UNCORRECTED] <= valid_3 && (|uncorrectable);
      egr_rsp_status[STATUS_REFUSED]     <= valid_3 && !performed_3;
      egr_rsp_status[STATUS_UNALLOCATED] <= performed_3 && lnk_rsp_free;
    end
  end

  always_ff @(posedge clk) begin
    egr_rsp_data  <= corrected;
    egr_rsp_next  <= lnk_rsp_next & {10{performed_3}};
    egr_rsp_end   <= lnk_rsp_end && performed_3;
    egr_rsp_bytes <= lnk_rsp_bytes & {9{performed_3}};
  end

endmodule
