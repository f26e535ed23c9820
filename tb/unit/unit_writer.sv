`timescale 1ns/1ps
module unit_writer;
  import ibw_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic enable = 0;
  always #0.32 clk = ~clk;

  logic [7:0]   sch_push;
  logic [159:0] sch_rec0, sch_rec1;
  logic [15:0]  sch_commit;
  logic [3:0]   lnk_req_valid;
  logic [31:0]  lnk_req_cell;
  logic [3:0]   fptr_valid;
  logic [31:0]  fptr_cell;
  logic [11:0]  bist_match;
  logic [3:0]   sch_credit, sch_grant;
  logic [39:0]  sch_grant_cell;
  logic [3:0]   sch_grant_drop, sch_drop_count;
  logic [39:0]  lnk_rsp_next;
  logic [3:0]   lnk_rsp_end;
  logic [35:0]  lnk_rsp_bytes;
  logic [3:0]   lnk_rsp_free;
  logic [3:0]   desc_valid;
  logic [11:0]  desc_port;
  logic [39:0]  desc_head;
  logic [55:0]  desc_length;
  logic [31:0]  desc_tag;
  logic [11:0]  desc_flags;
  logic [111:0] free_count;
  logic [3:0] stray_return;
  logic link_stall, pending_stall;
  logic [3:0] picks;

  top_writer dut (
    .clk(clk), .rst_n(rst_n), .enable(enable),
    .sch_push(sch_push), .sch_rec0(sch_rec0), .sch_rec1(sch_rec1), .sch_commit(sch_commit),
    .lnk_req_valid(lnk_req_valid), .lnk_req_cell(lnk_req_cell),
    .fptr_valid(fptr_valid), .fptr_cell(fptr_cell),
    .bist_en(1'b0), .bist_write(1'b0), .bist_read(1'b0), .bist_addr(8'd0), .bist_data(1'b0),
    .bist_match(bist_match),
    .sch_credit(sch_credit), .sch_grant(sch_grant), .sch_grant_cell(sch_grant_cell),
    .sch_grant_drop(sch_grant_drop), .sch_drop_count(sch_drop_count),
    .lnk_rsp_next(lnk_rsp_next), .lnk_rsp_end(lnk_rsp_end), .lnk_rsp_bytes(lnk_rsp_bytes),
    .lnk_rsp_free(lnk_rsp_free),
    .desc_valid(desc_valid), .desc_port(desc_port), .desc_head(desc_head), .desc_length(desc_length),
    .desc_tag(desc_tag), .desc_flags(desc_flags),
    .free_count(free_count), .stray_return(stray_return), .link_stall(link_stall),
    .pending_stall(pending_stall), .picks(picks)
  );

  // MODEL STATE
  localparam int FLIGHT = 14;     // pick to commit, plus the words
  int cycle;
  int errors;
  int mode;                       // 0 full cells, 1 one-word packets, 2 mixed, 3 cells of 4 and 1 words
  int generate_on;
  int hold_bank_extra [4][4];     // extra commit delay per destination bank
  int hold_return [4][4];         // 1: returns of that bank wait
  int hold_commit [4][4];         // 1: commits of that bank wait
  int return_gap;                 // minimum cycles between returns of a partition

  typedef struct {
    int port;        // 0..31
    int tag;
    int length;
    int flags;       // bit0 error, bit1 truncated, bit2 empty
    int cells;
  } packet_t;

  int cell_id [20000][40];
  int cell_bytes [20000][40];
  int granted [20000];
  int cut_at [20000];             // first dropped record, -1 while none
  int cut_packets;
  int dropped_cells;
  int counted_drops;

  packet_t packets [$];           // every packet, index = id
  int expect_queue [32][$];       // packet ids in order per port

  typedef struct {
    logic [39:0] rec;
    int packet;
    int index;       // cid index in the packet, -1 for closing
  } record_t;

  record_t to_push [4][$];
  record_t ungranted [4][$];      // cid records pushed and not yet granted
  int credits [4];

  // per port generator
  int port_tag [32];
  int next_port [4];

  // source and destination occupancy
  int source_free_at [4];
  int dest_free_at [4];
  int bank_words [4][4];
  int allocated [1024];

  typedef struct { int time_due; int words; } commit_t;
  commit_t commits [4][4][$];
  int last_commit [4][4];

  typedef struct { int time_due; int cid; } return_t;
  return_t returns [4][$];
  return_t forced_returns [4][$];  // sent in the cycle given, ahead of the others
  int last_return [4];

  typedef struct { int cid; int next; int end_flag; int bytes; int time_issued; } lookup_t;
  lookup_t lookups [4][$];
  lookup_t lookup_pipe [4][$];

  int picks_in_window [4];
  int link_stalls, pending_stalls, empty_heads;
  int window_start, window_end;
  int last_pick [4];
  int previous_pick [4];
  int previous_bank [4];
  int gap_violations;
  int stray_count;
  logic [3:0] stray_last;
  int stray_widest;
  int descriptors;
  int last_grant_time [4];
  int last_grant_cell [4];
  int grant_log [$];

  // coverage of the free-list hazards
  int cover_direct_then_pop;
  int cover_return_with_last_pop;
  int cover_exclusion_reuse;
  int cover_cross_bank;

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  function automatic logic [39:0] make_record(int port, int cid, int words, int sop, int eop,
                                               int bytes, int length, int flags, int tag);
    logic [39:0] r;
    r = '0;
    r[2:0]   = port[2:0];
    r[3]     = cid[0];
    r[5:4]   = 2'(words - 1);
    r[6]     = sop[0];
    r[7]     = eop[0];
    r[15:8]  = 8'(bytes - 1);
    r[29:16] = 14'(length);
    r[31:30] = flags[1:0];
    r[39:32] = 8'(tag);
    return r;
  endfunction

  // Make one packet of port q and queue its records.
  task automatic new_packet(int s, int q, int fixed_length = 0);
    packet_t pk;
    int length, stored, truncated, empty;
    int id;
    length = 64;
    truncated = 0;
    empty = 0;
    if (fixed_length > 0)
      length = fixed_length;
    else case (mode)
      0: length = 1024;
      1: length = 64;
      default: begin
        case ($urandom_range(0, 9))
          0: length = 64;
          1: length = 65;
          2: length = 257;
          3: length = 1500;
          4: length = 300 + $urandom_range(0, 600);
          5: length = 64 + $urandom_range(0, 200);
          6: length = 2048 + $urandom_range(0, 3000);
          default: length = 64 + $urandom_range(0, 1000);
        endcase
        if ($urandom_range(0, 19) == 0) empty = 1;
        else if ($urandom_range(0, 14) == 0) truncated = 1;
      end
    endcase
    stored = empty ? 0 : (truncated ? ((length > 100) ? length - 40 : length) : length);
    pk.port = q;
    pk.tag = port_tag[q] & 255;
    port_tag[q]++;
    pk.length = stored;
    pk.flags = (truncated ? 2 : 0) | (empty ? 4 : 0) | (($urandom_range(0, 31) == 0) ? 1 : 0);
    pk.cells = ceil_div(stored, 256);
    id = packets.size();
    granted[id] = 0;
    cut_at[id] = -1;
    packets.push_back(pk);
    expect_queue[q].push_back(id);
    for (int i = 0; i < pk.cells; i++) begin
      record_t r;
      int bytes;
      bytes = (i == pk.cells - 1) ? stored - 256 * i : 256;
      cell_bytes[id][i] = bytes;
      r.packet = id;
      r.index = i;
      r.rec = make_record(q % 8, 1, ceil_div(bytes, 64), i == 0, (i == pk.cells - 1) && !truncated,
                          bytes, stored, pk.flags & 3, pk.tag);
      to_push[s].push_back(r);
    end
    if (empty || truncated) begin
      record_t r;
      r.packet = id;
      r.index = -1;
      r.rec = make_record(q % 8, 0, 1, empty, 1, 1, stored, pk.flags & 3, pk.tag);
      to_push[s].push_back(r);
    end
  endtask

  // Every port of source s starts a 300-byte packet at once, so the first
  // cells of all eight are ready before any of their one-word last cells.
  task automatic new_round(int s);
    record_t firsts [$];
    record_t lasts [$];
    for (int k = 0; k < 8; k++) begin
      new_packet(s, 8 * s + k, 300);
      lasts.push_front(to_push[s].pop_back());
      firsts.push_front(to_push[s].pop_back());
    end
    foreach (firsts[i]) to_push[s].push_back(firsts[i]);
    foreach (lasts[i]) to_push[s].push_back(lasts[i]);
  endtask

  task automatic clear_model();
    packets.delete();
    for (int q = 0; q < 32; q++) begin
      expect_queue[q].delete();
      port_tag[q] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      to_push[s].delete();
      ungranted[s].delete();
      credits[s] = 8;
      source_free_at[s] = 0;
      dest_free_at[s] = 0;
      returns[s].delete();
      forced_returns[s].delete();
      last_grant_time[s] = -1;
      lookups[s].delete();
      lookup_pipe[s].delete();
      last_return[s] = 0;
      last_pick[s] = -1;
      previous_pick[s] = -2;
      previous_bank[s] = -1;
      for (int b = 0; b < 4; b++) begin
        commits[s][b].delete();
        bank_words[s][b] = 0;
        last_commit[s][b] = 0;
        hold_bank_extra[s][b] = 0;
        hold_return[s][b] = 0;
        hold_commit[s][b] = 0;
      end
    end
    for (int i = 0; i < 1024; i++) allocated[i] = 0;
  endtask

  // CYCLE MODEL
  initial begin
    sch_push = 0; sch_rec0 = 0; sch_rec1 = 0; sch_commit = 0;
    lnk_req_valid = 0; lnk_req_cell = 0; fptr_valid = 0; fptr_cell = 0;
    errors = 0; cycle = 0; generate_on = 0; mode = 0; return_gap = 0;
    window_start = 0; window_end = 0; stray_count = 0; stray_last = 0; stray_widest = 0; descriptors = 0; gap_violations = 0;
    cover_direct_then_pop = 0; cover_return_with_last_pop = 0; cover_exclusion_reuse = 0; cover_cross_bank = 0;
    cut_packets = 0; dropped_cells = 0; counted_drops = 0;
    clear_model();
  end

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      sch_push <= 0; sch_commit <= 0; lnk_req_valid <= 0; fptr_valid <= 0;
    end else begin
      // grants: the pick was in the previous cycle
      for (int s = 0; s < 4; s++) begin
        if (sch_grant[s]) begin
          record_t r;
          int cid, d, b, words, pick_time;
          cid = sch_grant_cell[10*s +: 10];
          d = cid >> 8;
          b = (cid >> 6) & 3;
          pick_time = cycle - 1;
          if (ungranted[s].size() == 0) begin
            $error("grant to source %0d without a cid", s); errors++;
          end else if (sch_grant_drop[s]) begin
            // a cut packet keeps its full cells and loses the rest
            r = ungranted[s].pop_front();
            words = r.rec[5:4] + 1;
            if (pick_time < source_free_at[s]) begin
              $error("source %0d dropped a cell at %0d while busy until %0d", s, pick_time, source_free_at[s]); errors++;
            end
            source_free_at[s] = pick_time + words;
            dropped_cells++;
            if (cut_at[r.packet] < 0) begin
              int free_total;
              free_total = 0;
              for (int i = 0; i < 16; i++) free_total += free_count[7*i +: 7];
              if (free_total != 0) begin
                $error("packet of port %0d cut with %0d free slots", packets[r.packet].port, free_total); errors++;
              end
              cut_at[r.packet] = r.index;
              cut_packets++;
              packets[r.packet].cells = r.index;
              packets[r.packet].length = 256 * r.index;
              packets[r.packet].flags = (r.index == 0) ? 6 : 2;
            end
            if (sch_drop_count[s] != (r.rec[7] && !r.rec[31])) begin
              $error("dropped cell %0d of port %0d: count %0b with eop %0b and truncated flag %0b", r.index,
                     packets[r.packet].port, sch_drop_count[s], r.rec[7], r.rec[31]); errors++;
            end
            counted_drops += sch_drop_count[s];
          end else begin
            r = ungranted[s].pop_front();
            words = r.rec[5:4] + 1;
            if (pick_time < source_free_at[s]) begin
              $error("source %0d picked at %0d while busy until %0d", s, pick_time, source_free_at[s]); errors++;
            end
            if (pick_time < dest_free_at[d]) begin
              $error("destination %0d picked at %0d while busy until %0d", d, pick_time, dest_free_at[d]); errors++;
            end
            source_free_at[s] = pick_time + words;
            dest_free_at[d] = pick_time + words;
            if (pick_time == previous_pick[d] + 1 && b == previous_bank[d]) begin
              $error("bank %0d.%0d picked in consecutive cycles", d, b); errors++;
            end
            previous_pick[d] = pick_time;
            previous_bank[d] = b;
            if (allocated[cid]) begin
              $error("cid %0d allocated twice", cid); errors++;
            end
            allocated[cid] = 1;
            last_grant_time[s] = pick_time;
            last_grant_cell[s] = cid;
            grant_log.push_back(cid);
            bank_words[d][b] += words;
            if (bank_words[d][b] > 8) begin
              $error("bank %0d.%0d holds %0d words", d, b, bank_words[d][b]); errors++;
            end
            cell_id[r.packet][r.index] = cid;
            granted[r.packet]++;
            begin
              commit_t c;
              c.time_due = pick_time + FLIGHT + words + hold_bank_extra[d][b];
              if (c.time_due <= last_commit[d][b]) c.time_due = last_commit[d][b] + 1;
              last_commit[d][b] = c.time_due;
              c.words = words;
              commits[d][b].push_back(c);
            end
            if (pick_time >= window_start && pick_time < window_end) begin
              picks_in_window[d]++;
              if (last_pick[d] >= window_start && pick_time - last_pick[d] != words)
                gap_violations++;
            end
            last_pick[d] = pick_time;
          end
        end
        if (sch_credit[s]) credits[s]++;
        if (sch_grant_drop[s] && !sch_grant[s]) begin
          $error("drop flag of source %0d without a grant", s); errors++;
        end
      end
      // descriptors
      for (int p = 0; p < 4; p++) begin
        if (desc_valid[p]) begin
          int q, id;
          q = p * 8 + desc_port[3*p +: 3];
          descriptors++;
          if (expect_queue[q].size() == 0) begin
            $error("descriptor for port %0d not expected", q); errors++;
          end else begin
            id = expect_queue[q].pop_front();
            if (desc_tag[8*p +: 8] != 8'(packets[id].tag)) begin
              $error("port %0d descriptor tag %0d, expected %0d", q, desc_tag[8*p +: 8], packets[id].tag); errors++;
            end
            if (desc_length[14*p +: 14] != 14'(packets[id].length)) begin
              $error("port %0d descriptor length %0d, expected %0d", q, desc_length[14*p +: 14], packets[id].length); errors++;
            end
            if (desc_flags[3*p +: 3] != 3'(packets[id].flags)) begin
              $error("port %0d descriptor flags %0d, expected %0d", q, desc_flags[3*p +: 3], packets[id].flags); errors++;
            end
            if (granted[id] != packets[id].cells) begin
              $error("port %0d descriptor before all cells were picked", q); errors++;
            end
            if (packets[id].cells > 0 && desc_head[10*p +: 10] != 10'(cell_id[id][0])) begin
              $error("port %0d descriptor head %0d, expected %0d", q, desc_head[10*p +: 10], cell_id[id][0]); errors++;
            end
            for (int i = 0; i < packets[id].cells; i++) begin
              lookup_t l;
              int cid;
              cid = cell_id[id][i];
              l.cid = cid;
              l.next = (i + 1 < packets[id].cells) ? cell_id[id][i + 1] : -1;
              l.end_flag = (i + 1 == packets[id].cells);
              l.bytes = cell_bytes[id][i];
              lookups[cid >> 8].push_back(l);
            end
          end
        end
      end
      // lookup responses, three cycles after the request
      for (int p = 0; p < 4; p++) begin
        if (lookup_pipe[p].size() > 0 && lookup_pipe[p][0].time_issued == cycle - 3) begin
          lookup_t l;
          l = lookup_pipe[p].pop_front();
          if (lnk_rsp_free[p]) begin
            $error("lookup of cid %0d says free", l.cid); errors++;
          end
          if (lnk_rsp_end[p] != 1'(l.end_flag) || lnk_rsp_bytes[9*p +: 9] != 9'(l.bytes)
              || (!l.end_flag && lnk_rsp_next[10*p +: 10] != 10'(l.next))) begin
            $error("link of cid %0d: next %0d end %0d bytes %0d, expected %0d %0d %0d", l.cid,
                   lnk_rsp_next[10*p +: 10], lnk_rsp_end[p], lnk_rsp_bytes[9*p +: 9], l.next, l.end_flag, l.bytes);
            errors++;
          end
        end
      end
      stray_count += $countones(stray_return);
      if (stray_return != 0) stray_last = stray_return;
      if ($countones(stray_return) > stray_widest) stray_widest = $countones(stray_return);
      if (cycle >= window_start && cycle < window_end) begin
        link_stalls += link_stall;
        pending_stalls += pending_stall;
        for (int s = 0; s < 4; s++) empty_heads += !dut.head_valid[s];
      end

      // drive lookups and schedule the returns behind them
      for (int p = 0; p < 4; p++) begin
        lnk_req_valid[p] <= 0;
        if (lookups[p].size() > 0) begin
          lookup_t l;
          return_t r;
          l = lookups[p].pop_front();
          l.time_issued = cycle;
          lookup_pipe[p].push_back(l);
          lnk_req_valid[p] <= 1;
          lnk_req_cell[8*p +: 8] <= 8'(l.cid);
          r.time_due = cycle + 4 + $urandom_range(0, 12);
          r.cid = l.cid;
          returns[p].push_back(r);
        end
      end
      // returns, one per partition per cycle, in due order unless held
      for (int p = 0; p < 4; p++) begin
        fptr_valid[p] <= 0;
        if (forced_returns[p].size() > 0 && forced_returns[p][0].time_due <= cycle) begin
          return_t r;
          r = forced_returns[p].pop_front();
          if (r.time_due != cycle) begin
            $error("return of cid %0d due in cycle %0d sent in %0d", r.cid, r.time_due, cycle); errors++;
          end
          fptr_valid[p] <= 1;
          fptr_cell[8*p +: 8] <= 8'(r.cid);
          allocated[r.cid] = 0;
          last_return[p] = cycle;
          continue;
        end
        for (int i = 0; i < returns[p].size(); i++) begin
          if (returns[p][i].time_due <= cycle && !hold_return[p][(returns[p][i].cid >> 6) & 3]
              && cycle - last_return[p] >= return_gap) begin
            fptr_valid[p] <= 1;
            fptr_cell[8*p +: 8] <= 8'(returns[p][i].cid);
            allocated[returns[p][i].cid] = 0;
            last_return[p] = cycle;
            returns[p].delete(i);
            break;
          end
        end
      end
      // commits
      for (int d = 0; d < 4; d++) begin
        for (int b = 0; b < 4; b++) begin
          sch_commit[4*d + b] <= 0;
          if (commits[d][b].size() > 0 && commits[d][b][0].time_due <= cycle && !hold_commit[d][b]) begin
            commit_t c;
            c = commits[d][b].pop_front();
            sch_commit[4*d + b] <= 1;
            bank_words[d][b] -= c.words;
          end
        end
      end
      // record pushes
      for (int s = 0; s < 4; s++) begin
        int n;
        n = 0;
        if (generate_on && mode == 3) begin
          if (to_push[s].size() < 4) new_round(s);
        end else if (generate_on) begin
          while (to_push[s].size() < 4) begin
            int q;
            q = s * 8 + ((mode == 1) ? next_port[s] : $urandom_range(0, 7));
            next_port[s] = (next_port[s] + 1) % 8;
            new_packet(s, q);
          end
        end
        sch_push[2*s +: 2] <= 0;
        if (credits[s] > 0 && to_push[s].size() > 0) begin
          record_t r;
          r = to_push[s].pop_front();
          sch_rec0[40*s +: 40] <= r.rec;
          if (r.index >= 0) ungranted[s].push_back(r);
          credits[s]--;
          n = 1;
          if (credits[s] > 0 && to_push[s].size() > 0 && $urandom_range(0, 1) == 1) begin
            r = to_push[s].pop_front();
            sch_rec1[40*s +: 40] <= r.rec;
            if (r.index >= 0) ungranted[s].push_back(r);
            credits[s]--;
            n = 2;
          end
        end
        sch_push[2*s +: 2] <= (n == 2) ? 2'b11 : (n == 1) ? 2'b01 : 2'b00;
      end
    end
  end

  logic [3:0][3:0] take_one, take_two;

  // HAZARD COVERAGE
  for (genvar d = 0; d < 4; d++) begin : g_cover
    logic [3:0] direct_last;
    always @(posedge clk) begin
      if (rst_n) begin
        for (int b = 0; b < 4; b++) begin
          if (direct_last[b] && dut.g_destination[d].u_free_list.take[b])
            cover_direct_then_pop++;
          if (dut.g_destination[d].u_free_list.take[b] && !dut.g_destination[d].u_free_list.from_fresh[b]
              && dut.g_destination[d].u_free_list.prefetched[b] == 2'd1
              && dut.g_destination[d].u_free_list.direct[b])
            cover_return_with_last_pop++;
          if (dut.g_destination[d].u_free_list.take[b] && dut.g_destination[d].u_free_list.popped[b] == 1'b0
              && take_two[d][b])
            cover_exclusion_reuse++;
          for (int c = 0; c < 4; c++)
            if (c != b && dut.g_destination[d].u_free_list.take[b] && !dut.g_destination[d].u_free_list.from_fresh[b]
                && dut.g_destination[d].u_free_list.prefetched[b] == 2'd1
                && dut.g_destination[d].u_free_list.stored[b] == 7'd0
                && !dut.g_destination[d].u_free_list.arriving[b]
                && dut.g_destination[d].u_free_list.direct[c])
              cover_cross_bank++;
        end
      end
      for (int b = 0; b < 4; b++)
        direct_last[b] <= dut.g_destination[d].u_free_list.direct[b]
                          && dut.g_destination[d].u_free_list.free_count[b] == 7'd0;
    end
  end

  always @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      take_one[d] <= 4'(dut.pick_bank[d]) & {4{dut.pick[d]}};
      take_two[d] <= take_one[d];
    end
  end

  // PHASES
  task automatic reset_block();
    rst_n = 0;
    enable = 0;
    generate_on = 0;
    repeat (4) @(posedge clk);
    clear_model();
    @(negedge clk);
    rst_n = 1;
    repeat (2) @(posedge clk);
    enable = 1;
  endtask

  task automatic drain(int limit);
    int waited;
    generate_on = 0;
    waited = 0;
    while (waited < limit) begin
      int busy;
      busy = 0;
      for (int s = 0; s < 4; s++) begin
        if (to_push[s].size() || ungranted[s].size() || returns[s].size() || lookups[s].size()
            || forced_returns[s].size()) busy = 1;
        for (int b = 0; b < 4; b++) if (commits[s][b].size()) busy = 1;
      end
      for (int q = 0; q < 32; q++) if (expect_queue[q].size()) busy = 1;
      if (!busy) break;
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      $error("drain did not finish");
      errors++;
      for (int q = 0; q < 32; q++)
        if (expect_queue[q].size()) $display("  port %0d waits for %0d descriptors", q, expect_queue[q].size());
      for (int s = 0; s < 4; s++)
        $display("  source %0d: %0d to push, %0d ungranted, %0d returns", s, to_push[s].size(), ungranted[s].size(), returns[s].size());
    end
    repeat (20) @(posedge clk);
    for (int d = 0; d < 4; d++)
      for (int b = 0; b < 4; b++)
        if (free_count[28*d + 7*b +: 7] != 7'd64) begin
          $error("bank %0d.%0d ends with %0d free slots", d, b, free_count[28*d + 7*b +: 7]); errors++;
        end
  endtask

  // FREE-LIST HAZARDS AT EXACT CYCLES
  // Every fresh slot is used and every return is held, so the lists of
  // destination 0 hold only the cells that these tasks give back.
  localparam int RETURN_DELAY = 3;   // fptr cycle to the cycle the return takes effect
  int pick_delay;                    // record push to pick in an idle block

  function automatic int free_slots(int d, int b);
    return int'(free_count[28*d + 7*b +: 7]);
  endfunction

  task automatic return_at(int p, int b, int at, output int cid);
    return_t r;
    cid = -1;
    for (int i = 0; i < returns[p].size(); i++) begin
      if (((returns[p][i].cid >> 6) & 3) == b) begin
        cid = returns[p][i].cid;
        returns[p].delete(i);
        break;
      end
    end
    if (cid < 0) begin
      $error("no held cell of bank %0d.%0d to return", p, b); errors++;
      return;
    end
    r.cid = cid;
    r.time_due = at;
    forced_returns[p].push_back(r);
  endtask

  task automatic wait_free(int d, int b, int want);
    int waited;
    waited = 0;
    while (free_slots(d, b) != want && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    if (free_slots(d, b) != want) begin
      $error("bank %0d.%0d has %0d free slots, expected %0d", d, b, free_slots(d, b), want); errors++;
    end
  endtask

  // A record queued here is pushed at the next falling edge, in cycle pushed.
  task automatic push_cell(int q, int length, output int pushed);
    @(posedge clk);
    pushed = cycle;
    new_packet(0, q, length);
  endtask

  task automatic wait_grant(int pushed, output int picked, output int cid);
    int waited;
    waited = 0;
    while (last_grant_time[0] < pushed && waited < 40) begin
      @(posedge clk);
      waited++;
    end
    picked = last_grant_time[0];
    cid = last_grant_cell[0];
    if (picked < pushed) begin
      $error("record pushed in cycle %0d never picked", pushed); errors++;
    end
  endtask

  task automatic check_pick(string what, int pushed, int bank);
    int picked, cid;
    wait_grant(pushed, picked, cid);
    if (picked != pushed + pick_delay || cid >> 6 != bank) begin
      $error("%s: pick of cid %0d in cycle %0d, expected bank 0.%0d in cycle %0d", what, cid, picked, bank,
             pushed + pick_delay); errors++;
    end
  endtask

  // One-word record of source 0 picked in the cycle that a return to
  // return_bank takes effect. The return may have to go out before the push.
  task automatic pick_with_return(string what, int q, int return_bank, int pick_bank, output int cid);
    int target;
    @(posedge clk);
    target = cycle + (pick_delay > RETURN_DELAY ? pick_delay : RETURN_DELAY);
    return_at(0, return_bank, target - RETURN_DELAY, cid);
    while (cycle < target - pick_delay)
      @(posedge clk);
    new_packet(0, q, 64);
    check_pick(what, target - pick_delay, pick_bank);
  endtask

  task automatic free_list_hazards();
    int pushed, picked, cid, waited, covered;
    int kept [$];
    reset_block();
    for (int d = 0; d < 4; d++) for (int b = 0; b < 4; b++) hold_return[d][b] = 1;

    // use every fresh slot
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 256; k++)
        new_packet(s, 8 * s + k % 8, 64);
    waited = 0;
    while (waited < 3000) begin
      int busy;
      busy = 0;
      for (int s = 0; s < 4; s++) if (to_push[s].size() || ungranted[s].size() || lookups[s].size()) busy = 1;
      for (int q = 0; q < 32; q++) if (expect_queue[q].size()) busy = 1;
      if (!busy) break;
      @(posedge clk);
      waited++;
    end
    repeat (8) @(posedge clk);
    for (int d = 0; d < 4; d++)
      for (int b = 0; b < 4; b++)
        if (free_slots(d, b) != 0) begin
          $error("bank %0d.%0d keeps %0d free slots after 1024 picks", d, b, free_slots(d, b)); errors++;
        end

    // two four-word cells fill bank 0 with uncommitted words, so it stays ineligible
    return_at(0, 0, cycle + 1, cid);
    return_at(0, 0, cycle + 2, cid);
    wait_free(0, 0, 2);
    hold_commit[0][0] = 1;
    push_cell(0, 256, pushed);
    wait_grant(pushed, picked, cid);
    pick_delay = picked - pushed;
    $display("push to pick in an idle block: %0d cycles", pick_delay);
    push_cell(1, 256, pushed);
    wait_grant(pushed, picked, cid);
    wait_free(0, 0, 0);

    // bank 0 holds one entry and takes a return as bank 1 pops its last
    return_at(0, 1, cycle + 1, cid);
    return_at(0, 0, cycle + 2, cid);
    kept.push_back(cid);
    wait_free(0, 1, 1);
    wait_free(0, 0, 1);
    covered = cover_cross_bank;
    pick_with_return("pop of the last entry of bank 1 with a return to bank 0", 2, 0, 1, cid);
    kept.push_back(cid);
    if (cover_cross_bank == covered) begin
      $error("the return to bank 0.0 missed the last pop of bank 0.1"); errors++;
    end
    wait_free(0, 0, 2);
    wait_free(0, 1, 0);

    // a return to bank 1 as it pops its last entry
    return_at(0, 1, cycle + 1, cid);
    wait_free(0, 1, 1);
    covered = cover_return_with_last_pop;
    pick_with_return("pop of the last entry of bank 1 with a return to it", 3, 1, 1, cid);
    kept.push_back(cid);
    if (cover_return_with_last_pop == covered) begin
      $error("the return to bank 0.1 missed its last pop"); errors++;
    end
    wait_free(0, 1, 1);

    // the lists hand out exactly the cells given back
    hold_commit[0][0] = 0;
    grant_log.delete();
    for (int k = 0; k < 3; k++)
      new_packet(0, 4 + k, 64);
    waited = 0;
    while (grant_log.size() < 3 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    grant_log.sort();
    kept.sort();
    if (grant_log != kept) begin
      $error("cells %p handed out after the hazards, %p given back", grant_log, kept); errors++;
    end
    for (int d = 0; d < 4; d++) for (int b = 0; b < 4; b++) hold_return[d][b] = 0;
    drain(6000);
  endtask

  // STORE HELD BY OPEN PACKETS
  // Every port starts a 9,216-byte packet at once and each source interleaves
  // the cells of its eight ports, as the partitions push them. The 1,152
  // cells don't fit, and no descriptor can leave before some packet is cut.
  task automatic open_packets_fill_store();
    int cuts_before;
    reset_block();
    cuts_before = cut_packets;
    for (int s = 0; s < 4; s++) begin
      record_t records [8][$];
      record_t interleaved [$];
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 8; k++) begin
          new_packet(s, 8 * s + k, round == 0 ? 9216 : 1500);
          while (to_push[s].size() > 0)
            records[k].push_back(to_push[s].pop_front());
        end
        for (int i = 0; i < 36; i++)
          for (int k = 0; k < 8; k++)
            if (records[k].size() > 0)
              interleaved.push_back(records[k].pop_front());
      end
      to_push[s] = interleaved;
    end
    drain(20000);
    $display("store held by open packets: %0d packets cut, %0d cells dropped, %0d counted as packet ends",
             cut_packets - cuts_before, dropped_cells, counted_drops);
    if (cut_packets == cuts_before) begin
      $error("no packet was cut although open packets asked for 1,152 cells"); errors++;
    end
  endtask

  task automatic measure(string name, int start_after, int length, int expected_per_kcycle, int exact);
    int total;
    repeat (start_after) @(posedge clk);
    for (int d = 0; d < 4; d++) picks_in_window[d] = 0;
    gap_violations = 0;
    link_stalls = 0; pending_stalls = 0; empty_heads = 0;
    window_start = cycle;
    window_end = cycle + length;
    repeat (length + 2) @(posedge clk);
    total = 0;
    for (int d = 0; d < 4; d++) total += picks_in_window[d];
    $display("FIGURE %s cell_writes_per_kcycle %0d (per destination %0d %0d %0d %0d, gaps off %0d)", name,
             total * 1000 / length, picks_in_window[0], picks_in_window[1], picks_in_window[2],
             picks_in_window[3], gap_violations);
    $display("  link stalls %0d, pending stalls %0d, empty source heads %0d", link_stalls, pending_stalls, empty_heads);
    if (exact ? (total * 1000 / length != expected_per_kcycle || gap_violations != 0)
              : (total * 1000 / length < expected_per_kcycle)) begin
      $error("%s: rate %0d per kcycle, expected %0d", name, total * 1000 / length, expected_per_kcycle);
      errors++;
    end
    window_start = 0;
    window_end = 0;
  endtask

  initial begin
    repeat (3) @(posedge clk);

    // full cells from every source
    reset_block();
    mode = 0;
    generate_on = 1;
    measure("full", 500, 2000, 1000, 1);
    drain(4000);

    // one bank of every destination held by reads for 20 cycles per commit
    reset_block();
    mode = 0;
    for (int d = 0; d < 4; d++) hold_bank_extra[d][1] = 20;
    generate_on = 1;
    measure("held_bank", 500, 2000, 1000, 1);
    drain(4000);

    // one-word packets
    reset_block();
    mode = 1;
    generate_on = 1;
    measure("short", 500, 2000, 3900, 0);
    drain(4000);

    // runs of one-word last cells, which the link queues must take in every
    // cycle. Four sources that end runs together can still meet on one link
    // macro now and then, so a few link stalls are allowed. The sources are
    // full at two cells per five cycles, and every destination must take a
    // four-word head in the cycle after a one-word cell.
    reset_block();
    mode = 3;
    generate_on = 1;
    measure("short_last", 500, 2000, 1600, 0);
    if (link_stalls > 20) begin
      $error("short_last: %0d link stalls in 2000 cycles", link_stalls);
      errors++;
    end
    drain(4000);

    // only bank 0 keeps free slots: returns of banks 1 to 3 wait
    reset_block();
    mode = 1;
    for (int d = 0; d < 4; d++) for (int b = 1; b < 4; b++) hold_return[d][b] = 1;
    generate_on = 1;
    measure("one_bank", 800, 1000, 1600, 0);
    for (int d = 0; d < 4; d++) for (int b = 1; b < 4; b++) hold_return[d][b] = 0;
    drain(6000);

    // every list runs dry, then returns trickle back one at a time
    reset_block();
    mode = 1;
    for (int d = 0; d < 4; d++) for (int b = 0; b < 4; b++) hold_return[d][b] = 1;
    generate_on = 1;
    repeat (600) @(posedge clk);
    return_gap = 1;
    for (int d = 0; d < 4; d++) hold_return[d][0] = 0;
    repeat (200) @(posedge clk);
    return_gap = 3;
    for (int d = 0; d < 4; d++) for (int b = 0; b < 4; b++) hold_return[d][b] = 0;
    repeat (200) @(posedge clk);
    return_gap = 1;
    repeat (400) @(posedge clk);
    return_gap = 0;
    drain(6000);

    // mixed sizes, empty and truncated packets, a stray return first
    reset_block();
    mode = 2;
    @(negedge clk);
    begin
      int strays_before;
      strays_before = stray_count;
      begin
        return_t r;
        r.time_due = cycle;
        r.cid = 255;
        returns[0].push_back(r);
      end
      repeat (8) @(posedge clk);
      if (stray_count != strays_before + 1 || stray_last != 4'b0001) begin
        $error("stray return not flagged"); errors++;
      end
      // one stray in every partition in the same cycle
      @(negedge clk);
      strays_before = stray_count;
      for (int p = 0; p < 4; p++) begin
        return_t r;
        r.time_due = cycle;
        r.cid = 256 * p + 17 * p + 3;
        returns[p].push_back(r);
      end
      repeat (8) @(posedge clk);
      if (stray_count != strays_before + 4 || stray_widest != 4) begin
        $error("strays of four partitions in one cycle: %0d counted, widest %0d", stray_count - strays_before,
               stray_widest); errors++;
      end
    end
    generate_on = 1;
    repeat (3000) @(posedge clk);
    drain(8000);

    open_packets_fill_store();

    free_list_hazards();

    $display("coverage: direct load then pop %0d, return with last pop %0d, bank reused after exclusion %0d, return next to a last pop in another bank %0d",
             cover_direct_then_pop, cover_return_with_last_pop, cover_exclusion_reuse, cover_cross_bank);
    if (cover_direct_then_pop == 0 || cover_return_with_last_pop == 0 || cover_exclusion_reuse == 0
        || cover_cross_bank == 0) begin
      $error("a free-list hazard was not reached"); errors++;
    end
    $display("descriptors %0d, strays %0d, errors %0d", descriptors, stray_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
