// Link table: open-packet state, link write queues, the eight link macros and the lookup path.
module writer_link
  import ibw_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // PICK EVENTS
  input  logic [GROUPS-1:0]                event_valid,
  input  logic [GROUPS-1:0]                event_cell,
  input  logic [GROUPS-1:0][REC_BITS-1:0]  event_record,
  input  logic [GROUPS-1:0][CELL_BITS-1:0] event_cell_id,

  // QUEUE PROGRESS
  output logic [GROUPS-1:0]                dequeue,
  output logic [GROUPS-1:0]                links_valid,     // a packet's last link entry is written
  output logic [GROUPS-1:0][2:0]           links_port,

  // LOOKUPS
  input  logic [GROUPS-1:0]                lnk_req_valid,
  input  logic [GROUPS-1:0][7:0]           lnk_req_cell,
  output logic [GROUPS-1:0][7:0]           lookup_cell,
  input  logic [GROUPS-1:0]                lookup_free,
  output logic [GROUPS-1:0][CELL_BITS-1:0] lnk_rsp_next,
  output logic [GROUPS-1:0]                lnk_rsp_end,
  output logic [GROUPS-1:0][8:0]           lnk_rsp_bytes,
  output logic [GROUPS-1:0]                lnk_rsp_free,

  // MBIST
  input  logic                             bist_en,
  input  logic                             bist_write,
  input  logic                             bist_read,
  input  logic [7:0]                       bist_addr,
  input  logic                             bist_data,
  output logic [7:0]                       bist_match
);

  localparam int MACROS = 8;
  localparam int PORTS  = GROUPS * GROUP_PORTS;

  // Queue entry: every link write of one pick event, so a source queues at
  // most one entry per cycle. An entry writes at most one row that ends (a
  // closing record's previous row or an eop cell's own), so it carries one
  // byte count. A row that links to a successor always holds a full cell.
  typedef struct packed {
    logic                 last;            // the packet's last link entry
    logic [2:0]           port;
    logic                 chain;           // writes the previous cell's row
    logic                 ends;            // writes the cell's own end row
    logic [CELL_BITS-1:0] previous;
    logic [CELL_BITS-1:0] current;
    logic [7:0]           bytes;           // of the row that ends, minus one
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // OPEN PACKETS
  logic [PORTS-1:0][CELL_BITS-1:0] previous_cell;
  logic [PORTS-1:0][7:0]           previous_bytes;

  always_ff @(posedge clk) begin
    for (int s = 0; s < GROUPS; s++) begin
      if (event_valid[s] && event_cell[s]) begin
        previous_cell[{2'(s), event_record[s][REC_PORT_LSB +: PORT_BITS]}]  <= event_cell_id[s];
        previous_bytes[{2'(s), event_record[s][REC_PORT_LSB +: PORT_BITS]}] <= event_record[s][REC_BYTES_LSB +: 8];
      end
    end
  end

  // QUEUE ENTRIES
  // A cell after the first links its predecessor's row to itself, an eop cell
  // ends its own row, and a closing record ends the last stored cell. An empty
  // packet pushes a marker without a write, so that every packet finishes in
  // queue order.
  logic [GROUPS-1:0] push;
  entry_t [GROUPS-1:0] entry;

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      logic [2:0] port;
      logic       sop;
      logic       eop;
      port = event_record[s][REC_PORT_LSB +: PORT_BITS];
      sop  = event_record[s][REC_SOP];
      eop  = event_record[s][REC_EOP];

      push[s]                 = event_valid[s] && (!sop || eop);
      entry[s].last           = !event_cell[s] || eop;
      entry[s].port           = port;
      entry[s].chain          = !sop;
      entry[s].ends           = event_cell[s] && eop;
      entry[s].previous       = previous_cell[{2'(s), port}];
      entry[s].current        = event_cell_id[s];
      if (event_cell[s])
        entry[s].bytes = event_record[s][REC_BYTES_LSB +: 8];
      else
        entry[s].bytes = previous_bytes[{2'(s), port}];
    end
  end

  // WRITE QUEUES
  entry_t [GROUPS-1:0] head;
  logic   [GROUPS-1:0] head_valid;
  logic   [GROUPS-1:0] leaving;

  for (genvar s = 0; s < GROUPS; s++) begin : g_queue
    writer_queue #(
      .WIDTH      (ENTRY_BITS),
      .DEPTH      (8),
      .COUNT_BITS (4)
    ) u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .push_first  (push[s]),
      .push_second (1'b0),
      .data_first  (entry[s]),
      .data_second ('0),
      .pop         (leaving[s]),
      .head        (head[s]),
      .head_valid  (head_valid[s]),
      .hold_head   (),
      .hold_valid  (),
      .pop_head    (),
      .pop_valid   ()
    );
  end

  // MACRO WRITE ARBITRATION
  // Each macro takes one write per cycle, and a head entry makes up to two.
  // The queue that goes first rotates every cycle, so no queue waits more than
  // three cycles for its macros. A write wins unless a queue ahead of it wants
  // the same macro, or its own entry's chain write does, which keeps the pop
  // to pairwise compares of the heads. A write that wins is marked done, and
  // the entry leaves once nothing of it is left.
  logic [1:0]                    turn;
  logic [GROUPS-1:0][GROUPS-1:0] ahead;           // [r][s] queue r goes before queue s
  logic [GROUPS-1:0]             chain_done;
  logic [GROUPS-1:0]             ends_done;
  logic [GROUPS-1:0]             chain_want;
  logic [GROUPS-1:0]             ends_want;
  logic [GROUPS-1:0][2:0]        chain_macro;
  logic [GROUPS-1:0][2:0]        ends_macro;
  logic [GROUPS-1:0]             chain_won;
  logic [GROUPS-1:0]             ends_won;
  logic [MACROS-1:0]             write_next;
  logic [MACROS-1:0][6:0]        address_next;
  logic [MACROS-1:0][18:0]       link_next;

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      chain_want[s]  = head_valid[s] && head[s].chain && !chain_done[s];
      ends_want[s]   = head_valid[s] && head[s].ends && !ends_done[s];
      chain_macro[s] = head[s].previous[9:7];
      ends_macro[s]  = head[s].current[9:7];
      for (int r = 0; r < GROUPS; r++)
        ahead[r][s] = 2'(r - int'(turn)) < 2'(s - int'(turn));
    end
    for (int s = 0; s < GROUPS; s++) begin
      logic chain_blocked;
      logic ends_blocked;
      chain_blocked = 1'b0;
      ends_blocked  = chain_want[s] && chain_macro[s] == ends_macro[s];
      for (int r = 0; r < GROUPS; r++) begin
        if (r != s) begin
          chain_blocked |= ahead[r][s] && chain_want[r] && chain_macro[r] == chain_macro[s];
          chain_blocked |= ahead[r][s] && ends_want[r] && ends_macro[r] == chain_macro[s];
          ends_blocked  |= ahead[r][s] && chain_want[r] && chain_macro[r] == ends_macro[s];
          ends_blocked  |= ahead[r][s] && ends_want[r] && ends_macro[r] == ends_macro[s];
        end
      end
      chain_won[s] = chain_want[s] && !chain_blocked;
      ends_won[s]  = ends_want[s] && !ends_blocked;
      leaving[s]   = head_valid[s] && (chain_won[s] || !chain_want[s]) && (ends_won[s] || !ends_want[s]);
    end
  end

  always_comb begin
    write_next   = '0;
    address_next = '0;
    link_next    = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int s = 0; s < GROUPS; s++) begin
        if (chain_won[s] && chain_macro[s] == 3'(m)) begin
          write_next[m]   = 1'b1;
          address_next[m] = head[s].previous[6:0];
          if (head[s].last && !head[s].ends)
            link_next[m] = {10'd0, 1'b1, head[s].bytes};
          else
            link_next[m] = {head[s].current, 1'b0, 8'd255};
        end
        if (ends_won[s] && ends_macro[s] == 3'(m)) begin
          write_next[m]   = 1'b1;
          address_next[m] = head[s].current[6:0];
          link_next[m]    = {10'd0, 1'b1, head[s].bytes};
        end
      end
    end
  end

  logic [MACROS-1:0]       write_enable;
  logic [MACROS-1:0][6:0]  write_address;
  logic [MACROS-1:0][18:0] write_link;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn         <= '0;
      write_enable <= '0;
      dequeue      <= '0;
      links_valid  <= '0;
      chain_done   <= '0;
      ends_done    <= '0;
    end else begin
      turn         <= turn + 2'd1;
      write_enable <= write_next;
      dequeue      <= leaving;
      links_valid  <= leaving & {head[3].last, head[2].last, head[1].last, head[0].last};
      chain_done   <= ~leaving & (chain_done | chain_won);
      ends_done    <= ~leaving & (ends_done | ends_won);
    end
  end

  always_ff @(posedge clk) begin
    write_address <= address_next;
    write_link    <= link_next;
    for (int s = 0; s < GROUPS; s++)
      links_port[s] <= head[s].port;
  end

  // LOOKUP PIPELINE
  // Request registered in the cycle after the partition drives it, macro read
  // in the next, response register in the one after.
  logic [GROUPS-1:0] lookup_valid;
  logic [GROUPS-1:0] lookup_upper;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= '0;
    else
      lookup_valid <= lnk_req_valid;
  end

  always_ff @(posedge clk) begin
    lookup_cell <= lnk_req_cell;
    for (int p = 0; p < GROUPS; p++)
      lookup_upper[p] <= lookup_cell[p][7];
  end

  // LINK MACROS
  logic [MACROS-1:0][63:0] read_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    lib_rf_128x64 u_table (
      .clk          (clk),
      .read_enable  (lookup_valid[m / 2] && lookup_cell[m / 2][7] == 1'(m % 2)),
      .read_addr    (lookup_cell[m / 2][6:0]),
      .read_data    (read_data[m]),
      .write_enable (write_enable[m]),
      .write_addr   (write_address[m]),
      .write_data   ({45'd0, write_link[m]}),
      .write_mask   ({64{1'b1}}),
      .bist_en      (bist_en),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_match   (bist_match[m])
    );
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    for (int p = 0; p < GROUPS; p++) begin
      logic [18:0] link;
      link = lookup_upper[p] ? read_data[2*p + 1][18:0] : read_data[2*p][18:0];
      lnk_rsp_next[p]  <= link[18:9];
      lnk_rsp_end[p]   <= link[8];
      lnk_rsp_bytes[p] <= 9'(link[7:0]) + 9'd1;
      lnk_rsp_free[p]  <= lookup_free[p];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < GROUPS; s++) begin
        assert (!(event_valid[s] && event_cell[s] && !event_record[s][REC_SOP]
                  && previous_bytes[{2'(s), event_record[s][REC_PORT_LSB +: PORT_BITS]}] != 8'd255))
          else $error("writer_link: source %0d links a cell to a predecessor that is not full", s);
        assert (!chain_done[s] || (head_valid[s] && head[s].chain))
          else $error("writer_link: queue %0d marks a chain write done that its head does not hold", s);
        assert (!ends_done[s] || (head_valid[s] && head[s].ends))
          else $error("writer_link: queue %0d marks an end write done that its head does not hold", s);
        assert (!(head_valid[s] && !head[s].chain && !head[s].ends && !head[s].last))
          else $error("writer_link: queue %0d holds an entry with no write that does not end its packet", s);
        for (int r = 0; r < GROUPS; r++) begin
          assert (!(chain_won[s] && ends_won[r] && chain_macro[s] == ends_macro[r]))
            else $error("writer_link: queues %0d and %0d write link macro %0d in one cycle", s, r, chain_macro[s]);
          assert (!(r != s && chain_won[s] && chain_won[r] && chain_macro[s] == chain_macro[r]))
            else $error("writer_link: queues %0d and %0d write link macro %0d in one cycle", s, r, chain_macro[s]);
          assert (!(r != s && ends_won[s] && ends_won[r] && ends_macro[s] == ends_macro[r]))
            else $error("writer_link: queues %0d and %0d write link macro %0d in one cycle", s, r, ends_macro[s]);
        end
      end
    end
  end

endmodule
