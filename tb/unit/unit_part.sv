`timescale 1ns/1ps
module unit_part;
  parameter int BANKS = 4;

  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic rst_n, enable, test_mode, scan_en;
  logic [7:0] scan_in, scan_out;
  logic mac_valid = 0; logic [2:0] mac_port = 0; logic mac_sop = 0, mac_eop = 0; logic [2:0] mac_start = 0;
  logic [5:0] mac_end = 0; logic mac_error = 0; logic [511:0] mac_data = '0;
  logic [1:0] hdr_valid; logic [2:0] hdr_port; logic [7:0] hdr_tag, hdr_count; logic hdr_last; logic [1023:0] hdr_data;
  logic egr_rsv_valid; logic [1:0] egr_rsv_bank; logic egr_req_valid; logic [7:0] egr_req_cell; logic [1:0] egr_req_word;
  logic egr_rsp_valid; logic [3:0] egr_rsp_status; logic [9:0] egr_rsp_next; logic egr_rsp_end; logic [8:0] egr_rsp_bytes;
  logic [511:0] egr_rsp_data;
  logic xbo_valid, xbo_first, xbo_last; logic [9:0] xbo_cell; logic [1:0] xbo_word; logic [511:0] xbo_data;
  logic xbi_valid, xbi_last; logic [7:0] xbi_cell; logic [1:0] xbi_word; logic [511:0] xbi_data;
  logic [1:0] sch_push; logic [39:0] sch_rec0, sch_rec1; logic sch_credit = 0, sch_grant = 0; logic [9:0] sch_grant_cell = 0;
  logic sch_grant_drop = 0, sch_drop_count = 0;
  logic [3:0] sch_commit;
  logic lnk_req_valid; logic [7:0] lnk_req_cell; logic [9:0] lnk_rsp_next; logic lnk_rsp_end; logic [8:0] lnk_rsp_bytes;
  logic lnk_rsp_free;
  logic reg_valid, reg_write; logic [7:0] reg_addr; logic [31:0] reg_wdata, reg_rdata;
  logic bist_start, bist_done, bist_fail;

  ibw_part #(.BANKS(BANKS)) dut (.*);

  // SCHEDULE TABLES, keyed by cycle
  typedef struct packed { logic last; logic [7:0] cell_id; logic [1:0] word; logic [511:0] data; } xbi_t;
  typedef struct packed { logic [7:0] cell_id; logic [1:0] word; } req_t;
  typedef struct packed { logic [3:0] status; logic [9:0] next; logic end_flag; logic [8:0] bytes; logic [511:0] data; } rsp_t;
  typedef struct packed { logic [9:0] next; logic end_flag; logic [8:0] bytes; logic free; } lnk_t;

  xbi_t xbi_at [int];
  logic [1:0] rsv_at [int];
  req_t req_at [int];
  rsp_t exp_at [int];
  lnk_t lnk_at [int];
  logic [40:0] reg_at [int];
  logic [31:0] rdata_at [int];
  logic [511:0] memory [logic [9:0]];
  logic [511:0] stored [logic [9:0]];   // what the bank holds, including injected flips
  bit free_cell [logic [7:0]];
  int commit_cycle [$];
  int commit_bank [$];

  int cyc = 0;
  int errors = 0;
  int responses = 0;
  always @(posedge clk) cyc <= cyc + 1;

  function automatic logic [511:0] random_word();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic lnk_t link_of(logic [7:0] cell_id);
    lnk_t link;
    link.next = {2'b10, cell_id} ^ 10'h2a5;
    link.end_flag = cell_id[0];
    link.bytes = 9'(cell_id) + 9'd1;
    link.free = free_cell.exists(cell_id);
    return link;
  endfunction

  // DRIVERS
  always @(posedge clk) begin
    automatic int c = cyc + 1;
    xbi_valid <= xbi_at.exists(c);
    if (xbi_at.exists(c)) begin
      xbi_last <= xbi_at[c].last; xbi_cell <= xbi_at[c].cell_id; xbi_word <= xbi_at[c].word; xbi_data <= xbi_at[c].data;
    end else begin
      xbi_last <= 1'bx; xbi_cell <= 'x; xbi_word <= 'x; xbi_data <= 'x;
    end
    reg_valid <= reg_at.exists(c);
    {reg_write, reg_addr, reg_wdata} <= reg_at.exists(c) ? reg_at[c] : 'x;
    egr_rsv_valid <= rsv_at.exists(c);
    egr_rsv_bank <= rsv_at.exists(c) ? rsv_at[c] : 2'bxx;
    egr_req_valid <= req_at.exists(c);
    egr_req_cell <= req_at.exists(c) ? req_at[c].cell_id : 'x;
    egr_req_word <= req_at.exists(c) ? req_at[c].word : 'x;
    if (lnk_at.exists(c)) begin
      lnk_rsp_next <= lnk_at[c].next; lnk_rsp_end <= lnk_at[c].end_flag; lnk_rsp_bytes <= lnk_at[c].bytes; lnk_rsp_free <= lnk_at[c].free;
    end else begin
      lnk_rsp_next <= 'x; lnk_rsp_end <= 1'bx; lnk_rsp_bytes <= 'x; lnk_rsp_free <= 1'bx;
    end
  end

  // MONITORS
  always @(posedge clk) begin
    automatic int c = cyc;
    rdata_at[c] = reg_rdata;
    if (rst_n) begin
      if (lnk_req_valid) lnk_at[c + 3] = link_of(lnk_req_cell);
      if (exp_at.exists(c)) begin
        responses++;
        if (!egr_rsp_valid) begin errors++; $display("ERROR cycle %0d: response missing", c); end
        else if (egr_rsp_status !== exp_at[c].status || egr_rsp_data !== exp_at[c].data || egr_rsp_next !== exp_at[c].next
                 || egr_rsp_end !== exp_at[c].end_flag || egr_rsp_bytes !== exp_at[c].bytes) begin
          errors++;
          $display("ERROR cycle %0d: response status %b expected %b, data %s, link %h/%b/%0d expected %h/%b/%0d", c,
                   egr_rsp_status, exp_at[c].status, egr_rsp_data === exp_at[c].data ? "ok" : "wrong",
                   egr_rsp_next, egr_rsp_end, egr_rsp_bytes, exp_at[c].next, exp_at[c].end_flag, exp_at[c].bytes);
        end
      end else if (egr_rsp_valid !== 1'b0) begin
        errors++; $display("ERROR cycle %0d: unexpected response valid=%b", c, egr_rsp_valid);
      end
      for (int b = 0; b < 4; b++) if (sch_commit[b]) begin commit_cycle.push_back(c); commit_bank.push_back(b); end
      if (sch_commit === 4'bx || egr_rsp_valid === 1'bx || lnk_req_valid === 1'bx || bist_done === 1'bx) begin
        errors++; $display("ERROR cycle %0d: unknown control output", c);
      end
    end
  end

  // TASKS
  // Cell words on xbi_ from cycle start; returns the cycle of the last word.
  function automatic int write_cell(int start, logic [7:0] cell_id, int words, int inject);
    for (int w = 0; w < words; w++) begin
      xbi_t item;
      item.last = (w == words - 1); item.cell_id = cell_id; item.word = 2'(w); item.data = random_word();
      xbi_at[start + w] = item;
      memory[{cell_id, 2'(w)}] = item.data;
      stored[{cell_id, 2'(w)}] = item.data;
      if (w == 0 && inject == 1) stored[{cell_id, 2'(w)}][0] ^= 1'b1;
      if (w == 0 && inject == 2) stored[{cell_id, 2'(w)}][1:0] ^= 2'b11;
    end
    return start + words - 1;
  endfunction

  // Request in cycle t, reservation in t-2 unless refused on purpose.
  function automatic void read_word(int t, logic [7:0] cell_id, logic [1:0] word, bit reserve, bit performed, int inject);
    rsp_t expect_rsp;
    lnk_t link = link_of(cell_id);
    req_t item;
    item.cell_id = cell_id; item.word = word;
    req_at[t] = item;
    if (reserve) rsv_at[t - 2] = cell_id[7:6];
    expect_rsp = '0;
    if (performed) begin
      expect_rsp.next = link.next; expect_rsp.end_flag = link.end_flag; expect_rsp.bytes = link.bytes;
      expect_rsp.status[3] = link.free;
      if (inject == 0) expect_rsp.data = memory[{cell_id, word}];
      if (inject == 1) begin expect_rsp.data = memory[{cell_id, word}]; expect_rsp.status[0] = 1'b1; end
      if (inject == 2) begin expect_rsp.data = stored[{cell_id, word}]; expect_rsp.status[1] = 1'b1; end
    end else begin
      expect_rsp.status[2] = 1'b1;
    end
    exp_at[t + 5] = expect_rsp;
  endfunction

  task automatic reg_access(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    automatic int c = cyc + 3;
    reg_at[c] = {write, addr, wdata};
    while (cyc < c + 4) @(posedge clk);
    if (rdata_at[c + 1] !== 32'd0) begin errors++; $display("ERROR: register data one cycle early"); end
    rdata = rdata_at[c + 2];
  endtask

  task automatic check_reg(logic [7:0] addr, logic [31:0] value);
    logic [31:0] rdata;
    reg_access(1'b0, addr, 32'd0, rdata);
    if (rdata !== value) begin errors++; $display("ERROR: register %h = %h, expected %h", addr, rdata, value); end
  endtask

  task automatic wait_until(int c);
    while (cyc < c) @(posedge clk);
  endtask

  // Returns the commit cycle of the next commit of bank b after cycle c.
  function automatic int commit_after(int c, int b);
    for (int i = 0; i < commit_cycle.size(); i++) if (commit_cycle[i] > c && commit_bank[i] == b) return commit_cycle[i];
    return -1;
  endfunction

  // RANDOM TRAFFIC STATE
  int most_words = 0;
  always @(posedge clk)
    if (32'(dut.g_bank[0].u_bank.u_buffer.count) + 32'(dut.g_bank[0].u_bank.u_buffer.head_valid) > most_words)
      most_words = 32'(dut.g_bank[0].u_bank.u_buffer.count) + 32'(dut.g_bank[0].u_bank.u_buffer.head_valid);
  int outstanding [4];
  int pending_cell [4][$];
  int pending_words [4][$];
  int ready_cell [$];
  int ready_words [$];
  int next_slot [4];
  bit stress_on = 0;

  always @(posedge clk) begin
    if (stress_on)
      for (int b = 0; b < 4; b++)
        if (sch_commit[b]) begin
          if (pending_cell[b].size() == 0) begin errors++; $display("ERROR: commit of bank %0d with no cell", b); end
          else begin
            outstanding[b] -= pending_words[b][0];
            ready_cell.push_back(pending_cell[b].pop_front());
            ready_words.push_back(pending_words[b].pop_front());
          end
        end
  end

  // Flip one stored bit of bank 0 or 1, data bits 0..511 then check bits 512..575.
  task automatic flip_bit(int bank, logic [7:0] addr, int position);
    int m = position < 512 ? position / 128 : 4;
    int offset = position < 512 ? position % 128 : position - 512;
    if (bank == 0)
      case (m)
        0: dut.g_bank[0].u_bank.g_data[0].u_data.u_macro.memory[addr][offset] ^= 1'b1;
        1: dut.g_bank[0].u_bank.g_data[1].u_data.u_macro.memory[addr][offset] ^= 1'b1;
        2: dut.g_bank[0].u_bank.g_data[2].u_data.u_macro.memory[addr][offset] ^= 1'b1;
        3: dut.g_bank[0].u_bank.g_data[3].u_data.u_macro.memory[addr][offset] ^= 1'b1;
        default: dut.g_bank[0].u_bank.u_check.u_macro.memory[addr][offset] ^= 1'b1;
      endcase
    else
      case (m)
        0: dut.g_bank[1].u_bank.g_data[0].u_data.u_macro.memory[addr][offset] ^= 1'b1;
        1: dut.g_bank[1].u_bank.g_data[1].u_data.u_macro.memory[addr][offset] ^= 1'b1;
        2: dut.g_bank[1].u_bank.g_data[2].u_data.u_macro.memory[addr][offset] ^= 1'b1;
        3: dut.g_bank[1].u_bank.g_data[3].u_data.u_macro.memory[addr][offset] ^= 1'b1;
        default: dut.g_bank[1].u_bank.u_check.u_macro.memory[addr][offset] ^= 1'b1;
      endcase
  endtask

  // TEST SEQUENCE
  initial begin
    logic [31:0] rdata;
    int now, last, got;
    rst_n = 1'b0; enable = 1'b0; test_mode = 1'b0; scan_en = 1'b0; scan_in = '0;
    bist_start = 1'b0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    enable <= 1'b1;
    repeat (3) @(posedge clk);

    // Writes into every bank and the commit latency of an idle bank
    now = cyc + 4;
    for (int b = 0; b < BANKS; b++) begin
      last = write_cell(now, {2'(b), 6'(3 + b)}, 4, 0);
      now = last + 1;
    end
    last = write_cell(now, {2'(0), 6'd9}, 2, 0);
    wait_until(last + 8);
    for (int b = 0; b < BANKS; b++)
      if (commit_after(0, b) < 0) begin errors++; $display("ERROR: bank %0d never committed", b); end
    now = cyc + 4;
    last = write_cell(now, {2'(1), 6'd20}, 4, 0);
    wait_until(last + 6);
    got = commit_after(last, 1);
    $display("commit latency from the last xbi_ word: %0d cycles", got - last);
    if (got - last != 4) begin errors++; $display("ERROR: commit latency %0d", got - last); end

    // Reads with reservations, back to back over all banks
    now = cyc + 4;
    for (int b = 0; b < BANKS; b++)
      for (int w = 0; w < 4; w++) begin
        read_word(now, {2'(b), 6'(3 + b)}, 2'(w), 1, 1, 0);
        now++;
      end
    read_word(now, {2'(0), 6'd9}, 2'd1, 1, 1, 0);
    now++;
    // Refused: no reservation, and a reservation of another bank
    read_word(now + 2, {2'(1), 6'd20}, 2'd0, 0, 0, 0);
    rsv_at[now + 3] = 2'd0;
    read_word(now + 5, {2'(1), 6'd20}, 2'd1, 0, 0, 0);
    // Unallocated cell_id, read anyway
    free_cell[{2'(1), 6'd20}] = 1'b1;
    read_word(now + 9, {2'(1), 6'd20}, 2'd3, 1, 1, 0);
    wait_until(now + 20);
    free_cell.delete();

    // A reservation without a request does not hold back a write
    now = cyc + 4;
    rsv_at[now + 1] = 2'd1;
    rsv_at[now + 2] = 2'd1;
    last = write_cell(now, {2'(1), 6'd30}, 2, 0);
    wait_until(last + 6);
    got = commit_after(last, 1);
    if (got - last != 4) begin errors++; $display("ERROR: commit after a reservation alone %0d", got - last); end

    // Reads hold the last bank for 20 cycles while two cells wait in its buffer
    now = cyc + 6;
    for (int i = 0; i < 20; i++) read_word(now + i, {2'(BANKS - 1), 6'(3 + BANKS - 1)}, 2'(i), 1, 1, 0);
    last = write_cell(now, {2'(BANKS - 1), 6'd40}, 4, 0);
    last = write_cell(last + 1, {2'(BANKS - 1), 6'd41}, 4, 0);
    wait_until(now + 40);
    got = commit_after(now, BANKS - 1);
    $display("held bank: first commit %0d cycles after the reads end", got - (now + 19));
    if (got != now + 19 + 1 + 4 + 1) begin errors++; $display("ERROR: held-bank commit at %0d, expected %0d", got, now + 25); end
    got = commit_after(got, BANKS - 1);
    if (got != now + 19 + 1 + 8 + 1) begin errors++; $display("ERROR: held-bank second commit at %0d", got); end
    now = cyc + 4;
    for (int w = 0; w < 4; w++) read_word(now + w, {2'(BANKS - 1), 6'd40}, 2'(w), 1, 1, 0);
    for (int w = 0; w < 4; w++) read_word(now + 4 + w, {2'(BANKS - 1), 6'd41}, 2'(w), 1, 1, 0);
    wait_until(now + 16);

    // Single-bit and double-bit errors
    reg_access(1'b1, 8'h06, 32'd1, rdata);
    check_reg(8'h06, 32'd1);
    now = cyc + 4;
    last = write_cell(now, {2'(3 % BANKS), 6'd50}, 1, 1);
    wait_until(last + 6);
    check_reg(8'h06, 32'd0);
    reg_access(1'b1, 8'h06, 32'd2, rdata);
    now = cyc + 4;
    last = write_cell(now, {2'(3 % BANKS), 6'd51}, 1, 2);
    wait_until(last + 6);
    now = cyc + 4;
    read_word(now, {2'(3 % BANKS), 6'd50}, 2'd0, 1, 1, 1);
    read_word(now + 1, {2'(3 % BANKS), 6'd51}, 2'd0, 1, 1, 2);
    wait_until(now + 10);
    check_reg(8'h02, 32'd1);
    check_reg(8'h03, 32'd1);
    check_reg(8'h04, 32'd2);
    check_reg(8'h05, 32'd1);
    check_reg(8'h09, 32'(BANKS));
    reg_access(1'b1, 8'h04, 32'd0, rdata);
    check_reg(8'h04, 32'd0);

    // Traffic disabled: every request is refused
    enable <= 1'b0;
    repeat (3) @(posedge clk);
    now = cyc + 4;
    read_word(now, {2'(0), 6'd3}, 2'd0, 1, 0, 0);
    wait_until(now + 8);

    // MBIST, then a core reset
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    now = cyc;
    while (!bist_done && cyc < now + 5000) @(posedge clk);
    $display("MBIST: done=%b fail=%b after %0d cycles", bist_done, bist_fail, cyc - now);
    if (!bist_done || bist_fail) begin errors++; $display("ERROR: MBIST"); end
    check_reg(8'h07, 32'b010);
    check_reg(8'h08, 32'd0);

    // Stuck bits in bank 1 data macro 2 and gather macro 3. Verilator stops with an internal error on a force of
    // one macro word, so this part runs only in event-driven simulators.
`ifndef VERILATOR
    force dut.g_bank[1].u_bank.g_data[2].u_data.u_macro.memory[100][7] = 1'b0;
    force dut.u_ingress.u_gather.g_lane[3].u_rf.u_macro.memory[33][60] = 1'b1;
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (3) @(posedge clk);
    while (!bist_done) @(posedge clk);
    release dut.g_bank[1].u_bank.g_data[2].u_data.u_macro.memory[100][7];
    release dut.u_ingress.u_gather.g_lane[3].u_rf.u_macro.memory[33][60];
    check_reg(8'h07, 32'b110);
    check_reg(8'h08, 32'h0080_0080);
