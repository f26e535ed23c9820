`timescale 1ps/1ps
module part_reg_stub #(parameter int INDEX = 0) (
  input  logic clk, input logic rst_n,
  input  logic reg_valid, input logic reg_write, input logic [7:0] reg_addr, input logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic bist_start, output logic bist_done, output logic bist_fail
);
  // Like the partition: reset registered at the pins, request registered,
  // read data registered, so reg_rdata follows reg_valid by two cycles
  logic [31:0] words [256];
  logic        reset_n;
  logic        access_valid, access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  int          bist_timer;
  always_ff @(posedge clk) reset_n <= rst_n;
  always_ff @(posedge clk) begin
    if (!reset_n) access_valid <= 0;
    else access_valid <= reg_valid;
    access_write <= reg_write; access_addr <= reg_addr; access_wdata <= reg_wdata;
  end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int i = 0; i < 256; i++) words[i] <= 32'(INDEX) << 28 | 32'(i);
    end else if (access_valid && access_write) begin
      words[access_addr] <= access_wdata;
    end
    reg_rdata <= (access_valid && !access_write) ? words[access_addr] : 32'hbad0_0000;
  end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_done <= 0; bist_fail <= 0; bist_timer <= 0;
    end else if (bist_start) begin
      bist_done <= 0; bist_timer <= 40 + 10 * INDEX;
    end else if (bist_timer == 1) begin
      bist_done <= 1; bist_fail <= (INDEX == 2); bist_timer <= 0;
    end else if (bist_timer > 1) begin
      bist_timer <= bist_timer - 1;
    end
  end
endmodule

module unit_control;
  // Both clocks change in one process and time step, so that no flop of
  // either domain sees the other's new value on a common edge.
  logic clk = 0;
  logic ctl_clk = 0;
  int   tick = 0;
  initial forever begin
    #320;
    tick++;
    clk = tick[0];
    ctl_clk = (tick % 4 == 1) || (tick % 4 == 2);
  end

  logic rst_n = 0, ctl_rst_n = 0, test_mode = 0;

  // AXI SLAVE
  logic        awvalid = 0, awready; logic [15:0] awaddr = 0;
  logic        wvalid = 0, wready;   logic [31:0] wdata = 0; logic [3:0] wstrb = 0;
  logic        bvalid, bready = 0;   logic [1:0] bresp;
  logic        arvalid = 0, arready; logic [15:0] araddr = 0;
  logic        rvalid, rready = 0;   logic [31:0] rdata; logic [1:0] rresp;

  logic ctl_reset_n, regs_reset_n, crossbar_reset_n, writer_reset_n;
  logic [3:0] part_reset_n;

  top_reset u_reset (.clk, .ctl_clk, .rst_n, .ctl_rst_n, .test_mode, .ctl_reset_n, .regs_reset_n,
                     .crossbar_reset_n, .writer_reset_n, .part_reset_n);

  logic request_valid, request_write; logic [15:2] request_addr; logic [31:0] request_wdata; logic [3:0] request_strb;
  logic core_ready, response_valid, response_error; logic [31:0] response_rdata;

  top_axi u_axi (.clk(ctl_clk), .rst_n(ctl_reset_n),
    .axi_awvalid(awvalid), .axi_awready(awready), .axi_awaddr(awaddr),
    .axi_wvalid(wvalid), .axi_wready(wready), .axi_wdata(wdata), .axi_wstrb(wstrb),
    .axi_bvalid(bvalid), .axi_bready(bready), .axi_bresp(bresp),
    .axi_arvalid(arvalid), .axi_arready(arready), .axi_araddr(araddr),
    .axi_rvalid(rvalid), .axi_rready(rready), .axi_rdata(rdata), .axi_rresp(rresp),
    .request_valid, .request_write, .request_addr, .request_wdata, .request_strb,
    .core_ready, .response_valid, .response_error, .response_rdata);

  logic [3:0] reg_valid, reg_write; logic [31:0] reg_addr; logic [127:0] reg_wdata, reg_rdata;
  logic [3:0] part_enable; logic writer_enable;
  logic [3:0] part_bist_start, part_bist_done, part_bist_fail;
  logic top_bist_start, top_bist_busy, top_bist_done, top_bist_fail; logic [11:0] top_bist_fail_map;
  logic [111:0] free_count; logic [3:0] stray_return = 0; logic link_stall = 0, pending_stall = 0; logic [3:0] picks = 0;
  logic bist_en, bist_write, bist_read, bist_data; logic [7:0] bist_addr; logic [11:0] bist_match;

  top_regs u_regs (.clk, .rst_n(regs_reset_n), .request_valid, .request_write, .request_addr, .request_wdata,
    .request_strb, .core_ready, .response_valid, .response_error, .response_rdata,
    .reg_valid, .reg_write, .reg_addr, .reg_wdata, .reg_rdata, .part_enable, .writer_enable,
    .part_bist_start, .part_bist_done, .part_bist_fail, .top_bist_start, .top_bist_busy, .top_bist_done,
    .top_bist_fail, .top_bist_fail_map, .free_count, .stray_return, .link_stall, .pending_stall, .picks);

  lib_mbist #(.MACROS(12), .ADDR_BITS(7)) u_mbist (.clk, .rst_n(regs_reset_n), .start(top_bist_start),
    .busy(top_bist_busy), .done(top_bist_done), .fail(top_bist_fail), .fail_map(top_bist_fail_map),
    .bist_en, .bist_write, .bist_read, .bist_addr, .bist_data, .bist_match);

  // Behavioral stand-in for the twelve macros and their wrappers: bundle
  // registered once, compare registered twice, so a read's match comes four
  // cycles after the bundle. Macro 5 has a stuck bit at address 9.
  logic mem_bits [12][128];
  logic local_en, local_write, local_read, local_data; logic [7:0] local_addr;
  logic [7:0] read_addr_1; logic read_data_1, read_1; logic [11:0] match_2, match_3;
  always_ff @(posedge clk) begin
    local_en <= bist_en; local_write <= bist_write; local_read <= bist_read; local_data <= bist_data;
    local_addr <= bist_addr;
    if (local_en && local_write)
      for (int m = 0; m < 12; m++)
        if (m >= 4 || local_addr < 64) mem_bits[m][local_addr[6:0]] <= (m == 5 && local_addr == 9) ? 1'b0 : local_data;
    read_1 <= local_en && local_read; read_addr_1 <= local_addr; read_data_1 <= local_data;
    for (int m = 0; m < 12; m++)
      match_2[m] <= !read_1 || (m < 4 && read_addr_1 >= 64) || (mem_bits[m][read_addr_1[6:0]] == read_data_1);
    match_3 <= match_2;
  end
  assign bist_match = match_3;

  for (genvar p = 0; p < 4; p++) begin : gen_part
    part_reg_stub #(.INDEX(p)) u_stub (.clk, .rst_n(part_reset_n[p]), .reg_valid(reg_valid[p]),
      .reg_write(reg_write[p]), .reg_addr(reg_addr[8*p +: 8]), .reg_wdata(reg_wdata[32*p +: 32]),
      .reg_rdata(reg_rdata[32*p +: 32]), .bist_start(part_bist_start[p]), .bist_done(part_bist_done[p]),
      .bist_fail(part_bist_fail[p]));
  end

  always_comb for (int i = 0; i < 16; i++) free_count[7*i +: 7] = 7'(64 - 3 * i);

  // CROSSBAR
  logic [3:0] xbo_valid = 0, xbo_first = 0, xbo_last = 0; logic [39:0] xbo_cell = 0; logic [7:0] xbo_word = 0;
  logic [2047:0] xbo_data = 0;
  logic [3:0] xbi_valid, xbi_last; logic [31:0] xbi_cell; logic [7:0] xbi_word; logic [2047:0] xbi_data;

  top_crossbar u_crossbar (.clk, .rst_n(crossbar_reset_n), .xbo_valid, .xbo_first, .xbo_last, .xbo_cell,
    .xbo_word, .xbo_data, .xbi_valid, .xbi_last, .xbi_cell, .xbi_word, .xbi_data);

  // CHECKS
  int errors = 0;
  task automatic fail(string message);
    errors++;
    $display("BENCH ERROR t=%0t %s", $time, message);
  endtask

  int seed_value = 1;
  function automatic int roll(int limit);
    return $urandom_range(limit, 0);
  endfunction

  // WATCHDOG
  initial begin
    #(640 * 200000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // AXI MASTER
  // The tasks run on ctl_clk. Inputs change 1 ps after an edge, and a
  // handshake is judged on the values that the next edge will take.
  task automatic ctl_step();
    @(posedge ctl_clk);
    #1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int aw_delay, w_delay, cycle;
    bit aw_done, w_done, aw_fire, w_fire;
    aw_delay = roll(2);
    w_delay = roll(2);
    aw_done = 0; w_done = 0; cycle = 0;
    ctl_step();
    while (!(aw_done && w_done)) begin
      if (!aw_done && !awvalid && cycle >= aw_delay) begin awvalid = 1; awaddr = address; end
      if (!w_done && !wvalid && cycle >= w_delay) begin wvalid = 1; wdata = data; wstrb = strobe; end
      aw_fire = awvalid && awready;
      w_fire = wvalid && wready;
      ctl_step();
      if (aw_fire) begin awvalid = 0; aw_done = 1; end
      if (w_fire) begin wvalid = 0; w_done = 1; end
      cycle++;
    end
    repeat (roll(2)) ctl_step();
    bready = 1;
    while (!bvalid) ctl_step();
    response = bresp;
    ctl_step();
    bready = 0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    ctl_step();
    arvalid = 1; araddr = address;
    while (!arready) ctl_step();
    ctl_step();
    arvalid = 0;
    repeat (roll(2)) ctl_step();
    rready = 1;
    while (!rvalid) ctl_step();
    data = rdata; response = rresp;
    ctl_step();
    rready = 0;
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) fail($sformatf("write %h: bresp %b, expected %b", address, response, expected));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected_data, logic [1:0] expected);
    logic [31:0] data; logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected) fail($sformatf("read %h: rresp %b, expected %b", address, response, expected));
    else if (expected == 2'b00 && data !== expected_data)
      fail($sformatf("read %h: %h, expected %h", address, data, expected_data));
  endtask

  function automatic logic [31:0] stub_reset_word(int p, int word);
    return 32'(p) << 28 | 32'(word);
  endfunction

  task automatic reset_both(int cycles);
    rst_n = 0; ctl_rst_n = 0;
    repeat (cycles) @(posedge clk);
    #100;
    rst_n = 1; ctl_rst_n = 1;
    wait_ready();
  endtask

  task automatic wait_ready();
    int count = 0;
    while (!(awready && arready && wready && core_ready)) begin
      @(posedge ctl_clk);
      count++;
      if (count > 100) begin
        fail($sformatf("slave never became ready: aw %b w %b ar %b core %b", awready, wready, arready, core_ready));
        break;
      end
    end
  endtask

  // CYCLE CHECKS
  // The writer's enable follows the partitions' pins by one cycle, the
  // partitions' own input register
  logic [3:0] part_enable_before = 0;
  always begin
    @(posedge clk);
    #1;
    if (regs_reset_n === 1'b1 && part_enable_before !== {4{writer_enable}}) fail("enable copies differ");
    part_enable_before = part_enable;
  end

  // Reset branches assert and release on the same edge
  logic [3:0] part_reset_before = '0;
  always begin
    @(posedge clk);
    #1;
    // The partitions register their reset once more at their pins
    if (part_reset_before !== {4{regs_reset_n}} || writer_reset_n !== regs_reset_n || crossbar_reset_n !== regs_reset_n)
      if ($time > 640 * 8) fail("reset branches differ");
    part_reset_before = part_reset_n;
  end

  // AXI outputs known after reset
  always begin
    @(posedge ctl_clk);
    #1;
    if (ctl_reset_n === 1'b1 && $time > 640 * 8)
      if ($isunknown({awready, wready, arready, bvalid, rvalid, bresp, rresp}))
        fail("unknown AXI control output");
  end

  // TESTS
  task automatic test_registers();
    logic [31:0] data; logic [1:0] response;
    $display("test: registers");
    expect_read(16'h0000, 32'h0, 2'b00);
    expect_read(16'h0004, 32'h0, 2'b00);
    expect_read(16'h0008, 32'h0, 2'b00);
    expect_write(16'h0008, 32'h1234_5678, 4'hF, 2'b00);
    expect_read(16'h0008, 32'h1234_5678, 2'b00);
    expect_write(16'h0008, 32'hAABB_CCDD, 4'b0101, 2'b00);
    expect_read(16'h0008, 32'h12BB_56DD, 2'b00);
    expect_read(16'h000A, 32'h12BB_56DD, 2'b00);
    for (int i = 0; i < 16; i++) expect_read(16'h0040 + 16'(4 * i), 32'(64 - 3 * i), 2'b00);
    // Unmapped
    expect_read(16'h0020, 0, 2'b10);
    expect_read(16'h003C, 0, 2'b10);
    expect_read(16'h0080, 0, 2'b10);
    expect_read(16'h0400, 0, 2'b10);
    expect_read(16'h0FFC, 0, 2'b10);
    expect_read(16'h2000, 0, 2'b10);
    expect_read(16'hFFFC, 0, 2'b10);
    expect_write(16'h0800, 32'h1, 4'hF, 2'b10);
    // Read-only writes are ignored
    expect_write(16'h0010, 32'h55, 4'hF, 2'b00);
    expect_read(16'h0010, 32'h0, 2'b00);
  endtask

  int pick_total = 0;
  task automatic test_counters();
    $display("test: counters");
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          @(posedge clk);
          #1;
          stray_return  = (i % 3 == 0) ? 4'b0101 : 4'b0000;
          link_stall    = (i % 5 == 0);
          pending_stall = (i % 7 == 0);
          picks         = 4'($urandom);
          pick_total   += $countones(picks);
        end
        @(posedge clk);
        #1;
        {stray_return, link_stall, pending_stall, picks} = '0;
      end
    join
    repeat (4) @(posedge clk);
    begin
      int stray = 0, link = 0, pending = 0, picked = 0;
      for (int i = 0; i < 200; i++) begin
        stray += 2 * (i % 3 == 0); link += (i % 5 == 0); pending += (i % 7 == 0);
      end
      expect_read(16'h0010, 32'(stray), 2'b00);
      expect_read(16'h0014, 32'(link), 2'b00);
      expect_read(16'h0018, 32'(pending), 2'b00);
      expect_read(16'h001C, 32'(pick_total), 2'b00);
    end
  endtask

  task automatic test_partitions();
    $display("test: partition registers");
    for (int p = 0; p < 4; p++) begin
      expect_read(16'h1000 + 16'(p * 16'h400) + 16'h0C, stub_reset_word(p, 3), 2'b00);
      expect_read(16'h1000 + 16'(p * 16'h400) + 16'h28, 0, 2'b10);
      expect_read(16'h1000 + 16'(p * 16'h400) + 16'h3FC, 0, 2'b10);
    end
    // Words above 0x09 are refused and never reach the partition
    expect_write(16'h1028, 32'h5A5A_5A5A, 4'hF, 2'b10);
    expect_write(16'h1BFC, 32'h5A5A_5A5A, 4'hF, 2'b10);
    if (gen_part[0].u_stub.words[10] !== stub_reset_word(0, 10) || gen_part[2].u_stub.words[255] !== stub_reset_word(2, 255))
      fail("write above word 0x09 reached a partition");
    for (int p = 0; p < 4; p++)
      expect_write(16'h1000 + 16'(p * 16'h400) + 16'h20, 32'hC0DE_0000 + 32'(p), 4'hF, 2'b00);
    for (int p = 0; p < 4; p++) begin
      expect_read(16'h1000 + 16'(p * 16'h400) + 16'h20, 32'hC0DE_0000 + 32'(p), 2'b00);
      expect_read(16'h1000 + 16'(p * 16'h400) + 16'h24, stub_reset_word(p, 9), 2'b00);
    end
    // Partial strobes are refused and change nothing
    expect_write(16'h1420, 32'hFFFF_FFFF, 4'b0011, 2'b10);
    expect_read(16'h1420, 32'hC0DE_0001, 2'b00);
  endtask

  // Write and read outstanding together, with bready held back while the read completes
  task automatic test_concurrent();
    logic [1:0] response; logic [31:0] data;
    $display("test: concurrent write and read");
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          ctl_step();
          awvalid = 1; awaddr = 16'h0008; wvalid = 1; wdata = 32'h100 + 32'(k); wstrb = 4'hF;
          while (!(awready && wready)) ctl_step();
          ctl_step();
          awvalid = 0; wvalid = 0;
          while (!bvalid) ctl_step();
          if (k % 2 == 0) repeat (12) ctl_step();
          bready = 1;
          if (bresp !== 2'b00) fail("concurrent write response");
          ctl_step();
          bready = 0;
        end
        begin
          repeat (k % 3) @(posedge ctl_clk);
          axi_read(16'h1000 + 16'(k % 4) * 16'h400 + 16'h1C, data, response);
          if (response !== 2'b00 || data !== stub_reset_word(k % 4, 7)) fail("concurrent read");
        end
      join
    end
    expect_read(16'h0008, 32'h107, 2'b00);
  endtask

  // The pick counter runs across the carry between its halves while it is
  // read. Every read lies between the counts at request and at response.
  task automatic test_counter_carry();
    int total_before, last_read;
    bit running;
    logic [31:0] data; logic [1:0] response;
    $display("test: counter carry");
    axi_read(16'h001C, data, response);
    total_before = int'(data);
    pick_total = total_before;
    last_read = total_before;
    running = 1;
    fork
      begin
        for (int i = 0; i < 18000; i++) begin
          @(posedge clk);
          #1;
          picks = (i % 5 == 4) ? 4'b0111 : 4'hF;
          pick_total += $countones(picks);
        end
        @(posedge clk);
        #1;
        picks = 0;
        running = 0;
      end
      begin
        while (running) begin
          int low_bound;
          low_bound = pick_total - 8;
          axi_read(16'h001C, data, response);
          if (int'(data) < low_bound - 64 || int'(data) > pick_total || int'(data) < last_read)
            fail($sformatf("counter read %0d outside %0d..%0d", data, low_bound, pick_total));
          last_read = int'(data);
        end
      end
    join
    repeat (8) @(posedge clk);
    expect_read(16'h001C, 32'(pick_total), 2'b00);
    if (pick_total - total_before < 65536) fail("counter did not pass its carry");
  endtask

  // A read that waits against a stream of writes is served within two writes
  task automatic test_fairness();
    int writes_done;
    bit read_done;
    logic [31:0] data; logic [1:0] response;
    $display("test: read against a stream of writes");
    writes_done = 0; read_done = 0;
    ctl_step();
    awvalid = 1; awaddr = 16'h0008; wvalid = 1; wdata = 32'h9; wstrb = 4'hF; bready = 1;
    arvalid = 1; araddr = 16'h0008; rready = 1;
    for (int cycle = 0; cycle < 200 && !read_done; cycle++) begin
      bit aw_fire, w_fire, ar_fire, b_fire, r_fire;
      aw_fire = awvalid && awready; w_fire = wvalid && wready; ar_fire = arvalid && arready;
      b_fire = bvalid && bready; r_fire = rvalid && rready;
      ctl_step();
      if (ar_fire) arvalid = 0;
      if (b_fire) writes_done++;
      if (r_fire) read_done = 1;
    end
    awvalid = 0; wvalid = 0; bready = 0; arvalid = 0; rready = 0;
    if (!read_done || writes_done > 2) fail($sformatf("read waited for %0d writes", writes_done));
    repeat (20) ctl_step();
    while (bvalid) begin bready = 1; ctl_step(); bready = 0; end
  endtask

  task automatic test_enable_and_bist();
    logic [31:0] status;
    logic [1:0] response;
    $display("test: enable and MBIST");
    expect_write(16'h0000, 32'h1, 4'hF, 2'b00);
    expect_read(16'h0000, 32'h1, 2'b00);
    if (writer_enable !== 1'b1 || part_enable !== 4'hF) fail("enable not driven");
    // Enable in a byte that is not strobed
    expect_write(16'h0000, 32'h0, 4'b0010, 2'b00);
    expect_read(16'h0000, 32'h1, 2'b00);
    // MBIST start refused while enabled, and with enable in the same write
    expect_write(16'h0000, 32'h2, 4'hF, 2'b10);
    expect_read(16'h0000, 32'h1, 2'b00);
    expect_write(16'h0000, 32'h0, 4'hF, 2'b00);
    if (writer_enable !== 1'b0 || part_enable !== 4'h0) fail("disable not driven");
    expect_write(16'h0000, 32'h3, 4'hF, 2'b10);
    expect_read(16'h0004, 32'h0, 2'b00);
    // Start
    expect_write(16'h0000, 32'h2, 4'hF, 2'b00);
    axi_read(16'h0004, status, response);
    if (status[0] !== 1'b1 || status[3] !== 1'b1 || status[7:4] !== 4'hF)
      fail($sformatf("STATUS during MBIST %h", status));
    expect_write(16'h0000, 32'h2, 4'hF, 2'b10);
    expect_write(16'h0000, 32'h1, 4'hF, 2'b10);
    // Wait for the end: 128 addresses, ten operations each
    repeat (1400) @(posedge clk);
    axi_read(16'h0004, status, response);
    if (status[15:0] !== 16'b0100_1111_0000_1110)
      fail($sformatf("STATUS after MBIST %h", status));
    expect_read(16'h000C, 32'h20, 2'b00);
    // Enable refused until a core reset
    expect_write(16'h0000, 32'h1, 4'hF, 2'b10);
    expect_read(16'h0000, 32'h0, 2'b00);
    if (writer_enable !== 1'b0) fail("enable set after MBIST");
    core_reset(6);
    wait_ready();
    expect_read(16'h0004, 32'h0, 2'b00);
    expect_write(16'h0000, 32'h1, 4'hF, 2'b00);
    expect_write(16'h0000, 32'h0, 4'hF, 2'b00);
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk); #200;
    rst_n = 0;
    repeat (cycles) @(posedge clk);
    #150;
    rst_n = 1;
  endtask

  // Time of the last request taken by the core and of the last return of
  // core_ready, judged on the values held in each clk cycle. A response
  // belongs to the request taken seven cycles before it, and the AXI side
  // must never wait on a newer one when it comes.
  time request_time = 0, ready_time = 0;
  logic ready_before = 0, response_before = 0, reg_valid_before = 0, access_before = 0;
  always begin
    @(posedge clk);
    #1;
    if (request_valid && !u_regs.request_seen) request_time = $time;
    if (core_ready && !ready_before) ready_time = $time;
    if (response_valid && !response_before && u_axi.busy && request_time != $time - 9 * 640)
      fail($sformatf("response arrived for an older request (%0d cycles)", ($time - request_time) / 640));
    if (|reg_valid && reg_valid_before) fail("partition accessed twice");
    if (reg_valid != 0 && (reg_valid & (reg_valid - 1)) != 0) fail("two partitions accessed at once");
    reg_valid_before = |reg_valid;
    if (u_regs.access_valid && access_before) fail("core took one request twice");
    access_before = u_regs.access_valid;
    ready_before = core_ready;
    response_before = response_valid;
  end

  int slverr_seen, okay_seen, post_reset_near;
  task automatic test_core_reset_sweep();
    logic [31:0] data; logic [1:0] response;
    $display("test: core reset in each cycle of an access");
    slverr_seen = 0; okay_seen = 0; post_reset_near = 0;
    for (int offset = 0; offset < 24; offset++) begin
      for (int kind = 0; kind < 4; kind++) begin
        expect_write(16'h0008, 32'hFACE_0000 + 32'(offset), 4'hF, 2'b00);
        fork
          begin
            if (kind == 0 || kind == 3) begin
              axi_read(16'h0008, data, response);
              if (response == 2'b00 && data !== 32'hFACE_0000 + 32'(offset)) fail("read torn by reset");
            end else begin
              axi_write((kind == 1) ? 16'h0008 : 16'h1010, 32'hBEEF_0000 + 32'(offset), 4'hF, response);
            end
          end
          begin
            // Glitches shorter than a cycle reset the core for one cycle only
            repeat (offset) @(posedge clk);
            #(37 * offset % 300 + 20);
            rst_n = 0;
            if (kind == 2 || offset % 2 == 1) begin
              #(100 + 11 * offset % 200);
            end else begin
              repeat (1 + offset % 3) @(posedge clk);
              #(53 * offset % 500 + 30);
            end
            rst_n = 1;
          end
        join
        // Nothing from before the reset lands after it. A write issued after
        // the core came back must have landed and answered OKAY.
        repeat (14) @(posedge clk);
        wait_ready();
        if (kind != 0 && kind != 3 && request_time > ready_time) begin
          if (response !== 2'b00) fail("write after the reset refused");
          expect_read((kind == 1) ? 16'h0008 : 16'h1010, 32'hBEEF_0000 + 32'(offset), 2'b00);
        end else begin
          if (kind == 1 || kind == 2) post_reset_near += (request_time > ready_time - 640 * 3);
          expect_read(16'h0008, 32'h0, 2'b00);
          expect_read(16'h1010, stub_reset_word(0, 4), 2'b00);
        end
        if (response == 2'b10) slverr_seen++; else okay_seen++;
        expect_write(16'h1010, stub_reset_word(0, 4), 4'hF, 2'b00);
      end
    end
  endtask

  // Access in the first cycle the core is back, in both phases of ctl_clk
  task automatic test_first_access();
    logic [31:0] data; logic [1:0] response;
    $display("core reset sweep: %0d SLVERR, %0d OKAY, %0d writes issued within three cycles of the reset", slverr_seen,
             okay_seen, post_reset_near);
    $display("test: access right after a core reset");
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge ctl_clk);
      repeat (phase % 2) @(posedge clk);
      #(100 + 100 * (phase / 2));
      rst_n = 0;
      repeat (3) @(posedge clk);
      #200;
      rst_n = 1;
      // While in reset: SLVERR
      expect_read(16'h0008, 0, 2'b10);
      // Issue as soon as core_ready is seen
      while (!core_ready) @(posedge ctl_clk);
      expect_write(16'h0008, 32'h7777_0000 + 32'(phase), 4'hF, 2'b00);
      expect_read(16'h0008, 32'h7777_0000 + 32'(phase), 2'b00);
    end
  endtask

  // A control reset alone, asserted in each clk cycle of an access
  bit reset_done;
  task automatic test_ctl_reset_sweep();
    logic [1:0] response;
    $display("test: ctl reset in each cycle of an access");
    for (int offset = 0; offset < 24; offset++) begin
      reset_done = 0;
      fork
        begin : access
          logic [31:0] data; logic [1:0] rsp;
          axi_read(16'h1000 + 16'h018, data, rsp);
        end
        begin
          repeat (offset) @(posedge clk);
          #(41 * offset % 500 + 20);
          ctl_rst_n = 0;
          repeat (2 + offset % 3) @(posedge clk);
          #(29 * offset % 500 + 30);
          ctl_rst_n = 1;
          reset_done = 1;
        end
      join_any
      wait (reset_done);
      disable fork;
      arvalid = 0; rready = 0; awvalid = 0; wvalid = 0; bready = 0;
      wait_ready();
      // Next accesses see their own responses
      expect_read(16'h0008, 32'h7777_0003, 2'b00);
      expect_read(16'h1000 + 16'h0C00 + 16'h010, stub_reset_word(3, 4), 2'b00);
    end
  endtask

  task automatic test_both_reset();
    $display("test: both resets together");
    expect_write(16'h0008, 32'h4444_4444, 4'hF, 2'b00);
    reset_done = 0;
    fork
      begin : access
        logic [31:0] data; logic [1:0] rsp;
        axi_read(16'h0008, data, rsp);
      end
      begin
        repeat (5) @(posedge clk); #77;
        rst_n = 0; ctl_rst_n = 0;
        repeat (4) @(posedge clk); #33;
        rst_n = 1; ctl_rst_n = 1;
        reset_done = 1;
      end
    join_any
    wait (reset_done);
    disable fork;
    arvalid = 0; rready = 0;
    wait_ready();
    expect_read(16'h0008, 32'h0, 2'b00);
  endtask

  // Crossbar: random conflict-free traffic, checked two cycles later at the destination
  typedef struct packed { logic valid; logic last; logic [7:0] target; logic [1:0] word; logic [511:0] data; } beat_t;
  int xbar_words = 0;

  task automatic test_crossbar();
    beat_t pipe [2][4];
    $display("test: crossbar");
    for (int d = 0; d < 4; d++) begin pipe[0][d] = '0; pipe[1][d] = '0; end
    for (int cycle = 0; cycle < 3003; cycle++) begin
      int destinations [4];
      @(posedge clk);
      #1;
      // Word on xbo_ in cycle t leaves on xbi_ in cycle t+2
      for (int d = 0; d < 4; d++) begin
        beat_t got;
        beat_t want;
        got = '{xbi_valid[d], xbi_last[d], xbi_cell[8*d +: 8], xbi_word[2*d +: 2], xbi_data[512*d +: 512]};
        want = pipe[1][d];
        if (got.valid !== want.valid) fail($sformatf("crossbar dest %0d valid %b, expected %b", d, got.valid, want.valid));
        else if (want.valid && got !== want) fail($sformatf("crossbar dest %0d word differs", d));
        if (got.valid) xbar_words++;
      end
      pipe[1] = pipe[0];
      for (int d = 0; d < 4; d++) pipe[0][d] = '0;
      for (int d = 0; d < 4; d++) destinations[d] = d;
      destinations.shuffle();
      for (int s = 0; s < 4; s++) begin
        logic send;
        logic [511:0] data;
        send = (cycle < 3000) && (roll(3) != 0);
        for (int k = 0; k < 16; k++) data[32*k +: 32] = $urandom;
        xbo_valid[s] = send;
        xbo_first[s] = send && (cycle % 4 == 0);
        xbo_last[s]  = roll(1);
        xbo_cell[10*s +: 10] = {2'(destinations[s]), 8'(roll(255))};
        xbo_word[2*s +: 2] = (cycle % 4 == 0) ? 2'd0 : 2'(roll(3));
        xbo_data[512*s +: 512] = data;
        if (send)
          pipe[0][destinations[s]] = '{1'b1, xbo_last[s], xbo_cell[10*s +: 8], xbo_word[2*s +: 2], data};
      end
    end
    $display("crossbar: %0d words delivered, latency 2 cycles from xbo_ to xbi_", xbar_words);
    if (xbar_words < 6000) fail("crossbar carried too few words");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed_value)) seed_value = 1;
    void'($urandom(seed_value));
    reset_both(6);
    test_registers();
    test_counters();
    test_counter_carry();
    test_partitions();
    test_concurrent();
    test_fairness();
    test_enable_and_bist();
    test_core_reset_sweep();
    test_first_access();
    test_ctl_reset_sweep();
    test_both_reset();
    test_crossbar();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end
endmodule
