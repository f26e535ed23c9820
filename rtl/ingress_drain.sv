// Drain of granted cells from the gather buffer to the crossbar.
module ingress_drain
  import ibw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            drain_write,
  input  logic [25:0]           drain_entry0,
  input  logic [25:0]           drain_entry1,

  input  logic                  link_write,
  input  logic [5:0]            link_row,
  input  logic [5:0]            link_next,

  input  logic                  sch_grant,
  input  logic [CELL_BITS-1:0]  sch_grant_cell,
  input  logic                  sch_grant_drop,
  input  logic                  sch_drop_count,

  output logic [LANES-1:0]      read_enable,
  output logic [6*LANES-1:0]    read_addr,
  input  logic [WORD_BITS-1:0]  read_data,

  output logic [1:0]            return_valid,
  output logic [5:0]            return_row0,
  output logic [5:0]            return_row1,
  output logic [1:0]            discard_rows,     // rows of a discarded cell returned
  output logic                  discard_packet,   // a discarded cell ends a packet to be counted

  output logic                  xbo_valid,
  output logic                  xbo_first,
  output logic                  xbo_last,
  output logic [CELL_BITS-1:0]  xbo_cell,
  output logic [1:0]            xbo_word,
  output logic [WORD_BITS-1:0]  xbo_data
);

  // Every undrained cell holds its own first row, so at most 64 wait.
  localparam int DEPTH = 64;
  localparam int ROWS  = 64;

  // ROW LINKS
  // Within a cell each row points to the next. A link is written long before
  // the drain follows it, because the cell is complete first.
  logic [5:0] link_q [ROWS];

  always_ff @(posedge clk) begin
    if (link_write)
      link_q[link_row] <= link_next;
  end

  // CELL QUEUE
  // Entry: first row, second row, start lane, words - 1, last byte of the
  // last word, rows to return.
  logic [25:0] queue_q [DEPTH];
  logic [6:0]  write_q;
  logic [5:0]  write_next_q;
  logic [6:0]  read_q;
  logic [5:0]  read_next_q;
  logic        pop;

  always_ff @(posedge clk) begin
    if (drain_write[0])
      queue_q[write_q[5:0]] <= drain_entry0;
    if (drain_write[1])
      queue_q[write_next_q] <= drain_entry1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q      <= 7'd0;
      write_next_q <= 6'd1;
      read_q       <= 7'd0;
      read_next_q  <= 6'd1;
    end else begin
      write_q      <= write_q + {6'd0, drain_write[0]} + {6'd0, drain_write[1]};
      write_next_q <= write_next_q + {5'd0, drain_write[0]} + {5'd0, drain_write[1]};
      if (pop) begin
        read_q      <= read_q + 7'd1;
        read_next_q <= read_next_q + 6'd1;
      end
    end
  end

  // HEAD OF QUEUE
  // Both the head and the entry behind it are registered, so that a cell
  // popped in the previous cycle is already replaced when the next grant comes.
  logic [25:0] head0_q;
  logic [25:0] head1_q;
  logic        popped_q;
  logic [25:0] head;

  always_ff @(posedge clk) begin
    head0_q <= queue_q[read_q[5:0]];
    head1_q <= queue_q[read_next_q];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      popped_q <= 1'b0;
    else
      popped_q <= pop;
  end

  assign head = popped_q ? head1_q : head0_q;

  // GRANT REGISTER
  logic                 grant_q;
  logic [CELL_BITS-1:0] grant_cell_q;
  logic                 grant_drop_q;
  logic                 drop_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q      <= 1'b0;
      grant_drop_q <= 1'b0;
      drop_count_q <= 1'b0;
    end else begin
      grant_q      <= sch_grant;
      grant_drop_q <= sch_grant & sch_grant_drop;
      drop_count_q <= sch_grant & sch_grant_drop & sch_drop_count;
    end
  end

  always_ff @(posedge clk) begin
    grant_cell_q <= sch_grant_cell;
  end

  // BURST
  logic                 active_q;
  logic [5:0]           row_q;
  logic [5:0]           row_next_q;
  logic [2:0]           lane_q;
  logic [1:0]           words_q;
  logic [1:0]           word_q;
  logic [5:0]           end_q;
  logic [2:0]           free_q;
  logic [CELL_BITS-1:0] cell_q;
  logic                 drop_q;

  logic                 issue;
  logic [5:0]           row;
  logic [5:0]           row_next;
  logic [2:0]           lane;
  logic [1:0]           words;
  logic [1:0]           word;
  logic [5:0]           last_byte;
  logic [2:0]           free;
  logic [CELL_BITS-1:0] destination;
  logic                 dropping;
  logic                 last;

  assign issue       = grant_q | active_q;
  assign row         = grant_q ? head[25:20] : row_q;
  assign row_next    = grant_q ? head[19:14] : row_next_q;
  assign lane        = grant_q ? head[13:11] : lane_q;
  assign words       = grant_q ? head[10:9]  : words_q;
  assign last_byte   = grant_q ? head[8:3]   : end_q;
  assign free        = grant_q ? head[2:0]   : free_q;
  assign word        = grant_q ? 2'd0 : word_q;
  assign destination = grant_q ? grant_cell_q : cell_q;
  assign dropping    = grant_q ? grant_drop_q : drop_q;
  assign last        = (word == words);
  assign pop         = issue & last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_q <= 1'b0;
    else
      active_q <= issue & !last;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      row_q      <= row_next;
      row_next_q <= link_q[row_next];
      lane_q     <= lane;
      words_q    <= words;
      word_q     <= word + 2'd1;
      end_q      <= last_byte;
      free_q     <= free;
      cell_q     <= destination;
      drop_q     <= dropping;
    end
  end

  // GATHER READ
  // Lanes at or above the start lane come from the word's own row, the lanes
  // below it from the next one.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_enable[l]      = issue;
      read_addr[6*l +: 6] = (3'(l) >= lane) ? row : row_next;
    end
  end

  // ROW RETURN
  // A row is no longer needed once the word that starts in it is read, so each
  // word returns its own row. The last word of a cell that ends its packet
  // also returns the next row when the cell's bytes reach into it.
  logic spill;

  assign spill = last & (free == {1'b0, word} + 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid   <= 2'b00;
      discard_rows   <= 2'b00;
      discard_packet <= 1'b0;
    end else begin
      return_valid   <= {issue & spill, issue};
      discard_rows   <= {issue & spill & dropping, issue & dropping};
      discard_packet <= drop_count_q;
    end
  end

  always_ff @(posedge clk) begin
    return_row0 <= row;
    return_row1 <= row_next;
  end

  // REALIGN STAGE
  // A discarded cell is read and its rows returned like any other, but none
  // of its words is sent.
  logic                 send_q;
  logic                 send_first_q;
  logic                 send_last_q;
  logic [CELL_BITS-1:0] send_cell_q;
  logic [1:0]           send_word_q;
  logic [2:0]           send_lane_q;
  logic [63:0]          send_keep_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      send_q <= 1'b0;
    else
      send_q <= issue & !dropping;
  end

  always_ff @(posedge clk) begin
    send_first_q <= (word == 2'd0);
    send_last_q  <= last;
    send_cell_q  <= destination;
    send_word_q  <= word;
    send_lane_q  <= lane;
    for (int i = 0; i < 64; i++)
      send_keep_q[i] <= !last | (6'(i) <= last_byte);
  end

  // Bytes past the cell's end are cleared so that no stale data leaves.
  logic [2*WORD_BITS-1:0] data_twice;
  logic [WORD_BITS-1:0]   rotated;
  logic [WORD_BITS-1:0]   cleared;

  assign data_twice = {read_data, read_data};
  assign rotated    = data_twice[{1'b0, send_lane_q, 6'd0} +: WORD_BITS];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      logic keep;
      keep = send_q & send_keep_q[i];
      cleared[8*i +: 8] = rotated[8*i +: 8] & {8{keep}};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      xbo_valid <= 1'b0;
    else
      xbo_valid <= send_q;
  end

  always_ff @(posedge clk) begin
    xbo_first <= send_q & send_first_q;
    xbo_last  <= send_q & send_last_q;
    xbo_cell  <= send_q ? send_cell_q : '0;
    xbo_word  <= send_q ? send_word_q : 2'd0;
    xbo_data  <= cleared;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(grant_q && active_q))
        else $error("grant during a burst");
      assert (!(grant_q && write_q == read_q))
        else $error("grant with no ready cell");
      assert (!(issue && last && free != {1'b0, word} + 3'd1 && !spill))
        else $error("last word returns %0d rows", free - {1'b0, word});
    end
  end

endmodule
