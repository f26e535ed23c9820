`timescale 1ns/1ps

package ibw_ref_pkg;

  // BLOCK SIZES
  localparam int GROUPS      = 4;
  localparam int GROUP_PORTS = 8;
  localparam int SLOTS       = 64;
  localparam int CELL_BYTES  = 256;
  localparam int WORD_BYTES  = 64;
  localparam int PORT_SPACING = 8;      // cycles between two words of one port
  localparam int ADMIT_LIMIT  = 16;     // waiting packets of a partition at which a start is refused
  localparam int LINK_DEPTH   = 8;      // link write entries per source partition

  // LATENCIES
  localparam int READ_LATENCY   = 5;
  localparam int RESERVE_LEAD   = 2;
  localparam int HEADER_LATENCY = 3;      // exact, inside the bound of six
  localparam int HEADER_LIMIT   = 6;
  localparam int ENABLE_DELAY   = 7;      // CTRL.enable at every port, clk cycles after the ctl_clk edge that took the write

  // RESETS AND TRANSFERS
  localparam int CORE_RESET_CYCLES  = 8;      // minimum rst_n, clk cycles
  localparam int CTL_RESET_CYCLES   = 4;      // minimum ctl_rst_n, ctl_clk cycles
  localparam int CORE_HOLD_EDGE     = 5;      // clk edge after the fall of rst_n that clears the core
  localparam int CORE_ACCEPT_DELAY  = 5;      // first transfer on the sixth edge that samples rst_n high
  localparam int CTL_HOLD_EDGE      = 2;      // ctl_clk edge after the fall of ctl_rst_n that zeroes the slave
  localparam int CTL_READY_EDGE     = 3;      // ctl_clk edge sampling ctl_rst_n high that raises the readies
  localparam int TRANSFER_CYCLES    = 16;     // clk cycles of a register access across clocks
  localparam int MBIST_CYCLES       = 4000;
  localparam longint NEVER          = 64'h7fff_ffff_ffff_ffff;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL         = 16'h0000;
  localparam logic [15:0] REG_STATUS       = 16'h0004;
  localparam logic [15:0] REG_SCRATCH      = 16'h0008;
  localparam logic [15:0] REG_TOP_BIST_RESULT = 16'h000c;
  localparam logic [15:0] REG_STRAY        = 16'h0010;
  localparam logic [15:0] REG_LINK_STALLS  = 16'h0014;
  localparam logic [15:0] REG_PENDING_STALLS = 16'h0018;
  localparam logic [15:0] REG_CELLS_PICKED = 16'h001c;
  localparam logic [15:0] REG_FREE_COUNT   = 16'h0040;  // bank i = 4p + b at 0x40 + 4i
  localparam logic [31:0] CTRL_ENABLE      = 32'h1;
  localparam logic [31:0] CTRL_MBIST       = 32'h2;
  localparam logic [31:0] STATUS_MBIST_DONE = 32'h0000_0f02;   // top and partition done bits
  localparam logic [31:0] STATUS_MBIST_BUSY = 32'h0000_00f1;
  localparam logic [31:0] STATUS_MBIST_FAIL = 32'h0000_f004;
  localparam logic [31:0] STATUS_MBIST_LOCK = 32'h0000_0008;
  localparam logic [15:0] PART_DROP_WORDS   = 16'h000;
  localparam logic [15:0] PART_DROP_PACKETS = 16'h004;
  localparam logic [15:0] PART_ECC_CORRECTED     = 16'h008;
  localparam logic [15:0] PART_ECC_UNCORRECTABLE = 16'h00c;
  localparam logic [15:0] PART_REFUSED      = 16'h010;
  localparam logic [15:0] PART_UNALLOCATED  = 16'h014;
  localparam logic [15:0] PART_ERROR_INJECT = 16'h018;
  localparam logic [15:0] PART_BIST_STATUS  = 16'h01c;
  localparam logic [15:0] PART_BIST_FAIL    = 16'h020;
  localparam logic [15:0] PART_CONFIG       = 16'h024;
  localparam logic [31:0] INJECT_SINGLE     = 32'h1;
  localparam logic [31:0] INJECT_DOUBLE     = 32'h2;
  localparam logic [31:0] INJECT_DOUBLE_ALT = 32'h3;    // flips two bits like 2, reads back as 2
  localparam int          PART_LAST_WORD    = 9;        // CONFIG, higher word addresses answer SLVERR
  localparam logic [1:0]  AXI_OKAY          = 2'b00;
  localparam logic [1:0]  AXI_SLVERR        = 2'b10;

  function automatic logic [15:0] part_reg(int partition, logic [15:0] offset);
    return 16'h1000 + 16'h0400 * partition + offset;
  endfunction

  // RESPONSE STATUS
  localparam int STATUS_CORRECTED   = 0;
  localparam int STATUS_UNCORRECTED = 1;
  localparam int STATUS_REFUSED     = 2;
  localparam int STATUS_UNALLOCATED = 3;

  // DESCRIPTOR FLAGS
  localparam int FLAG_ERROR     = 0;
  localparam int FLAG_TRUNCATED = 1;
  localparam int FLAG_EMPTY     = 2;

  typedef enum int {REQUEST_NORMAL, REQUEST_UNRESERVED, REQUEST_UNALLOCATED,
                    REQUEST_DISABLED, REQUEST_IN_RESET, REQUEST_AT_EDGE} request_kind_e;

  typedef enum int {DATA_RANDOM, DATA_VIRUS} data_mode_e;

  // RANDOM NUMBERS
  // A local xorshift keeps the stimulus identical in every simulator for one seed.
  class ibw_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next64() % longint'(limit));
    endfunction
  endclass

  // PACKET AS SEEN ON THE MAC BUS
  class ibw_packet;
    int      id = 0;
    int      group = 0;
    int      port = 0;
    byte unsigned bytes[$];
    int      word_ends[$];      // packet length after each of its bus words
    longint  word_cycles[$];
    bit      error = 0;
    bit      abandoned = 0;         // closed by the port's next start, so truncated
    int      cut_at = -1;           // bytes seen when CTRL.enable was cleared inside it
    bit      expected = 0;          // sent while the block took traffic
    bit      refused = 0;           // no header at its start, so refused whole
    bit      at_edge = 0;           // started near an enable edge, taken or not as its header shows
    bit      described_open = 0;    // truncated and described before its last word
    bit      writer_cut = 0;        // cut at a cell boundary off its bus words, so cut by the writer
    bit      maybe_writer_cut = 0;  // cut at a cell boundary that is also a bus word end
    int      tag = -1;              // taken with its first header beat
    int      waiting = 0;           // admitted packets of the partition without a descriptor at its start
    string   load = "";
    int      start_lane = 0;
    longint  last_cycle = 0;
    bit      beat_done[2] = '{0, 0};

    int      stored = 0;            // descriptor length
    int      cells = 0;
    int      head = -1;
    longint  described_cycle = 0;

    function int cell_bytes(int index);
      int rest;
      rest = stored - index * CELL_BYTES;
      return rest > CELL_BYTES ? CELL_BYTES : rest;
    endfunction

    function string name();
      return $sformatf("packet %0d (group %0d port %0d tag %0d, %0d bytes, lane %0d)",
                       id, group, port, tag, bytes.size(), start_lane);
    endfunction
  endclass

  // HEADER BEAT EXPECTED ON HDR
  class ibw_beat;
    ibw_packet packet;
    int        index = 0;
    bit        last = 0;
    int        count = 0;
    longint    done_cycle = 0;
  endclass

  // CELL BEING READ BY THE EGRESS READER
  class ibw_job;
    ibw_packet packet;
    int        index = 0;           // cell of the packet
    int        cell_number = 0;     // 10 bits
    int        words = 0;
    int        next_word = 0;
    int        answered = 0;
    int        extra = 0;           // reads beyond one per word
    bit        link_seen = 0;
    int        link_next = 0;
    longint    last_request = 0;
  endclass

  // REQUEST IN FLIGHT ON EGR
  class ibw_request;
    longint        cycle = 0;
    int            cell_number = 0;        // 8-bit {bank, slot}
    int            word = 0;
    request_kind_e kind;
    ibw_job        job;
    bit            performed = 0;          // answered without status bit 2
  endclass

  // REFERENCE MODEL AND SCOREBOARD
  class ibw_ref;
    int        banks;           // banks per partition
    longint    cycle = 0;       // cycle whose outputs are being checked
    int        errors = 0;
    int        error_prints = 0;
    int        print_limit = 40;
    int        packet_count = 0;
    bit        allow_drops = 0;
    string     load_note = "";
    bit        accepting = 0;       // core out of reset and CTRL.enable set
    bit        in_reset = 0;        // from a core reset until CTRL.enable is set again
    longint    hold_from = 0;       // first cycle of a core reset with outputs held at zero
    longint    quiet_until = 0;     // last such cycle
    longint    accept_from = 0;     // first cycle in which the core ports take transfers
    bit        edge_window = 0;     // CTRL.enable changes on an edge that the MAC words will show
    ibw_packet edge_packets[$];     // packets started inside that window
    bit        dropped_words[longint];
    bit        writer_tails[longint];   // last words of packets cut by the writer
    bit        maybe_writer_tails[longint];
    bit        dropped_heads[longint];  // first words, shared with an earlier packet, of packets dropped at their start

    // per port
    ibw_packet open_packet[GROUPS][GROUP_PORTS];
    longint    last_word_cycle[GROUPS][GROUP_PORTS];
    int        next_tag[GROUPS][GROUP_PORTS];
    ibw_beat   beats[GROUPS][GROUP_PORTS][$];
    ibw_packet pending[GROUPS][GROUP_PORTS][$];
    int        intended[GROUPS][GROUP_PORTS][$];    // lengths the MAC driver started, to check the bus monitor
    bit        abandoned[GROUPS][GROUP_PORTS][$];   // and whether each is left without an end

    // cells
    ibw_packet owner[int];
    ibw_job    jobs[GROUPS][$];
    int        returns[GROUPS][$];

    // statistics
    int        described_packets = 0;
    int        described_cells = 0;
    int        described_cells_since_reset = 0;
    int        stray_expected = 0;
    int        truncated_packets = 0;
    int        empty_packets = 0;
    int        refused_packets = 0;
    int        abandoned_packets = 0;   // closed by a later start with every byte stored
    int        cut_packets = 0;         // open while CTRL.enable was cleared
    int        writer_cut_packets = 0;  // cut by the writer inside a bus word
    longint    enable_write = 0;        // cycle in which the write setting CTRL.enable again began
    longint    enable_surely = 0;       // cycle from which every port surely takes words again
    int        dropped_words_slack = 0; // words of cut packets that may or may not count
    int        undescribed[GROUPS] = '{default: 0};
    ibw_packet first_cut;
    int        described_count[GROUPS] = '{default: 0};
    bit        used[int];
    int        corrected_seen[GROUPS] = '{default: 0};
    int        uncorrected_seen[GROUPS] = '{default: 0};
    int        refused_seen[GROUPS] = '{default: 0};
    int        unallocated_seen[GROUPS] = '{default: 0};
    int        single_expected[GROUPS] = '{default: 0};
    int        double_expected[GROUPS] = '{default: 0};
    int        headers_seen = 0;
    int        header_worst = 0;
    int        first_header_tag[GROUPS][GROUP_PORTS];   // since the last core reset, -1 before any
    int        first_descriptor_tag[GROUPS][GROUP_PORTS];
    bit        logging = 0;
    ibw_packet described_log[$];

    function new(int banks);
      this.banks = banks;
      for (int g = 0; g < GROUPS; g++) begin
        for (int q = 0; q < GROUP_PORTS; q++) begin
          last_word_cycle[g][q] = -100;
          next_tag[g][q] = 0;
          first_header_tag[g][q] = -1;
          first_descriptor_tag[g][q] = -1;
        end
      end
      accepting = 0;
      in_reset = 1;
      quiet_until = -1;
      accept_from = 0;
    endfunction

    function void fail(string message, bit summary = 0);
      errors++;
      if (error_prints < print_limit || summary) begin
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        error_prints++;
      end
    endfunction

    // called as the bench starts to clear CTRL.enable
    function void cut_open_packets();
      for (int g = 0; g < GROUPS; g++)
        for (int q = 0; q < GROUP_PORTS; q++)
          if (open_packet[g][q] != null && open_packet[g][q].expected)
            open_packet[g][q].cut_at = open_packet[g][q].bytes.size();
    endfunction

    // MAC BUS MONITOR

    function void mac_word(int g, longint c, bit [2:0] port, bit sop, bit eop, bit [2:0] start,
                           bit [5:0] last_byte, bit error, logic [511:0] data);
      ibw_packet packet;
      int q;
      int high;
      q = port;

      if (c - last_word_cycle[g][q] < PORT_SPACING)
        fail($sformatf("MAC rule: group %0d port %0d sent words in cycles %0d and %0d",
                       g, q, last_word_cycle[g][q], c));
      last_word_cycle[g][q] = c;
      if (error && !eop)
        fail($sformatf("MAC rule: group %0d port %0d error without eop", g, q));

      // A start while a packet the driver abandoned is open closes that packet
      packet = open_packet[g][q];
      if (packet != null && packet.abandoned && sop && !(eop && 8 * start > last_byte)) begin
        close(packet, c, 0);
        packet = null;
      end
      if (packet != null) begin
        if (sop && !(eop && 8 * start > last_byte))
          fail($sformatf("MAC rule: group %0d port %0d starts a packet while one is open", g, q));
        high = eop ? int'(last_byte) : WORD_BYTES - 1;
        append(packet, c, data, 0, high);
        update_beats(packet, c, eop);
        if (eop)
          close(packet, c, error);
        if (sop && eop && 8 * start > last_byte)
          begin_packet(g, q, c, start, data, WORD_BYTES - 1, 0, 0);
      end else begin
        if (eop && !(sop && 8 * start <= last_byte))
          fail($sformatf("MAC rule: group %0d port %0d ends a packet that never started", g, q));
        else if (sop && eop)
          begin_packet(g, q, c, start, data, int'(last_byte), 1, error);
        else if (sop)
          begin_packet(g, q, c, start, data, WORD_BYTES - 1, 0, 0);
      end
    endfunction

    function void begin_packet(int g, int q, longint c, int start, logic [511:0] data, int high,
                               bit ends, bit error);
      ibw_packet packet;
      packet = new();
      packet.id = packet_count++;
      packet.group = g;
      packet.port = q;
      packet.start_lane = start;
      if (abandoned[g][q].size() != 0)
        packet.abandoned = abandoned[g][q].pop_front();
      packet.expected = accepting && !in_reset;
      if (edge_window) begin
        packet.at_edge = 1;
        packet.expected = !in_reset;
        edge_packets.push_back(packet);
      end
      packet.load = load_note;
      packet.waiting = undescribed[g];
      if (packet.expected)
        undescribed[g]++;
      open_packet[g][q] = packet;
      append(packet, c, data, 8 * start, high);
      update_beats(packet, c, ends);
      if (ends)
        close(packet, c, error);
    endfunction

    function void append(ibw_packet packet, longint c, logic [511:0] data, int low, int high);
      for (int i = low; i <= high; i++)
        packet.bytes.push_back(data[8*i +: 8]);
      packet.word_ends.push_back(packet.bytes.size());
      packet.word_cycles.push_back(c);
      packet.last_cycle = c;
      if (packet.refused || packet.described_open)
        dropped_words[longint'(packet.group) * 64'h1_0000_0000 + c] = 1;
      if (!(accepting && !in_reset) && !packet.at_edge)
        packet.expected = 0;
    endfunction

    // A packet refused at its start shows only as a missing header beat 0.
    function void refuse(ibw_packet packet);
      int g;
      int q;
      g = packet.group;
      q = packet.port;
      packet.refused = 1;
      packet.expected = 0;
      refused_packets++;
      undescribed[g]--;
      if (packet.waiting < ADMIT_LIMIT)
        fail($sformatf("hdr%0d: %s refused while at most %0d packets of the partition waited for their end",
                       g, packet.name(), packet.waiting));
      if (first_cut == null)
        first_cut = packet;
      for (int i = beats[g][q].size() - 1; i >= 0; i--)
        if (beats[g][q][i].packet == packet)
          beats[g][q].delete(i);
      for (int i = 0; i < pending[g][q].size(); i++)
        if (pending[g][q][i] == packet) begin
          pending[g][q].delete(i);
          break;
        end
      foreach (packet.word_cycles[i])
        dropped_words[longint'(g) * 64'h1_0000_0000 + packet.word_cycles[i]] = 1;
      note_dropped_head(packet);
      if (!allow_drops)
        fail($sformatf("hdr%0d: %s refused in a run without overload%s", g, packet.name(),
                       packet.load == "" ? "" : {", ", packet.load}));
    endfunction

    // A packet that started near the enable edge and got no header was
    // discarded by the edge. Whether that fits the edge is judged by the run.
    function void pass_over(ibw_packet packet);
      int g;
      int q;
      g = packet.group;
      q = packet.port;
      packet.expected = 0;
      undescribed[g]--;
      for (int i = beats[g][q].size() - 1; i >= 0; i--)
        if (beats[g][q][i].packet == packet)
          beats[g][q].delete(i);
      for (int i = 0; i < pending[g][q].size(); i++)
        if (pending[g][q][i] == packet) begin
          pending[g][q].delete(i);
          break;
        end
    endfunction

    function void close(ibw_packet packet, longint c, bit error);
      if (intended[packet.group][packet.port].size() == 0 ||
          intended[packet.group][packet.port].pop_front() != packet.bytes.size())
        fail($sformatf("bench: %s does not match what the MAC driver sent", packet.name()));
      packet.error = error;
      open_packet[packet.group][packet.port] = null;
      note_writer_tail(packet);
      if (packet.expected && !packet.described_open)
        pending[packet.group][packet.port].push_back(packet);
    endfunction

    // A beat is due once its 64 bytes are in, or once the packet ends inside it.
    function void update_beats(ibw_packet packet, longint c, bit ends);
      int size;
      size = packet.bytes.size();
      if (!packet.expected)
        return;
      if (!packet.beat_done[0] && (size >= 64 || ends))
        add_beat(packet, 0, ends && size <= 64, c);
      if (packet.beat_done[0] && !packet.beat_done[1] && size > 64 && (size >= 128 || ends))
        add_beat(packet, 1, 1, c);
    endfunction

    function void add_beat(ibw_packet packet, int index, bit last, longint c);
      ibw_beat beat;
      beat = new();
      beat.packet = packet;
      beat.index = index;
      beat.last = last;
      beat.done_cycle = c;
      packet.beat_done[index] = 1;
      beats[packet.group][packet.port].push_back(beat);
    endfunction

    // HEADER MONITOR

    function void header(int g, longint c, bit [1:0] valid, bit [2:0] port, bit [7:0] tag,
                         bit [7:0] count, bit last, logic [1023:0] data);
      ibw_beat beat;
      ibw_beat top_beat;
      int q;
      if (valid == 0)
        return;
      q = port;
      if ($isunknown({port, tag, count, last})) begin
        fail($sformatf("hdr%0d: unknown control with valid %b", g, valid));
        return;
      end
      for (int b = 0; b < 2; b++) begin
        if (!valid[b])
          continue;
        if (beats[g][q].size() == 0) begin
          fail($sformatf("hdr%0d: beat %0d for port %0d that has no header due", g, b, q));
          continue;
        end
        beat = beats[g][q].pop_front();
        top_beat = beat;
        headers_seen++;
        if (beat.index != b)
          fail($sformatf("hdr%0d: %s beat %0d due, beat %0d seen", g, beat.packet.name(), beat.index, b));
        if (beat.packet.tag < 0) begin
          beat.packet.tag = next_tag[g][q];
          next_tag[g][q] = (next_tag[g][q] + 1) % 256;
        end
        if (tag != beat.packet.tag[7:0])
          fail($sformatf("hdr%0d: %s tag %0d seen", g, beat.packet.name(), tag));
        if (first_header_tag[g][q] < 0)
          first_header_tag[g][q] = tag;
        if (c != beat.done_cycle + HEADER_LATENCY)
          fail($sformatf("hdr%0d: %s beat %0d in cycle %0d, its word was in cycle %0d (latency %0d)",
                         g, beat.packet.name(), b, c, beat.done_cycle, HEADER_LATENCY));
        if (c - beat.done_cycle > header_worst)
          header_worst = int'(c - beat.done_cycle);
        for (int i = 0; i < 64; i++) begin
          int position;
          byte unsigned want;
          position = 64 * b + i;
          want = position < beat.packet.bytes.size() ? beat.packet.bytes[position] : 8'h00;
          if (data[512*b + 8*i +: 8] !== want) begin
            fail($sformatf("hdr%0d: %s beat %0d byte %0d is %02h, expected %02h",
                           g, beat.packet.name(), b, i, data[512*b + 8*i +: 8], want));
            break;
          end
        end
      end
      if (top_beat != null) begin
        if (last != top_beat.last)
          fail($sformatf("hdr%0d: %s last %0b, expected %0b", g, top_beat.packet.name(), last, top_beat.last));
        if (top_beat.last) begin
          int want_count;
          want_count = top_beat.packet.bytes.size() < 128 ? top_beat.packet.bytes.size() : 128;
          if (count != want_count)
            fail($sformatf("hdr%0d: %s count %0d, expected %0d", g, top_beat.packet.name(), count, want_count));
        end
      end
    endfunction

    function void check_header_deadlines(longint c);
      for (int g = 0; g < GROUPS; g++) begin
        for (int q = 0; q < GROUP_PORTS; q++) begin
          if (beats[g][q].size() == 0)
            continue;
          if (c < beats[g][q][0].done_cycle + HEADER_LATENCY)
            continue;
          if (beats[g][q][0].index == 0 && beats[g][q][0].packet.tag < 0 && beats[g][q][0].packet.at_edge) begin
            pass_over(beats[g][q][0].packet);
            continue;
          end
          if (beats[g][q][0].index == 0 && beats[g][q][0].packet.tag < 0) begin
            refuse(beats[g][q][0].packet);
            continue;
          end
          // a late beat is still timed, up to the limit
          if (c < beats[g][q][0].done_cycle + HEADER_LIMIT)
            continue;
          fail($sformatf("hdr%0d: %s beat %0d missing %0d cycles after its word of cycle %0d",
                         g, beats[g][q][0].packet.name(), beats[g][q][0].index, HEADER_LIMIT,
                         beats[g][q][0].done_cycle));
          if (header_worst < HEADER_LIMIT + 1)
            header_worst = HEADER_LIMIT + 1;
          void'(beats[g][q].pop_front());
        end
      end
    endfunction

    // DESCRIPTOR MONITOR

    function void descriptor(int g, longint c, bit [2:0] port, bit [9:0] head, bit [13:0] length,
                             bit [7:0] tag, bit [2:0] flags);
      ibw_packet packet;
      int q;
      int size;
      bit boundary;
      q = port;
      if ($isunknown({port, head, length, tag, flags})) begin
        fail($sformatf("desc%0d: unknown fields", g));
        return;
      end
      // Once a packet is cut, every cell it will have is stored, so it can be
      // described while its words still arrive.
      if (pending[g][q].size() == 0) begin
        packet = open_packet[g][q];
        if (packet == null || !packet.expected || packet.described_open) begin
          fail($sformatf("desc%0d: descriptor for port %0d tag %0d with no packet due", g, q, tag));
          return;
        end
        packet.described_open = 1;
        if (!flags[FLAG_TRUNCATED])
          fail($sformatf("desc%0d: %s described before its end without the truncated flag", g, packet.name()));
      end else begin
        packet = pending[g][q].pop_front();
      end
      size = packet.bytes.size();
      if (first_descriptor_tag[g][q] < 0)
        first_descriptor_tag[g][q] = tag;
      packet.described_cycle = c;
      if (logging)
        described_log.push_back(packet);
      if (packet.tag < 0 || tag != packet.tag[7:0]) begin
        fail($sformatf("desc%0d: %s came with tag %0d (order or tag wrong)", g, packet.name(), tag));
        return;
      end
      // The writer describes a packet that it cuts without the error flag,
      // which comes only with the packet's last word.
      if (flags[FLAG_ERROR] != packet.error &&
          !(packet.error && flags[FLAG_TRUNCATED] && length < size && length % CELL_BYTES == 0))
        fail($sformatf("desc%0d: %s error flag %0b, expected %0b", g, packet.name(), flags[FLAG_ERROR], packet.error));
      packet.stored = length;
      undescribed[g]--;
      described_packets++;
      described_count[g]++;

      if (flags[FLAG_EMPTY]) begin
        empty_packets++;
        if (length != 0)
          fail($sformatf("desc%0d: %s empty with length %0d", g, packet.name(), length));
        if (!flags[FLAG_TRUNCATED])
          fail($sformatf("desc%0d: %s empty but not truncated", g, packet.name()));
        if (first_cut == null)
          first_cut = packet;
        if (!allow_drops)
          fail($sformatf("desc%0d: %s dropped whole in a run without overload%s", g, packet.name(),
                         packet.load == "" ? "" : {", ", packet.load}));
        foreach (packet.word_cycles[i])
          dropped_words[longint'(g) * 64'h1_0000_0000 + packet.word_cycles[i]] = 1;
        note_dropped_head(packet);
        packet.cells = 0;
        return;
      end
      if (length > size || length == 0) begin
        fail($sformatf("desc%0d: %s length %0d", g, packet.name(), length));
        return;
      end

      // Words of the disabled cycles are lost uncounted, and later words are
      // dropped and counted. The edge on which the enable returns is known
      // only to within the register write, so words in that span may count.
      if (packet.cut_at >= 0) begin
        cut_packets++;
        if (!flags[FLAG_TRUNCATED] || length < packet.cut_at)
          fail($sformatf("desc%0d: %s cut after %0d bytes, length %0d with truncated flag %0b",
                         g, packet.name(), packet.cut_at, length, flags[FLAG_TRUNCATED]));
        boundary = 0;
        foreach (packet.word_ends[i]) begin
          if (packet.word_ends[i] == length)
            boundary = 1;
          if (packet.word_ends[i] > length && packet.word_cycles[i] >= enable_surely)
            dropped_words[longint'(g) * 64'h1_0000_0000 + packet.word_cycles[i]] = 1;
          else if (packet.word_ends[i] > length && packet.word_cycles[i] >= enable_write)
            dropped_words_slack++;
        end
        if (!boundary)
          fail($sformatf("desc%0d: %s stored %0d bytes, not a whole number of its bus words", g, packet.name(), length));
        packet.cells = (length + CELL_BYTES - 1) / CELL_BYTES;
        described_cells += packet.cells;
        described_cells_since_reset += packet.cells;
        packet.head = head;
        claim(head, packet, 0);
        return;
      end
      if (flags[FLAG_TRUNCATED] != (length < size || packet.abandoned || packet.described_open))
        fail($sformatf("desc%0d: %s length %0d with truncated flag %0b", g, packet.name(), length, flags[FLAG_TRUNCATED]));
      if (packet.abandoned && length == size)
        abandoned_packets++;
      if (length < size || packet.described_open) begin
        truncated_packets++;
        if (first_cut == null)
          first_cut = packet;
        if (!allow_drops)
          fail($sformatf("desc%0d: %s truncated to %0d bytes in a run without overload%s", g, packet.name(),
                         length, packet.load == "" ? "" : {", ", packet.load}));
        boundary = 0;
        foreach (packet.word_ends[i]) begin
          if (packet.word_ends[i] == length)
            boundary = 1;
          if (packet.word_ends[i] > length)
            dropped_words[longint'(g) * 64'h1_0000_0000 + packet.word_cycles[i]] = 1;
        end
        if (length % CELL_BYTES == 0 && !flags[FLAG_ERROR]) begin
          packet.writer_cut = !boundary;
          packet.maybe_writer_cut = boundary;
          writer_cut_packets += !boundary;
        end else if (!boundary) begin
          fail($sformatf("desc%0d: %s stored %0d bytes, neither whole bus words nor whole cells", g, packet.name(), length));
        end
        if (open_packet[g][q] != packet)
          note_writer_tail(packet);
      end
      packet.cells = (length + CELL_BYTES - 1) / CELL_BYTES;
      described_cells += packet.cells;
      described_cells_since_reset += packet.cells;
      packet.head = head;
      claim(head, packet, 0);
    endfunction

    // A bus word that carries the dropped tail of a packet cut by the writer
    // and the dropped head of the next packet counts twice in DROP_WORDS.
    // Where the cut falls on a bus word end it may have been the gather's, so
    // the second count is only allowed.
    function void note_writer_tail(ibw_packet packet);
      longint key;
      if (packet.word_cycles.size() == 0)
        return;
      key = longint'(packet.group) * 64'h1_0000_0000 + packet.word_cycles[packet.word_cycles.size() - 1];
      if (packet.writer_cut)
        writer_tails[key] = 1;
      else if (packet.maybe_writer_cut)
        maybe_writer_tails[key] = 1;
    endfunction

    function void note_dropped_head(ibw_packet packet);
      if (packet.start_lane != 0 && packet.word_cycles.size() != 0)
        dropped_heads[longint'(packet.group) * 64'h1_0000_0000 + packet.word_cycles[0]] = 1;
    endfunction

    function int twice_counted_words();
      int total;
      total = 0;
      foreach (writer_tails[key])
        if (dropped_heads.exists(key))
          total++;
      return total;
    endfunction

    function int maybe_twice_counted_words();
      int total;
      total = 0;
      foreach (maybe_writer_tails[key])
        if (dropped_heads.exists(key))
          total++;
      return total;
    endfunction

    // CELL OWNERSHIP AND READ JOBS

    function void claim(int cell_number, ibw_packet packet, int index);
      ibw_job job;
      if (owner.exists(cell_number)) begin
        fail($sformatf("cell %0d given to %s while %s still holds it",
                       cell_number, packet.name(), owner[cell_number].name()));
        return;
      end
      if (((cell_number >> 6) & 3) >= banks)
        fail($sformatf("cell %0d given to %s lies in bank %0d of a partition with %0d banks",
                       cell_number, packet.name(), (cell_number >> 6) & 3, banks));
      owner[cell_number] = packet;
      used[cell_number] = 1;
      job = new();
      job.packet = packet;
      job.index = index;
      job.cell_number = cell_number;
      job.words = (packet.cell_bytes(index) + WORD_BYTES - 1) / WORD_BYTES;
      jobs[cell_number >> 8].push_back(job);
    endfunction

    function void release_cell(int cell_number);
      if (owner.exists(cell_number))
        owner.delete(cell_number);
    endfunction

    // READ RESPONSE CHECK

    function void response(int p, longint c, ibw_request request, bit valid, bit [3:0] status,
                           bit [9:0] next, bit end_flag, bit [8:0] bytes, logic [511:0] data);
      ibw_job job;
      int want_bytes;
      int base;
      if (request == null || request.kind == REQUEST_IN_RESET) begin
        if (valid) begin
          fail($sformatf("egr%0d: response with no request five cycles earlier", p));
        end else if (!quiet(c) && {status, next, end_flag, bytes, data} !== '0) begin
          // A bus that reads no bank stays at zero, so a select or link field
          // left over from a read before a reset shows here.
          logic [7:0] lanes;
          for (int lane = 0; lane < 8; lane++)
            lanes[lane] = data[64*lane +: 64] !== '0;
          fail($sformatf("egr%0d: fields not zero without a response (status %b next %0d end %b bytes %0d data lanes %b)",
                         p, status, next, end_flag, bytes, lanes));
        end
        return;
      end
      if (!valid) begin
        fail($sformatf("egr%0d: no response in cycle %0d to the request of cycle %0d (cell %0d word %0d)",
                       p, c, request.cycle, request.cell_number, request.word));
        return;
      end
      if (status[STATUS_REFUSED]) refused_seen[p]++;
      if (status[STATUS_UNALLOCATED]) unallocated_seen[p]++;
      if (status[STATUS_CORRECTED]) corrected_seen[p]++;
      if (status[STATUS_UNCORRECTED]) uncorrected_seen[p]++;

      // Near an enable edge a request may be refused or performed, and the
      // run judges which from the edge that the MAC words show.
      if (request.kind == REQUEST_AT_EDGE) begin
        request.performed = !status[STATUS_REFUSED];
        if (!request.performed) begin
          if (status != 4'b0100)
            fail($sformatf("egr%0d: request of cycle %0d refused with status %b", p, request.cycle, status));
          if (data !== '0 || next != 0 || end_flag != 0 || bytes != 0)
            fail($sformatf("egr%0d: refused response carries data or link fields", p));
          if (request.job != null)
            request.job.extra--;
          return;
        end
      end

      case (request.kind)
        REQUEST_UNRESERVED, REQUEST_DISABLED: begin
          if (status != 4'b0100)
            fail($sformatf("egr%0d: request of cycle %0d should be refused, status %b", p, request.cycle, status));
          if (data !== '0 || next != 0 || end_flag != 0 || bytes != 0)
            fail($sformatf("egr%0d: refused response carries data or link fields", p));
          return;
        end
        REQUEST_UNALLOCATED: begin
          if (!status[STATUS_UNALLOCATED] || status[STATUS_REFUSED])
            fail($sformatf("egr%0d: request for free cell %0d not flagged, status %b", p, request.cell_number, status));
          return;
        end
        default: ;
      endcase

      job = request.job;
      if (status[STATUS_REFUSED] || status[STATUS_UNALLOCATED]) begin
        fail($sformatf("egr%0d: read of %s cell %0d word %0d got status %b",
                       p, job.packet.name(), job.cell_number, request.word, status));
        return;
      end
      if (status[STATUS_CORRECTED]) begin
        if (corrected_seen[p] > single_expected[p])
          fail($sformatf("egr%0d: corrected error on %s cell %0d word %0d with none injected",
                         p, job.packet.name(), job.cell_number, request.word));
      end
      if (status[STATUS_UNCORRECTED]) begin
        if (uncorrected_seen[p] > double_expected[p])
          fail($sformatf("egr%0d: uncorrectable error on %s cell %0d word %0d with none injected",
                         p, job.packet.name(), job.cell_number, request.word));
      end

      // link fields
      want_bytes = job.packet.cell_bytes(job.index);
      if (end_flag != (job.index == job.packet.cells - 1))
        fail($sformatf("egr%0d: %s cell %0d (number %0d of %0d) end flag %0b",
                       p, job.packet.name(), job.cell_number, job.index, job.packet.cells, end_flag));
      if (bytes != want_bytes)
        fail($sformatf("egr%0d: %s cell %0d byte count %0d, expected %0d",
                       p, job.packet.name(), job.cell_number, bytes, want_bytes));
      if (!end_flag && job.index < job.packet.cells - 1) begin
        if (!job.link_seen) begin
          job.link_seen = 1;
          job.link_next = next;
          claim(next, job.packet, job.index + 1);
        end else if (job.link_next != next) begin
          fail($sformatf("egr%0d: %s cell %0d next %0d, earlier word said %0d",
                         p, job.packet.name(), job.cell_number, next, job.link_next));
        end
      end

      // data
      if (!status[STATUS_UNCORRECTED]) begin
        base = CELL_BYTES * job.index + WORD_BYTES * request.word;
        for (int i = 0; i < WORD_BYTES; i++) begin
          if (base + i >= job.packet.stored)
            break;
          if (data[8*i +: 8] !== job.packet.bytes[base + i]) begin
            fail($sformatf("egr%0d: %s cell %0d word %0d byte %0d is %02h, expected %02h",
                           p, job.packet.name(), job.cell_number, request.word, i, data[8*i +: 8],
                           job.packet.bytes[base + i]));
            break;
          end
        end
      end
      job.answered++;
    endfunction

    // RESETS
    // c is the first cycle with rst_n low. The block runs on up to the fifth
    // edge, so words, requests and returns up to the fourth are taken and
    // outputs before that edge are checked as usual.
    function void core_reset_begin(longint c);
      hold_from = c + CORE_HOLD_EDGE;
      quiet_until = NEVER;
      accept_from = NEVER;
    endfunction

    // called before the outputs of cycle c are checked
    function void tick(longint c);
      if (c == hold_from - 1)
        accepting = 0;
      if (c == hold_from)
        clear_core();
    endfunction

    function void clear_core();
      accepting = 0;
      in_reset = 1;
      for (int g = 0; g < GROUPS; g++) begin
        for (int q = 0; q < GROUP_PORTS; q++) begin
          beats[g][q].delete();
          pending[g][q].delete();
          next_tag[g][q] = 0;
          first_header_tag[g][q] = -1;
          first_descriptor_tag[g][q] = -1;
          if (open_packet[g][q] != null)
            open_packet[g][q].expected = 0;
        end
        jobs[g].delete();
        returns[g].delete();
        refused_seen[g] = 0;
        unallocated_seen[g] = 0;
        corrected_seen[g] = 0;
        uncorrected_seen[g] = 0;
        single_expected[g] = 0;
        double_expected[g] = 0;
      end
      owner.delete();
      dropped_words.delete();
      writer_tails.delete();
      maybe_writer_tails.delete();
      dropped_heads.delete();
      truncated_packets = 0;
      empty_packets = 0;
      refused_packets = 0;
      undescribed = '{default: 0};
      described_cells_since_reset = 0;
      stray_expected = 0;
    endfunction

    // c is the first cycle with rst_n high
    function void core_reset_end(longint c);
      quiet_until = c + CORE_ACCEPT_DELAY - 1;
      accept_from = c + CORE_ACCEPT_DELAY;
    endfunction

    function bit quiet(longint c);
      return in_reset && c >= hold_from && c <= quiet_until;
    endfunction

    // END OF RUN

    function void check_drained();
      for (int g = 0; g < GROUPS; g++) begin
        for (int q = 0; q < GROUP_PORTS; q++) begin
          if (beats[g][q].size() != 0)
            fail($sformatf("group %0d port %0d: %0d header beats never came", g, q, beats[g][q].size()));
          if (pending[g][q].size() != 0)
            fail($sformatf("group %0d port %0d: %0d descriptors never came, first %s",
                           g, q, pending[g][q].size(), pending[g][q][0].name()));
        end
        if (jobs[g].size() != 0)
          fail($sformatf("partition %0d: %0d cells never read", g, jobs[g].size()));
      end
    endfunction

    function void report_outstanding();
      for (int g = 0; g < GROUPS; g++) begin
        for (int q = 0; q < GROUP_PORTS; q++) begin
          if (pending[g][q].size() != 0)
            $display("  group %0d port %0d: %0d descriptors due, first %s, its last word in cycle %0d",
                     g, q, pending[g][q].size(), pending[g][q][0].name(), pending[g][q][0].last_cycle);
          if (beats[g][q].size() != 0)
            $display("  group %0d port %0d: %0d header beats due", g, q, beats[g][q].size());
        end
        if (jobs[g].size() != 0)
          $display("  partition %0d: %0d cells to read, first %0d of %s (%0d of %0d words asked, %0d answered)",
                   g, jobs[g].size(), jobs[g][0].cell_number, jobs[g][0].packet.name(), jobs[g][0].next_word,
                   jobs[g][0].words, jobs[g][0].answered);
      end
    endfunction

    function int pending_descriptors();
      int total;
      total = 0;
      for (int g = 0; g < GROUPS; g++)
        for (int q = 0; q < GROUP_PORTS; q++)
          total += pending[g][q].size();
      return total;
    endfunction

    function int open_packets();
      int total;
      total = 0;
      for (int g = 0; g < GROUPS; g++)
        for (int q = 0; q < GROUP_PORTS; q++)
          if (open_packet[g][q] != null)
            total++;
      return total;
    endfunction

    function int cells_used();
      return used.size();
    endfunction

    function int open_jobs();
      int total;
      total = 0;
      for (int g = 0; g < GROUPS; g++)
        total += jobs[g].size() + returns[g].size();
      return total;
    endfunction
  endclass

  ibw_ref model;

endpackage