`endif
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    check_reg(8'h07, 32'b000);

    // Random traffic with the scheduler's bound of eight words per bank
    enable <= 1'b1;
    repeat (3) @(posedge clk);
    for (int b = 0; b < 4; b++) begin outstanding[b] = 0; next_slot[b] = 0; end
    stress_on = 1;
    begin
      int write_free = cyc + 3;
      int reads = 0;
      repeat (3000) begin
        @(posedge clk);
        // writes
        if (cyc + 2 >= write_free && $urandom_range(3) != 0) begin
          automatic int b = $urandom_range(BANKS - 1);
          automatic int words = $urandom_range(4, 1);
          if (outstanding[b] + words <= 8 && next_slot[b] < 64) begin
            automatic logic [7:0] cell_id = {2'(b), 6'(next_slot[b])};
            next_slot[b]++;
            outstanding[b] += words;
            pending_cell[b].push_back(cell_id);
            pending_words[b].push_back(words);
            write_free = write_cell(cyc + 3, cell_id, words, 0) + 1;
          end
        end
        // reads, refused requests and reservations without a request
        if (ready_cell.size() > 0 && !req_at.exists(cyc + 4)) begin
          automatic int pick = $urandom_range(ready_cell.size() - 1);
          automatic logic [7:0] cell_id = 8'(ready_cell[pick]);
          automatic logic [1:0] word = 2'($urandom_range(ready_words[pick] - 1));
          case ($urandom_range(9))
            0: read_word(cyc + 4, cell_id, word, 0, 0, 0);
            1: if (!rsv_at.exists(cyc + 2)) rsv_at[cyc + 2] = 2'($urandom_range(BANKS - 1));
            2, 3: ;
            default: begin read_word(cyc + 4, cell_id, word, 1, 1, 0); reads++; end
          endcase
        end
      end
      wait_until(cyc + 40);
      $display("random traffic: %0d reads, %0d cells committed, bank 0 buffer held up to %0d words", reads, ready_cell.size(), most_words);
      for (int b = 0; b < BANKS; b++)
        if (outstanding[b] != 0) begin errors++; $display("ERROR: bank %0d left %0d words uncommitted", b, outstanding[b]); end
    end
    stress_on = 0;

    // Every single-bit position of one word, and some double errors
    for (int position = 0; position < 576; position++) begin
      automatic logic [7:0] cell_id = {2'(position % 2), 6'(position / 64 + 1)};
      automatic logic [1:0] word = 2'(position / 16);
      automatic logic [7:0] addr = {cell_id[5:0], word};
      rsp_t expect_rsp;
      now = cyc + 3;
      if (position % 64 == 0) begin
        last = write_cell(now, {2'd0, cell_id[5:0]}, 4, 0);
        last = write_cell(last + 1, {2'd1, cell_id[5:0]}, 4, 0);
        wait_until(last + 6);
      end
      flip_bit(position % 2, addr, position);
      now = cyc + 3;
      read_word(now, cell_id, word, 1, 1, 1);
      wait_until(now + 7);
      flip_bit(position % 2, addr, position);
      if (position % 37 == 5 && position < 512) begin
        flip_bit(position % 2, addr, position);
        flip_bit(position % 2, addr, (position & ~63) + ((position + 7) % 64));
        now = cyc + 3;
        read_word(now, cell_id, word, 1, 1, 0);
        expect_rsp = exp_at[now + 5];
        expect_rsp.status = 4'b0010;
        expect_rsp.data = memory[{cell_id, word}];
        expect_rsp.data[position] ^= 1'b1;
        expect_rsp.data[(position & ~63) + ((position + 7) % 64)] ^= 1'b1;
        exp_at[now + 5] = expect_rsp;
        wait_until(now + 7);
        flip_bit(position % 2, addr, position);
        flip_bit(position % 2, addr, (position & ~63) + ((position + 7) % 64));
      end
    end

    $display("%0d responses checked, %0d commits", responses, commit_cycle.size());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
