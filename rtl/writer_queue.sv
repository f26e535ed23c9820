// Queue that takes up to two entries and gives one per cycle from a head register.
module writer_queue #(
  parameter int WIDTH = 40,
  parameter int DEPTH = 8,
  parameter int COUNT_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push_first,
  input  logic                  push_second,     // only with push_first
  input  logic [WIDTH-1:0]      data_first,
  input  logic [WIDTH-1:0]      data_second,
  input  logic                  pop,

  output logic [WIDTH-1:0]      head,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      hold_head,       // head of the next cycle without a pop
  output logic                  hold_valid,
  output logic [WIDTH-1:0]      pop_head,        // head of the next cycle after a pop
  output logic                  pop_valid
);

  // The first two entries sit in the head and second registers, and the rest
  // in a tail shift register. A pop moves the head and the second register at
  // once, but the tail shifts one cycle later, so the pop, which arrives late
  // from the scheduler's match, reaches only the first two entries. While the
  // tail lags it still holds, in its first entry, the entry that moved up to
  // the second register, so the tail has room for one entry more.
  localparam int TAIL = DEPTH - 1;

  logic [WIDTH-1:0]           head_entry;
  logic [WIDTH-1:0]           second_entry;
  logic [TAIL-1:0][WIDTH-1:0] tail;
  logic                       lagging;         // the last cycle had a pop
  logic [DEPTH-1:0]           occupied;        // thermometer, more than i entries

  // COUNT DECODE
  // filled[n] means exactly n entries before this cycle's pop and pushes.
  logic [DEPTH:0] filled;

  always_comb begin
    for (int n = 0; n <= DEPTH; n++) begin
      filled[n] = (n == 0 || occupied[(n + DEPTH - 1) % DEPTH]) && (n == DEPTH || !occupied[n % DEPTH]);
    end
  end

  // HEAD AND SECOND
  // Both outcomes of the pop are built from registers and the pushes, and the
  // pop picks one as the last step. The second register may take data that is
  // not pushed, which no output shows while it is empty.
  logic [WIDTH-1:0] third;
  logic [WIDTH-1:0] head_kept;
  logic [WIDTH-1:0] head_popped;
  logic [WIDTH-1:0] second_kept;
  logic [WIDTH-1:0] second_popped;

  assign third = lagging ? tail[1] : tail[0];

  always_comb begin
    head_kept = head_entry;
    if (filled[0] && push_first)
      head_kept = data_first;

    head_popped = head_entry;
    if (!filled[1])
      head_popped = second_entry;
    else if (push_first)
      head_popped = data_first;

    second_kept = second_entry;
    if (filled[0])
      second_kept = data_second;
    else if (filled[1])
      second_kept = data_first;

    second_popped = third;
    if (filled[1])
      second_popped = data_second;
    else if (filled[2])
      second_popped = data_first;
  end

  always_ff @(posedge clk) begin
    head_entry   <= pop ? head_popped : head_kept;
    second_entry <= pop ? second_popped : second_kept;
  end

  // TAIL
  // With n entries before this cycle, the first push lands in tail entry n-2
  // and the second in n-1 after the lagging shift, whether or not this cycle
  // pops, so the tail never waits for the pop. Writes beyond the entries
  // that stay are harmless.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAIL; i++) begin
      if (filled[i + 2])
        tail[i] <= data_first;
      else if (filled[i + 1])
        tail[i] <= data_second;
      else if (lagging && i + 1 < TAIL)
        tail[i] <= tail[(i + 1) % TAIL];
    end
  end

  // OCCUPANCY
  // One bit wider than the queue, because two pushes into a queue with one
  // free entry are legal in a cycle with a pop.
  logic [DEPTH:0] grown;

  always_comb begin
    grown = {1'b0, occupied};
    if (push_second)
      grown = {occupied[DEPTH-2:0], 2'b11};
    else if (push_first)
      grown = {occupied, 1'b1};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      lagging  <= 1'b0;
    end else begin
      occupied <= pop ? grown[DEPTH:1] : grown[DEPTH-1:0];
      lagging  <= pop;
    end
  end

  assign head       = head_entry;
  assign head_valid = occupied[0];
  assign hold_head  = occupied[0] ? head_entry : data_first;
  assign hold_valid = occupied[0] || push_first;
  assign pop_head   = occupied[1] ? second_entry : data_first;
  assign pop_valid  = occupied[1] || push_first;

  // CHECKS
  logic [COUNT_BITS-1:0] count;

  assign count = COUNT_BITS'($countones(occupied));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !occupied[0]))
        else $error("writer_queue: pop of an empty queue");
      assert (int'(count) - int'(pop) + int'(push_first) + int'(push_second) <= DEPTH)
        else $error("writer_queue: overflow");
      assert (!(push_second && !push_first))
        else $error("writer_queue: second push without the first");
      assert (occupied == DEPTH'((1 << count) - 1))
        else $error("writer_queue: occupancy %b is not a thermometer code", occupied);
      assert (!(lagging && occupied[1]) || tail[0] == second_entry)
        else $error("writer_queue: lagging tail entry differs from the second register");
    end
  end

endmodule
