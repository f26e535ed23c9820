// Per-port packet state and gather allocation, with the controls for header copy and records.
module ingress_port_state
  import ibw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_disabled,
  input  logic [PORT_BITS-1:0]  in_port,
  input  logic                  in_sop,
  input  logic                  in_eop,
  input  logic [2:0]            in_start,
  input  logic [5:0]            in_end,
  input  logic                  in_error,

  input  logic [1:0]            return_valid,
  input  logic [5:0]            return_row0,
  input  logic [5:0]            return_row1,
  input  logic [1:0]            eop_pushed,

  output logic [PORT_BITS-1:0]  word_port,
  output logic [LANES-1:0]      write_enable,
  output logic [6*LANES-1:0]    write_addr,

  output logic                  link_write,
  output logic [5:0]            link_row,
  output logic [5:0]            link_next,

  output logic                  header_low,
  output logic                  header_high,
  output logic                  header_low_residue,
  output logic                  header_high_residue,
  output logic [2:0]            header_lane,
  output logic                  header_ends,
  output logic [5:0]            header_position,
  output logic [8:0]            header_length_open,
  output logic [8:0]            header_length_new,
  output logic [TAG_BITS-1:0]   header_tag,
  output logic                  residue_write,

  output logic                  record_a,
  output logic                  record_a_cell,
  output logic                  record_a_full,
  output logic                  record_a_sop,
  output logic                  record_a_eop,
  output logic                  record_a_second,
  output logic [5:0]            record_a_row,
  output logic [5:0]            record_a_next_row,
  output logic [5:0]            record_a_new_row,
  output logic [2:0]            record_a_entries,
  output logic [2:0]            record_a_lane,
  output logic [5:0]            record_a_end,
  output logic [7:0]            record_a_words,
  output logic                  record_a_truncated,
  output logic                  record_a_error,
  output logic [TAG_BITS-1:0]   record_a_tag,
  output logic                  record_b,
  output logic                  record_b_cell,
  output logic [5:0]            record_b_row,
  output logic [2:0]            record_b_lane,
  output logic [5:0]            record_b_end,
  output logic                  record_b_error,
  output logic [TAG_BITS-1:0]   record_b_tag,

  output logic                  drop_word,
  output logic                  drop_packet
);

  localparam int PORTS = GROUP_PORTS;

  localparam int ROWS  = 64;

  // A packet is admitted at its start only while fewer than 16 packets wait
  // for their end-of-packet record. A waiting mid-packet cell holds four rows
  // of its own, so at most 16 of them wait, and the 32-entry ready queue
  // can't overflow.
  localparam int PENDING_LIMIT = 16;

  // PORT TABLE
  logic [PORTS-1:0] open_q;                 // a packet is in progress
  logic [PORTS-1:0] refused_q;              // refused at its start, no header or record
  logic [PORTS-1:0] truncated_q;            // bytes of the open packet were dropped
  logic [PORTS-1:0] first_q;                // no cell record yet for the open packet
  logic [2:0]       lane_q    [PORTS];      // start lane of the open packet
  logic [2:0]       entries_q [PORTS];      // rows written for the current cell
  logic [5:0]       cell_q    [PORTS];      // first row of the current cell
  logic [5:0]       next_q    [PORTS];      // second row of the current cell
  logic [5:0]       tail_q    [PORTS];      // last row stored for the open packet
  logic [7:0]       words_q   [PORTS];      // words stored for the open packet
  logic [1:0]       header_q  [PORTS];      // word index in the packet, 3 once the header is out
  logic [7:0]       tag_q     [PORTS];      // tag of the latest admitted packet

  logic       open;
  logic       refused;
  logic       truncated;
  logic       first;
  logic [2:0] lane;
  logic [2:0] entries;
  logic [5:0] cell_first;
  logic [5:0] cell_next;
  logic [5:0] tail;
  logic [7:0] words;
  logic [1:0] header;
  logic [7:0] tag;

  assign open       = open_q[in_port];
  assign refused    = refused_q[in_port];
  assign truncated  = truncated_q[in_port];
  assign first      = first_q[in_port];
  assign lane       = lane_q[in_port];
  assign entries    = entries_q[in_port];
  assign cell_first = cell_q[in_port];
  assign cell_next  = next_q[in_port];
  assign tail       = tail_q[in_port];
  assign words      = words_q[in_port];
  assign header     = header_q[in_port];
  assign tag        = tag_q[in_port];

  // WORD DECODE
  // Part A is the open packet (its bytes start at lane 0), part B a packet
  // that starts in this word.
  logic tail_head;
  logic whole;
  logic head_only;
  logic middle;
  logic tail_only;

  assign tail_head = in_valid & in_sop & in_eop & ({in_start, 3'b000} > in_end);
  assign whole     = in_valid & in_sop & in_eop & !tail_head;
  assign head_only = in_valid & in_sop & !in_eop;
  assign middle    = in_valid & !in_sop & !in_eop;
  assign tail_only = in_valid & !in_sop & in_eop;

  // A start on a port whose packet never ended, as after enable was cleared
  // in mid-packet, closes that packet as truncated.
  logic a_bytes;
  logic a_ends;
  logic a_forced;
  logic a_closes;
  logic stray;
  logic b_starts;

  assign a_bytes  = open & (middle | tail_only | tail_head);
  assign a_ends   = open & (tail_only | tail_head);
  assign a_forced = open & (head_only | whole);
  assign a_closes = a_ends | a_forced;
  assign stray    = !open & (middle | tail_only | tail_head);
  assign b_starts = in_valid & in_sop;

  // ROW POOL
  // Free rows wait in a map, and up to four of them in a small ready ring, so
  // that a word takes its rows without a search. The ring is refilled from the
  // map by its registered count alone, which keeps the search off the path of
  // the store decision.
  logic [ROWS-1:0] free_map_q;
  logic [5:0]      ready_q [4];
  logic [1:0]      ready_head_q;
  logic [1:0]      ready_tail_q;
  logic [2:0]      ready_count_q;

  logic            room_a;
  logic            room_b;
  logic [5:0]      a_row;
  logic [5:0]      spare_row;

  assign room_a    = ready_count_q != 3'd0;
  assign room_b    = ready_count_q >= 3'd2;
  assign a_row     = ready_q[ready_head_q];
  assign spare_row = ready_q[ready_head_q + 2'd1];

  // Lowest and highest free rows, searched by groups of eight
  logic [7:0] group_any;
  logic [7:0] group_many;
  logic [7:0] group_lowest;
  logic [7:0] group_highest;
  logic [7:0] lowest_in  [8];
  logic [7:0] highest_in [8];
  logic [2:0] lowest_bit  [8];
  logic [2:0] highest_bit [8];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      logic [7:0] group;
      group = free_map_q[8*g +: 8];
      group_any[g]  = group != 8'd0;
      group_many[g] = (group & (group - 8'd1)) != 8'd0;
      lowest_bit[g]  = 3'd0;
      highest_bit[g] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        lowest_in[g][i]  = group[i] & ((group & 8'((1 << i) - 1)) == 8'd0);
        highest_in[g][i] = group[i] & ((group & ~8'((2 << i) - 1)) == 8'd0);
        lowest_bit[g]  = lowest_bit[g] | (lowest_in[g][i] ? 3'(i) : 3'd0);
        highest_bit[g] = highest_bit[g] | (highest_in[g][i] ? 3'(i) : 3'd0);
      end
    end
    for (int g = 0; g < 8; g++) begin
      group_lowest[g]  = group_any[g] & ((group_any & 8'((1 << g) - 1)) == 8'd0);
      group_highest[g] = group_any[g] & ((group_any & ~8'((2 << g) - 1)) == 8'd0);
    end
  end

  logic            any_free;
  logic            two_free;
  logic [5:0]      low_row;
  logic [5:0]      high_row;
  logic [ROWS-1:0] low_hot;
  logic [ROWS-1:0] high_hot;

  assign any_free = group_any != 8'd0;
  assign two_free = (group_many != 8'd0) | ((group_any & (group_any - 8'd1)) != 8'd0);

  always_comb begin
    low_row  = 6'd0;
    high_row = 6'd0;
    for (int g = 0; g < 8; g++) begin
      low_row  = low_row | (group_lowest[g] ? {3'(g), lowest_bit[g]} : 6'd0);
      high_row = high_row | (group_highest[g] ? {3'(g), highest_bit[g]} : 6'd0);
      for (int i = 0; i < 8; i++) begin
        low_hot[8*g + i]  = group_lowest[g] & lowest_in[g][i];
        high_hot[8*g + i] = group_highest[g] & highest_in[g][i];
      end
    end
  end

  // Refill and return
  logic            take_low;
  logic            take_high;
  logic [ROWS-1:0] returned;

  assign take_low  = any_free & (ready_count_q <= 3'd3);
  assign take_high = two_free & (ready_count_q <= 3'd2);

  always_comb begin
    for (int r = 0; r < ROWS; r++)
      returned[r] = (return_valid[0] & (return_row0 == 6'(r))) | (return_valid[1] & (return_row1 == 6'(r)));
  end

  logic admit_b;
  logic store_a;
  logic store_b;

  logic pending_full_q;

  assign admit_b = b_starts & !pending_full_q;
  assign store_a = a_bytes & !refused & !truncated & room_a;
  assign store_b = admit_b & (store_a ? room_b : room_a);

  // CELL COMPLETION
  // A cell starts at the packet's start lane in its first row and spans four
  // rows, or five when that lane is not 0.
  logic [5:0] a_last;
  logic       reaches_lane;
  logic       past_lane;
  logic [2:0] entries_next;
  logic       full;
  logic       second;

  assign a_last       = a_ends ? in_end : 6'd63;
  assign reaches_lane = ({1'b0, a_last} + 7'd1) >= {1'b0, lane, 3'b000};
  assign past_lane    = in_end >= {lane, 3'b000};
  assign entries_next = entries + {2'b00, store_a};
  assign full         = store_a & (((entries == 3'd3) & (lane == 3'd0) & (a_last == 6'd63)) |
                                   ((entries == 3'd4) & reaches_lane));
  assign second       = full & a_ends & (entries == 3'd4) & past_lane;

  // HEADER CONTROL
  // The length is what the packet holds up to the end of this word.
  logic       a_header;
  logic       lane_zero;
  logic [8:0] header_length_a;
  logic [8:0] header_length_b;

  assign header_length_a = {1'b0, header, 6'd0} + {3'd0, in_end} + 9'd1 - {3'd0, lane, 3'b000};
  assign header_length_b = {3'd0, in_end} + 9'd1 - {3'd0, in_start, 3'b000};

  assign a_header  = a_bytes & !refused & (header != 2'd3);
  assign lane_zero = (lane == 3'd0);

  // WORD PORT AND GATHER WRITE
  logic [5:0] b_row;
  logic [2:0] entries_kept;

  assign b_row        = store_a ? spare_row : a_row;
  assign entries_kept = full ? entries_next - 3'd4 : entries_next;

  always_ff @(posedge clk) begin
    word_port <= in_port;
    for (int l = 0; l < LANES; l++) begin
      logic lane_b;
      lane_b = store_b & (3'(l) >= in_start) & (!whole | (3'(l) <= in_end[5:3]));
      write_addr[6*l +: 6] <= lane_b ? b_row : a_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      link_write   <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic lane_a;
        logic lane_b;
        lane_a = store_a & (3'(l) <= a_last[5:3]);
        lane_b = store_b & (3'(l) >= in_start) & (!whole | (3'(l) <= in_end[5:3]));
        write_enable[l] <= lane_a | lane_b;
      end
      link_write <= store_a & (entries != 3'd0);
    end
  end

  // Rows are linked only within a cell. The first row of a cell gets no link,
  // because the previous cell's last row may already be back in the pool and
  // in use by another port.
  always_ff @(posedge clk) begin
    link_row  <= tail;
    link_next <= a_row;
  end

  // HEADER OUTPUT TO I2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_low    <= 1'b0;
      header_high   <= 1'b0;
      residue_write <= 1'b0;
    end else begin
      header_low    <= a_header ? (!lane_zero & (header == 2'd1)) :
                                  (admit_b & ((in_start == 3'd0) | whole));
      header_high   <= a_header & (lane_zero ? (header == 2'd1) :
                                   ((header == 2'd2) | ((header == 2'd1) & a_ends & past_lane)));
      residue_write <= (a_header & !lane_zero & (header == 2'd1) & !a_ends) |
                       (admit_b & (in_start != 3'd0) & !whole);
    end
  end

  always_ff @(posedge clk) begin
    header_low_residue  <= a_header;
    header_high_residue <= a_header & (header == 2'd2);
    header_lane         <= a_header ? lane : in_start;
    header_ends         <= a_header ? a_ends : whole;
    header_position     <= in_end - (a_header ? {lane, 3'b000} : {in_start, 3'b000});
    header_length_open  <= header_length_a;
    header_length_new   <= header_length_b;
    header_tag          <= a_header ? tag : tag + 8'd1;
  end

  // RECORD FIELDS TO I2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_a <= 1'b0;
      record_b <= 1'b0;
    end else begin
      record_a <= full | (a_closes & !refused);
      record_b <= whole & admit_b;
    end
  end

  always_ff @(posedge clk) begin
    record_a_cell      <= full | (entries_next != 3'd0);
    record_a_full      <= full;
    record_a_sop       <= first;
    record_a_eop       <= a_closes & !second;
    record_a_second    <= second;
    record_a_row       <= (entries == 3'd0) ? a_row : cell_first;
    record_a_next_row  <= (entries == 3'd1) ? a_row : cell_next;
    record_a_new_row   <= a_row;
    record_a_entries   <= entries_next;
    record_a_lane      <= lane;
    record_a_end       <= store_a ? a_last : 6'd63;
    record_a_words     <= words + {7'd0, store_a};
    record_a_truncated <= truncated | (a_bytes & !store_a) | a_forced;
    record_a_error     <= in_error & a_ends;
    record_a_tag       <= tag;
    record_b_cell      <= store_b;
    record_b_row       <= b_row;
    record_b_lane      <= in_start;
    record_b_end       <= in_end;
    record_b_error     <= in_error;
    record_b_tag       <= tag + 8'd1;
  end

  // DROPS
  // A start that closes a packet that never ended can also drop a one-word
  // packet, so one word can end two dropped packets. The count has a single
  // pulse per cycle, so the second is held in drop_owed_q and sent later.
  logic       drop_open;
  logic       drop_whole;
  logic [3:0] drop_owed_q;
  logic [3:0] drop_events;

  assign drop_open   = a_closes & (truncated | refused | (a_bytes & !store_a) | a_forced);
  assign drop_whole  = whole & !store_b;
  assign drop_events = drop_owed_q + {3'd0, drop_open} + {3'd0, drop_whole};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_word   <= 1'b0;
      drop_packet <= 1'b0;
      drop_owed_q <= 4'd0;
    end else begin
      drop_word   <= (a_bytes & !store_a) | (b_starts & !store_b) | stray;
      drop_packet <= drop_open | drop_whole | (drop_owed_q != 4'd0);
      drop_owed_q <= (drop_events == 4'd0) ? 4'd0 : drop_events - 4'd1;
    end
  end

  // PORT TABLE UPDATE
  // Tags restart at all ones so that the first packet after reset gets tag 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q      <= '0;
      refused_q   <= '0;
      truncated_q <= '0;
      first_q     <= '0;
      for (int p = 0; p < PORTS; p++) begin
        lane_q[p]    <= 3'd0;
        entries_q[p] <= 3'd0;
        cell_q[p]    <= 6'd0;
        next_q[p]    <= 6'd0;
        tail_q[p]    <= 6'd0;
        words_q[p]   <= 8'd0;
        header_q[p]  <= 2'd3;
        tag_q[p]     <= 8'hff;
      end
    end else if (in_disabled) begin
      // Words are discarded while traffic is disabled, so every open packet
      // is cut here and sends no further header beat.
      for (int p = 0; p < PORTS; p++) begin
        if (open_q[p]) begin
          truncated_q[p] <= 1'b1;
          header_q[p]    <= 2'd3;
        end
      end
    end else if (in_valid) begin
      if (b_starts) begin
        open_q[in_port]      <= !whole;
        refused_q[in_port]   <= !admit_b;
        truncated_q[in_port] <= !store_b;
        first_q[in_port]     <= 1'b1;
        lane_q[in_port]      <= in_start;
        entries_q[in_port]   <= {2'b00, store_b};
        cell_q[in_port]      <= b_row;
        tail_q[in_port]      <= b_row;
        words_q[in_port]     <= {7'd0, store_b};
        header_q[in_port]    <= 2'd1;
        if (admit_b)
          tag_q[in_port] <= tag + 8'd1;
      end else begin
        if (a_closes)
          open_q[in_port] <= 1'b0;
        truncated_q[in_port] <= truncated | (a_bytes & !store_a);
        if (full)
          first_q[in_port] <= 1'b0;
        entries_q[in_port] <= entries_kept;
        if (store_a & (entries_kept == 3'd1))
          cell_q[in_port] <= a_row;
        if (store_a & (entries_kept == 3'd2))
          next_q[in_port] <= a_row;
        if (store_a)
          tail_q[in_port] <= a_row;
        words_q[in_port] <= words + {7'd0, store_a};
        if (a_bytes & (header != 2'd3))
          header_q[in_port] <= header + 2'd1;
      end
    end
  end

  // POOL UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map_q    <= '1;
      ready_head_q  <= 2'd0;
      ready_tail_q  <= 2'd0;
      ready_count_q <= 3'd0;
      for (int k = 0; k < 4; k++)
        ready_q[k] <= 6'd0;
    end else begin
      free_map_q    <= (free_map_q & ~({ROWS{take_low}} & low_hot) & ~({ROWS{take_high}} & high_hot)) | returned;
      ready_head_q  <= ready_head_q + {1'b0, store_a} + {1'b0, store_b};
      ready_tail_q  <= ready_tail_q + {1'b0, take_low} + {1'b0, take_high};
      ready_count_q <= ready_count_q + {2'd0, take_low} + {2'd0, take_high} - {2'd0, store_a} - {2'd0, store_b};
      if (take_low)
        ready_q[ready_tail_q] <= low_row;
      if (take_high)
        ready_q[ready_tail_q + 2'd1] <= high_row;
    end
  end

  // ADMISSION
  // Waiting packets are counted in a thermometer code (bit k set while more
  // than k wait), so that each bit takes one of its neighbours and the
  // count needs no carry chain.
  logic [PENDING_LIMIT-1:0] pending_q;
  logic [PENDING_LIMIT+2:0] pending_wide;

  assign pending_full_q = pending_q[PENDING_LIMIT-1];
  assign pending_wide   = {2'b00, pending_q, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else begin
      for (int k = 0; k < PENDING_LIMIT; k++) begin
        case ({admit_b, eop_pushed})
          3'b100:  pending_q[k] <= pending_wide[k];
          3'b001:  pending_q[k] <= pending_wide[k + 2];
          3'b101:  pending_q[k] <= pending_q[k];
          3'b010:  pending_q[k] <= pending_wide[k + 3];
          3'b110:  pending_q[k] <= pending_wide[k + 2];
          default: pending_q[k] <= pending_q[k];
        endcase
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(return_valid[0] && free_map_q[return_row0]))
        else $error("row %0d returned while free", return_row0);
      assert (!(return_valid[1] && free_map_q[return_row1]))
        else $error("row %0d returned while free", return_row1);
      assert (!(return_valid == 2'b11 && return_row0 == return_row1))
        else $error("row %0d returned twice", return_row0);
    end
  end

endmodule
