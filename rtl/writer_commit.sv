// Owners of the picked cells of one destination partition, per bank in pick order.
module writer_commit (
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

  localparam int BANKS = 4;
  localparam int DEPTH = 8;

  // INPUT REGISTER
  logic [BANKS-1:0] commit_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      commit_in <= '0;
    else
      commit_in <= commit;
  end

  // OWNER QUEUES
  logic [BANKS-1:0][DEPTH-1:0][8:0] owner;
  logic [BANKS-1:0][2:0]            read_pointer;
  logic [BANKS-1:0][2:0]            write_pointer;
  logic [BANKS-1:0][3:0]            count;
  logic [BANKS-1:0][3:0]            waiting;       // commits received, not yet processed

  // One commit per cycle is processed, in turn over the banks. Commits of a
  // partition average at most one per cycle, and a burst waits in the counts.
  logic [BANKS-1:0] serve;
  logic [1:0]       turn;

  always_comb begin
    serve = '0;
    for (int i = BANKS - 1; i >= 0; i--) begin
      if (waiting[2'(turn + 2'(i))] != '0) begin
        serve = '0;
        serve[2'(turn + 2'(i))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (push_valid && push_bank == 2'(b))
        owner[b][write_pointer[b]] <= {push_words, push_owner};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      waiting       <= '0;
      turn          <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        logic pushing;
        pushing = push_valid && push_bank == 2'(b);
        if (pushing)
          write_pointer[b] <= write_pointer[b] + 3'd1;
        if (serve[b])
          read_pointer[b] <= read_pointer[b] + 3'd1;
        count[b]   <= count[b] + 4'(pushing) - 4'(serve[b]);
        waiting[b] <= waiting[b] + 4'(commit_in[b]) - 4'(serve[b]);
      end
      if (|serve)
        turn <= turn + 2'd1;
    end
  end

  // NEXT PROCESSED COMMIT
  always_comb begin
    release_valid = |serve;
    release_bank  = {serve[2] | serve[3], serve[1] | serve[3]};
    release_words = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (serve[b])
        release_words = owner[b][read_pointer[b]][8:7];
    end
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
    for (int b = 0; b < BANKS; b++) begin
      if (serve[b])
        done_owner <= owner[b][read_pointer[b]][6:0];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(serve[b] && count[b] == '0))
          else $error("writer_commit: commit of bank %0d without a picked cell", b);
        assert (count[b] <= 4'(DEPTH))
          else $error("writer_commit: owner queue of bank %0d overflowed", b);
      end
    end
  end

endmodule
