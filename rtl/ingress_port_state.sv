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

  input  logic                  free_valid,
  input  logic [PORT_BITS-1:0]  free_port,
  input  logic [2:0]            free_count,
  input  logic [1:0]            eop_pushed,

  output logic [PORT_BITS-1:0]  word_port,
  output logic [LANES-1:0]      write_enable,
  output logic [6*LANES-1:0]    write_addr,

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
  output logic [2:0]            record_a_entry,
  output logic [2:0]            record_a_entries,
  output logic [2:0]            record_a_lane,
  output logic [5:0]            record_a_end,
  output logic [7:0]            record_a_words,
  output logic                  record_a_truncated,
  output logic                  record_a_error,
  output logic [TAG_BITS-1:0]   record_a_tag,
  output logic                  record_b,
  output logic                  record_b_cell,
  output logic [2:0]            record_b_entry,
  output logic [2:0]            record_b_lane,
  output logic [5:0]            record_b_end,
  output logic                  record_b_error,
  output logic [TAG_BITS-1:0]   record_b_tag,

  output logic                  drop_word,
  output logic                  drop_packet
);

  localparam int PORTS = GROUP_PORTS;

  // A packet is admitted at its start only while fewer than 16 packets wait
  // for their end-of-packet record. With at most two mid-packet cells per port
  // this keeps the 32-entry ready queue from overflowing.
  localparam int PENDING_LIMIT = 16;

  // PORT TABLE
  logic [PORTS-1:0] open_q;                 // a packet is in progress
  logic [PORTS-1:0] refused_q;              // refused at its start, no header or record
  logic [PORTS-1:0] truncated_q;            // bytes of the open packet were dropped
  logic [PORTS-1:0] first_q;                // no cell record yet for the open packet
  logic [2:0]       lane_q    [PORTS];      // start lane of the open packet
  logic [2:0]       entries_q [PORTS];      // ring entries written for the current cell
  logic [2:0]       cell_q    [PORTS];      // ring index of the current cell's first entry
  logic [2:0]       tail_q    [PORTS];      // next ring index to allocate
  logic [7:0]       words_q   [PORTS];      // words stored for the open packet
  logic [1:0]       header_q  [PORTS];      // word index in the packet, 3 once the header is out
  logic [7:0]       tag_q     [PORTS];      // tag of the latest admitted packet
  logic [3:0]       used_q    [PORTS];      // ring entries allocated and not yet freed

  logic       open;
  logic       refused;
  logic       truncated;
  logic       first;
  logic [2:0] lane;
  logic [2:0] entries;
  logic [2:0] cell_first;
  logic [2:0] tail;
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
  assign stray    = !open & (middle | tail_only);
  assign b_starts = in_valid & in_sop;

  // GATHER SPACE
  // The allocation of the word one stage ahead is not yet in used_q, so it is
  // added here when that word belongs to the same port.
  logic [PORTS-1:0] space1;
  logic [PORTS-1:0] space2;
  logic [PORTS-1:0] space3;
  logic [PORTS-1:0] space4;
  logic [1:0]       alloc_q;
  logic [1:0]       in_flight;
  logic             room_a;
  logic             room_b;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      space1[p] = used_q[p] <= 4'd7;
      space2[p] = used_q[p] <= 4'd6;
      space3[p] = used_q[p] <= 4'd5;
      space4[p] = used_q[p] <= 4'd4;
    end
  end

  assign in_flight = (word_port == in_port) ? alloc_q : 2'd0;

  always_comb begin
    case (in_flight)
      2'd0:    room_a = space1[in_port];
      2'd1:    room_a = space2[in_port];
      default: room_a = space3[in_port];
    endcase
    case (in_flight)
      2'd0:    room_b = space2[in_port];
      2'd1:    room_b = space3[in_port];
      default: room_b = space4[in_port];
    endcase
  end

  logic admit_b;
  logic store_a;
  logic store_b;

  logic pending_full_q;

  assign admit_b = b_starts & !pending_full_q;
  assign store_a = a_bytes & !refused & !truncated & room_a;
  assign store_b = admit_b & (store_a ? room_b : room_a);

  // CELL COMPLETION
  // A cell starts at the packet's start lane of its first entry and spans four
  // entries, or five when that lane is not 0.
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
  logic [2:0] a_index;
  logic [2:0] b_index;

  assign a_index = tail;
  assign b_index = tail + {2'b00, store_a};

  always_ff @(posedge clk) begin
    word_port <= in_port;
    for (int l = 0; l < LANES; l++) begin
      logic lane_b;
      lane_b = store_b & (3'(l) >= in_start) & (!whole | (3'(l) <= in_end[5:3]));
      write_addr[6*l +: 6] <= {in_port, lane_b ? b_index : a_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      alloc_q      <= 2'd0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        logic lane_a;
        logic lane_b;
        lane_a = store_a & (3'(l) <= a_last[5:3]);
        lane_b = store_b & (3'(l) >= in_start) & (!whole | (3'(l) <= in_end[5:3]));
        write_enable[l] <= lane_a | lane_b;
      end
      alloc_q <= {1'b0, store_a} + {1'b0, store_b};
    end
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
    record_a_entry     <= cell_first;
    record_a_entries   <= entries_next;
    record_a_lane      <= lane;
    record_a_end       <= store_a ? a_last : 6'd63;
    record_a_words     <= words + {7'd0, store_a};
    record_a_truncated <= truncated | (a_bytes & !store_a) | a_forced;
    record_a_error     <= in_error & a_ends;
    record_a_tag       <= tag;
    record_b_cell      <= store_b;
    record_b_entry     <= b_index;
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
        cell_q[p]    <= 3'd0;
        tail_q[p]    <= 3'd0;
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
        cell_q[in_port]      <= b_index;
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
        entries_q[in_port] <= full ? entries_next - 3'd4 : entries_next;
        if (full)
          cell_q[in_port] <= cell_first + 3'd4;
        words_q[in_port] <= words + {7'd0, store_a};
        if (a_bytes & (header != 2'd3))
          header_q[in_port] <= header + 2'd1;
      end
      tail_q[in_port] <= tail + {2'b00, store_a} + {2'b00, store_b};
    end
  end

  // RING OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PORTS; p++)
        used_q[p] <= 4'd0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        logic [3:0] added;
        logic [3:0] freed;
        added = (word_port == 3'(p)) ? {2'b00, alloc_q} : 4'd0;
        freed = (free_valid & (free_port == 3'(p))) ? {1'b0, free_count} : 4'd0;
        used_q[p] <= used_q[p] + added - freed;
      end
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

endmodule
