// Free lists, allocation map and picked-word counts of one destination partition.
module writer_free_list
  import ibw_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            enable,

  // PICK
  input  logic            pick,
  input  logic [3:0]      pick_bank,        // one-hot
  input  logic [1:0]      pick_words,
  output logic [15:0]     eligible,         // [4b+w] bank b takes w+1 words now
  output logic [15:0]     better,           // [4b+c] bank b preferred to bank c
  output logic [3:0][5:0] head_slot,
  output logic [3:0]      next_one,         // [w] one bank takes w+1 words next cycle
  output logic [3:0]      next_two,         // [w] two banks do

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

  localparam int BANKS = 4;

  // BANK STATE
  logic [BANKS-1:0][6:0] fresh;            // next slot never handed out, 64 when none is left
  logic [BANKS-1:0][5:0] first;            // prefetched list entries
  logic [BANKS-1:0][5:0] second;
  logic [BANKS-1:0][1:0] prefetched;
  logic [BANKS-1:0]      arriving;         // list read of the previous cycle lands now
  logic [BANKS-1:0][6:0] stored;           // entries in the macro, not yet read
  logic [BANKS-1:0][5:0] read_pointer;
  logic [BANKS-1:0][5:0] write_pointer;
  logic [BANKS-1:0][3:0] pending;          // picked words not yet committed, less the commit of this cycle
  logic [BANKS-1:0]      popped;
  logic [15:0]           eligible_flag;
  logic [1:0]            read_turn;
  logic [1:0]            tie_turn;

  // RETURN PIPELINE
  // Returns are held three cycles before they clear the map, so that a read
  // request issued no later than its return still finds the cell allocated.
  logic       return1_valid;
  logic [7:0] return1_cell;
  logic       return2_valid;
  logic [7:0] return2_cell;
  logic       return3_valid;
  logic [7:0] return3_cell;
  logic       return3_allocated;
  logic [255:0] allocated;

  logic       accept;
  logic [1:0] return_bank;
  logic [5:0] return_slot;

  assign accept      = return3_valid && return3_allocated;
  assign return_bank = return3_cell[7:6];
  assign return_slot = return3_cell[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return1_valid <= 1'b0;
      return2_valid <= 1'b0;
      return3_valid <= 1'b0;
      stray         <= 1'b0;
    end else begin
      return1_valid <= return_valid && enable;
      return2_valid <= return1_valid;
      return3_valid <= return2_valid;
      stray         <= return3_valid && !return3_allocated;
    end
  end

  always_ff @(posedge clk) begin
    return1_cell      <= return_cell;
    return2_cell      <= return1_cell;
    return3_cell      <= return2_cell;
    return3_allocated <= allocated[return2_cell] && !(accept && return3_cell == return2_cell);
  end

  // LIST WRITES AND READS
  logic [BANKS-1:0] direct;
  logic [BANKS-1:0] list_write;
  logic [BANKS-1:0] need;
  logic [BANKS-1:0] read_bank;
  logic             read_issue;
  logic [5:0]       read_address;
  logic [63:0]      list_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      direct[b]     = accept && return_bank == 2'(b) && stored[b] == '0
                      && (3'(prefetched[b]) + 3'(arriving[b]) <= 3'd1);
      list_write[b] = accept && return_bank == 2'(b) && !direct[b];
      need[b]       = stored[b] != '0 && (3'(prefetched[b]) + 3'(arriving[b]) <= 3'd1);
    end
  end

  always_comb begin
    read_bank    = '0;
    read_address = '0;
    for (int i = BANKS - 1; i >= 0; i--) begin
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
  logic [BANKS-1:0]           from_fresh;
  logic [BANKS-1:0]           take;
  logic [BANKS-1:0][3:0]      pending_released;
  logic [BANKS-1:0][3:0][3:0] pending_added;     // [b][w] after a pick of w+1 words
  logic [BANKS-1:0]           slot_kept;
  logic [15:0]                eligible_next;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      from_fresh[b] = !fresh[b][6];
      take[b]       = pick && pick_bank[b];
      head_slot[b]  = from_fresh[b] ? fresh[b][5:0] : first[b];
      pending_released[b] = pending[b];
      if (commit_valid && commit_bank == 2'(b))
        pending_released[b] = pending[b] - 4'(commit_words) - 4'd1;
      for (int w = 0; w < 4; w++)
        pending_added[b][w] = pending_released[b] + 4'(w) + 4'd1;
      slot_kept[b] = from_fresh[b] || prefetched[b] != '0 || arriving[b] || direct[b];
      for (int w = 0; w < 4; w++)
        eligible_next[4*b + w] = slot_kept[b] && (5'(pending[b]) + 5'(w) + 5'd1 <= 5'(BUFFER_WORDS));
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic [2:0] banks;
      banks = '0;
      for (int b = 0; b < BANKS; b++)
        banks = banks + 3'(eligible_next[4*b + w]);
      next_one[w] = banks >= 3'd1;
      next_two[w] = banks >= 3'd2;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < 4; w++)
        eligible[4*b + w] = eligible_flag[4*b + w] && !popped[b];
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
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
      fresh         <= '0;
      prefetched    <= '0;
      arriving      <= '0;
      stored        <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      pending       <= '0;
      popped        <= '0;
      eligible_flag <= '0;
      free_count    <= {BANKS{7'd64}};
      read_turn     <= '0;
      tie_turn      <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        prefetched[b] <= prefetched[b] - 2'(take[b] && !from_fresh[b]) + 2'(arriving[b]) + 2'(direct[b]);
        if (take[b] && from_fresh[b])
          fresh[b] <= fresh[b] + 7'd1;
        arriving[b] <= read_bank[b];
        stored[b] <= stored[b] + 7'(list_write[b]) - 7'(read_bank[b]);
        if (read_bank[b])
          read_pointer[b] <= read_pointer[b] + 6'd1;
        if (list_write[b])
          write_pointer[b] <= write_pointer[b] + 6'd1;
        pending[b] <= take[b] ? pending_added[b][pick_words] : pending_released[b];
        free_count[b] <= free_count[b] - 7'(take[b]) + 7'(accept && return_bank == 2'(b));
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
  // excluded next cycle, so the stale count never decides.
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < BANKS; c++) begin
        if (b == c)
          better[4*b + c] <= 1'b0;
        else if (free_count[b] != free_count[c])
          better[4*b + c] <= free_count[b] > free_count[c];
        else
          better[4*b + c] <= 2'(b - int'(tie_turn)) < 2'(c - int'(tie_turn));
      end
    end
  end

  // ALLOCATION MAP
  logic       set_valid;
  logic [7:0] set_cell;

  always_ff @(posedge clk) begin
    if (!rst_n)
      set_valid <= 1'b0;
    else
      set_valid <= pick;
  end

  always_ff @(posedge clk) begin
    set_cell[7:6] <= {pick_bank[2] | pick_bank[3], pick_bank[1] | pick_bank[3]};
    set_cell[5:0] <= '0;
    for (int b = 0; b < BANKS; b++) begin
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
      assert (!(pick && !$onehot(pick_bank)))
        else $error("writer_free_list: pick without a single bank");
      for (int b = 0; b < BANKS; b++) begin
        assert (!(take[b] && !eligible[4*b + int'(pick_words)]))
          else $error("writer_free_list: pick of bank %0d, which is not eligible", b);
        assert (pending[b] <= 4'(BUFFER_WORDS))
          else $error("writer_free_list: bank %0d holds %0d picked words", b, pending[b]);
        assert (!(commit_valid && commit_bank == 2'(b) && 5'(pending[b]) < 5'(commit_words) + 5'd1))
          else $error("writer_free_list: commit of bank %0d without picked words", b);
        assert (8'(free_count[b]) == 8'd64 - 8'(fresh[b]) + 8'(prefetched[b]) + 8'(arriving[b]) + 8'(stored[b]))
          else $error("writer_free_list: free count of bank %0d disagrees with the list", b);
        assert (prefetched[b] <= 2'd2)
          else $error("writer_free_list: prefetch of bank %0d overfilled", b);
      end
    end
  end

endmodule
