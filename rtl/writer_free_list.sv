// Free lists, allocation map and picked-word counts of one destination partition.
module writer_free_list
  import ibw_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,

  // PICK
  input  logic            pick,
  input  logic [3:0]      pick_bank,        // one-hot
  input  logic [1:0]      pick_words,
  output logic [15:0]     eligible,         // [4b+w] bank b takes w+1 words now
  output logic [15:0]     better,           // [4b+c] bank b preferred to bank c
  output logic [15:0]     better_single,    // [4b+c] the same for a one-word cell
  output logic [3:0][5:0] head_slot,
  output logic [3:0]      next_one,         // [w] one bank takes w+1 words next cycle
  output logic [3:0][3:0] next_other,       // [b][w] a bank other than b does

  // COMMIT PROCESSED NEXT CYCLE
  input  logic            commit_valid,
  input  logic [1:0]      commit_bank,
  input  logic [1:0]      commit_words,

  // RETURNS
  input  logic            return_valid,
  input  logic [7:0]      return_cell,
  output logic            stray,

  // LOOKUPS
  input  logic [7:0]      lookup_cell,
  output logic            lookup_free,

  output logic [3:0][6:0] free_count,

  // MBIST
  input  logic            bist_en,
  input  logic            bist_write,
  input  logic            bist_read,
  input  logic [7:0]      bist_addr,
  input  logic            bist_data,
  output logic            bist_match
);

  // One list per value of the bank field. Lists of banks at or above BANKS
  // start empty and never receive a slot, so those banks are never eligible.
  localparam int LISTS = 4;
  localparam logic [LISTS-1:0] PRESENT = LISTS'((1 << BANKS) - 1);

  // Counts from 0 to 7 - w, which leave room for w + 1 more words.
  function automatic logic [15:0] room_mask(input int w);
    return 16'((1 << (BUFFER_WORDS - w)) - 1);
  endfunction

  // A one-hot count of 16 moved up by steps, modulo 16.
  function automatic logic [15:0] rotated(input logic [15:0] count, input int steps);
    for (int i = 0; i < 16; i++)
      rotated[(i + steps) % 16] = count[i];
  endfunction

  // BANK STATE
  logic [LISTS-1:0][6:0]  fresh;           // next slot never handed out, 64 when none is left
  logic [LISTS-1:0][5:0]  first;           // prefetched list entries
  logic [LISTS-1:0][5:0]  second;
  logic [LISTS-1:0][1:0]  prefetched;
  logic [LISTS-1:0]       arriving;        // list read of the previous cycle lands now
  logic [LISTS-1:0]       slot_held;       // a fresh, prefetched or arriving slot
  logic [LISTS-1:0][6:0]  stored;          // entries in the macro, not yet read
  logic [LISTS-1:0]       stored_empty;    // no entry in the macro
  logic [LISTS-1:0][5:0]  read_pointer;
  logic [LISTS-1:0][5:0]  write_pointer;
  logic [LISTS-1:0][15:0] pending_hot;     // picked words not yet committed, less the commit of this cycle, one-hot
  logic [LISTS-1:0][3:0]  pending;         // the same count in binary
  logic [LISTS-1:0][3:0]  room;            // [b][w] the buffer of bank b has room for w+1 more words
  logic [LISTS-1:0]       popped;
  logic [15:0]            eligible_flag;
  logic [1:0]             read_turn;
  logic [1:0]             tie_turn;

  // RETURN PIPELINE
  // Returns are held three cycles before they clear the map, so that a read
  // request issued no later than its return still finds the cell allocated.
  logic             return1_valid;
  logic [7:0]       return1_cell;
  logic             return2_valid;
  logic [7:0]       return2_cell;
  logic             return3_valid;
  logic [7:0]       return3_cell;
  logic [15:0]      return1_group_hot;  // return1_cell[7:4] one-hot
  logic [7:0]       return1_pair_hot;   // return1_cell[3:1] one-hot
  logic [15:0]      return2_group_hot;
  logic [7:0]       return2_pair_hot;
  logic [1:0]       return3_pair;       // map bits of return3_cell with either last bit
  logic             return3_allocated;
  logic [LISTS-1:0] return3_bank;       // return3_valid in the bit of return3_cell's bank
  logic [255:0]     allocated;

  logic             set_valid;
  logic [7:0]       set_cell;
  logic             accept;
  logic [LISTS-1:0] accept_bank;
  logic [1:0]       return_bank;
  logic [5:0]       return_slot;

  assign return3_allocated = return3_pair[return3_cell[0]];
  assign accept            = return3_valid && return3_allocated;
  assign accept_bank       = return3_bank & {LISTS{return3_allocated}};
  assign return_bank       = return3_cell[7:6];
  assign return_slot       = return3_cell[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
      return3_valid <= 1'b0;
      return3_bank  <= '0;
      stray         <= 1'b0;
    end else begin
      return1_valid <= return_valid && enable;
      return2_valid <= return1_valid;
      return3_valid <= return2_valid;
      for (int b = 0; b < LISTS; b++)
        return3_bank[b] <= return2_valid && return2_cell[7:6] == 2'(b);
      stray         <= return3_valid && !return3_allocated;
    end
  end

  // The map read for a return can't start before return2, because
  // return1_cell reaches the map only through a cycle of wire. Its selects
  // are therefore decoded one-hot into return1, whose input has slack, and
  // the map is read down to a pair of bits, of which the last cell bit picks
  // one in the next cycle.
  always_ff @(posedge clk) begin
    return1_cell      <= return_cell;
    return1_group_hot <= 16'd1 << return_cell[7:4];
    return1_pair_hot  <= 8'd1 << return_cell[3:1];
    return2_cell      <= return1_cell;
    return2_group_hot <= return1_group_hot;
    return2_pair_hot  <= return1_pair_hot;
    return3_cell      <= return2_cell;
    for (int j = 0; j < 2; j++) begin
      logic [15:0] group_bit;
      for (int g = 0; g < 16; g++) begin
        group_bit[g] = 1'b0;
        for (int i = 0; i < 8; i++)
          group_bit[g] = group_bit[g] || (return2_pair_hot[i] && allocated[16*g + 2*i + j]);
      end
      return3_pair[j] <= |(group_bit & return2_group_hot)
                         && !(accept && return3_cell == {return2_cell[7:1], 1'(j)});
    end
  end

  // LIST WRITES AND READS
  logic [LISTS-1:0] direct;
  logic [LISTS-1:0] list_write;
  logic [LISTS-1:0] need;
  logic [LISTS-1:0] read_bank;
  logic             read_issue;
  logic [5:0]       read_address;
  logic [63:0]      list_data;

  logic [LISTS-1:0] low;                   // at most one entry prefetched or arriving

  always_comb begin
    for (int b = 0; b < LISTS; b++) begin
      low[b]        = prefetched[b] == 2'd0 || (prefetched[b] == 2'd1 && !arriving[b]);
      direct[b]     = accept_bank[b] && stored_empty[b] && low[b];
      list_write[b] = accept_bank[b] && !direct[b];
      need[b]       = !stored_empty[b] && low[b];
    end
  end

  always_comb begin
    read_bank    = '0;
    read_address = '0;
    for (int i = LISTS - 1; i >= 0; i--) begin
      if (need[2'(read_turn + 2'(i))]) begin
        read_bank    = '0;
        read_bank[2'(read_turn + 2'(i))] = 1'b1;
        read_address = read_pointer[2'(read_turn + 2'(i))];
      end
    end
  end

  assign read_issue = |need;

  lib_rf_64x64 u_list (
    .clk          (clk),
    .read_enable  (read_issue),
    .read_addr    (read_address),
    .read_data    (list_data),
    .write_enable (|list_write),
    .write_addr   (write_pointer[return_bank]),
    .write_data   ({4{10'd0, return_slot}}),
    .write_mask   (64'hffff << (16 * return_bank)),
    .bist_en      (bist_en),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_match   (bist_match)
  );

  // BANK UPDATE
  // Every next value is built twice, with and without a pop of the bank, so the
  // pick's bank select is the last gate before the registers.
  logic [LISTS-1:0]            from_fresh;
  logic [LISTS-1:0]            take;
  logic [LISTS-1:0]            releasing;
  logic [LISTS-1:0][15:0]      pending_released;
  logic [LISTS-1:0][3:0][15:0] pending_added;    // [b][v] after a pick of v+1 words
  logic [LISTS-1:0][3:0]       room_released;
  logic [LISTS-1:0][3:0][3:0]  room_added;       // [b][v][w] room after a pick of v+1 words
  logic [LISTS-1:0][1:0]       prefetch_kept;
  logic [LISTS-1:0][1:0]       prefetch_taken;   // after a pop of the bank
  logic [LISTS-1:0]            held_kept;
  logic [LISTS-1:0]            held_taken;
  logic [LISTS-1:0]            slot_filled;      // the return keeps a slot if it is accepted
  logic [1:0][15:0]            eligible_case;    // [a] eligible_next when return3_allocated is a
  logic [15:0]                 eligible_next;
  logic [LISTS-1:0][6:0]       stored_next;
  logic [LISTS-1:0][6:0]       free_kept;
  logic [LISTS-1:0][6:0]       free_taken;
  logic [LISTS-1:0][6:0]       free_more;
  logic [LISTS-1:0][6:0]       free_less;

  always_comb begin
    for (int b = 0; b < LISTS; b++) begin
      from_fresh[b] = !fresh[b][6];
      take[b]       = pick && pick_bank[b];
      head_slot[b]  = from_fresh[b] ? fresh[b][5:0] : first[b];
      // The count is held one-hot, so adding and taking off words only
      // rotates it, and the commit and the pick select among the rotations.
      pending[b] = '0;
      for (int i = 0; i < 16; i++)
        if (pending_hot[b][i])
          pending[b] = 4'(i);
      releasing[b] = commit_valid && commit_bank == 2'(b);
      case (commit_words)
        2'd0:    pending_released[b] = rotated(pending_hot[b], 15);
        2'd1:    pending_released[b] = rotated(pending_hot[b], 14);
        2'd2:    pending_released[b] = rotated(pending_hot[b], 13);
        default: pending_released[b] = rotated(pending_hot[b], 12);
      endcase
      if (!releasing[b])
        pending_released[b] = pending_hot[b];
      for (int v = 0; v < 4; v++)
        pending_added[b][v] = rotated(pending_released[b], v + 1);
      for (int w = 0; w < 4; w++) begin
        room_released[b][w] = |(pending_released[b] & room_mask(w));
        for (int v = 0; v < 4; v++)
          room_added[b][v][w] = |(pending_added[b][v] & room_mask(w));
      end

      prefetch_kept[b]  = prefetched[b] + 2'(arriving[b]) + 2'(direct[b]);
      prefetch_taken[b] = prefetch_kept[b] - 2'(!from_fresh[b]);
      held_kept[b]      = from_fresh[b] || prefetch_kept[b] != '0 || read_bank[b];
      held_taken[b]     = (from_fresh[b] && fresh[b] != 7'd63) || prefetch_taken[b] != '0 || read_bank[b];

      // The return's term leaves out low, since the prefetch terms hold whenever low is false.
      slot_filled[b] = return3_bank[b] && stored_empty[b];
      for (int w = 0; w < 4; w++) begin
        eligible_case[0][4*b + w] = slot_held[b] && room[b][w];
        eligible_case[1][4*b + w] = (slot_held[b] || slot_filled[b]) && room[b][w];
      end
      case ({list_write[b], read_bank[b]})
        2'b10:   stored_next[b] = stored[b] + 7'd1;
        2'b01:   stored_next[b] = stored[b] - 7'd1;
        default: stored_next[b] = stored[b];
      endcase
      free_more[b]  = free_count[b] + 7'd1;
      free_less[b]  = free_count[b] - 7'd1;
      free_kept[b]  = accept_bank[b] ? free_more[b] : free_count[b];
      free_taken[b] = accept_bank[b] ? free_count[b] : free_less[b];
    end
  end

  // The return's map bit comes last, so the bank counts are formed for both
  // of its values and it only selects. The bank popped now is excluded next
  // cycle, and the pick selects its own term from next_other.
  logic [1:0][3:0]      one_case;
  logic [1:0][3:0][3:0] other_case;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int w = 0; w < 4; w++) begin
        one_case[a][w] = 1'b0;
        for (int b = 0; b < LISTS; b++) begin
          one_case[a][w] = one_case[a][w] || eligible_case[a][4*b + w];
          other_case[a][b][w] = 1'b0;
          for (int c = 0; c < LISTS; c++)
            if (c != b)
              other_case[a][b][w] = other_case[a][b][w] || eligible_case[a][4*c + w];
        end
      end
    end
  end

  assign eligible_next = return3_allocated ? eligible_case[1] : eligible_case[0];
  assign next_one      = return3_allocated ? one_case[1] : one_case[0];
  assign next_other    = return3_allocated ? other_case[1] : other_case[0];

  always_comb begin
    for (int b = 0; b < LISTS; b++)
      for (int w = 0; w < 4; w++)
        eligible[4*b + w] = eligible_flag[4*b + w] && !popped[b];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < LISTS; b++) begin
      logic [5:0] incoming_first;
      logic [5:0] incoming_second;
      incoming_first  = arriving[b] ? list_data[16*b +: 6] : return_slot;
      incoming_second = return_slot;
      if (take[b] && !from_fresh[b]) begin
        first[b]  <= (prefetched[b] == 2'd2) ? second[b] : incoming_first;
        second[b] <= (prefetched[b] == 2'd2) ? incoming_first : incoming_second;
      end else begin
        if (prefetched[b] == 2'd0)
          first[b] <= incoming_first;
        if (prefetched[b] == 2'd1)
          second[b] <= incoming_first;
        else if (prefetched[b] == 2'd0)
          second[b] <= incoming_second;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < LISTS; b++) begin
        fresh[b]      <= PRESENT[b] ? 7'd0 : 7'd64;
        free_count[b] <= PRESENT[b] ? 7'd64 : 7'd0;
      end
      prefetched    <= '0;
      arriving      <= '0;
      stored        <= '0;
      stored_empty  <= '1;
      read_pointer  <= '0;
      write_pointer <= '0;
      pending_hot   <= {LISTS{16'd1}};
      slot_held     <= PRESENT;
      room          <= '1;
      popped        <= '0;
      eligible_flag <= '0;
      read_turn     <= '0;
      tie_turn      <= '0;
    end else begin
      for (int b = 0; b < LISTS; b++) begin
        prefetched[b] <= take[b] ? prefetch_taken[b] : prefetch_kept[b];
        slot_held[b]  <= take[b] ? held_taken[b] : held_kept[b];
        room[b]       <= take[b] ? room_added[b][pick_words] : room_released[b];
        if (take[b] && from_fresh[b])
          fresh[b] <= fresh[b] + 7'd1;
        arriving[b] <= read_bank[b];
        stored[b]   <= stored_next[b];
        case ({list_write[b], read_bank[b]})
          2'b10:   stored_empty[b] <= stored[b] == 7'h7f;
          2'b01:   stored_empty[b] <= stored[b] == 7'd1;
          default: stored_empty[b] <= stored_empty[b];
        endcase
        if (read_bank[b])
          read_pointer[b] <= read_pointer[b] + 6'd1;
        if (list_write[b])
          write_pointer[b] <= write_pointer[b] + 6'd1;
        pending_hot[b] <= take[b] ? pending_added[b][pick_words] : pending_released[b];
        free_count[b] <= take[b] ? free_taken[b] : free_kept[b];
      end
      popped        <= take;
      eligible_flag <= eligible_next;
      if (read_issue)
        read_turn <= read_turn + 2'd1;
      if (pick)
        tie_turn <= tie_turn + 2'd1;
    end
  end

  // PREFERENCE
  // Built from this cycle's counts for the next cycle. The bank popped now is
  // excluded next cycle, so the stale count never decides. A one-word cell
  // goes first to a bank without room for a full cell, so that a run of
  // them leaves the other banks free for the next full cell.
  logic [15:0]      slot_better;
  logic [LISTS-1:0] crowded;             // no room for a full cell

  always_comb begin
    for (int b = 0; b < LISTS; b++)
      crowded[b] = !room[b][3];
  end

  always_comb begin
    for (int b = 0; b < LISTS; b++) begin
      for (int c = 0; c < LISTS; c++) begin
        if (b == c)
          slot_better[4*b + c] = 1'b0;
        else if (free_count[b] != free_count[c])
          slot_better[4*b + c] = free_count[b] > free_count[c];
        else
          slot_better[4*b + c] = 2'(b - int'(tie_turn)) < 2'(c - int'(tie_turn));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < LISTS; b++) begin
      for (int c = 0; c < LISTS; c++) begin
        better[4*b + c] <= slot_better[4*b + c];
        if (b != c && crowded[b] != crowded[c])
          better_single[4*b + c] <= crowded[b];
        else
          better_single[4*b + c] <= slot_better[4*b + c];
      end
    end
  end

  // ALLOCATION MAP
  always_ff @(posedge clk) begin
    if (!rst_n)
      set_valid <= 1'b0;
    else
      set_valid <= pick;
  end

  always_ff @(posedge clk) begin
    set_cell[7:6] <= {pick_bank[2] | pick_bank[3], pick_bank[1] | pick_bank[3]};
    set_cell[5:0] <= '0;
    for (int b = 0; b < LISTS; b++) begin
      if (pick_bank[b])
        set_cell[5:0] <= head_slot[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (set_valid && set_cell == 8'(i))
          allocated[i] <= 1'b1;
        else if (accept && return3_cell == 8'(i))
          allocated[i] <= 1'b0;
      end
    end
  end

  // LOOKUP
  // The map is read in two steps, a group of 16 in the cycle of the lookup
  // and the bit in the next. The group is taken as it stands in the lookup's
  // cycle, so the answer is the same as a read of the whole map then.
  logic [15:0] lookup_group;
  logic [3:0]  lookup_bit;

  always_ff @(posedge clk) begin
    lookup_group <= allocated[16*lookup_cell[7:4] +: 16];
    lookup_bit   <= lookup_cell[3:0];
  end

  assign lookup_free = !lookup_group[lookup_bit];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(set_valid && allocated[set_cell]))
        else $error("writer_free_list: cell %0d allocated twice", set_cell);
      assert (!(accept && !allocated[return3_cell]))
        else $error("writer_free_list: return of cell %0d passed the map check", return3_cell);
      assert (return2_group_hot == 16'd1 << return2_cell[7:4] && return2_pair_hot == 8'd1 << return2_cell[3:1])
        else $error("writer_free_list: one-hot selects of the return disagree with cell %0d", return2_cell);
      assert (!(pick && !$onehot(pick_bank)))
        else $error("writer_free_list: pick without a single bank");
      for (int b = 0; b < LISTS; b++) begin
        assert (!(take[b] && !eligible[4*b + int'(pick_words)]))
          else $error("writer_free_list: pick of bank %0d, which is not eligible", b);
        assert (slot_held[b] == (from_fresh[b] || prefetched[b] != '0 || arriving[b]))
          else $error("writer_free_list: held flag of bank %0d disagrees with its slots", b);
        for (int w = 0; w < 4; w++)
          assert (room[b][w] == |(pending_hot[b] & room_mask(w)))
            else $error("writer_free_list: room flag %0d of bank %0d disagrees with its count", w, b);
        assert ($onehot(pending_hot[b]))
          else $error("writer_free_list: picked-word count of bank %0d is not one-hot", b);
        assert (pending[b] <= 4'(BUFFER_WORDS))
          else $error("writer_free_list: bank %0d holds %0d picked words", b, pending[b]);
        assert (!(commit_valid && commit_bank == 2'(b) && 5'(pending[b]) < 5'(commit_words) + 5'd1))
          else $error("writer_free_list: commit of bank %0d without picked words", b);
        assert (8'(free_count[b]) == 8'd64 - 8'(fresh[b]) + 8'(prefetched[b]) + 8'(arriving[b]) + 8'(stored[b]))
          else $error("writer_free_list: free count of bank %0d disagrees with the list", b);
        assert (return3_bank[b] == (return3_valid && return3_cell[7:6] == 2'(b)))
          else $error("writer_free_list: bank flag %0d of the return disagrees with its cell", b);
        assert (stored_empty[b] == (stored[b] == '0))
          else $error("writer_free_list: empty flag of bank %0d disagrees with the stored count", b);
        assert (prefetched[b] <= 2'd2)
          else $error("writer_free_list: prefetch of bank %0d overfilled", b);
        for (int c = 0; c < LISTS; c++) begin
          assert (b == c ? !better_single[4*b + c] : better_single[4*b + c] != better_single[4*c + b])
            else $error("writer_free_list: one-word preference of banks %0d and %0d is not an order", b, c);
        end
      end
    end
  end

endmodule
