// Write buffer of one bank: a head register and seven clock-gated entries.
module part_write_buffer
  import ibw_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         push,
  input  logic         push_next,    // push of the next cycle
  input  logic [7:0]   push_addr,
  input  logic         push_last,
  input  logic [575:0] push_data,

  input  logic         pop,
  input  logic         gate_hold,    // copy of the bank read that blocks pop
  output logic         nonempty,
  output logic [7:0]   head_addr,
  output logic         head_last,
  output logic [575:0] head_data
);

  // The head word sits in its own register, so that the macro inputs come
  // straight from flops. The entries behind it hold the rest of the words.
  localparam int DEPTH  = BUFFER_WORDS - 1;
  localparam int GROUPS = 5;        // one per macro
  localparam int SLICES = 9;        // 64-bit slices of the word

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
  logic             next_valid;
  logic             next_stored;
  logic [DEPTH-1:0] next_write_select;
  logic [DEPTH-1:0] next_read_select;

  assign nonempty   = head_valid;
  assign head_free  = !head_valid || pop;
  assign from_entry = head_free && stored;
  assign bypass     = head_free && !stored && push;
  assign enqueue    = push && !bypass;
  assign load_head  = from_entry || bypass;
  assign next_count = count + 3'(enqueue) - 3'(from_entry);

  assign next_valid        = head_free ? load_head : head_valid;
  assign next_stored       = (next_count != 3'd0);
  assign next_write_select = enqueue ? {write_select[DEPTH-2:0], write_select[DEPTH-1]} : write_select;
  assign next_read_select  = from_entry ? {read_select[DEPTH-2:0], read_select[DEPTH-1]} : read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      write_select <= DEPTH'(1);
      read_select  <= DEPTH'(1);
      count        <= 3'd0;
      stored       <= 1'b0;
    end else begin
      head_valid   <= next_valid;
      write_select <= next_write_select;
      read_select  <= next_read_select;
      count        <= next_count;
      stored       <= next_stored;
    end
  end

  // ENTRY ENABLES
  // Every push writes the entry under the write pointer, also when the word
  // bypasses to the head, because that entry is then free. The enables are
  // registered from next-state terms, so that each entry gate sees a flop
  // and the bank read decision never reaches an entry gate.
  logic [DEPTH-1:0] entry_enable;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_enable <= '0;
    else
      entry_enable <= next_write_select & {DEPTH{push_next}};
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
      .enable      (entry_enable[entry]),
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

  // HEAD SOURCE
  // The source of the next head word is registered one-hot from next-state
  // terms, one copy per 64-bit slice, so that no select net carries more
  // than a slice.
  logic [DEPTH-1:0] pick_entry [SLICES];
  logic             pick_push  [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_pick
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pick_entry[slice] <= '0;
        pick_push[slice]  <= 1'b1;
      end else begin
        pick_entry[slice] <= next_read_select & {DEPTH{next_stored}};
        pick_push[slice]  <= !next_stored;
      end
    end
  end

  // HEAD ENABLE
  // Each head gate gets its own copies of the terms that do not depend on
  // the bank read, and the read itself arrives on a flop of its own.
  logic [GROUPS-1:0] gate_idle;
  logic [GROUPS-1:0] gate_ready;
  logic [GROUPS-1:0] head_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_idle  <= '1;
      gate_ready <= '0;
    end else begin
      gate_idle  <= {GROUPS{!next_valid}};
      gate_ready <= {GROUPS{next_stored || push_next}};
    end
  end

  assign head_enable = (gate_idle | {GROUPS{!gate_hold}}) & gate_ready;

  // HEAD REGISTER
  // The word is split by macro, each part behind a gate of its own, with the
  // address and last flag in the check group.
  logic [GROUPS-1:0] head_clk;

  for (genvar group = 0; group < GROUPS; group++) begin : g_head
    localparam int LSB   = 128 * group;
    localparam int WIDTH = (group == GROUPS - 1) ? 64 : 128;

    logic [WIDTH-1:0] next_data;
    logic [WIDTH-1:0] group_data;

    always_comb begin
      for (int part = 0; part < WIDTH / 64; part++) begin
        next_data[64*part +: 64] = push_data[LSB + 64*part +: 64] & {64{pick_push[LSB/64 + part]}};
        for (int entry = 0; entry < DEPTH; entry++)
          next_data[64*part +: 64] = next_data[64*part +: 64]
                                     | (entry_data[entry][LSB + 64*part +: 64] & {64{pick_entry[LSB/64 + part][entry]}});
      end
    end

    lib_clock_gate u_gate (
      .clk         (clk),
      .enable      (head_enable[group]),
      .test_enable (test_enable),
      .gated_clk   (head_clk[group])
    );

    always_ff @(posedge head_clk[group]) begin
      group_data <= next_data;
    end

    assign head_data[LSB +: WIDTH] = group_data;
  end

  logic [7:0] next_addr;
  logic       next_last;

  always_comb begin
    next_addr = push_addr & {8{pick_push[SLICES-1]}};
    next_last = push_last && pick_push[SLICES-1];
    for (int entry = 0; entry < DEPTH; entry++) begin
      next_addr = next_addr | (entry_addr[entry] & {8{pick_entry[SLICES-1][entry]}});
      next_last = next_last | (entry_last[entry] && pick_entry[SLICES-1][entry]);
    end
  end

  always_ff @(posedge head_clk[GROUPS-1]) begin
    head_addr <= next_addr;
    head_last <= next_last;
  end

  // The scheduler's per-bank word count keeps the buffer from overflowing.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(enqueue && count == 3'(DEPTH) && !from_entry));

  // Every registered copy must follow the state it was registered for.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pick_push[slice] == !stored);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pick_entry[slice] == (read_select & {DEPTH{stored}}));
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) head_enable == {GROUPS{load_head}});
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) entry_enable == (write_select & {DEPTH{push}}));

endmodule
