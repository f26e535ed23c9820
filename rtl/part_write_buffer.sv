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
  // Both pointers are one-hot, so that an entry is picked by an AND-OR of
  // flops and no index is ever formed.
  logic             head_valid;
  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;
  logic [2:0]       count;
  logic             stored;
  logic             head_free;
  logic             from_entry;
  logic             bypass;
  logic             enqueue;
  logic             load_head;
  logic [2:0]       next_count;

  assign nonempty   = head_valid;
  assign head_free  = !head_valid || pop;
  assign from_entry = head_free && stored;
  assign bypass     = head_free && !stored && push;
  assign enqueue    = push && !bypass;
  assign load_head  = from_entry || bypass;
  assign next_count = count + 3'(enqueue) - 3'(from_entry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 3'd0;
      stored       <= 1'b0;
    end else begin
      if (head_free)
        head_valid <= load_head;
      if (enqueue)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (from_entry)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      count  <= next_count;
      stored <= (next_count != 3'd0);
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
      .enable      (enqueue && write_select[entry]),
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
  // The source is chosen by the entry pointers alone and the read decision
  // only reaches the clock gate, which keeps the bank's read off the wide mux.
  logic [DEPTH-1:0] entry_pick;
  logic [575:0]     next_data;
  logic [7:0]       next_addr;
  logic             next_last;

  assign entry_pick = read_select & {DEPTH{stored}};

  always_comb begin
    next_data = push_data & {576{!stored}};
    next_addr = push_addr & {8{!stored}};
    next_last = push_last && !stored;
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_data = next_data | (entry_data[entry] & {576{entry_pick[entry]}});
      next_addr = next_addr | (entry_addr[entry] & {8{entry_pick[entry]}});
      next_last = next_last | (entry_last[entry] && entry_pick[entry]);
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
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(enqueue && count == 3'(DEPTH) && !from_entry));

endmodule
