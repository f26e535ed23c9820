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

  // Queue entry: {write, last, port, macro, address, next, end, bytes minus one}
  localparam int ENTRY_BITS = 1 + 1 + 3 + 3 + 7 + 19;

  typedef struct packed {
    logic       write;
    logic       last;
    logic [2:0] port;
    logic [2:0] macro;
    logic [6:0] address;
    logic [18:0] link;
  } entry_t;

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
  // A cell after the first writes its predecessor's entry, an eop cell also its
  // own, and a closing record ends the last stored cell. An empty packet pushes
  // a marker without a write, so that every packet finishes in queue order.
  logic [GROUPS-1:0] push_first;
  logic [GROUPS-1:0] push_second;
  entry_t [GROUPS-1:0] entry_first;
  entry_t [GROUPS-1:0] entry_second;

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      logic [2:0]           port;
      logic [CELL_BITS-1:0] previous;
      logic                 sop;
      logic                 eop;
      entry_t               predecessor;
      entry_t               own;
      entry_t               marker;
      port     = event_record[s][REC_PORT_LSB +: PORT_BITS];
      previous = previous_cell[{2'(s), port}];
      sop      = event_record[s][REC_SOP];
      eop      = event_record[s][REC_EOP];

      predecessor.write   = 1'b1;
      predecessor.last    = !event_cell[s];
      predecessor.port    = port;
      predecessor.macro   = previous[9:7];
      predecessor.address = previous[6:0];
      predecessor.link    = {event_cell[s] ? event_cell_id[s] : 10'd0, !event_cell[s],
                             previous_bytes[{2'(s), port}]};

      own.write   = 1'b1;
      own.last    = 1'b1;
      own.port    = port;
      own.macro   = event_cell_id[s][9:7];
      own.address = event_cell_id[s][6:0];
      own.link    = {10'd0, 1'b1, event_record[s][REC_BYTES_LSB +: 8]};

      marker         = '0;
      marker.last    = 1'b1;
      marker.port    = port;

      push_first[s]   = event_valid[s] && (!sop || eop);
      push_second[s]  = event_valid[s] && event_cell[s] && !sop && eop;
      entry_second[s] = own;
      if (!sop)
        entry_first[s] = predecessor;
      else if (event_cell[s])
        entry_first[s] = own;
      else
        entry_first[s] = marker;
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
      .push_first  (push_first[s]),
      .push_second (push_second[s]),
      .data_first  (entry_first[s]),
      .data_second (entry_second[s]),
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
  // Each macro takes one write per cycle. The queue that goes first rotates
  // every cycle, so no queue waits more than three cycles for its macro. A
  // queue wins unless a queue ahead of it writes the same macro, which keeps
  // the pop to a pairwise compare of the heads.
  logic [1:0]                       turn;
  logic [GROUPS-1:0]                writing;
  logic [GROUPS-1:0][GROUPS-1:0]    ahead;          // [r][s] queue r goes before queue s
  logic [GROUPS-1:0]                won;
  logic [MACROS-1:0]                write_next;
  logic [MACROS-1:0][6:0]           address_next;
  logic [MACROS-1:0][18:0]          link_next;

  always_comb begin
    for (int s = 0; s < GROUPS; s++) begin
      writing[s] = head_valid[s] && head[s].write;
      for (int r = 0; r < GROUPS; r++)
        ahead[r][s] = 2'(r - int'(turn)) < 2'(s - int'(turn));
    end
    for (int s = 0; s < GROUPS; s++) begin
      logic blocked;
      blocked = 1'b0;
      for (int r = 0; r < GROUPS; r++) begin
        if (r != s)
          blocked |= writing[r] && ahead[r][s] && head[r].macro == head[s].macro;
      end
      won[s]     = writing[s] && !blocked;
      leaving[s] = head_valid[s] && (!head[s].write || won[s]);
    end
  end

  always_comb begin
    write_next   = '0;
    address_next = '0;
    link_next    = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int s = 0; s < GROUPS; s++) begin
        if (won[s] && head[s].macro == 3'(m)) begin
          write_next[m]   = 1'b1;
          address_next[m] = head[s].address;
          link_next[m]    = head[s].link;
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
    end else begin
      turn         <= turn + 2'd1;
      write_enable <= write_next;
      dequeue      <= leaving;
      links_valid  <= leaving & {head[3].last, head[2].last, head[1].last, head[0].last};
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

endmodule
