// Write scheduler, free lists, link table and descriptor release of the top band.
module top_writer
  import ibw_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic [7:0]   sch_push,
  input  logic [159:0] sch_rec0,
  input  logic [159:0] sch_rec1,
  input  logic [15:0]  sch_commit,
  input  logic [3:0]   lnk_req_valid,
  input  logic [31:0]  lnk_req_cell,
  input  logic [3:0]   fptr_valid,
  input  logic [31:0]  fptr_cell,

  input  logic         bist_en,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [11:0]  bist_match,

  output logic [3:0]   sch_credit,
  output logic [3:0]   sch_grant,
  output logic [39:0]  sch_grant_cell,
  output logic [3:0]   sch_grant_drop,
  output logic [3:0]   sch_drop_count,
  output logic [39:0]  lnk_rsp_next,
  output logic [3:0]   lnk_rsp_end,
  output logic [35:0]  lnk_rsp_bytes,
  output logic [3:0]   lnk_rsp_free,
  output logic [3:0]   desc_valid,
  output logic [11:0]  desc_port,
  output logic [39:0]  desc_head,
  output logic [55:0]  desc_length,
  output logic [31:0]  desc_tag,
  output logic [11:0]  desc_flags,

  output logic [111:0] free_count,
  output logic [3:0]   stray_return,     // one bit per partition
  output logic         link_stall,
  output logic         pending_stall,
  output logic [3:0]   picks
);

  // SOURCE QUEUES
  logic [GROUPS-1:0][REC_BITS-1:0] head;
  logic [GROUPS-1:0]               head_valid;
  logic [GROUPS-1:0][REC_BITS-1:0] hold_head;
  logic [GROUPS-1:0]               hold_valid;
  logic [GROUPS-1:0][REC_BITS-1:0] pop_head;
  logic [GROUPS-1:0]               pop_valid;
  logic [GROUPS-1:0]               pop;

  for (genvar p = 0; p < GROUPS; p++) begin : g_source
    writer_source u_source (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (sch_push[2*p +: 2]),
      .record_first  (sch_rec0[REC_BITS*p +: REC_BITS]),
      .record_second (sch_rec1[REC_BITS*p +: REC_BITS]),
      .credit        (sch_credit[p]),
      .pop           (pop[p]),
      .head          (head[p]),
      .head_valid    (head_valid[p]),
      .hold_head     (hold_head[p]),
      .hold_valid    (hold_valid[p]),
      .pop_head      (pop_head[p]),
      .pop_valid     (pop_valid[p])
    );
  end

  // SCHEDULER
  logic [GROUPS-1:0][15:0]          eligible;
  logic [GROUPS-1:0][15:0]          better;
  logic [GROUPS-1:0][15:0]          better_single;
  logic [GROUPS-1:0][3:0][5:0]      head_slot;
  logic [GROUPS-1:0][3:0]           next_one;
  logic [GROUPS-1:0][3:0][3:0]      next_other;
  logic [GROUPS-1:0]                pick;
  logic [GROUPS-1:0][3:0]           pick_bank;
  logic [GROUPS-1:0][1:0]           pick_words;
  logic [GROUPS-1:0]                link_dequeue;
  logic [GROUPS-1:0][CELL_BITS-1:0] grant_cell;
  logic [GROUPS-1:0]                event_valid;
  logic [GROUPS-1:0]                event_cell;
  logic [GROUPS-1:0][REC_BITS-1:0]  event_record;
  logic [GROUPS-1:0][CELL_BITS-1:0] event_cell_id;
  logic [GROUPS-1:0][1:0]           event_slot;
  logic [GROUPS-1:0]                commit_push;
  logic [GROUPS-1:0][1:0]           commit_bank;
  logic [GROUPS-1:0][1:0]           commit_words;
  logic [GROUPS-1:0][6:0]           commit_owner;
  logic [GROUPS-1:0][2:0]           release_port;

  writer_scheduler #(
    .BANKS (BANKS)
  ) u_scheduler (
    .clk           (clk),
    .rst_n         (rst_n),
    .head          (head),
    .head_valid    (head_valid),
    .hold_head     (hold_head),
    .hold_valid    (hold_valid),
    .pop_head      (pop_head),
    .pop_valid     (pop_valid),
    .pop           (pop),
    .eligible      (eligible),
    .better        (better),
    .better_single (better_single),
    .head_slot     (head_slot),
    .next_one      (next_one),
    .next_other    (next_other),
    .pick          (pick),
    .pick_bank     (pick_bank),
    .pick_words    (pick_words),
    .link_dequeue  (link_dequeue),
    .release_valid (desc_valid),
    .release_port  (release_port),
    .grant         (sch_grant),
    .grant_cell    (grant_cell),
    .grant_drop    (sch_grant_drop),
    .drop_count    (sch_drop_count),
    .event_valid   (event_valid),
    .event_cell    (event_cell),
    .event_record  (event_record),
    .event_cell_id (event_cell_id),
    .event_slot    (event_slot),
    .commit_push   (commit_push),
    .commit_bank   (commit_bank),
    .commit_words  (commit_words),
    .commit_owner  (commit_owner),
    .link_stall    (link_stall),
    .pending_stall (pending_stall),
    .picks         (picks)
  );

  assign sch_grant_cell = grant_cell;

  // FREE LISTS AND COMMITS
  logic [GROUPS-1:0]            release_valid;
  logic [GROUPS-1:0][1:0]       release_bank;
  logic [GROUPS-1:0][1:0]       release_words;
  logic [GROUPS-1:0]            done_valid;
  logic [GROUPS-1:0][6:0]       done_owner;
  logic [GROUPS-1:0][7:0]       lookup_cell;
  logic [GROUPS-1:0]            lookup_free;
  logic [GROUPS-1:0]            stray;
  logic [GROUPS-1:0][3:0][6:0]  bank_free;

  for (genvar p = 0; p < GROUPS; p++) begin : g_destination
    writer_commit #(
      .BANKS (BANKS)
    ) u_commit (
      .clk           (clk),
      .rst_n         (rst_n),
      .commit        (sch_commit[4*p +: 4]),
      .push_valid    (commit_push[p]),
      .push_bank     (commit_bank[p]),
      .push_words    (commit_words[p]),
      .push_owner    (commit_owner[p]),
      .release_valid (release_valid[p]),
      .release_bank  (release_bank[p]),
      .release_words (release_words[p]),
      .done_valid    (done_valid[p]),
      .done_owner    (done_owner[p])
    );

    writer_free_list #(
      .BANKS (BANKS)
    ) u_free_list (
      .clk          (clk),
      .rst_n        (rst_n),
      .enable       (enable),
      .pick         (pick[p]),
      .pick_bank    (pick_bank[p]),
      .pick_words   (pick_words[p]),
      .eligible     (eligible[p]),
      .better       (better[p]),
      .better_single (better_single[p]),
      .head_slot    (head_slot[p]),
      .next_one     (next_one[p]),
      .next_other   (next_other[p]),
      .commit_valid (release_valid[p]),
      .commit_bank  (release_bank[p]),
      .commit_words (release_words[p]),
      .return_valid (fptr_valid[p]),
      .return_cell  (fptr_cell[8*p +: 8]),
      .stray        (stray[p]),
      .lookup_cell  (lookup_cell[p]),
      .lookup_free  (lookup_free[p]),
      .free_count   (bank_free[p]),
      .bist_en      (bist_en),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_match   (bist_match[p])
    );

    assign free_count[28*p +: 28] = bank_free[p];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stray_return <= '0;
    else
      stray_return <= stray;
  end

  // LINK TABLE
  logic [GROUPS-1:0]                links_valid;
  logic [GROUPS-1:0][2:0]           links_port;
  logic [GROUPS-1:0][CELL_BITS-1:0] rsp_next;
  logic [GROUPS-1:0][8:0]           rsp_bytes;

  writer_link u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_valid   (event_valid),
    .event_cell    (event_cell),
    .event_record  (event_record),
    .event_cell_id (event_cell_id),
    .dequeue       (link_dequeue),
    .links_valid   (links_valid),
    .links_port    (links_port),
    .lnk_req_valid (lnk_req_valid),
    .lnk_req_cell  (lnk_req_cell),
    .lookup_cell   (lookup_cell),
    .lookup_free   (lookup_free),
    .lnk_rsp_next  (rsp_next),
    .lnk_rsp_end   (lnk_rsp_end),
    .lnk_rsp_bytes (rsp_bytes),
    .lnk_rsp_free  (lnk_rsp_free),
    .bist_en       (bist_en),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_match    (bist_match[11:4])
  );

  assign lnk_rsp_next  = rsp_next;
  assign lnk_rsp_bytes = rsp_bytes;

  // DESCRIPTORS
  for (genvar p = 0; p < GROUPS; p++) begin : g_group
    writer_pending #(
      .GROUP (2'(p))
    ) u_pending (
      .clk           (clk),
      .rst_n         (rst_n),
      .event_valid   (event_valid[p]),
      .event_cell    (event_cell[p]),
      .event_record  (event_record[p]),
      .event_cell_id (event_cell_id[p]),
      .event_slot    (event_slot[p]),
      .done_valid    (done_valid),
      .done_owner    (done_owner),
      .links_valid   (links_valid[p]),
      .links_port    (links_port[p]),
      .desc_valid    (desc_valid[p]),
      .desc_port     (release_port[p]),
      .desc_head     (desc_head[10*p +: 10]),
      .desc_length   (desc_length[14*p +: 14]),
      .desc_tag      (desc_tag[8*p +: 8]),
      .desc_flags    (desc_flags[3*p +: 3])
    );

    assign desc_port[3*p +: 3] = release_port[p];
  end

endmodule
