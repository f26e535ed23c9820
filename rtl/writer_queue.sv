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

  // The head sits in its own register and the rest in a circular store, so a
  // pop moves only the head and the pointers.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  logic [COUNT_BITS-1:0]   count;
  logic [WIDTH-1:0]        head_entry;
  logic [WIDTH-1:0]        store [STORE];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer, int steps);
    int next;
    next = int'(pointer) + steps;
    if (next >= STORE)
      next = next - STORE;
    return POINTER_BITS'(next);
  endfunction

  // NEXT HEAD
  logic [WIDTH-1:0] stored_next;
  logic             stored_any;
  logic             head_free;
  logic             into_head;
  logic             advance_read;

  always_comb begin
    stored_next = store[0];
    for (int i = 1; i < STORE; i++) begin
      if (read_pointer == POINTER_BITS'(i))
        stored_next = store[i];
    end
  end

  assign stored_any   = (count > COUNT_BITS'(1));
  assign head_free    = (count == '0) || (count == COUNT_BITS'(1) && pop);
  assign into_head    = head_free && push_first;
  assign advance_read = pop && stored_any;

  always_ff @(posedge clk) begin
    if (into_head)
      head_entry <= data_first;
    else if (advance_read)
      head_entry <= stored_next;
  end

  // STORE WRITES
  logic [WIDTH-1:0] write_data;
  logic             write_first;
  logic             write_second;

  assign write_data   = into_head ? data_second : data_first;
  assign write_first  = into_head ? push_second : push_first;
  assign write_second = !into_head && push_second;

  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (write_first && write_pointer == POINTER_BITS'(i))
        store[i] <= write_data;
      else if (write_second && advance(write_pointer, 1) == POINTER_BITS'(i))
        store[i] <= data_second;
    end
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
    end else begin
      if (advance_read)
        read_pointer <= advance(read_pointer, 1);
      if (write_second)
        write_pointer <= advance(write_pointer, 2);
      else if (write_first)
        write_pointer <= advance(write_pointer, 1);
      count <= count - COUNT_BITS'(pop) + COUNT_BITS'(push_first) + COUNT_BITS'(push_second);
    end
  end

  assign head       = head_entry;
  assign head_valid = (count != '0);
  assign hold_head  = (count == '0) ? data_first : head_entry;
  assign hold_valid = (count != '0) || push_first;
  assign pop_head   = stored_any ? stored_next : data_first;
  assign pop_valid  = stored_any || push_first;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && count == '0))
        else $error("writer_queue: pop of an empty queue");
      assert (int'(count) - int'(pop) + int'(push_first) + int'(push_second) <= DEPTH)
        else $error("writer_queue: overflow");
      assert (!(push_second && !push_first))
        else $error("writer_queue: second push without the first");
    end
  end

endmodule
