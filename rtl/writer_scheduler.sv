// Write scheduler: matches ready cells to destination partitions and picks their banks.
module writer_scheduler
  import ibw_pkg::*;
(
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
  input  logic [GROUPS-1:0][3:0][5:0]      head_slot,
  input  logic [GROUPS-1:0][3:0]           next_one,      // [w] one bank takes w+1 words next cycle
  input  logic [GROUPS-1:0][3:0]           next_two,      // [w] two banks do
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

  // HEAD FIELDS
  logic [GROUPS-1:0]      head_cell;
  logic [GROUPS-1:0]      head_sop;
  logic [GROUPS-1:0]      head_eop;
  logic [GROUPS-1:0][1:0] head_words;
  logic [GROUPS-1:0][2:0] head_port;

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      head_cell[s]  = head[s][REC_CELL];
      head_sop[s]   = head[s][REC_SOP];
      head_eop[s]   = head[s][REC_EOP];
      head_words[s] = head[s][REC_WORDS_LSB +: 2];
      head_port[s]  = head[s][REC_PORT_LSB +: PORT_BITS];
    end
  end

  // STATE
  logic [GROUPS-1:0][GROUPS-1:0] request;       // [s][d], valid for this cycle
  logic [1:0]                    rotate;
  logic [GROUPS-1:0][1:0]        source_busy;   // further cycles of the current burst
  logic [GROUPS-1:0][1:0]        dest_busy;
  logic [GROUPS-1:0][3:0]        link_used;
  logic [PORTS-1:0][2:0]         pending_count;
  logic [PORTS-1:0]              pending_room;    // a packet can open
  logic [PORTS-1:0]              pending_spare;   // two packets can open
  logic [PORTS-1:0][1:0]         tail_slot;

  // CLOSING RECORDS
  logic [GROUPS-1:0] close;

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      close[s] = head_valid[s] && !head_cell[s]
                 && (link_used[s] < 4'(LINK_DEPTH))
                 && (!head_sop[s] || pending_room[{2'(s), head_port[s]}]);
    end
  end

  // MATCHING
  // A wrapped wavefront over the four diagonals; the diagonal that goes first
  // rotates after every cycle with a pick. With every request present the first
  // diagonal alone is a full permutation.
  logic [3:0][GROUPS-1:0][GROUPS-1:0] option;
  logic [GROUPS-1:0][GROUPS-1:0]      matched;

  always_comb begin
    logic [GROUPS-1:0] row_used;
    logic [GROUPS-1:0] column_used;
    for (int first = 0; first < 4; first++) begin
      row_used    = '0;
      column_used = '0;
      option[first] = '0;
      for (int step = 0; step < 4; step++) begin
        for (int s = 0; s < GROUPS; s++) begin
          option[first][s][(s + first + step) % 4] = request[s][(s + first + step) % 4]
                                                     && !row_used[s]
                                                     && !column_used[(s + first + step) % 4];
        end
        for (int s = 0; s < GROUPS; s++) begin
          if (option[first][s][(s + first + step) % 4]) begin
            row_used[s] = 1'b1;
            column_used[(s + first + step) % 4] = 1'b1;
          end
        end
      end
    end
    matched = option[rotate];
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
        dest_single[d]   |= matched[s][d] && (head_words[s] == 2'd0);
      end
    end
  end

  assign pop = source_picked | close;

  // BANK CHOICE
  // Each destination's choice is made for all four cell sizes in parallel with
  // the matching, so the match only selects among finished candidates.
  logic [GROUPS-1:0][3:0][3:0]         choice;      // [d][w] one-hot bank
  logic [GROUPS-1:0][GROUPS-1:0][3:0]  candidate;   // [s][d] one-hot bank
  logic [GROUPS-1:0][GROUPS-1:0][5:0]  candidate_slot;

  always_comb begin
    for (int d = 0; d < GROUPS; d++) begin
      for (int w = 0; w < 4; w++) begin
        for (int b = 0; b < 4; b++) begin
          choice[d][w][b] = eligible[d][4*b + w];
          for (int c = 0; c < 4; c++) begin
            if (c != b)
              choice[d][w][b] &= !eligible[d][4*c + w] || better[d][4*b + c];
          end
        end
      end
    end
    for (int s = 0; s < GROUPS; s++) begin
      for (int d = 0; d < GROUPS; d++) begin
        candidate[s][d]      = choice[d][head_words[s]];
        candidate_slot[s][d] = '0;
        for (int b = 0; b < 4; b++) begin
          if (candidate[s][d][b])
            candidate_slot[s][d] |= head_slot[d][b];
        end
      end
    end
  end

  // PICKS
  logic [GROUPS-1:0][CELL_BITS-1:0] picked_cell;   // [s]
  logic [GROUPS-1:0][6:0]           picked_owner;  // [d]
  logic [GROUPS-1:0][1:0]           packet_slot;   // [s]

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      packet_slot[s] = tail_slot[{2'(s), head_port[s]}];
      if (!head_sop[s])
        packet_slot[s] = packet_slot[s] - 2'd1;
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
          picked_cell[s]  |= {2'(d),
                              candidate[s][d][2] | candidate[s][d][3],
                              candidate[s][d][1] | candidate[s][d][3],
                              candidate_slot[s][d]};
        end
      end
    end
  end

  // NEXT REQUESTS
  // Requests for the next cycle are built for both outcomes of this cycle's
  // match and selected by it. A destination picked now loses one bank to the
  // exclusion, so it is offered only where two banks fit the cell. A source
  // that is not picked is also built both with and without a closing record
  // popped, so that close selects a finished result.
  logic [1:0][GROUPS-1:0]      source_ok;        // [picked][s]
  logic [1:0][GROUPS-1:0][1:0] source_words;
  logic [1:0][GROUPS-1:0]      source_link_wait;
  logic [1:0][GROUPS-1:0]      source_pending_wait;
  logic [2:0][GROUPS-1:0]      outcome_ok;       // [held, closed, picked][s]
  logic [2:0][GROUPS-1:0][1:0] outcome_words;
  logic [2:0][GROUPS-1:0]      outcome_link_wait;
  logic [2:0][GROUPS-1:0]      outcome_pending_wait;
  logic [GROUPS-1:0][2:0]      link_add;

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      link_add[s] = 3'(!head_sop[s]) + 3'(head_eop[s]);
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
          adding      = link_add[s];
          free        = (head_words[s] == 2'd0);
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
        if (allocating && next_port == head_port[s])
          pending_ok = pending_spare[{2'(s), next_port}];
        else
          pending_ok = pending_room[{2'(s), next_port}];
        pending_ok = pending_ok || !next_record[REC_SOP];
        link_ok    = (5'(link_used[s]) + 5'(adding)) <= 5'(LINK_DEPTH - 2);
        cell_ready = next_valid && next_record[REC_CELL] && free;
        outcome_ok[v][s]           = cell_ready && pending_ok && link_ok;
        outcome_link_wait[v][s]    = cell_ready && pending_ok && !link_ok;
        outcome_pending_wait[v][s] = cell_ready && !pending_ok;
        outcome_words[v][s]        = next_record[REC_WORDS_LSB +: 2];
      end
      source_ok[1][s]           = outcome_ok[2][s];
      source_words[1][s]        = outcome_words[2][s];
      source_link_wait[1][s]    = outcome_link_wait[2][s];
      source_pending_wait[1][s] = outcome_pending_wait[2][s];
      source_ok[0][s]           = close[s] ? outcome_ok[1][s] : outcome_ok[0][s];
      source_words[0][s]        = close[s] ? outcome_words[1][s] : outcome_words[0][s];
      source_link_wait[0][s]    = close[s] ? outcome_link_wait[1][s] : outcome_link_wait[0][s];
      source_pending_wait[0][s] = close[s] ? outcome_pending_wait[1][s] : outcome_pending_wait[0][s];
    end
  end

  // Each request is finished for every outcome of the match before the match
  // is known, so the match only steers a short mux at the end.
  logic [GROUPS-1:0][GROUPS-1:0] next_request;
  logic [1:0][GROUPS-1:0][GROUPS-1:0] fits_two;    // [picked][s][d] two banks take the cell
  logic [1:0][GROUPS-1:0][GROUPS-1:0] fits_one;    // [picked][s][d] one bank takes it, destination not picked

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int s = 0; s < GROUPS; s++) begin
        for (int d = 0; d < GROUPS; d++) begin
          fits_two[o][s][d] = source_ok[o][s] && next_two[d][source_words[o][s]];
          fits_one[o][s][d] = source_ok[o][s] && (dest_busy[d] <= 2'd1) && next_one[d][source_words[o][s]];
        end
      end
    end
    for (int s = 0; s < GROUPS; s++) begin
      for (int d = 0; d < GROUPS; d++) begin
        logic [1:0] when_picked;
        logic [1:0] when_free;
        when_picked = {fits_two[1][s][d], fits_two[0][s][d]} & {2{dest_single[d]}};
        when_free   = {fits_one[1][s][d], fits_one[0][s][d]};
        if (dest_picked[d])
          next_request[s][d] = source_picked[s] ? when_picked[1] : when_picked[0];
        else
          next_request[s][d] = source_picked[s] ? when_free[1] : when_free[0];
      end
    end
  end

  // SCHEDULER STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request     <= '0;
      rotate      <= '0;
      source_busy <= '0;
      dest_busy   <= '0;
      link_used   <= '0;
    end else begin
      request <= next_request;
      if (|dest_picked)
        rotate <= rotate + 2'd1;
      for (int s = 0; s < GROUPS; s++) begin
        if (source_picked[s])
          source_busy[s] <= head_words[s];
        else if (source_busy[s] != 2'd0)
          source_busy[s] <= source_busy[s] - 2'd1;
        link_used[s] <= link_used[s]
                        + (source_picked[s] ? 4'(link_add[s]) : 4'(close[s]))
                        - 4'(link_dequeue[s]);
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_count <= '0;
      pending_room  <= '1;
      pending_spare <= '1;
      tail_slot     <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        logic       opening;
        logic       leaving;
        logic [2:0] kept;
        logic [2:0] opened;
        opening = pop[q / GROUP_PORTS] && head_sop[q / GROUP_PORTS]
                  && (head_port[q / GROUP_PORTS] == 3'(q % GROUP_PORTS));
        leaving = release_valid[q / GROUP_PORTS]
                  && (release_port[q / GROUP_PORTS] == 3'(q % GROUP_PORTS));
        kept   = pending_count[q] - 3'(leaving);
        opened = kept + 3'd1;
        pending_count[q] <= opening ? opened : kept;
        pending_room[q]  <= opening ? (opened < 3'(PENDING_DEPTH)) : (kept < 3'(PENDING_DEPTH));
        pending_spare[q] <= opening ? (opened < 3'(PENDING_DEPTH - 1)) : (kept < 3'(PENDING_DEPTH - 1));
        if (opening)
          tail_slot[q] <= tail_slot[q] + 2'd1;
      end
    end
  end

  // GRANTS AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant         <= '0;
      event_cell    <= '0;
      event_valid   <= '0;
      commit_push   <= '0;
      link_stall    <= 1'b0;
      pending_stall <= 1'b0;
    end else begin
      grant         <= source_picked;
      event_cell    <= source_picked;
      event_valid   <= pop;
      commit_push   <= dest_picked;
      link_stall    <= |(source_picked & source_link_wait[1]) | |(~source_picked & source_link_wait[0]);
      pending_stall <= |(source_picked & source_pending_wait[1]) | |(~source_picked & source_pending_wait[0]);
    end
  end

  always_ff @(posedge clk) begin
    grant_cell    <= picked_cell;
    event_cell_id <= picked_cell;
    event_record  <= head;
    event_slot    <= packet_slot;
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
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < GROUPS; s++) begin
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
      end
      for (int q = 0; q < PORTS; q++) begin
        assert (pending_count[q] <= 3'(PENDING_DEPTH))
          else $error("writer_scheduler: pending packets of port %0d over the depth", q);
      end
    end
  end

endmodule
