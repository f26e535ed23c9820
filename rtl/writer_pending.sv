// Pending packets of one source group and the release of their descriptors.
module writer_pending
  import ibw_pkg::*;
#(
  parameter logic [1:0] GROUP = 2'd0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // PICK EVENTS OF THIS SOURCE
  input  logic                      event_valid,
  input  logic                      event_cell,
  input  logic [REC_BITS-1:0]       event_record,
  input  logic [CELL_BITS-1:0]      event_cell_id,
  input  logic [1:0]                event_slot,

  // PROCESSED COMMITS OF EVERY DESTINATION
  input  logic [GROUPS-1:0]         done_valid,
  input  logic [GROUPS-1:0][6:0]    done_owner,

  // LINK ENTRIES WRITTEN
  input  logic                      links_valid,
  input  logic [2:0]                links_port,

  // DESCRIPTOR
  output logic                      desc_valid,
  output logic [2:0]                desc_port,
  output logic [CELL_BITS-1:0]      desc_head,
  output logic [LENGTH_BITS-1:0]    desc_length,
  output logic [TAG_BITS-1:0]       desc_tag,
  output logic [2:0]                desc_flags
);

  localparam int DEPTH = 4;

  // EVENT FIELDS
  logic [2:0] event_port;
  logic       event_sop;
  logic       event_eop;

  assign event_port = event_record[REC_PORT_LSB +: PORT_BITS];
  assign event_sop  = event_record[REC_SOP];
  assign event_eop  = event_record[REC_EOP];

  // PACKET TABLE
  // A slot's outstanding cells are uncommitted[q][k] less committed[q][k].
  // The commits of a cycle are counted into committed and taken off
  // uncommitted one cycle later, so that the match and the subtraction fall
  // in different cycles.
  logic [GROUP_PORTS-1:0][DEPTH-1:0][CELL_BITS-1:0]   head_cell;
  logic [GROUP_PORTS-1:0][DEPTH-1:0][TAG_BITS-1:0]    tag;
  logic [GROUP_PORTS-1:0][DEPTH-1:0][LENGTH_BITS-1:0] length;
  logic [GROUP_PORTS-1:0][DEPTH-1:0][2:0]             flags;
  logic [GROUP_PORTS-1:0][DEPTH-1:0][5:0]             uncommitted;   // picked cells, less commits before the last cycle
  logic [GROUP_PORTS-1:0][DEPTH-1:0][2:0]             committed;     // commits of the last cycle
  logic [GROUP_PORTS-1:0][DEPTH-1:0][5:0]             outstanding;   // picked cells not yet committed
  logic [GROUP_PORTS-1:0][1:0]                        oldest;
  logic [GROUP_PORTS-1:0][2:0]                        count;
  logic [GROUP_PORTS-1:0][2:0]                        linked;        // packets with every link entry written

  always_comb begin
    for (int q = 0; q < GROUP_PORTS; q++)
      for (int k = 0; k < DEPTH; k++)
        outstanding[q][k] = uncommitted[q][k] - 6'(committed[q][k]);
  end

  // RELEASE CHOICE
  // A packet's last link entry is queued at its eop, so a linked oldest packet
  // is also closed and needs no flag of its own. Such a packet stays ready
  // until it is released, so readiness is registered. The release of the
  // next cycle is chosen from the next readiness and turn and registered, so
  // the descriptor gather starts at flops. A port can then release every
  // second cycle, four times the rate at which its packets can arrive.
  logic [GROUP_PORTS-1:0] ready_now;
  logic [GROUP_PORTS-1:0] ready;
  logic [GROUP_PORTS-1:0] ready_next;
  logic [GROUP_PORTS-1:0] release_port;
  logic [GROUP_PORTS-1:0] release_next;
  logic [GROUP_PORTS-1:0] turn_mask;       // ports at or above the turn
  logic [GROUP_PORTS-1:0] turn_advanced;   // turn_mask after a release
  logic [GROUP_PORTS-1:0] turn_shifted;

  always_comb begin
    for (int q = 0; q < GROUP_PORTS; q++) begin
      ready_now[q] = linked[q] != '0 && uncommitted[q][oldest[q]] == 6'(committed[q][oldest[q]]);
    end
  end

  assign ready_next    = ready_now & ~release_port;
  assign turn_shifted  = {turn_mask[GROUP_PORTS-2:0], 1'b0};
  assign turn_advanced = (turn_shifted == '0) ? '1 : turn_shifted;

  // The turn is held as a mask of the ports from the turn upwards, so the
  // round robin is two parallel first-one searches and no rotation.
  function automatic logic [GROUP_PORTS-1:0] first_ready(input logic [GROUP_PORTS-1:0] candidates,
                                                         input logic [GROUP_PORTS-1:0] mask);
    logic [GROUP_PORTS-1:0] masked;
    logic [GROUP_PORTS-1:0] masked_first;
    logic [GROUP_PORTS-1:0] any_first;
    masked = candidates & mask;
    for (int q = 0; q < GROUP_PORTS; q++) begin
      masked_first[q] = masked[q];
      any_first[q]    = candidates[q];
      for (int lower = 0; lower < q; lower++) begin
        masked_first[q] = masked_first[q] && !masked[lower];
        any_first[q]    = any_first[q] && !candidates[lower];
      end
    end
    return (masked != '0) ? masked_first : any_first;
  endfunction

  // Both turns are tried, so the release only selects between the results.
  assign release_next = (release_port == '0) ? first_ready(ready_next, turn_mask)
                                             : first_ready(ready_next, turn_advanced);

  // The released slot is also registered one-hot, so that the descriptor
  // fields are gathered without a slot multiplexer.
  logic [GROUP_PORTS-1:0][DEPTH-1:0] release_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= '0;
      release_port <= '0;
      release_slot <= '0;
    end else begin
      ready        <= ready_next;
      release_port <= release_next;
      for (int q = 0; q < GROUP_PORTS; q++)
        for (int k = 0; k < DEPTH; k++)
          release_slot[q][k] <= release_next[q] && oldest[q] + 2'(release_port[q]) == 2'(k);
    end
  end

  // TABLE UPDATE
  always_ff @(posedge clk) begin
    for (int q = 0; q < GROUP_PORTS; q++) begin
      for (int k = 0; k < DEPTH; k++) begin
        logic here;
        here = event_valid && event_port == 3'(q) && event_slot == 2'(k);
        if (here && event_sop) begin
          head_cell[q][k] <= event_cell_id;
          tag[q][k]       <= event_record[REC_TAG_LSB +: TAG_BITS];
        end
        if (here && event_eop) begin
          length[q][k] <= event_record[REC_LENGTH_LSB +: LENGTH_BITS];
          flags[q][k]  <= {event_sop && !event_cell, event_record[REC_FLAGS_LSB +: 2]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      uncommitted <= '0;
      committed   <= '0;
      oldest      <= '0;
      count       <= '0;
      linked      <= '0;
      turn_mask   <= '1;
    end else begin
      for (int q = 0; q < GROUP_PORTS; q++) begin
        logic opening;
        opening = event_valid && event_sop && event_port == 3'(q);
        for (int k = 0; k < DEPTH; k++) begin
          logic       here;
          logic [2:0] commits;
          here = event_valid && event_port == 3'(q) && event_slot == 2'(k);
          commits = '0;
          for (int j = 0; j < GROUPS; j++)
            commits = commits + 3'(done_valid[j] && done_owner[j] == {GROUP, 3'(q), 2'(k)});
          committed[q][k] <= commits;
          if (here && event_sop)
            uncommitted[q][k] <= 6'(event_cell);
          else if (here && event_cell)
            uncommitted[q][k] <= outstanding[q][k] + 6'd1;
          else
            uncommitted[q][k] <= outstanding[q][k];
        end
        count[q]  <= count[q] + 3'(opening) - 3'(release_port[q]);
        linked[q] <= linked[q] + 3'(links_valid && links_port == 3'(q)) - 3'(release_port[q]);
        if (release_port[q])
          oldest[q] <= oldest[q] + 2'd1;
      end
      if (release_port != '0)
        turn_mask <= turn_advanced;
    end
  end

  // DESCRIPTOR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_valid <= 1'b0;
    else
      desc_valid <= |release_port;
  end

  // The release is one-hot, so the fields are gathered by an AND-OR.
  logic [2:0]             next_port;
  logic [CELL_BITS-1:0]   next_head;
  logic [LENGTH_BITS-1:0] next_length;
  logic [TAG_BITS-1:0]    next_tag;
  logic [2:0]             next_flags;

  always_comb begin
    next_port   = '0;
    next_head   = '0;
    next_length = '0;
    next_tag    = '0;
    next_flags  = '0;
    for (int q = 0; q < GROUP_PORTS; q++) begin
      next_port = next_port | (3'(q) & {3{release_port[q]}});
      for (int k = 0; k < DEPTH; k++) begin
        next_head   = next_head | (head_cell[q][k] & {CELL_BITS{release_slot[q][k]}});
        next_length = next_length | (length[q][k] & {LENGTH_BITS{release_slot[q][k]}});
        next_tag    = next_tag | (tag[q][k] & {TAG_BITS{release_slot[q][k]}});
        next_flags  = next_flags | (flags[q][k] & {3{release_slot[q][k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    desc_port   <= next_port;
    desc_head   <= next_head;
    desc_length <= next_length;
    desc_tag    <= next_tag;
    desc_flags  <= next_flags;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(release_port))
        else $error("writer_pending: more than one port released");
      assert (release_port == first_ready(ready, turn_mask))
        else $error("writer_pending: registered release %b differs from the choice of the ready ports", release_port);
      assert (!(event_valid && event_sop && count[event_port] >= 3'(DEPTH)))
        else $error("writer_pending: packet opened on port %0d with a full table", event_port);
      for (int q = 0; q < GROUP_PORTS; q++) begin
        assert (!ready[q] || ready_now[q])
          else $error("writer_pending: port %0d registered ready for a packet that is not", q);
        for (int k = 0; k < DEPTH; k++)
          assert (release_slot[q][k] == (release_port[q] && oldest[q] == 2'(k)))
            else $error("writer_pending: registered slot select of port %0d slot %0d disagrees with the release", q, k);
        assert (linked[q] <= count[q])
          else $error("writer_pending: port %0d has more linked packets than pending", q);
        for (int k = 0; k < DEPTH; k++) begin
          assert (outstanding[q][k] < 6'd40)
            else $error("writer_pending: outstanding count of port %0d slot %0d wrapped", q, k);
        end
      end
    end
  end

endmodule
