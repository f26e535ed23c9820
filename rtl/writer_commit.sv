// Owners of the picked cells of one destination partition, per bank in pick order.
module writer_commit #(
  parameter int BANKS = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [3:0] commit,               // bank b wrote the last word of a cell
  input  logic       push_valid,
  input  logic [1:0] push_bank,
  input  logic [1:0] push_words,
  input  logic [6:0] push_owner,           // {source port, packet slot}

  output logic       release_valid,        // the commit that is processed next cycle
  output logic [1:0] release_bank,
  output logic [1:0] release_words,

  output logic       done_valid,
  output logic [6:0] done_owner
);

  // One owner queue per value of the bank field. Commits of banks at or
  // above BANKS are not taken, and the pick never pushes to them.
  localparam int QUEUES = 4;
  localparam logic [QUEUES-1:0] PRESENT = QUEUES'((1 << BANKS) - 1);
  localparam int DEPTH = 8;

  // INPUT REGISTER
  logic [QUEUES-1:0] commit_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_in <= '0;
    else
      commit_in <= commit & PRESENT;
  end

  // OWNER QUEUES
  logic [QUEUES-1:0][DEPTH-1:0][8:0] owner;
  logic [QUEUES-1:0][8:0]            head;          // copy of owner[b][read_pointer[b]]
  logic [QUEUES-1:0][2:0]            read_pointer;
  logic [QUEUES-1:0][2:0]            write_pointer;
  logic [QUEUES-1:0][3:0]            count;
  logic [QUEUES-1:0][3:0]            waiting;       // commits received, not yet processed

  // One commit per cycle is processed, in turn over the banks. Commits of a
  // partition average at most one per cycle, and a burst waits in the counts.
  // The bank served next cycle is chosen from the next counts and registered,
  // so that the release outputs and the owner read start at flops.
  logic [QUEUES-1:0]      serve;
  logic [QUEUES-1:0]      serve_next;
  logic [QUEUES-1:0][3:0] waiting_next;
  logic [QUEUES-1:0]      waits_next;       // waiting_next is not zero
  logic [1:0]             turn;
  logic [1:0]             turn_next;

  always_comb begin
    turn_next = turn + 2'(|serve);
    for (int b = 0; b < QUEUES; b++) begin
      waiting_next[b] = waiting[b] + 4'(commit_in[b]) - 4'(serve[b]);
      case ({commit_in[b], serve[b]})
        2'b10:   waits_next[b] = waiting[b] != 4'd15;
        2'b01:   waits_next[b] = waiting[b] != 4'd1;
        default: waits_next[b] = waiting[b] != 4'd0;
      endcase
    end
    serve_next = '0;
    for (int i = QUEUES - 1; i >= 0; i--) begin
      if (waits_next[2'(turn_next + 2'(i))]) begin
        serve_next = '0;
        serve_next[2'(turn_next + 2'(i))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < QUEUES; b++) begin
      if (push_valid && push_bank == 2'(b))
        owner[b][write_pointer[b]] <= {push_words, push_owner};
    end
  end

  // The head copy takes a push into the entry that becomes the head, so it
  // always equals the queue entry at the read pointer. Reset selects last,
  // to keep the reset net off the pointer compare.
  always_ff @(posedge clk) begin
    for (int b = 0; b < QUEUES; b++) begin
      logic       pushing;
      logic [2:0] next_read;
      logic [8:0] next_head;
      logic [8:0] reset_head;
      pushing   = push_valid && push_bank == 2'(b);
      next_read = read_pointer[b] + 3'(serve[b]);
      next_head  = (pushing && write_pointer[b] == next_read) ? {push_words, push_owner} : owner[b][next_read];
      reset_head = (pushing && write_pointer[b] == 3'd0) ? {push_words, push_owner} : owner[b][0];
      head[b] <= rst_n ? next_head : reset_head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      waiting       <= '0;
      turn          <= '0;
      serve         <= '0;
    end else begin
      for (int b = 0; b < QUEUES; b++) begin
        logic pushing;
        pushing = push_valid && push_bank == 2'(b);
        if (pushing)
          write_pointer[b] <= write_pointer[b] + 3'd1;
        if (serve[b])
          read_pointer[b] <= read_pointer[b] + 3'd1;
        count[b] <= count[b] + 4'(pushing) - 4'(serve[b]);
      end
      waiting <= waiting_next;
      turn    <= turn_next;
      serve   <= serve_next;
    end
  end

  // NEXT PROCESSED COMMIT
  always_comb begin
    release_valid = |serve;
    release_bank  = {serve[2] | serve[3], serve[1] | serve[3]};
    release_words = '0;
    for (int b = 0; b < QUEUES; b++)
      release_words = release_words | (head[b][8:7] & {2{serve[b]}});
  end

  // PROCESSED COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= |serve;
  end

  always_ff @(posedge clk) begin
    done_owner <= '0;
    for (int b = 0; b < QUEUES; b++) begin
      if (serve[b])
        done_owner <= head[b][6:0];
    end
  end

  // CHECKS
  logic [QUEUES-1:0] serve_expected;

  always_comb begin
    serve_expected = '0;
    for (int i = QUEUES - 1; i >= 0; i--) begin
      if (waiting[2'(turn + 2'(i))] != '0) begin
        serve_expected = '0;
        serve_expected[2'(turn + 2'(i))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (serve == serve_expected)
        else $error("writer_commit: registered choice %b differs from the counts' choice %b", serve, serve_expected);
      for (int b = 0; b < QUEUES; b++) begin
        assert (!(count[b] != '0 && head[b] != owner[b][read_pointer[b]]))
          else $error("writer_commit: head copy of bank %0d differs from its queue entry", b);
        assert (!(serve[b] && count[b] == '0))
          else $error("writer_commit: commit of bank %0d without a picked cell", b);
        assert (count[b] <= 4'(DEPTH))
          else $error("writer_commit: owner queue of bank %0d overflowed", b);
      end
    end
  end

endmodule
