// Write buffer of one bank: a head register and seven clock-gated entries.
module part_write_buffer
  import ibw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         push,
  input  logic [7:0]   push_addr,
  input  logic         push_last,
  input  logic [575:0] push_data,

  input  logic         pop,
  output logic         nonempty,
  output logic [7:0]   head_addr,
  output logic         head_last,
  output logic [575:0] head_data
);

  // The head word sits in its own register, so that the macro inputs come
  // straight from flops. The entries behind it hold the rest of the words.
  localparam int DEPTH = BUFFER_WORDS - 1;

  // POINTERS
  logic       head_valid;
  logic [2:0] tail;
  logic [2:0] read_pointer;
  logic [2:0] count;
  logic       head_free;
  logic       from_entry;
  logic       bypass;
  logic       enqueue;
  logic       load_head;

  assign nonempty   = head_valid;
  assign head_free  = !head_valid || pop;
  assign from_entry = head_free && (count != 3'd0);
  assign bypass     = head_free && (count == 3'd0) && push;
  assign enqueue    = push && !bypass;
  assign load_head  = from_entry || bypass;

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      tail         <= 3'd0;
      read_pointer <= 3'd0;
      count        <= 3'd0;
    end else begin
      if (head_free)
        head_valid <= load_head;
      if (enqueue)
        tail <= advance(tail);
      if (from_entry)
        read_pointer <= advance(read_pointer);
      count <= count + 3'(enqueue) - 3'(from_entry);
    end
  end

  // ENTRIES
  logic [575:0] entry_data [DEPTH];
  logic [7:0]   entry_addr [DEPTH];
  logic         entry_last [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [575:0] stored_data;
    logic [7:0]   stored_addr;
    logic         stored_last;

    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (enqueue && (tail == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= push_data;
      stored_addr <= push_addr;
      stored_last <= push_last;
    end

    assign entry_data[entry] = stored_data;
    assign entry_addr[entry] = stored_addr;
    assign entry_last[entry] = stored_last;
  end

  // HEAD REGISTER
  // The source is chosen by the entry count alone and the read decision only
  // reaches the clock gate, which keeps the bank's read off the wide mux.
  logic [575:0] next_data;
  logic [7:0]   next_addr;
  logic         next_last;

  always_comb begin
    next_data = push_data;
    next_addr = push_addr;
    next_last = push_last;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (count != 3'd0 && read_pointer == 3'(entry)) begin
        next_data = entry_data[entry];
        next_addr = entry_addr[entry];
        next_last = entry_last[entry];
      end
    end
  end

  logic head_clk;

  lib_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= next_data;
    head_addr <= next_addr;
    head_last <= next_last;
  end

  // The scheduler's per-bank word count keeps the buffer from overflowing.
  assert property (@(posedge clk) disable iff (!rst_n) !(enqueue && count == 3'(DEPTH) && !from_entry));

endmodule
