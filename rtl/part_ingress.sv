// Ingress side of a partition, from the MAC words to the crossbar.
module part_ingress
  import ibw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic                  enable,

  input  logic                  mac_valid,
  input  logic [PORT_BITS-1:0]  mac_port,
  input  logic                  mac_sop,
  input  logic                  mac_eop,
  input  logic [2:0]            mac_start,
  input  logic [5:0]            mac_end,
  input  logic                  mac_error,
  input  logic [WORD_BITS-1:0]  mac_data,

  output logic [1:0]            hdr_valid,
  output logic [PORT_BITS-1:0]  hdr_port,
  output logic [TAG_BITS-1:0]   hdr_tag,
  output logic [7:0]            hdr_count,
  output logic                  hdr_last,
  output logic [2*WORD_BITS-1:0] hdr_data,

  output logic                  xbo_valid,
  output logic                  xbo_first,
  output logic                  xbo_last,
  output logic [CELL_BITS-1:0]  xbo_cell,
  output logic [1:0]            xbo_word,
  output logic [WORD_BITS-1:0]  xbo_data,

  output logic [1:0]            sch_push,
  output logic [REC_BITS-1:0]   sch_rec0,
  output logic [REC_BITS-1:0]   sch_rec1,
  input  logic                  sch_credit,
  input  logic                  sch_grant,
  input  logic [CELL_BITS-1:0]  sch_grant_cell,
  input  logic                  sch_grant_drop,
  input  logic                  sch_drop_count,

  output logic                  drop_word,
  output logic                  drop_packet,

  input  logic                  gather_bist_en,
  input  logic                  gather_bist_write,
  input  logic                  gather_bist_read,
  input  logic [7:0]            gather_bist_addr,
  input  logic                  gather_bist_data,
  output logic [LANES-1:0]      gather_bist_match
);

  // I0 INPUT REGISTER
  logic                 in_valid;
  logic [PORT_BITS-1:0] in_port;
  logic                 in_sop;
  logic                 in_eop;
  logic [2:0]           in_start;
  logic [5:0]           in_end;
  logic                 in_error;
  logic [WORD_BITS-1:0] in_data;

  logic                 in_disabled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid    <= 1'b0;
      in_disabled <= 1'b1;
    end else begin
      in_valid    <= mac_valid & enable;
      in_disabled <= !enable;
    end
  end

  always_ff @(posedge clk) begin
    in_port  <= mac_port;
    in_sop   <= mac_sop;
    in_eop   <= mac_eop;
    in_start <= mac_start;
    in_end   <= mac_end;
    in_error <= mac_error;
    in_data  <= mac_data;
  end

  // I1 PORT STATE
  logic [LANES-1:0]       write_enable;
  logic [6*LANES-1:0]     write_addr;
  logic [WORD_BITS-1:0]   word_data;
  logic [PORT_BITS-1:0]   word_port;

  logic                   header_low;
  logic                   header_high;
  logic                   header_low_residue;
  logic                   header_high_residue;
  logic [2:0]             header_lane;
  logic                   header_ends;
  logic [5:0]             header_position;
  logic [8:0]             header_length_open;
  logic [8:0]             header_length_new;
  logic [TAG_BITS-1:0]    header_tag;
  logic                   residue_write;

  logic                   record_a;
  logic                   record_a_cell;
  logic                   record_a_full;
  logic                   record_a_sop;
  logic                   record_a_eop;
  logic                   record_a_second;
  logic [5:0]             record_a_row;
  logic [5:0]             record_a_next_row;
  logic [5:0]             record_a_new_row;
  logic [2:0]             record_a_entries;
  logic [2:0]             record_a_lane;
  logic [5:0]             record_a_end;
  logic [7:0]             record_a_words;
  logic                   record_a_truncated;
  logic                   record_a_error;
  logic [TAG_BITS-1:0]    record_a_tag;
  logic                   record_b;
  logic                   record_b_cell;
  logic [5:0]             record_b_row;
  logic [2:0]             record_b_lane;
  logic [5:0]             record_b_end;
  logic                   record_b_error;
  logic [TAG_BITS-1:0]    record_b_tag;

  logic [1:0]             return_valid;
  logic [5:0]             return_row0;
  logic [5:0]             return_row1;
  logic                   link_write;
  logic [5:0]             link_row;
  logic [5:0]             link_next;
  logic [1:0]             eop_pushed;
  logic                   mac_drop_word;
  logic                   mac_drop_packet;
  logic [1:0]             discard_rows;
  logic                   discard_packet;

  always_ff @(posedge clk) begin
    word_data <= in_data;
  end

  ingress_port_state u_port_state (
    .clk                 (clk),
    .rst_n               (rst_n),
    .in_valid            (in_valid),
    .in_disabled         (in_disabled),
    .in_port             (in_port),
    .in_sop              (in_sop),
    .in_eop              (in_eop),
    .in_start            (in_start),
    .in_end              (in_end),
    .in_error            (in_error),
    .return_valid        (return_valid),
    .return_row0         (return_row0),
    .return_row1         (return_row1),
    .eop_pushed          (eop_pushed),
    .word_port           (word_port),
    .write_enable        (write_enable),
    .write_addr          (write_addr),
    .link_write          (link_write),
    .link_row            (link_row),
    .link_next           (link_next),
    .header_low          (header_low),
    .header_high         (header_high),
    .header_low_residue  (header_low_residue),
    .header_high_residue (header_high_residue),
    .header_lane         (header_lane),
    .header_ends         (header_ends),
    .header_position     (header_position),
    .header_length_open  (header_length_open),
    .header_length_new   (header_length_new),
    .header_tag          (header_tag),
    .residue_write       (residue_write),
    .record_a            (record_a),
    .record_a_cell       (record_a_cell),
    .record_a_full       (record_a_full),
    .record_a_sop        (record_a_sop),
    .record_a_eop        (record_a_eop),
    .record_a_second     (record_a_second),
    .record_a_row        (record_a_row),
    .record_a_next_row   (record_a_next_row),
    .record_a_new_row    (record_a_new_row),
    .record_a_entries    (record_a_entries),
    .record_a_lane       (record_a_lane),
    .record_a_end        (record_a_end),
    .record_a_words      (record_a_words),
    .record_a_truncated  (record_a_truncated),
    .record_a_error      (record_a_error),
    .record_a_tag        (record_a_tag),
    .record_b            (record_b),
    .record_b_cell       (record_b_cell),
    .record_b_row        (record_b_row),
    .record_b_lane       (record_b_lane),
    .record_b_end        (record_b_end),
    .record_b_error      (record_b_error),
    .record_b_tag        (record_b_tag),
    .drop_word           (mac_drop_word),
    .drop_packet         (mac_drop_packet)
  );

  // I2 HEADER COPY
  ingress_header u_header (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_mode | scan_en),
    .next_port     (in_port),
    .word_data     (word_data),
    .word_port     (word_port),
    .low           (header_low),
    .high          (header_high),
    .low_residue   (header_low_residue),
    .high_residue  (header_high_residue),
    .lane          (header_lane),
    .ends          (header_ends),
    .last_position (header_position),
    .length_open   (header_length_open),
    .length_new    (header_length_new),
    .tag           (header_tag),
    .residue_write (residue_write),
    .hdr_valid     (hdr_valid),
    .hdr_port      (hdr_port),
    .hdr_tag       (hdr_tag),
    .hdr_count     (hdr_count),
    .hdr_last      (hdr_last),
    .hdr_data      (hdr_data)
  );

  // I2 READY CELLS
  logic [1:0]  drain_write;
  logic [25:0] drain_entry0;
  logic [25:0] drain_entry1;

  ingress_ready_queue u_ready_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .port               (word_port),
    .record_a           (record_a),
    .record_a_cell      (record_a_cell),
    .record_a_full      (record_a_full),
    .record_a_sop       (record_a_sop),
    .record_a_eop       (record_a_eop),
    .record_a_second    (record_a_second),
    .record_a_row       (record_a_row),
    .record_a_next_row  (record_a_next_row),
    .record_a_new_row   (record_a_new_row),
    .record_a_entries   (record_a_entries),
    .record_a_lane      (record_a_lane),
    .record_a_end       (record_a_end),
    .record_a_words     (record_a_words),
    .record_a_truncated (record_a_truncated),
    .record_a_error     (record_a_error),
    .record_a_tag       (record_a_tag),
    .record_b           (record_b),
    .record_b_cell      (record_b_cell),
    .record_b_row       (record_b_row),
    .record_b_lane      (record_b_lane),
    .record_b_end       (record_b_end),
    .record_b_error     (record_b_error),
    .record_b_tag       (record_b_tag),
    .sch_credit         (sch_credit),
    .sch_push           (sch_push),
    .sch_rec0           (sch_rec0),
    .sch_rec1           (sch_rec1),
    .eop_pushed         (eop_pushed),
    .drain_write        (drain_write),
    .drain_entry0       (drain_entry0),
    .drain_entry1       (drain_entry1)
  );

  // GATHER BUFFER
  logic [LANES-1:0]     read_enable;
  logic [6*LANES-1:0]   read_addr;
  logic [WORD_BITS-1:0] read_data;

  ingress_gather u_gather (
    .clk          (clk),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (word_data),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .bist_en      (gather_bist_en),
    .bist_write   (gather_bist_write),
    .bist_read    (gather_bist_read),
    .bist_addr    (gather_bist_addr),
    .bist_data    (gather_bist_data),
    .bist_match   (gather_bist_match)
  );

  // DRAIN
  ingress_drain u_drain (
    .clk            (clk),
    .rst_n          (rst_n),
    .drain_write    (drain_write),
    .drain_entry0   (drain_entry0),
    .drain_entry1   (drain_entry1),
    .link_write     (link_write),
    .link_row       (link_row),
    .link_next      (link_next),
    .sch_grant      (sch_grant),
    .sch_grant_cell (sch_grant_cell),
    .sch_grant_drop (sch_grant_drop),
    .sch_drop_count (sch_drop_count),
    .read_enable    (read_enable),
    .read_addr      (read_addr),
    .read_data      (read_data),
    .return_valid   (return_valid),
    .return_row0    (return_row0),
    .return_row1    (return_row1),
    .discard_rows   (discard_rows),
    .discard_packet (discard_packet),
    .xbo_valid      (xbo_valid),
    .xbo_first      (xbo_first),
    .xbo_last       (xbo_last),
    .xbo_cell       (xbo_cell),
    .xbo_word       (xbo_word),
    .xbo_data       (xbo_data)
  );

  // DROP COUNTS
  // The counters take one event a cycle, but a discarded cell can return two
  // rows in the cycle in which the port state drops a word. Events beyond the
  // first are owed and sent in later cycles. Every discarded row was stored
  // once, so the owed words stay below the 64 rows of the pool plus the
  // words of a few cycles.
  logic [7:0] words_owed;
  logic [2:0] packets_owed;
  logic [8:0] word_events;
  logic [3:0] packet_events;

  assign word_events   = 9'(words_owed) + 9'(mac_drop_word) + 9'(discard_rows[0]) + 9'(discard_rows[1]);
  assign packet_events = 4'(packets_owed) + 4'(mac_drop_packet) + 4'(discard_packet);
  assign drop_word     = mac_drop_word | discard_rows[0] | (words_owed != '0);
  assign drop_packet   = mac_drop_packet | discard_packet | (packets_owed != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_owed   <= '0;
      packets_owed <= '0;
    end else begin
      words_owed   <= 8'(word_events - 9'(drop_word));
      packets_owed <= 3'(packet_events - 4'(drop_packet));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (word_events - 9'(drop_word) < 9'd255)
        else $error("part_ingress: %0d dropped words owed to the counter", word_events);
      assert (packet_events - 4'(drop_packet) < 4'd7)
        else $error("part_ingress: %0d dropped packets owed to the counter", packet_events);
      assert (!(discard_rows[1] && !discard_rows[0]))
        else $error("part_ingress: second discarded row without the first");
    end
  end

endmodule
