`timescale 1ns/1ps
module unit_ingress;
  import ibw_pkg::*;

  localparam int G = 2;
  localparam int MAXP = 8192;

  logic clk = 1'b0;
  always #0.32 clk = ~clk;

  logic          rst_n;
  logic          enable;
  logic          mac_valid;
  logic [2:0]    mac_port;
  logic          mac_sop;
  logic          mac_eop;
  logic [2:0]    mac_start;
  logic [5:0]    mac_end;
  logic          mac_error;
  logic [511:0]  mac_data;
  logic [1:0]    hdr_valid;
  logic [2:0]    hdr_port;
  logic [7:0]    hdr_tag;
  logic [7:0]    hdr_count;
  logic          hdr_last;
  logic [1023:0] hdr_data;
  logic          xbo_valid;
  logic          xbo_first;
  logic          xbo_last;
  logic [9:0]    xbo_cell;
  logic [1:0]    xbo_word;
  logic [511:0]  xbo_data;
  logic [1:0]    sch_push;
  logic [39:0]   sch_rec0;
  logic [39:0]   sch_rec1;
  logic          sch_credit;
  logic          sch_grant;
  logic [9:0]    sch_grant_cell;
  logic          drop_word;
  logic          drop_packet;
  logic [7:0]    bist_match;

  part_ingress dut (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .scan_en (1'b0), .enable (enable),
    .mac_valid (mac_valid), .mac_port (mac_port), .mac_sop (mac_sop), .mac_eop (mac_eop),
    .mac_start (mac_start), .mac_end (mac_end), .mac_error (mac_error), .mac_data (mac_data),
    .hdr_valid (hdr_valid), .hdr_port (hdr_port), .hdr_tag (hdr_tag), .hdr_count (hdr_count),
    .hdr_last (hdr_last), .hdr_data (hdr_data),
    .xbo_valid (xbo_valid), .xbo_first (xbo_first), .xbo_last (xbo_last), .xbo_cell (xbo_cell),
    .xbo_word (xbo_word), .xbo_data (xbo_data),
    .sch_push (sch_push), .sch_rec0 (sch_rec0), .sch_rec1 (sch_rec1), .sch_credit (sch_credit),
    .sch_grant (sch_grant), .sch_grant_cell (sch_grant_cell), .sch_grant_drop (1'b0), .sch_drop_count (1'b0),
    .drop_word (drop_word), .drop_packet (drop_packet),
    .gather_bist_en (1'b0), .gather_bist_write (1'b0), .gather_bist_read (1'b0),
    .gather_bist_addr (8'd0), .gather_bist_data (1'b0), .gather_bist_match (bist_match)
  );

  // PACKETS
  int  pk_port  [MAXP];
  int  pk_len   [MAXP];
  int  pk_lane  [MAXP];
  int  pk_word0 [MAXP];
  bit  pk_error [MAXP];
  bit  pk_cut [MAXP];     // never ends: only its first word is sent
  int  pk_tag   [MAXP];
  bit  pk_admitted [MAXP];
  bit  pk_done_hdr [MAXP];
  bit  pk_done_rec [MAXP];
  int  pk_stored [MAXP];
  int  npk = 0;

  function automatic logic [7:0] pbyte(int id, int k);
    return 8'((id * 151) + (k * 29) + ((k >> 8) * 97) + (id >> 3) + 1);
  endfunction

  typedef struct {
    bit           sop;
    bit           eop;
    bit [2:0]     start;
    bit [5:0]     last;
    bit           error;
    bit [511:0]   data;
    int           b_id;
  } word_t;

  word_t words_q [8][$];
  int    send_cycle [8][$];
  int    next_word [8];

  // Lay a port's packets out on the bus, with tail and head sharing a word when asked.
  task automatic build_port(int p, int lens[$], int lanes[$], bit pack[$], bit errs[$]);
    word_t cur;
    bit    has;
    int    pos;
    has = 0;
    pos = 0;
    cur = '{default: 0};
    cur.b_id = -1;
    for (int i = 0; i < lens.size(); i++) begin
      int id;
      int a;
      int len;
      id  = npk;
      npk = npk + 1;
      len = lens[i] < 0 ? -lens[i] : lens[i];
      a   = lanes[i];
      pk_cut[id] = lens[i] < 0;
      if (has) begin
        int lane_min;
        lane_min = (pos + 7) / 8;
        if (pack[i] && lane_min <= 7) begin
          if (a < lane_min)
            a = lane_min;
        end else begin
          words_q[p].push_back(cur);
          cur = '{default: 0};
          cur.b_id = -1;
          has = 0;
        end
      end
      pk_port[id]  = p;
      pk_len[id]   = len;
      pk_lane[id]  = a;
      pk_error[id] = errs[i];
      pk_word0[id] = words_q[p].size();
      cur.sop   = 1;
      cur.start = 3'(a);
      cur.b_id  = id;
      pos = 8 * a;
      for (int k = 0; k < len; k++) begin
        cur.data[8*pos +: 8] = pbyte(id, k);
        pos++;
        if (pos == 64 && k < len - 1) begin
          words_q[p].push_back(cur);
          cur = '{default: 0};
          cur.b_id = -1;
          pos = 0;
          if (pk_cut[id])
            break;
        end
      end
      if (pk_cut[id]) begin
        has = 0;
        continue;
      end
      cur.eop   = 1;
      cur.last  = 6'(pos - 1);
      cur.error = errs[i];
      has = 1;
      if (pos == 64) begin
        words_q[p].push_back(cur);
        cur = '{default: 0};
        cur.b_id = -1;
        has = 0;
        pos = 0;
      end
    end
    if (has)
      words_q[p].push_back(cur);
  endtask

  function automatic int byte_cycle(int id, int k);
    int w;
    w = pk_word0[id] + (8 * pk_lane[id] + k) / 64;
    return send_cycle[pk_port[id]][w];
  endfunction

  // BENCH STATE
  int  cycle = 0;
  int  errors = 0;
  bit  running = 0;
  int  idle_percent = 0;
  bit  immediate_credit = 0;
  bit  stall = 0;
  int  grant_gap = 0;
  bit  same_port_burst = 0;   // break the MAC rule on purpose: one port, a word every cycle
  int  b_sent [$];         // packet starting in the word sent at each cycle, -1 if none
  int  hdr_queue [8][$];
  int  hdr_beat [8];
  int  rec_queue [8][$];
  int  rec_offset [8];
  bit  rec_first [8];
  int  tag_count [8];
  int  max_header_latency = 0;
  int  min_header_latency = 1000;
  int  max_record_latency = 0;
  int  min_record_latency = 1000;
  int  two_beat_cycles = 0;
  int  two_record_cycles = 0;
  int  drops_word = 0;
  int  drops_packet = 0;
  int  cells_drained = 0;
  int  headers_done = 0;
  int  records_seen = 0;
  int  waiting = 0;            // admitted packets whose eop record has not been on sch_rec yet
  int  drops_packet_phase = 0;
  int  stall_period = 0;       // stall toggles every stall_period cycles when nonzero
  int  pick_delay = 0;         // cycles from a record on sch_rec to its grant, beyond the first

  // drop cases seen at I1
  int  seen_tail_refused_head = 0;      // open packet admitted, new packet refused
  int  seen_refused_tail_head = 0;      // open packet refused, new packet admitted
  int  seen_both_refused = 0;
  int  seen_truncated_tail_refused = 0; // open packet lost bytes, new packet refused
  int  seen_truncated_tail_empty = 0;   // open packet lost bytes, new packet admitted and not stored
  int  seen_whole_refused = 0;
  int  seen_whole_empty = 0;
  int  seen_refused_tail = 0;           // tail-only word of a refused packet
  int  seen_forced_whole_dropped = 0;   // never-ended packet closed by a whole packet that is not stored

  typedef struct {
    int       id;
    int       offset;
    int       bytes;
    int       words;
    int       seen;
    bit [39:0] record;
  } cell_t;

  cell_t top_queue [$];
  int    credit_owed = 0;
  int    next_grant_cycle = 0;
  int    grant_count = 0;

  typedef struct {
    int       due;
    int       id;
    int       offset;
    int       bytes;
    int       word;
    int       words;
    bit [9:0] dest;
  } expect_t;

  expect_t expect_q [$];
  int      g_measured = -1;

  // RECORD CHECK
  task automatic check_record(bit [39:0] r);
    int p;
    int id;
    int bytes;
    p = int'(r[2:0]);
    records_seen++;
    if (rec_queue[p].size() == 0) begin
      $error("record for port %0d with no open packet", p);
      errors++;
      return;
    end
    id = rec_queue[p][0];
    if (r[39:32] != 8'(pk_tag[id])) begin
      $error("record tag %0d, expected %0d (port %0d packet %0d)", r[39:32], pk_tag[id], p, id);
      errors++;
    end
    if (r[6] != rec_first[p]) begin
      $error("record sop %0b, expected %0b (packet %0d)", r[6], rec_first[p], id);
      errors++;
    end
    bytes = r[3] ? int'(r[15:8]) + 1 : 0;
    if (r[3]) begin
      cell_t c;
      if (int'(r[5:4]) != (bytes - 1) / 64) begin
        $error("record words %0d for %0d bytes", r[5:4], bytes);
        errors++;
      end
      if (!r[7] && bytes != 256) begin
        $error("mid-packet cell of %0d bytes (packet %0d)", bytes, id);
        errors++;
      end
      c.id = id;
      c.offset = rec_offset[p];
      c.bytes = bytes;
      c.words = int'(r[5:4]) + 1;
      c.seen = cycle;
      c.record = r;
      top_queue.push_back(c);
    end else begin
      cell_t c;
      if (!r[7]) begin
        $error("closing record without eop (packet %0d)", id);
        errors++;
      end
      c.id = id;
      c.offset = rec_offset[p];
      c.bytes = 0;
      c.words = 0;
      c.seen = cycle;
      c.record = r;
      top_queue.push_back(c);
    end
    rec_offset[p] += bytes;
    rec_first[p] = 0;
    if (r[7]) begin
      int length;
      length = int'(r[29:16]);
      if (length != rec_offset[p]) begin
        $error("eop length %0d, cells carried %0d (packet %0d)", length, rec_offset[p], id);
        errors++;
      end
      if (length > pk_len[id] || (length < pk_len[id]) != r[31]) begin
        $error("eop length %0d truncated %0b for a %0d-byte packet (packet %0d)", length, r[31], pk_len[id], id);
        errors++;
      end
      if (r[30] != pk_error[id]) begin
        $error("eop error flag %0b, expected %0b (packet %0d)", r[30], pk_error[id], id);
        errors++;
      end
      if (length == pk_len[id]) begin
        int lat;
        lat = cycle - 1 - byte_cycle(id, pk_len[id] - 1);
        if (lat > max_record_latency) max_record_latency = lat;
        if (lat < min_record_latency) min_record_latency = lat;
      end
      pk_stored[id] = length;
      pk_done_rec[id] = 1;
      void'(rec_queue[p].pop_front());
      rec_offset[p] = 0;
      rec_first[p] = 1;
    end
  endtask

  // HEADER CHECK
  task automatic check_beat(int p, int beat, bit [511:0] data, bit is_last);
    int id;
    int count;
    int lat;
    if (hdr_queue[p].size() == 0) begin
      $error("header beat for port %0d with no packet", p);
      errors++;
      return;
    end
    id = hdr_queue[p][0];
    count = pk_len[id] < 128 ? pk_len[id] : 128;
    if (beat != hdr_beat[p]) begin
      $error("header beat %0d, expected %0d (packet %0d)", beat, hdr_beat[p], id);
      errors++;
    end
    for (int i = 0; i < 64; i++) begin
      logic [7:0] want;
      want = (64 * beat + i < count) ? pbyte(id, 64 * beat + i) : 8'd0;
      if (data[8*i +: 8] !== want) begin
        $error("header byte %0d of beat %0d is %h, expected %h (packet %0d len %0d lane %0d)",
               i, beat, data[8*i +: 8], want, id, pk_len[id], pk_lane[id]);
        errors++;
        break;
      end
    end
    if (hdr_tag != 8'(pk_tag[id])) begin
      $error("header tag %0d, expected %0d", hdr_tag, pk_tag[id]);
      errors++;
    end
    lat = cycle - 1 - byte_cycle(id, (64 * beat + 63 < pk_len[id]) ? 64 * beat + 63 : pk_len[id] - 1);
    if (lat > max_header_latency) max_header_latency = lat;
    if (lat < min_header_latency) min_header_latency = lat;
    if (lat > 6) begin
      $error("header beat left %0d cycles after its word", lat);
      errors++;
    end
    hdr_beat[p] = beat + 1;
    if (64 * (beat + 1) >= count) begin
      if (!is_last || hdr_count != 8'(count)) begin
        $error("header end: last %0b count %0d, expected count %0d (packet %0d)", is_last, hdr_count, count, id);
        errors++;
      end
      pk_done_hdr[id] = 1;
      headers_done++;
      void'(hdr_queue[p].pop_front());
      hdr_beat[p] = 0;
    end else if (is_last) begin
      $error("header last too early (packet %0d)", id);
      errors++;
    end else if (pk_cut[id] && 64 * (beat + 1) >= 64 - 8 * pk_lane[id]) begin
      pk_done_hdr[id] = 1;
      headers_done++;
      void'(hdr_queue[p].pop_front());
      hdr_beat[p] = 0;
    end
  endtask

  // MAIN LOOP
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      // admission of the sop sent two edges ago
      if (b_sent.size() > 1) begin
        int id;
        int eop_now;
        eop_now = int'(sch_push[0] & sch_rec0[7]) + int'(sch_push[1] & sch_rec1[7]);
        id = b_sent[b_sent.size() - 2];
        if (id >= 0) begin
          if (dut.u_port_state.admit_b !== ((waiting - eop_now) < 16)) begin
            $error("packet %0d admission %0b with %0d packets waiting for their end record", id,
                   dut.u_port_state.admit_b, waiting - eop_now);
            errors++;
          end
          if (dut.u_port_state.admit_b !== 1'b0) begin
            waiting++;
            pk_admitted[id] = 1;
            pk_tag[id] = tag_count[pk_port[id]] % 256;
            tag_count[pk_port[id]]++;
            hdr_queue[pk_port[id]].push_back(id);
            rec_queue[pk_port[id]].push_back(id);
          end
        end
      end

      // headers
      if (hdr_valid == 2'b11)
        two_beat_cycles++;
      if (hdr_valid[0])
        check_beat(int'(hdr_port), 0, hdr_data[511:0], hdr_last && !hdr_valid[1]);
      if (hdr_valid[1])
        check_beat(int'(hdr_port), 1, hdr_data[1023:512], hdr_last);

      // records
      if (sch_push == 2'b11)
        two_record_cycles++;
      if (sch_push == 2'b10) begin
        $error("sch_push[1] without [0]");
        errors++;
      end
      waiting -= int'(sch_push[0] & sch_rec0[7]) + int'(sch_push[1] & sch_rec1[7]);
      if (sch_push[0]) begin
        check_record(sch_rec0);
        if (immediate_credit) credit_owed++;
      end
      if (sch_push[1]) begin
        check_record(sch_rec1);
        if (immediate_credit) credit_owed++;
      end

      if (drop_word) drops_word++;
      if (drop_packet) drops_packet++;

      // crossbar words
      if (xbo_valid) begin
        if (expect_q.size() == 0 || expect_q[0].due != cycle) begin
          $error("unexpected xbo word at %0d", cycle);
          errors++;
        end else begin
          expect_t e;
          int valid_bytes;
          e = expect_q.pop_front();
          valid_bytes = e.bytes - 64 * e.word;
          if (xbo_cell != e.dest || int'(xbo_word) != e.word || xbo_first != (e.word == 0) ||
              xbo_last != (e.word == e.words - 1)) begin
            $error("xbo control cell %0d word %0d first %0b last %0b, expected %0d %0d", xbo_cell,
                   xbo_word, xbo_first, xbo_last, e.dest, e.word);
            errors++;
          end
          for (int i = 0; i < 64; i++) begin
            logic [7:0] want;
            want = (i < valid_bytes) ? pbyte(e.id, e.offset + 64 * e.word + i) : 8'd0;
            if (xbo_data[8*i +: 8] !== want) begin
              $error("xbo byte %0d word %0d is %h, expected %h (packet %0d offset %0d bytes %0d lane %0d)",
                     i, e.word, xbo_data[8*i +: 8], want, e.id, e.offset, e.bytes, pk_lane[e.id]);
              errors++;
              break;
            end
          end
          if (e.word == e.words - 1)
            cells_drained++;
        end
      end else if (expect_q.size() != 0 && expect_q[0].due == cycle) begin
        $error("missing xbo word at %0d", cycle);
        errors++;
        void'(expect_q.pop_front());
      end

      if (stall_period != 0 && cycle % stall_period == 0)
        stall = !stall;

      // top: pop one record, grant cells in order
      sch_grant <= 1'b0;
      if (top_queue.size() != 0) begin
        cell_t c;
        c = top_queue[0];
        if (c.words == 0) begin
          void'(top_queue.pop_front());
          if (!immediate_credit) credit_owed++;
        end else if (!stall && cycle >= next_grant_cycle && cycle >= c.seen + pick_delay) begin
          void'(top_queue.pop_front());
          if (!immediate_credit) credit_owed++;
          sch_grant      <= 1'b1;
          sch_grant_cell <= 10'(grant_count);
          for (int w = 0; w < c.words; w++) begin
            expect_t e;
            e.due    = cycle + 2 + G + w;
            e.id     = c.id;
            e.offset = c.offset;
            e.bytes  = c.bytes;
            e.word   = w;
            e.words  = c.words;
            e.dest   = 10'(grant_count);
            expect_q.push_back(e);
          end
          grant_count++;
          next_grant_cycle = cycle + c.words + grant_gap;
        end
      end
      if (credit_owed > 0) begin
        sch_credit <= 1'b1;
        credit_owed--;
      end else begin
        sch_credit <= 1'b0;
      end

      // MAC words, one port per cycle in turn
      mac_valid <= 1'b0;
      b_sent.push_back(-1);
      if (running) begin
        int p;
        p = cycle % 8;
        if (same_port_burst) begin
          p = 0;
          while (p < 7 && next_word[p] >= words_q[p].size())
            p++;
        end
        if (next_word[p] < words_q[p].size() && ($urandom % 100) >= idle_percent) begin
          word_t w;
          w = words_q[p][next_word[p]];
          mac_valid <= 1'b1;
          mac_port  <= 3'(p);
          mac_sop   <= w.sop;
          mac_eop   <= w.eop;
          mac_start <= w.start;
          mac_end   <= w.last;
          mac_error <= w.error;
          mac_data  <= w.data;
          send_cycle[p].push_back(cycle);
          next_word[p]++;
          b_sent[b_sent.size() - 1] = w.sop ? w.b_id : -1;
        end
      end
    end
  end

  // SCENARIOS
  int sizes [7] = '{64, 65, 72, 100, 257, 264, 1500};

  task automatic make_mix(int repeats, int tail_head_percent, int error_percent);
    for (int p = 0; p < 8; p++) begin
      int lens [$];
      int lanes [$];
      bit pack [$];
      bit errs [$];
      for (int r = 0; r < repeats; r++)
        for (int s = 0; s < 7; s++)
          for (int a = 0; a < 8; a++) begin
            lens.push_back(sizes[s]);
            lanes.push_back(a);
            pack.push_back(($urandom % 100) < tail_head_percent);
            errs.push_back(($urandom % 100) < error_percent);
          end
      lens.shuffle();
      lanes.shuffle();
      build_port(p, lens, lanes, pack, errs);
    end
  endtask

  task automatic make_same(int len, int lane, int count);
    for (int p = 0; p < 8; p++) begin
      int lens [$];
      int lanes [$];
      bit pack [$];
      bit errs [$];
      for (int i = 0; i < count; i++) begin
        lens.push_back(len);
        lanes.push_back(lane);
        pack.push_back(1'b0);
        errs.push_back(1'b0);
      end
      build_port(p, lens, lanes, pack, errs);
    end
  endtask

  // Packets of one length back to back with a fixed gap, as the MAC sends them at line rate.
  task automatic make_gap(int len, int gap, int count);
    for (int p = 0; p < 8; p++) begin
      int lens [$];
      int lanes [$];
      bit pack [$];
      bit errs [$];
      int position;
      position = 8 * p;
      for (int i = 0; i < count; i++) begin
        int next;
        lens.push_back(len);
        lanes.push_back((position / 8) % 8);
        pack.push_back(1'b1);
        errs.push_back(1'b0);
        next = ((position + len + gap + 7) / 8) * 8;
        position = next;
      end
      build_port(p, lens, lanes, pack, errs);
    end
  endtask

  // Packets of one length at the crossbar's envelope: each starts a new word on its port's own lane,
  // so a port sends one cell word for every bus word.
  task automatic make_envelope(int len, int count);
    for (int p = 0; p < 8; p++) begin
      int lens [$];
      int lanes [$];
      bit pack [$];
      bit errs [$];
      for (int i = 0; i < count; i++) begin
        lens.push_back(len);
        lanes.push_back(p);
        pack.push_back(1'b0);
        errs.push_back(1'b0);
      end
      build_port(p, lens, lanes, pack, errs);
    end
  endtask

  // Random lengths, every packet packed behind the last where the lanes allow.
  task automatic make_packed(int count, int error_percent);
    int choices [4] = '{64, 65, 257, 1500};
    for (int p = 0; p < 8; p++) begin
      int lens [$];
      int lanes [$];
      bit pack [$];
      bit errs [$];
      for (int i = 0; i < count; i++) begin
        int len;
        len = choices[$urandom % 4];
        lens.push_back(len);
        lanes.push_back(len == 64 ? 0 : $urandom % 8);
        pack.push_back(len != 64);
        errs.push_back(($urandom % 100) < error_percent);
      end
      build_port(p, lens, lanes, pack, errs);
    end
  endtask

  // Long packets that never end, each followed by a one-word packet that closes them.
  task automatic make_cut(int count);
    for (int p = 0; p < 8; p++) begin
      int lens [$];
      int lanes [$];
      bit pack [$];
      bit errs [$];
      for (int i = 0; i < count; i++) begin
        lens.push_back(-1500);
        lanes.push_back(0);
        pack.push_back(1'b0);
        errs.push_back(1'b0);
        repeat (2) begin
          lens.push_back(64);
          lanes.push_back(0);
          pack.push_back(1'b0);
          errs.push_back(1'b0);
        end
        lens.push_back(1500);
        lanes.push_back($urandom % 8);
        pack.push_back(1'b0);
        errs.push_back(1'b0);
      end
      build_port(p, lens, lanes, pack, errs);
    end
  endtask

  function automatic bit traffic_left();
    for (int p = 0; p < 8; p++)
      if (next_word[p] < words_q[p].size())
        return 1;
    return 0;
  endfunction

  task automatic check_drops(string name, int first_packet, int word_count, int packet_count);
    bit dropped [int];
    int packets;
    packets = 0;
    for (int id = first_packet; id < npk; id++) begin
      int spans;
      spans = pk_cut[id] ? 1 : (8 * pk_lane[id] + pk_len[id] + 63) / 64;
      if (!pk_admitted[id] || pk_stored[id] < pk_len[id])
        packets++;
      for (int j = 0; j < spans; j++) begin
        int through;
        through = 64 * (j + 1) - 8 * pk_lane[id];
        if (through > pk_len[id])
          through = pk_len[id];
        if (!pk_admitted[id] || pk_stored[id] < through)
          dropped[100000 * pk_port[id] + pk_word0[id] + j] = 1;
      end
    end
    if (word_count != dropped.num() || packet_count != packets) begin
      $error("%s: drop_word %0d drop_packet %0d, expected %0d and %0d", name, word_count, packet_count,
             dropped.num(), packets);
      errors++;
    end
  endtask

  task automatic run_phase(string name, int first_packet, bit expect_no_drops);
    int start_drops;
    int start_packets;
    int timeout;
    start_drops = drops_word;
    start_packets = drops_packet;
    running = 1;
    timeout = 0;
    while (traffic_left()) @(posedge clk);
    running = 0;
    stall_period = 0;
    stall = 0;
    // let everything drain
    while ((top_queue.size() != 0 || expect_q.size() != 0 || credit_owed != 0) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (40) @(posedge clk);
    for (int id = first_packet; id < npk; id++) begin
      if (pk_admitted[id] && (!pk_done_hdr[id] || !pk_done_rec[id])) begin
        $error("%s: packet %0d (port %0d len %0d lane %0d) header %0b record %0b", name, id, pk_port[id],
               pk_len[id], pk_lane[id], pk_done_hdr[id], pk_done_rec[id]);
        errors++;
      end
      if (expect_no_drops && pk_stored[id] != pk_len[id]) begin
        $error("%s: packet %0d stored %0d of %0d bytes", name, id, pk_stored[id], pk_len[id]);
        errors++;
      end
    end
    if ($countones(dut.u_port_state.free_map_q) + int'(dut.u_port_state.ready_count_q) != 64) begin
      $error("%s: the pool holds %0d free rows of 64", name,
             $countones(dut.u_port_state.free_map_q) + int'(dut.u_port_state.ready_count_q));
      errors++;
    end
    for (int p = 0; p < 8; p++)
      if (rows_held[p] != 0) begin
        $error("%s: port %0d still holds %0d rows", name, p, rows_held[p]);
        errors++;
      end
    if (!same_port_burst)
      check_drops(name, first_packet, drops_word - start_drops, drops_packet - start_packets);
    if (expect_no_drops && drops_word != start_drops) begin
      $error("%s: %0d words dropped", name, drops_word - start_drops);
      errors++;
    end
    $display("%s: packets %0d, cells drained %0d, dropped words %0d, errors so far %0d", name,
             npk - first_packet, cells_drained, drops_word - start_drops, errors);
  endtask

  initial begin
    int first;
    rst_n = 1'b0;
    enable = 1'b1;
    mac_valid = 1'b0;
    mac_port = '0;
    mac_sop = 1'b0;
    mac_eop = 1'b0;
    mac_start = '0;
    mac_end = '0;
    mac_error = 1'b0;
    mac_data = '0;
    sch_credit = 1'b0;
    sch_grant = 1'b0;
    sch_grant_cell = '0;
    for (int p = 0; p < 8; p++) begin
      rec_first[p] = 1;
      hdr_beat[p] = 0;
      rec_offset[p] = 0;
      tag_count[p] = 0;
      next_word[p] = 0;
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // every size on every lane, tail and head packed, light idle
    first = npk;
    make_mix(2, 50, 10);
    idle_percent = 75;
    run_phase("mix", first, 1);

    // the same at a higher load
    first = npk;
    make_mix(1, 50, 10);
    idle_percent = 40;
    run_phase("mix_loaded", first, 1);

    // DR-2: 72 and 100 byte packets on lanes 7 and 3, all ports in consecutive cycles
    first = npk;
    make_same(72, 7, 6);
    idle_percent = 0;
    run_phase("header_72_lane7", first, 1);
    first = npk;
    make_same(100, 3, 6);
    run_phase("header_100_lane3", first, 1);

    // DR-9: 264 bytes on lane 7
    first = npk;
    make_same(264, 7, 6);
    idle_percent = 40;
    run_phase("cells_264_lane7", first, 1);

    // E-2: at the envelope all eight ports complete cells in eight consecutive cycles, and the last
    // cell waits for seven bursts, so its port must hold more than eight rows
    pick_delay = 3;
    most_rows_phase = 0;
    first = npk;
    make_envelope(257, 12);
    idle_percent = 0;
    run_phase("envelope_257", first, 1);
    first = npk;
    make_envelope(1500, 3);
    run_phase("envelope_1500", first, 1);
    first = npk;
    make_envelope(65, 24);
    run_phase("envelope_65", first, 1);
    $display("envelope: most rows held by one port %0d", most_rows_phase);
    if (most_rows_phase <= 8) begin
      $error("envelope: no port held more than eight rows");
      errors++;
    end
    pick_delay = 0;

    // bursts with a gap between grants
    first = npk;
    grant_gap = 1;
    make_mix(1, 50, 0);
    idle_percent = 75;
    run_phase("grant_gap", first, 1);
    grant_gap = 0;

    // overload: grants held back, gather space runs out
    first = npk;
    immediate_credit = 1;
    make_mix(1, 50, 0);
    idle_percent = 0;
    stall = 1;
    fork
      begin
        repeat (600) @(posedge clk);
        stall = 0;
        repeat (400) @(posedge clk);
        stall = 1;
        repeat (300) @(posedge clk);
        stall = 0;
      end
    join_none
    run_phase("overload", first, 0);
    immediate_credit = 0;

    // record backlog: credits withheld, packets refused at their start
    first = npk;
    make_same(64, 0, 12);
    stall = 1;
    fork
      begin
        repeat (300) @(posedge clk);
        stall = 0;
      end
    join_none
    run_phase("refusal", first, 0);
    begin
      int refused;
      refused = 0;
      for (int id = first; id < npk; id++)
        if (!pk_admitted[id]) refused++;
      $display("refusal: %0d of %0d packets refused", refused, npk - first);
    end

    // 65-byte packets at line rate with a 20-byte gap: the top takes one cell per two cycles, so
    // the record backlog refuses packets whose head shares a word with an admitted tail, and
    // admits packets whose head shares a word with a refused tail
    first = npk;
    make_gap(65, 20, 24);
    idle_percent = 0;
    run_phase("line_rate_65", first, 0);
    $display("line_rate_65: tail+head words with the tail admitted and the head refused %0d, the reverse %0d, both refused %0d",
             seen_tail_refused_head, seen_refused_tail_head, seen_both_refused);
    if (seen_tail_refused_head == 0 || seen_refused_tail_head == 0) begin
      $error("line_rate_65: tail+head refusals not reached");
      errors++;
    end

    // grants and credits held back in turns, so that gather space and the record backlog run
    // out together
    first = npk;
    make_packed(40, 5);
    idle_percent = 0;
    stall_period = 97;
    run_phase("refused_truncated", first, 0);
    $display("refused_truncated: truncated tail with refused head %0d, with empty head %0d, whole refused %0d, whole empty %0d, tail of a refused packet %0d",
             seen_truncated_tail_refused, seen_truncated_tail_empty, seen_whole_refused, seen_whole_empty,
             seen_refused_tail);
    if (seen_truncated_tail_refused == 0 || seen_truncated_tail_empty == 0 || seen_whole_refused == 0 ||
        seen_whole_empty == 0 || seen_refused_tail == 0) begin
      $error("refused_truncated: drop cases not reached");
      errors++;
    end

    // packets that never end, closed by one-word packets while space and admission run out
    first = npk;
    make_cut(12);
    idle_percent = 0;
    stall_period = 61;
    run_phase("forced_close", first, 0);
    $display("forced_close: never-ended packet closed by a dropped one-word packet %0d", seen_forced_whole_dropped);
    if (seen_forced_whole_dropped == 0) begin
      $error("forced_close: drop case not reached");
      errors++;
    end

    // back-to-back words of one port, against the MAC rule, checks the forward paths
    first = npk;
    same_port_burst = 1;
    make_mix(1, 50, 5);
    idle_percent = 0;
    run_phase("same_port_burst", first, 0);
    first = npk;
    make_mix(1, 50, 5);
    idle_percent = 80;
    run_phase("same_port_sparse", first, 0);
    same_port_burst = 0;

    // clean traffic afterwards
    first = npk;
    make_mix(1, 50, 5);
    idle_percent = 75;
    run_phase("after", first, 1);

    $display("FIGURE most_rows_one_port %0d", most_rows);
    $display("FIGURE header_latency min %0d max %0d", min_header_latency, max_header_latency);
    $display("FIGURE record_latency min %0d max %0d", min_record_latency, max_record_latency);
    $display("FIGURE two_beat_cycles %0d two_record_cycles %0d", two_beat_cycles, two_record_cycles);
    $display("FIGURE packets %0d records %0d cells %0d headers %0d drop_word %0d drop_packet %0d",
             npk, records_seen, cells_drained, headers_done, drops_word, drops_packet);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // DROP CASES
  always @(posedge clk) begin
    if (rst_n && dut.u_port_state.in_valid) begin
      logic open;
      logic refused;
      logic lost;
      open    = dut.u_port_state.open;
      refused = dut.u_port_state.refused;
      lost    = dut.u_port_state.a_bytes & !refused & !dut.u_port_state.store_a;
      if (dut.u_port_state.tail_head & open) begin
        if (!refused & !dut.u_port_state.admit_b)
          seen_tail_refused_head++;
        if (refused & dut.u_port_state.admit_b)
          seen_refused_tail_head++;
        if (refused & !dut.u_port_state.admit_b)
          seen_both_refused++;
        if (lost & !dut.u_port_state.admit_b)
          seen_truncated_tail_refused++;
        if (lost & dut.u_port_state.admit_b & !dut.u_port_state.store_b)
          seen_truncated_tail_empty++;
      end
      if (dut.u_port_state.whole & !dut.u_port_state.admit_b)
        seen_whole_refused++;
      if (dut.u_port_state.whole & dut.u_port_state.admit_b & !dut.u_port_state.store_b)
        seen_whole_empty++;
      if (dut.u_port_state.tail_only & open & refused)
        seen_refused_tail++;
      if (dut.u_port_state.a_forced & dut.u_port_state.whole & !dut.u_port_state.store_b)
        seen_forced_whole_dropped++;
    end
  end

  // ROW OWNERSHIP
  // Every row the pool hands out must be free, and every row the drain returns
  // must be held.
  int row_owner [64] = '{default: -1};
  int rows_held [8];
  int most_rows = 0;
  int most_rows_phase = 0;

  task automatic take_row(int row, int p);
    if (row_owner[row] != -1) begin
      $error("row %0d handed to port %0d while port %0d holds it", row, p, row_owner[row]);
      errors++;
    end
    row_owner[row] = p;
    rows_held[p]++;
    if (rows_held[p] > most_rows) most_rows = rows_held[p];
    if (rows_held[p] > most_rows_phase) most_rows_phase = rows_held[p];
  endtask

  task automatic give_row(int row);
    if (row_owner[row] == -1) begin
      $error("row %0d returned while free", row);
      errors++;
    end else begin
      rows_held[row_owner[row]]--;
    end
    row_owner[row] = -1;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      row_owner = '{default: -1};
      rows_held = '{default: 0};
    end else begin
      if (dut.u_drain.return_valid[0])
        give_row(int'(dut.u_drain.return_row0));
      if (dut.u_drain.return_valid[1])
        give_row(int'(dut.u_drain.return_row1));
      if (dut.u_port_state.store_a)
        take_row(int'(dut.u_port_state.a_row), int'(dut.u_port_state.in_port));
      if (dut.u_port_state.store_b)
        take_row(int'(dut.u_port_state.b_row), int'(dut.u_port_state.in_port));
    end
  end

  // NO UNKNOWN OUTPUTS AFTER RESET
  always @(posedge clk) begin
    if (rst_n && cycle > 8) begin
      if ($isunknown({hdr_valid, hdr_port, hdr_tag, hdr_count, hdr_last, xbo_valid, xbo_first, xbo_last,
                      xbo_cell, xbo_word, sch_push, sch_rec0, sch_rec1, drop_word, drop_packet}) ||
          $isunknown({hdr_data, xbo_data})) begin
        $error("unknown output at %0d", cycle);
        errors++;
      end
    end
  end

  // MAC RULE
  int last_send [8] = '{default: -100};
  always @(posedge clk) begin
    if (mac_valid && !same_port_burst) begin
      assert (cycle - 1 - last_send[mac_port] >= 8)
        else $error("port %0d sent twice within eight cycles", mac_port);
      last_send[mac_port] <= cycle - 1;
    end
  end

endmodule
