// Write scheduler: matches ready cells to destination partitions and picks their banks.
module writer_scheduler
  import ibw_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // SOURCE QUEUES
  input  logic [GROUPS-1:0][REC_BITS-1:0]  head,
  input  logic [GROUPS-1:0]                head_valid,
  input  logic [GROUPS-1:0][REC_BITS-1:0]  hold_head,
  input  logic [GROUPS-1:0]                hold_valid,
  input  logic [GROUPS-1:0][REC_BITS-1:0]  pop_head,
  input  logic [GROUPS-1:0]                pop_valid,
  output logic [GROUPS-1:0]                pop,

  // FREE LISTS
  input  logic [GROUPS-1:0][15:0]          eligible,      // [4b+w] bank b takes w+1 words now
  input  logic [GROUPS-1:0][15:0]          better,        // [4b+c] bank b preferred to bank c
  input  logic [GROUPS-1:0][15:0]          better_single, // [4b+c] the same for a one-word cell
  input  logic [GROUPS-1:0][3:0][5:0]      head_slot,
  input  logic [GROUPS-1:0][3:0]           next_one,      // [w] one bank takes w+1 words next cycle
  input  logic [GROUPS-1:0][3:0][3:0]      next_other,    // [b][w] a bank other than b does
  output logic [GROUPS-1:0]                pick,
  output logic [GROUPS-1:0][3:0]           pick_bank,     // one-hot
  output logic [GROUPS-1:0][1:0]           pick_words,

  // LINK QUEUES AND DESCRIPTORS
  input  logic [GROUPS-1:0]                link_dequeue,
  input  logic [GROUPS-1:0]                release_valid,
  input  logic [GROUPS-1:0][2:0]           release_port,

  // GRANTS
  output logic [GROUPS-1:0]                grant,
  output logic [GROUPS-1:0][CELL_BITS-1:0] grant_cell,
  output logic [GROUPS-1:0]                grant_drop,    // the cell is drained and discarded
  output logic [GROUPS-1:0]                drop_count,    // the discarded cell ends a packet still to be counted

  // PICK EVENTS, ONE CYCLE AFTER THE PICK
  output logic [GROUPS-1:0]                event_valid,
  output logic [GROUPS-1:0]                event_cell,
  output logic [GROUPS-1:0][REC_BITS-1:0]  event_record,
  output logic [GROUPS-1:0][CELL_BITS-1:0] event_cell_id,
  output logic [GROUPS-1:0][1:0]           event_slot,
  output logic [GROUPS-1:0]                commit_push,
  output logic [GROUPS-1:0][1:0]           commit_bank,
  output logic [GROUPS-1:0][1:0]           commit_words,
  output logic [GROUPS-1:0][6:0]           commit_owner,

  // STATUS
  output logic                             link_stall,
  output logic                             pending_stall,
  output logic [GROUPS-1:0]                picks
);

  localparam int LINK_DEPTH    = 8;
  localparam int PENDING_DEPTH = 4;
  localparam int PORTS         = GROUPS * GROUP_PORTS;

  // HEAD COPY
  // The head fields are copied into registers here from the queue's next-head
  // outputs, so that the bank choice and the closing test start beside the
  // match. The copy equals the queue's head while the head is valid, and the
  // event slot, which is registered in every cycle, is taken from the head.
  logic [GROUPS-1:0]      head_live;             // copy of head_valid
  logic [GROUPS-1:0]      head_cell;
  logic [GROUPS-1:0]      head_sop;
  logic [GROUPS-1:0]      head_eop;
  logic [GROUPS-1:0][1:0] head_words;
  logic [GROUPS-1:0][3:0] head_size;             // one-hot head_words
  logic [GROUPS-1:0][2:0] head_port;

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_live <= '0;
    else
      head_live <= (pop & pop_valid) | (~pop & hold_valid);
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < GROUPS; s++) begin
      logic [REC_BITS-1:0] next_head;
      next_head = pop[s] ? pop_head[s] : hold_head[s];
      head_cell[s]  <= next_head[REC_CELL];
      head_sop[s]   <= next_head[REC_SOP];
      head_eop[s]   <= next_head[REC_EOP];
      head_words[s] <= next_head[REC_WORDS_LSB +: 2];
      head_size[s]  <= 4'(1) << next_head[REC_WORDS_LSB +: 2];
      head_port[s]  <= next_head[REC_PORT_LSB +: PORT_BITS];
    end
  end

  // STATE
  logic [GROUPS-1:0][GROUPS-1:0] request;       // [s][d], valid for this cycle
  logic [3:0]                    rotate;        // one-hot first diagonal
  logic [GROUPS-1:0][1:0]        source_busy;   // further cycles of the current burst
  logic [GROUPS-1:0][1:0]        dest_busy;
  logic [GROUPS-1:0][3:0]        link_used;
  logic [PORTS-1:0][2:0]         pending_count;
  logic [PORTS-1:0]              pending_room;    // a packet can open
  logic [PORTS-1:0]              pending_spare;   // two packets can open
  logic [PORTS-1:0][1:0]         tail_slot;
  logic [GROUPS-1:0]             head_room;       // pending_room of the head's port
  logic [PORTS-1:0]              cutting;         // the port's open packet was cut
  logic [GROUPS-1:0]             head_cutting;    // cutting of the head's port
  logic                          exhausted;       // open packets hold every cell

  // CLOSING RECORDS
  // When open packets hold every cell, no slot can come back, so a head cell
  // that waits for one closes its packet instead. The cut takes the closing
  // record's place in the link queue and the pending table, and the cell and
  // every later record of the packet are dropped.
  logic [GROUPS-1:0] close;
  logic [GROUPS-1:0] cut;
  logic [GROUPS-1:0] skip;              // head of a cut packet
  logic [GROUPS-1:0] discard;           // head cell granted to be discarded

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      logic cut_ready;
      cut_ready = exhausted && source_busy[s] == 2'd0 && request[s] == '0;
      close[s] = head_live[s] && !head_cutting[s] && (!head_cell[s] || cut_ready)
                 && (link_used[s] < 4'(LINK_DEPTH))
                 && (!head_sop[s] || head_room[s]);
      cut[s]     = close[s] && head_cell[s];
      skip[s]    = head_live[s] && head_cutting[s] && (!head_cell[s] || source_busy[s] == 2'd0);
      discard[s] = cut[s] || (skip[s] && head_cell[s]);
    end
  end

  // MATCHING
  // A wrapped wavefront over the four diagonals; the diagonal that goes first
  // rotates after every cycle with a pick. With every request present the first
  // diagonal alone is a full permutation. Each step's grants are written out
  // from the requests alone, so that no step waits for the grants of the step
  // before it.
  logic [3:0][GROUPS-1:0][GROUPS-1:0] option;
  logic [GROUPS-1:0][GROUPS-1:0]      matched;

  always_comb begin
    for (int first = 0; first < 4; first++) begin
      logic [3:0][GROUPS-1:0] diagonal;       // [step][s] request of row s in that step
      for (int step = 0; step < 4; step++) begin
        for (int s = 0; s < GROUPS; s++)
          diagonal[step][s] = request[s][(s + first + step) % 4];
      end
      for (int s = 0; s < GROUPS; s++) begin
        logic own_first;
        logic own_second;
        logic own_third;
        logic row_free;
        logic column_free;
        own_first  = diagonal[0][s];
        own_second = diagonal[1][s] && !diagonal[0][s] && !diagonal[0][(s + 1) % 4];
        own_third  = diagonal[2][s] && !diagonal[0][s] && !diagonal[0][(s + 2) % 4]
                     && (diagonal[0][(s + 1) % 4] || (!diagonal[1][s] && !diagonal[1][(s + 1) % 4]));
        row_free    = !own_first && !own_second && !own_third;
        column_free = !diagonal[0][(s + 3) % 4]
                      && (!diagonal[1][(s + 2) % 4] || diagonal[0][(s + 2) % 4])
                      && !(diagonal[2][(s + 1) % 4] && !diagonal[0][(s + 1) % 4]
                           && (!diagonal[1][(s + 1) % 4] || diagonal[0][(s + 2) % 4]));
        option[first][s][(s + first) % 4]     = own_first;
        option[first][s][(s + first + 1) % 4] = own_second;
        option[first][s][(s + first + 2) % 4] = own_third;
        option[first][s][(s + first + 3) % 4] = diagonal[3][s] && row_free && column_free;
      end
    end
    matched = '0;
    for (int first = 0; first < 4; first++)
      matched |= option[first] & {GROUPS*GROUPS{rotate[first]}};
  end

  logic [GROUPS-1:0] source_picked;
  logic [GROUPS-1:0] dest_picked;
  logic [GROUPS-1:0] dest_single;                // picked for a one-word cell

  always_comb begin
    source_picked = '0;
    dest_picked   = '0;
    dest_single   = '0;
    for (int s = 0; s < GROUPS; s++) begin
      for (int d = 0; d < GROUPS; d++) begin
        source_picked[s] |= matched[s][d];
        dest_picked[d]   |= matched[s][d];
        dest_single[d]   |= matched[s][d] && head_size[s][0];
      end
    end
  end

  assign pop = source_picked | close | skip;

  // BANK CHOICE
  // Each destination's choice and the cell index it gives are made for all
  // four cell sizes in parallel with the match, and the head's one-hot size
  // then selects among finished values. Only banks below BANKS are chosen.
  logic [GROUPS-1:0][3:0][3:0]         choice;         // [d][w] one-hot bank
  logic [GROUPS-1:0][3:0][7:0]         choice_cell;    // [d][w] {bank, slot}
  logic [GROUPS-1:0][GROUPS-1:0][3:0]  candidate;      // [s][d] one-hot bank
  logic [GROUPS-1:0][GROUPS-1:0][7:0]  candidate_cell; // [s][d] {bank, slot}

  always_comb begin
    for (int d = 0; d < GROUPS; d++) begin
      for (int w = 0; w < 4; w++) begin
        choice[d][w] = '0;
        for (int b = 0; b < BANKS; b++) begin
          choice[d][w][b] = eligible[d][4*b + w];
          for (int c = 0; c < BANKS; c++) begin
            if (c != b)
              choice[d][w][b] &= !eligible[d][4*c + w]
                                 || (w == 0 ? better_single[d][4*b + c] : better[d][4*b + c]);
          end
        end
        choice_cell[d][w] = '0;
        for (int b = 0; b < BANKS; b++) begin
          if (choice[d][w][b])
            choice_cell[d][w] |= {2'(b), head_slot[d][b]};
        end
      end
    end
    for (int s = 0; s < GROUPS; s++) begin
      for (int d = 0; d < GROUPS; d++) begin
        candidate[s][d]      = '0;
        candidate_cell[s][d] = '0;
        for (int w = 0; w < 4; w++) begin
          if (head_size[s][w]) begin
            candidate[s][d]      |= choice[d][w];
            candidate_cell[s][d] |= choice_cell[d][w];
          end
        end
      end
    end
  end

  // PICKS
  logic [GROUPS-1:0][CELL_BITS-1:0] picked_cell;   // [s]
  logic [GROUPS-1:0][6:0]           picked_owner;  // [d]
  logic [GROUPS-1:0][1:0]           packet_slot;   // [s]
  logic [GROUPS-1:0][1:0]           record_slot;   // [s] from the queue's head, for the event

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      packet_slot[s] = tail_slot[{2'(s), head_port[s]}] - 2'(!head_sop[s]);
      record_slot[s] = tail_slot[{2'(s), head[s][REC_PORT_LSB +: PORT_BITS]}] - 2'(!head[s][REC_SOP]);
    end
  end

  always_comb begin
    pick         = dest_picked;
    pick_bank    = '0;
    pick_words   = '0;
    picked_cell  = '0;
    picked_owner = '0;
    for (int s = 0; s < GROUPS; s++) begin
      for (int d = 0; d < GROUPS; d++) begin
        if (matched[s][d]) begin
          pick_bank[d]    |= candidate[s][d];
          pick_words[d]   |= head_words[s];
          picked_owner[d] |= {2'(s), head_port[s], packet_slot[s]};
          picked_cell[s]  |= {2'(d), candidate_cell[s][d]};
        end
      end
    end
  end

  // NEXT REQUESTS
  // Requests for the next cycle are built for both outcomes of this cycle's
  // match and selected by it. A destination picked now for a one-word cell
  // loses that cell's bank to the exclusion, so it is offered only where
  // another bank fits the next cell. A source
  // that is not picked is also built both with and without a closing record
  // popped, so that close selects a finished result.
  logic [1:0][GROUPS-1:0]      source_ok;        // [picked][s]
  logic [1:0][GROUPS-1:0][3:0] source_size;      // one-hot words
  logic [1:0][GROUPS-1:0]      source_link_wait;
  logic [1:0][GROUPS-1:0]      source_pending_wait;
  logic [2:0][GROUPS-1:0]      outcome_ok;       // [held, closed, picked][s]
  logic [2:0][GROUPS-1:0][3:0] outcome_size;
  logic [2:0][GROUPS-1:0]      outcome_link_wait;
  logic [2:0][GROUPS-1:0]      outcome_pending_wait;
  logic [GROUPS-1:0]           link_add;         // the head's pick queues a link entry
  logic [GROUPS-1:0][7:0]      room_after_pop;   // [s][port] a packet can open after the head pops

  // The room after a pop is found for every port from registers, so that the
  // next record's port, which comes late from the queue, only selects it.
  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      for (int port = 0; port < GROUP_PORTS; port++) begin
        if (head_sop[s] && head_port[s] == 3'(port))
          room_after_pop[s][port] = pending_spare[GROUP_PORTS*s + port];
        else
          room_after_pop[s][port] = pending_room[GROUP_PORTS*s + port];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      link_add[s] = !head_sop[s] || head_eop[s];
      for (int v = 0; v < 3; v++) begin
        logic [REC_BITS-1:0] next_record;
        logic                next_valid;
        logic                allocating;
        logic [2:0]          adding;
        logic                free;
        logic [2:0]          next_port;
        logic                pending_ok;
        logic                link_ok;
        logic                cell_ready;
        if (v == 2) begin
          next_record = pop_head[s];
          next_valid  = pop_valid[s];
          allocating  = head_sop[s];
          adding      = 3'(link_add[s]);
          free        = head_size[s][0];
        end else if (v == 1) begin
          next_record = pop_head[s];
          next_valid  = pop_valid[s];
          allocating  = head_sop[s];
          adding      = 3'd1;
          free        = (source_busy[s] <= 2'd1);
        end else begin
          next_record = hold_head[s];
          next_valid  = hold_valid[s];
          allocating  = 1'b0;
          adding      = 3'd0;
          free        = (source_busy[s] <= 2'd1);
        end
        next_port  = next_record[REC_PORT_LSB +: PORT_BITS];
        next_valid = next_valid && !cutting[{2'(s), next_port}];
        if (allocating)
          pending_ok = room_after_pop[s][next_port];
        else
          pending_ok = pending_room[{2'(s), next_port}];
        pending_ok = pending_ok || !next_record[REC_SOP];
        link_ok    = (5'(link_used[s]) + 5'(adding)) <= 5'(LINK_DEPTH - 1);
        cell_ready = next_valid && next_record[REC_CELL] && free;
        outcome_ok[v][s]           = cell_ready && pending_ok && link_ok;
        outcome_link_wait[v][s]    = cell_ready && pending_ok && !link_ok;
        outcome_pending_wait[v][s] = cell_ready && !pending_ok;
        outcome_size[v][s]         = 4'(1) << next_record[REC_WORDS_LSB +: 2];
      end
      source_ok[1][s]           = outcome_ok[2][s];
      source_size[1][s]         = outcome_size[2][s];
      source_link_wait[1][s]    = outcome_link_wait[2][s];
      source_pending_wait[1][s] = outcome_pending_wait[2][s];
      source_ok[0][s]           = close[s] ? outcome_ok[1][s] : outcome_ok[0][s];
      source_size[0][s]         = close[s] ? outcome_size[1][s] : outcome_size[0][s];
      source_link_wait[0][s]    = close[s] ? outcome_link_wait[1][s] : outcome_link_wait[0][s];
      source_pending_wait[0][s] = close[s] ? outcome_pending_wait[1][s] : outcome_pending_wait[0][s];
    end
  end

  // A one-word pick takes the bank of choice[d][0] whichever source wins, so
  // the bank that the exclusion removes is known beside the match.
  logic [GROUPS-1:0][3:0] next_beside;      // [d][w] a bank other than the one-word choice takes w+1 words

  always_comb begin
    for (int d = 0; d < GROUPS; d++) begin
      for (int w = 0; w < 4; w++) begin
        next_beside[d][w] = 1'b0;
        for (int b = 0; b < BANKS; b++)
          next_beside[d][w] |= choice[d][0][b] && next_other[d][b][w];
      end
    end
  end

  // Each request is finished for both outcomes of the match as a one-hot
  // cell size, and the match selects one. The free lists' next_one and
  // next_other come late, so they meet the size only in the last and-or.
  logic [GROUPS-1:0][GROUPS-1:0] next_request;

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      logic [3:0] size_next;
      if (source_picked[s])
        size_next = source_size[1][s] & {4{source_ok[1][s]}};
      else
        size_next = source_size[0][s] & {4{source_ok[0][s] && !cut[s]}};
      for (int d = 0; d < GROUPS; d++) begin
        logic [3:0] needs_other;        // destination picked now loses a bank
        logic [3:0] needs_one;
        needs_other = size_next & {4{dest_picked[d] && dest_single[d]}};
        needs_one   = size_next & {4{!dest_picked[d] && dest_busy[d] <= 2'd1}};
        next_request[s][d] = |(needs_other & next_beside[d]) || |(needs_one & next_one[d]);
      end
    end
  end

  // SCHEDULER STATE
  // The link count is built for both outcomes of the match, which then
  // selects one.
  logic [GROUPS-1:0][3:0] used_if_picked;
  logic [GROUPS-1:0][3:0] used_if_held;

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      used_if_picked[s] = link_used[s] + 4'(link_add[s]) - 4'(link_dequeue[s]);
      used_if_held[s]   = link_used[s] + 4'(close[s]) - 4'(link_dequeue[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request     <= '0;
      rotate      <= 4'b0001;
      source_busy <= '0;
      dest_busy   <= '0;
      link_used   <= '0;
    end else begin
      request <= next_request;
      if (|dest_picked)
        rotate <= {rotate[2:0], rotate[3]};
      for (int s = 0; s < GROUPS; s++) begin
        if (source_picked[s] || discard[s])
          source_busy[s] <= head_words[s];
        else if (source_busy[s] != 2'd0)
          source_busy[s] <= source_busy[s] - 2'd1;
        link_used[s] <= source_picked[s] ? used_if_picked[s] : used_if_held[s];
      end
      for (int d = 0; d < GROUPS; d++) begin
        if (dest_picked[d])
          dest_busy[d] <= pick_words[d];
        else if (dest_busy[d] != 2'd0)
          dest_busy[d] <= dest_busy[d] - 2'd1;
      end
    end
  end

  // PER-PORT PACKET COUNTS
  logic [PORTS-1:0] room_if_held;
  logic [PORTS-1:0] room_if_popped;
  logic [PORTS-1:0] opening;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic       leaving;
      logic [2:0] kept;
      logic [2:0] opened;
      opening[q] = pop[q / GROUP_PORTS] && head_sop[q / GROUP_PORTS]
                   && (head_port[q / GROUP_PORTS] == 3'(q % GROUP_PORTS));
      leaving = release_valid[q / GROUP_PORTS]
                && (release_port[q / GROUP_PORTS] == 3'(q % GROUP_PORTS));
      kept   = pending_count[q] - 3'(leaving);
      opened = kept + 3'd1;
      room_if_held[q] = kept < 3'(PENDING_DEPTH);
      room_if_popped[q] = room_if_held[q];
      if (head_sop[q / GROUP_PORTS] && head_port[q / GROUP_PORTS] == 3'(q % GROUP_PORTS))
        room_if_popped[q] = opened < 3'(PENDING_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
      pending_room  <= '1;
      pending_spare <= '1;
      tail_slot     <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        logic       leaving;
        logic [2:0] kept;
        leaving = release_valid[q / GROUP_PORTS]
                  && (release_port[q / GROUP_PORTS] == 3'(q % GROUP_PORTS));
        kept    = pending_count[q] - 3'(leaving);
        pending_count[q] <= kept + 3'(opening[q]);
        pending_room[q]  <= pop[q / GROUP_PORTS] ? room_if_popped[q] : room_if_held[q];
        pending_spare[q] <= opening[q] ? (kept + 3'd1 < 3'(PENDING_DEPTH - 1)) : (kept < 3'(PENDING_DEPTH - 1));
        if (opening[q])
          tail_slot[q] <= tail_slot[q] + 2'd1;
      end
    end
  end

  // HEAD ROOM
  // The count is looked up by the next head's port first, and the release and
  // the opening, which come late, select among four finished results.
  function automatic logic [3:0] room_after(logic [2:0] count);   // [{opening, leaving}]
    room_after[0] = count < 3'(PENDING_DEPTH);
    room_after[1] = 3'(count - 3'd1) < 3'(PENDING_DEPTH);
    room_after[2] = 3'(count + 3'd1) < 3'(PENDING_DEPTH);
    room_after[3] = count < 3'(PENDING_DEPTH);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_room <= '1;
    end else begin
      for (int s = 0; s < GROUPS; s++) begin
        logic [2:0] port_if_popped;
        logic [2:0] port_if_held;
        logic [3:0] rooms_if_popped;
        logic [3:0] rooms_if_held;
        logic       leaves_if_popped;
        logic       leaves_if_held;
        logic       opens;
        port_if_popped   = pop_head[s][REC_PORT_LSB +: PORT_BITS];
        port_if_held     = hold_head[s][REC_PORT_LSB +: PORT_BITS];
        rooms_if_popped  = room_after(pending_count[{2'(s), port_if_popped}]);
        rooms_if_held    = room_after(pending_count[{2'(s), port_if_held}]);
        leaves_if_popped = release_valid[s] && release_port[s] == port_if_popped;
        leaves_if_held   = release_valid[s] && release_port[s] == port_if_held;
        opens            = head_sop[s] && head_port[s] == port_if_popped;
        if (pop[s])
          head_room[s] <= rooms_if_popped[{opens, leaves_if_popped}];
        else
          head_room[s] <= rooms_if_held[{1'b0, leaves_if_held}];
      end
    end
  end

  // CUT PACKETS
  // A port cuts at most one packet at a time. Its flag is set by a cut that
  // is not the packet's last record and cleared when the last record is
  // dropped. The head's copy is looked up after this cycle's change, like the
  // head room.
  logic [PORTS-1:0] cutting_next;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic here;
      here = head_port[q / GROUP_PORTS] == 3'(q % GROUP_PORTS);
      cutting_next[q] = cutting[q];
      if (here && cut[q / GROUP_PORTS] && !head_eop[q / GROUP_PORTS])
        cutting_next[q] = 1'b1;
      if (here && skip[q / GROUP_PORTS] && head_eop[q / GROUP_PORTS])
        cutting_next[q] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cutting      <= '0;
      head_cutting <= '0;
    end else begin
      cutting <= cutting_next;
      for (int s = 0; s < GROUPS; s++) begin
        logic cutting_if_popped;
        logic cutting_if_held;
        cutting_if_popped = cutting_next[{2'(s), pop_head[s][REC_PORT_LSB +: PORT_BITS]}];
        cutting_if_held   = cutting_next[{2'(s), hold_head[s][REC_PORT_LSB +: PORT_BITS]}];
        head_cutting[s] <= pop[s] ? cutting_if_popped : cutting_if_held;
      end
    end
  end

  // CELLS OF OPEN PACKETS
  // Counted from the pick events. A packet's cells leave the count when its
  // last record is popped or it is cut, and every cell is held by open
  // packets when the count reaches the store's size. The change of each
  // source, the sum and the compare take a cycle each. The flag is then
  // three cycles late, which is harmless, because no slot of a cut packet
  // comes back that soon.
  localparam int STORE_CELLS = GROUPS * BANKS * SLOTS;

  logic [PORTS-1:0][5:0]           open_cells;         // cells picked for the port's open packet
  logic [GROUPS-1:0][6:0]          held_change;        // two's complement, from the last cycle's events
  logic [10:0]                     held_open;
  logic [GROUPS-1:0][REC_BITS-1:0] event_head;
  logic [GROUPS-1:0][2:0]          event_port;         // copies of the event's port and eop for the count
  logic [GROUPS-1:0]               event_eop;
  logic [GROUPS-1:0]               event_cut;
  logic [GROUPS-1:0]               event_closes;
  logic [GROUPS-1:0][5:0]          event_open_cells;   // open_cells of the event's port

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      event_closes[s]     = event_valid[s] && (event_eop[s] || event_cut[s]);
      event_open_cells[s] = open_cells[{2'(s), event_port[s]}];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_cells  <= '0;
      held_change <= '0;
      held_open   <= '0;
      exhausted   <= 1'b0;
    end else begin
      for (int s = 0; s < GROUPS; s++) begin
        held_change[s] <= '0;
        if (event_closes[s]) begin
          open_cells[{2'(s), event_port[s]}] <= '0;
          held_change[s] <= -7'(event_open_cells[s]);
        end else if (event_valid[s] && event_cell[s]) begin
          open_cells[{2'(s), event_port[s]}] <= event_open_cells[s] + 6'd1;
          held_change[s] <= 7'd1;
        end
      end
      held_open <= held_open + 11'($signed(held_change[0])) + 11'($signed(held_change[1]))
                             + 11'($signed(held_change[2])) + 11'($signed(held_change[3]));
      exhausted <= held_open == 11'(STORE_CELLS);
    end
  end

  // A cut becomes a closing record that stores the packet's full cells, with
  // the truncated flag and without the error flag, which only its end carries.
  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      event_record[s] = event_head[s];
      if (event_cut[s]) begin
        event_record[s][REC_CELL]                      = 1'b0;
        event_record[s][REC_EOP]                       = 1'b1;
        event_record[s][REC_LENGTH_LSB +: LENGTH_BITS] = LENGTH_BITS'({event_open_cells[s], 8'd0});
        event_record[s][REC_FLAGS_LSB +: 2]            = 2'b10;
      end
    end
  end

  // GRANTS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant         <= '0;
      grant_drop    <= '0;
      drop_count    <= '0;
      event_cell    <= '0;
      event_valid   <= '0;
      event_cut     <= '0;
      commit_push   <= '0;
      link_stall    <= 1'b0;
      pending_stall <= 1'b0;
    end else begin
      grant         <= source_picked | discard;
      grant_drop    <= discard;
      for (int s = 0; s < GROUPS; s++)
        drop_count[s] <= discard[s] && head_eop[s] && !head[s][REC_FLAGS_LSB + 1];
      event_cell    <= source_picked;
      event_valid   <= source_picked | close;
      event_cut     <= cut;
      commit_push   <= dest_picked;
      link_stall    <= |(source_picked & source_link_wait[1]) | |(~source_picked & source_link_wait[0]);
      pending_stall <= |(source_picked & source_pending_wait[1]) | |(~source_picked & source_pending_wait[0]);
    end
  end

  always_ff @(posedge clk) begin
    grant_cell    <= picked_cell;
    event_cell_id <= picked_cell;
    event_head    <= head;
    for (int s = 0; s < GROUPS; s++) begin
      event_port[s] <= head_port[s];
      event_eop[s]  <= head_eop[s];
    end
    event_slot    <= record_slot;
    for (int d = 0; d < GROUPS; d++) begin
      commit_bank[d]  <= {pick_bank[d][2] | pick_bank[d][3], pick_bank[d][1] | pick_bank[d][3]};
      commit_words[d] <= pick_words[d];
      commit_owner[d] <= picked_owner[d];
    end
  end

  // The grant registers drive only the partition ports and the events have
  // copies of their own, so the port copies can be placed toward the pins.
  // The pick count shares the commit register.
  assign picks = commit_push;

  // CHECKS
  logic [10:0] open_sum;

  always_comb begin
    open_sum = '0;
    for (int q = 0; q < PORTS; q++)
      open_sum = open_sum + 11'(open_cells[q]);
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (11'(held_open + 11'($signed(held_change[0])) + 11'($signed(held_change[1]))
                  + 11'($signed(held_change[2])) + 11'($signed(held_change[3]))) == open_sum
              && held_open <= 11'(STORE_CELLS))
        else $error("writer_scheduler: %0d cells counted in open packets, the ports hold %0d", held_open, open_sum);
      for (int q = 0; q < PORTS; q++) begin
        assert (open_cells[q] < 6'd40)
          else $error("writer_scheduler: open packet of port %0d holds %0d cells", q, open_cells[q]);
      end
      for (int s = 0; s < GROUPS; s++) begin
        assert (!head_live[s] || head_cutting[s] == cutting[{2'(s), head_port[s]}])
          else $error("writer_scheduler: cut flag of the head of source %0d differs from its port's", s);
        assert (!(source_picked[s] && (cut[s] || skip[s])))
          else $error("writer_scheduler: source %0d matched while its head is dropped", s);
        assert (!(discard[s] && !(head_valid[s] && head_cell[s])))
          else $error("writer_scheduler: source %0d discards without a cell", s);
        assert (!event_valid[s] || {event_port[s], event_eop[s]}
                                   == {event_head[s][REC_PORT_LSB +: PORT_BITS], event_head[s][REC_EOP]})
          else $error("writer_scheduler: port copy of the event of source %0d differs from its record", s);
        assert (!(skip[s] && head_sop[s]))
          else $error("writer_scheduler: source %0d drops the start of a packet after a cut", s);
        for (int d = 0; d < GROUPS; d++) begin
          assert (!matched[s][d] || $onehot(candidate[s][d]))
            else $error("writer_scheduler: destination %0d matched without an eligible bank", d);
        end
        assert (!(head_valid[s] && !head_cell[s] && !head_eop[s]))
          else $error("writer_scheduler: closing record without eop from source %0d", s);
        assert (!(source_picked[s] && !(head_valid[s] && head_cell[s])))
          else $error("writer_scheduler: source %0d matched without a cell", s);
        assert (link_used[s] <= 4'(LINK_DEPTH))
          else $error("writer_scheduler: link queue %0d over its depth", s);
        assert (head_live[s] == head_valid[s])
          else $error("writer_scheduler: head copy of source %0d disagrees on valid", s);
        assert (!head_valid[s]
                || ({head_cell[s], head_sop[s], head_eop[s], head_words[s], head_port[s]}
                    == {head[s][REC_CELL], head[s][REC_SOP], head[s][REC_EOP],
                        head[s][REC_WORDS_LSB +: 2], head[s][REC_PORT_LSB +: PORT_BITS]}
                    && head_size[s] == 4'(1) << head[s][REC_WORDS_LSB +: 2]))
          else $error("writer_scheduler: head copy of source %0d differs from the queue head", s);
        assert (!head_live[s] || head_room[s] == pending_room[{2'(s), head_port[s]}])
          else $error("writer_scheduler: head room of source %0d differs from its port's count", s);
      end
      assert ($onehot(rotate))
        else $error("writer_scheduler: rotate %b is not one-hot", rotate);
      for (int q = 0; q < PORTS; q++) begin
        assert (pending_count[q] <= 3'(PENDING_DEPTH))
          else $error("writer_scheduler: pending packets of port %0d over the depth", q);
      end
    end
  end

endmodule
