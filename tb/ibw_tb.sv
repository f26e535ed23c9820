`timescale 1ns/1ps

module ibw_tb #(
  parameter int BANKS = 4   // banks per partition of the design under test
);
  import ibw_ref_pkg::*;
  import ibw_agent_pkg::*;

  localparam int CELLS = GROUPS * BANKS * SLOTS;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  real  period_ns = 0.64;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    // ctl_clk rises on every second rising edge of clk, in the same time step
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctl_clk = ~ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DUT SIGNALS
  logic         mac_valid [GROUPS];
  logic [2:0]   mac_port  [GROUPS];
  logic         mac_sop   [GROUPS];
  logic         mac_eop   [GROUPS];
  logic [2:0]   mac_start [GROUPS];
  logic [5:0]   mac_end   [GROUPS];
  logic         mac_error [GROUPS];
  logic [511:0] mac_data  [GROUPS];
  wire  [1:0]   hdr_valid [GROUPS];
  wire  [2:0]   hdr_port  [GROUPS];
  wire  [7:0]   hdr_tag   [GROUPS];
  wire  [7:0]   hdr_count [GROUPS];
  wire          hdr_last  [GROUPS];
  wire  [1023:0] hdr_data [GROUPS];
  logic         rsv_valid [GROUPS];
  logic [1:0]   rsv_bank  [GROUPS];
  logic         req_valid [GROUPS];
  logic [7:0]   req_cell  [GROUPS];
  logic [1:0]   req_word  [GROUPS];
  wire          rsp_valid [GROUPS];
  wire  [3:0]   rsp_status [GROUPS];
  wire  [9:0]   rsp_next  [GROUPS];
  wire          rsp_end   [GROUPS];
  wire  [8:0]   rsp_bytes [GROUPS];
  wire  [511:0] rsp_data  [GROUPS];
  wire          desc_valid [GROUPS];
  wire  [2:0]   desc_port [GROUPS];
  wire  [9:0]   desc_head [GROUPS];
  wire  [13:0]  desc_length [GROUPS];
  wire  [7:0]   desc_tag  [GROUPS];
  wire  [2:0]   desc_flags [GROUPS];
  logic         fptr_valid [GROUPS];
  logic [7:0]   fptr_cell [GROUPS];

  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = 4'hf;
  wire          axi_bvalid;
  logic         axi_bready = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [15:0]  axi_araddr = '0;
  wire          axi_rvalid;
  logic         axi_rready = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire  [35:0]  scan_out;

`define IBW_TB_GROUP(p) \
    .mac``p``_valid(mac_valid[p]), .mac``p``_port(mac_port[p]), .mac``p``_sop(mac_sop[p]), \
    .mac``p``_eop(mac_eop[p]), .mac``p``_start(mac_start[p]), .mac``p``_end(mac_end[p]), \
    .mac``p``_error(mac_error[p]), .mac``p``_data(mac_data[p]), \
    .hdr``p``_valid(hdr_valid[p]), .hdr``p``_port(hdr_port[p]), .hdr``p``_tag(hdr_tag[p]), \
    .hdr``p``_count(hdr_count[p]), .hdr``p``_last(hdr_last[p]), .hdr``p``_data(hdr_data[p]), \
    .egr``p``_rsv_valid(rsv_valid[p]), .egr``p``_rsv_bank(rsv_bank[p]), .egr``p``_req_valid(req_valid[p]), \
    .egr``p``_req_cell(req_cell[p]), .egr``p``_req_word(req_word[p]), .egr``p``_rsp_valid(rsp_valid[p]), \
    .egr``p``_rsp_status(rsp_status[p]), .egr``p``_rsp_next(rsp_next[p]), .egr``p``_rsp_end(rsp_end[p]), \
    .egr``p``_rsp_bytes(rsp_bytes[p]), .egr``p``_rsp_data(rsp_data[p]), \
    .desc``p``_valid(desc_valid[p]), .desc``p``_port(desc_port[p]), .desc``p``_head(desc_head[p]), \
    .desc``p``_length(desc_length[p]), .desc``p``_tag(desc_tag[p]), .desc``p``_flags(desc_flags[p]), \
    .fptr``p``_valid(fptr_valid[p]), .fptr``p``_cell(fptr_cell[p]),

  ibw_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctl_clk(ctl_clk),
    .ctl_rst_n(ctl_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out),
    `IBW_TB_GROUP(0)
    `IBW_TB_GROUP(1)
    `IBW_TB_GROUP(2)
    `IBW_TB_GROUP(3)
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awprot(3'd0),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arprot(3'd0),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  // RUN STATE
  string         test = "workload";
  int            seed = 1;
  longint        cycle = 0;
  longint        watchdog_cycles = 20000;
  bit            checking = 0;
  bit            core_in_reset = 1;
  int            core_reset_request = 0;   // cycles asked for by a task, applied by the cycle loop
  int            core_reset_left = 0;
  bit            probing = 0;        // readers send requests and returns while the core is out of service
  ibw_random     random;
  ibw_mac_driver drivers[GROUPS];
  ibw_reader     readers[GROUPS];

  bit            edge_response[GROUPS];   // response valid in the last cycle before a core reset holds
  longint        address_taken = -1;      // cycles ended by the ctl_clk edges that took the last AXI address
  longint        data_taken = -1;         // and write data

  // window counters of the workload
  bit            counting = 0;
  longint        window_cells = 0;
  longint        window_words = 0;

  // CYCLE LOOP
  // Outputs are sampled at the edge that ends their cycle, and inputs for the
  // next cycle are driven with nonblocking assignments at the same edge.
  always @(posedge clk) begin
    if (model != null) begin
      model.cycle = cycle;
      model.tick(cycle);
      if (checking)
        check_outputs();

      // ctl_clk has already risen when this runs on a shared edge, and the
      // handshakes still show the values that the edge samples
      if (ctl_clk) begin
        if (axi_awvalid && axi_awready === 1'b1)
          address_taken = cycle;
        if (axi_wvalid && axi_wready === 1'b1)
          data_taken = cycle;
      end

      cycle = cycle + 1;
      model.cycle = cycle;
      drive_core_reset();
      for (int g = 0; g < GROUPS; g++) begin
        drivers[g].step(cycle);
        mac_valid[g] <= drivers[g].valid;
        mac_port[g] <= drivers[g].port;
        mac_sop[g] <= drivers[g].sop;
        mac_eop[g] <= drivers[g].eop;
        mac_start[g] <= drivers[g].start;
        mac_end[g] <= drivers[g].last_byte;
        mac_error[g] <= drivers[g].error;
        mac_data[g] <= drivers[g].data;
        if (probing) begin
          if (readers[g].raw.size() == 0)
            readers[g].add_raw(random.below(256), random.below(4), random.below(4) == 0 ? -1 : random.below(4),
                               REQUEST_DISABLED);
          if (random.below(4) == 0)
            readers[g].stray.push_back(random.below(256));
        end
        readers[g].step(cycle);
        rsv_valid[g] <= readers[g].rsv_valid;
        rsv_bank[g] <= readers[g].rsv_bank;
        req_valid[g] <= readers[g].req_valid;
        req_cell[g] <= readers[g].req_cell;
        req_word[g] <= readers[g].req_word;
        fptr_valid[g] <= readers[g].fptr_valid;
        fptr_cell[g] <= readers[g].fptr_cell;
      end
      if (cycle > watchdog_cycles) begin
        model.report_outstanding();
        $display("BENCH FAIL watchdog: run %s still going at cycle %0d", test, cycle);
        $finish;
      end
    end
  end

  function automatic void drive_core_reset();
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n <= 1'b1;
        core_in_reset = 0;
        model.core_reset_end(cycle);
        $display("[%0d] rst_n high, ports accept from cycle %0d", cycle, model.accept_from);
      end
    end else if (core_reset_request > 0) begin
      rst_n <= 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_in_reset = 1;
      $display("[%0d] rst_n low", cycle);
      model.core_reset_begin(cycle);
      for (int g = 0; g < GROUPS; g++) begin
        // responses due before the fifth edge are still checked as usual
        for (int i = 0; i < readers[g].outstanding.size(); i++)
          if (readers[g].outstanding[i].cycle + READ_LATENCY >= model.hold_from)
            readers[g].outstanding[i].kind = REQUEST_IN_RESET;
        readers[g].flush();
        readers[g].active = 0;
        readers[g].budget = 0;
        readers[g].out_of_service = 1;
        readers[g].stray.delete();
      end
      probing = 1;
    end
  endfunction

  function automatic void check_outputs();
    longint c;
    c = cycle;
    for (int g = 0; g < GROUPS; g++) begin
      if (mac_valid[g])
        model.mac_word(g, c, mac_port[g], mac_sop[g], mac_eop[g], mac_start[g], mac_end[g],
                       mac_error[g], mac_data[g]);
      // other fields of a bus are free while the core is in reset
      if (model.quiet(c) && {hdr_valid[g], desc_valid[g], rsp_valid[g]} !== '0)
        model.fail($sformatf("group %0d: valid outputs not zero in cycle %0d of the core reset (hdr %b desc %b rsp %b)",
                             g, c - model.hold_from, hdr_valid[g], desc_valid[g], rsp_valid[g]));
      if (c == model.hold_from - 1)
        edge_response[g] = rsp_valid[g] === 1'b1;
      if ($isunknown(hdr_valid[g]) || $isunknown(desc_valid[g])) begin
        model.fail($sformatf("group %0d: hdr or desc valid unknown", g));
        continue;
      end
      if (hdr_valid[g] != 0) begin
        if (model.in_reset)
          model.fail($sformatf("hdr%0d: beat while the core is in reset or disabled", g));
        else
          model.header(g, c, hdr_valid[g], hdr_port[g], hdr_tag[g], hdr_count[g], hdr_last[g], hdr_data[g]);
      end
      if (desc_valid[g]) begin
        if (model.in_reset)
          model.fail($sformatf("desc%0d: descriptor while the core is in reset or disabled", g));
        else
          model.descriptor(g, c, desc_port[g], desc_head[g], desc_length[g], desc_tag[g], desc_flags[g]);
        if (counting)
          window_cells += (desc_length[g] + CELL_BYTES - 1) / CELL_BYTES;
      end
      readers[g].sample(c, rsp_valid[g], rsp_status[g], rsp_next[g], rsp_end[g], rsp_bytes[g], rsp_data[g]);
      if (counting && rsp_valid[g] === 1'b1 && rsp_status[g] == 4'b0000)
        window_words++;
    end
    if (!model.in_reset)
      model.check_header_deadlines(c);
  endfunction

  // AXI4-LITE MASTER
  // A clocked process owns the bus, so it samples the slave at the edge as the
  // slave does. Tasks hand it one access at a time.
  localparam int AXI_TIMEOUT = 64;

  bit          axi_start = 0;
  bit          axi_busy = 0;
  bit          axi_done = 0;
  bit          axi_write_access = 0;
  logic [15:0] axi_address = '0;
  logic [31:0] axi_value = '0;
  logic [3:0]  axi_strobe = 4'hf;
  logic [1:0]  axi_response = '0;
  bit          axi_aborted = 0;
  bit          axi_address_done = 0;
  bit          axi_data_done = 0;
  int          axi_waited = 0;
  longint      axi_start_cycle = 0;

  // control reset tracking, in ctl_clk edges
  bit          ctl_in_reset = 1;
  int          ctl_reset_request = 0;
  int          ctl_reset_left = 0;
  int          ctl_fall_edges = -1;     // edges since the fall of ctl_rst_n, -1 for the reset from time 0
  int          ctl_rise_edges = -1;     // edges since its release, -1 while it is low
  int          axi_address_edge = -1;   // ctl_rise_edges at the edge that took the last address

  // Values sampled at an edge are those of the cycle that the edge ends. The
  // reset from time 0 has no falling edge, so it is judged from its release.
  always @(posedge ctl_clk) begin
    if (ctl_fall_edges >= 0)
      ctl_fall_edges++;
    if (ctl_rise_edges >= 0)
      ctl_rise_edges++;
    if (model != null && (ctl_fall_edges > CTL_HOLD_EDGE || ctl_rise_edges >= 0) && ctl_rise_edges <= CTL_READY_EDGE &&
        {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
      model.fail($sformatf("AXI handshakes not zero %0d edges after the fall of ctl_rst_n, %0d after its release (aw %b w %b ar %b b %b r %b)",
                           ctl_fall_edges, ctl_rise_edges, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    if (model != null && ctl_rise_edges == CTL_READY_EDGE + 1 && {axi_awready, axi_wready, axi_arready} !== 3'b111)
      model.fail($sformatf("AXI readies not raised by the edge %0d after the release of ctl_rst_n (aw %b w %b ar %b)",
                           CTL_READY_EDGE, axi_awready, axi_wready, axi_arready));

    if (ctl_reset_left > 0) begin
      ctl_reset_left--;
      if (ctl_reset_left == 0) begin
        ctl_rst_n <= 1'b1;
        ctl_in_reset = 0;
        ctl_rise_edges = 0;
        $display("[%0d] ctl_rst_n high", cycle);
      end
    end else if (ctl_reset_request > 0) begin
      ctl_rst_n <= 1'b0;
      ctl_reset_left = ctl_reset_request;
      ctl_reset_request = 0;
      ctl_in_reset = 1;
      ctl_fall_edges = 0;
      ctl_rise_edges = -1;
      $display("[%0d] ctl_rst_n low", cycle);
    end

    if (axi_busy && ctl_in_reset) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_bready <= 1'b0;
      axi_arvalid <= 1'b0;
      axi_rready <= 1'b0;
      axi_aborted = 1;
      axi_busy = 0;
      axi_done = 1;
    end else if (axi_busy) begin
      if (axi_write_access) begin
        if (axi_bready && axi_bvalid === 1'b1 && axi_address_done && axi_data_done) begin
          axi_response = axi_bresp;
          axi_bready <= 1'b0;
          axi_busy = 0;
          axi_done = 1;
        end
        if (axi_awvalid && axi_awready === 1'b1) begin
          axi_address_done = 1;
          axi_address_edge = ctl_rise_edges;
          axi_awvalid <= 1'b0;
        end
        if (axi_wvalid && axi_wready === 1'b1) begin
          axi_data_done = 1;
          axi_wvalid <= 1'b0;
        end
      end else begin
        if (axi_rready && axi_rvalid === 1'b1 && axi_address_done) begin
          axi_response = axi_rresp;
          axi_value = axi_rdata;
          axi_rready <= 1'b0;
          axi_busy = 0;
          axi_done = 1;
        end
        if (axi_arvalid && axi_arready === 1'b1) begin
          axi_address_done = 1;
          axi_address_edge = ctl_rise_edges;
          axi_arvalid <= 1'b0;
        end
      end
      axi_waited = axi_waited + 1;
      if (axi_busy && axi_waited > AXI_TIMEOUT) begin
        model.fail($sformatf("AXI %s of %h hung", axi_write_access ? "write" : "read", axi_address));
        axi_awvalid <= 1'b0;
        axi_wvalid <= 1'b0;
        axi_bready <= 1'b0;
        axi_arvalid <= 1'b0;
        axi_rready <= 1'b0;
        axi_busy = 0;
        axi_done = 1;
      end
    end else if (axi_start && !ctl_in_reset) begin
      axi_start = 0;
      axi_busy = 1;
      axi_start_cycle = cycle;
      axi_address_done = 0;
      axi_data_done = 0;
      axi_waited = 0;
      axi_response = 2'bxx;
      axi_aborted = 0;
      if (axi_write_access) begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= axi_address;
        axi_wvalid <= 1'b1;
        axi_wdata <= axi_value;
        axi_wstrb <= axi_strobe;
        axi_bready <= 1'b1;
      end else begin
        axi_arvalid <= 1'b1;
        axi_araddr <= axi_address;
        axi_rready <= 1'b1;
        axi_value = 'x;
      end
    end
  end

  task automatic axi_access(input bit write, input logic [15:0] address, inout logic [31:0] value,
                            output logic [1:0] response, output bit aborted);
    axi_write_access = write;
    axi_address = address;
    axi_value = value;
    axi_done = 0;
    axi_start = 1;
    wait (axi_done);
    axi_done = 0;
    value = axi_value;
    response = axi_response;
    aborted = axi_aborted;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] value, output logic [1:0] response,
                           output bit aborted);
    logic [31:0] data;
    data = value;
    axi_access(1, address, data, response, aborted);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] value, output logic [1:0] response,
                          output bit aborted);
    logic [31:0] data;
    data = 'x;
    axi_access(0, address, data, response, aborted);
    value = data;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [1:0] response;
    bit aborted;
    axi_write(address, value, response, aborted);
    if (response !== AXI_OKAY)
      model.fail($sformatf("AXI write to %h answered %b", address, response));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit aborted;
    axi_read(address, value, response, aborted);
    if (response !== AXI_OKAY)
      model.fail($sformatf("AXI read of %h answered %b", address, response));
    else if ($isunknown(value))
      model.fail($sformatf("AXI read of %h returned unknown bits %h", address, value));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== want)
      model.fail($sformatf("%s (register %h) is %0d, expected %0d", what, address, value, want));
  endtask

  task automatic slverr_expect(input bit write, input logic [15:0] address, input logic [31:0] value,
                               input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    data = value;
    axi_access(write, address, data, response, aborted);
    if (response !== AXI_SLVERR)
      model.fail($sformatf("%s: answered %b, expected SLVERR", what, response));
    else if (!write && data !== '0)
      model.fail($sformatf("%s: SLVERR with read data %h", what, data));
  endtask

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drivers_idle();
    for (int g = 0; g < GROUPS; g++)
      if (!drivers[g].idle())
        return 0;
    return 1;
  endfunction

  function automatic bit readers_idle();
    for (int g = 0; g < GROUPS; g++)
      if (readers[g].planned.size() != 0 || readers[g].outstanding.size() != 0 ||
          readers[g].raw.size() != 0 || readers[g].stray.size() != 0)
        return 0;
    return 1;
  endfunction

  // Traffic sent, every descriptor seen, every cell read and returned. The
  // driver is idle one edge before the monitor closes its last packet, so
  // open packets are counted too.
  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!(drivers_idle() && model.open_packets() == 0 && model.pending_descriptors() == 0 &&
             model.open_jobs() == 0 && readers_idle())) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail($sformatf("not drained after %0d cycles: %0d descriptors and %0d cells outstanding",
                             limit, model.pending_descriptors(), model.open_jobs()));
        model.report_outstanding();
        return;
      end
    end
    wait_cycles(16);
  endtask

  task automatic wait_described(int limit);
    int waited;
    waited = 0;
    while (model.open_packets() != 0 || model.pending_descriptors() != 0) begin
      if (waited == limit) begin
        model.fail($sformatf("%0d descriptors still due %0d cycles after the last word", model.pending_descriptors(), limit));
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_sent();
    while (!drivers_idle())
      @(posedge clk);
  endtask

  task automatic set_readers(bit active);
    for (int g = 0; g < GROUPS; g++)
      readers[g].active = active;
  endtask

  // TRAFFIC
  // Gap that keeps a port within the crossbar's share: a packet takes
  // ceil(length / 64) crossbar words but only (length + 20) / 64 bus words.
  function automatic int envelope_gap(int length);
    int words;
    words = (length + WORD_BYTES - 1) / WORD_BYTES;
    return WORD_BYTES * words - length > 20 ? WORD_BYTES * words - length : 20;
  endfunction

  function automatic void send_all(int length, int count, int lane, int gap);
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++)
        for (int k = 0; k < count; k++)
          drivers[g].add(q, length, lane, gap);
  endfunction

  // mixed lengths and lanes, a little inside the envelope, which the sizes run probes
  function automatic void send_mixed(int count);
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++)
        for (int k = 0; k < count; k++) begin
          int length;
          length = 64 + random.below(700);
          drivers[g].add(q, length, random.below(8), envelope_gap(length) + 32, random.below(16) == 0);
        end
  endfunction

  // packets not yet begun are taken back, those in flight finish
  function automatic void stop_drivers();
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++)
        while (drivers[g].placed[q].size() > 1 ||
               (drivers[g].placed[q].size() == 1 && drivers[g].placed[q][0].start >= drivers[g].position[q]))
          void'(drivers[g].placed[q].pop_back());
  endfunction

  // RESETS
  task automatic pulse_core_reset(int length);
    core_reset_request = length;
    wait (core_reset_request == 0);
    wait (core_reset_left == 0);
  endtask

  task automatic pulse_ctl_reset(int length);
    ctl_reset_request = length;
    wait (ctl_reset_request == 0);
    wait (ctl_reset_left == 0);
  endtask

  // stale pointers from before the reset come back while traffic is disabled
  task automatic core_reset(int length, bit with_stale);
    int stale[$];
    foreach (model.owner[cell_number])
      stale.push_back(cell_number);
    pulse_core_reset(length);
    wait_cycles(CORE_ACCEPT_DELAY + 2);
    if (with_stale)
      foreach (stale[i])
        readers[stale[i] >> 8].stray.push_back(stale[i] & 8'hff);
  endtask

  task automatic wait_accepting();
    while (cycle < model.accept_from + 2)
      @(posedge clk);
  endtask

  task automatic enable_traffic(int settle = 8);
    wait_accepting();
    probing = 0;
    stop_drivers();
    while (!drivers_idle() || !readers_idle())
      @(posedge clk);
    wait_cycles(settle);
    reg_write(REG_CTRL, CTRL_ENABLE);
    wait_cycles(4);
    for (int g = 0; g < GROUPS; g++) begin
      readers[g].out_of_service = 0;
      readers[g].active = 1;
    end
    model.in_reset = 0;
    model.accepting = 1;
  endtask

  // both resets at their minimum length from whatever state the block starts in
  task automatic start_block();
    for (int g = 0; g < GROUPS; g++)
      readers[g].out_of_service = 1;
    model.accept_from = NEVER;
    // time 0 is not an edge, so one more edge makes the full minimum length
    core_reset_left = CORE_RESET_CYCLES + 1;
    ctl_reset_left = CTL_RESET_CYCLES + 1;
    wait (core_reset_left == 0);
    checking = 1;
    wait (ctl_reset_left == 0);
    $asserton;
    enable_traffic();
  endtask

  // COUNTERS AND FREE LISTS
  // FREE_COUNT[i] belongs to bank i % 4 of partition i / 4, and a bank at or
  // above BANKS has no free slot.
  function automatic int free_expected(int index, int want);
    return index % 4 < BANKS ? want : 0;
  endfunction

  task automatic check_free_counts(int want);
    for (int i = 0; i < GROUPS * 4; i++)
      reg_expect(REG_FREE_COUNT + 4 * i, free_expected(i, want), $sformatf("free count of bank %0d", i));
  endtask

  task automatic check_read_counters();
    for (int p = 0; p < GROUPS; p++) begin
      reg_expect(part_reg(p, PART_REFUSED), model.refused_seen[p], $sformatf("partition %0d refused requests", p));
      reg_expect(part_reg(p, PART_UNALLOCATED), model.unallocated_seen[p], $sformatf("partition %0d unallocated requests", p));
      reg_expect(part_reg(p, PART_ECC_CORRECTED), model.corrected_seen[p], $sformatf("partition %0d ECC_CORRECTED", p));
      reg_expect(part_reg(p, PART_ECC_UNCORRECTABLE), model.uncorrected_seen[p], $sformatf("partition %0d ECC_UNCORRECTABLE", p));
    end
  endtask

  task automatic check_write_counters();
    logic [31:0] value;
    longint packets;
    longint words;
    longint least;
    longint most;
    packets = 0;
    words = 0;
    for (int p = 0; p < GROUPS; p++) begin
      reg_read(part_reg(p, PART_DROP_PACKETS), value);
      packets += value;
      reg_read(part_reg(p, PART_DROP_WORDS), value);
      words += value;
    end
    if (packets != model.truncated_packets + model.empty_packets + model.refused_packets + model.abandoned_packets +
                   model.cut_packets)
      model.fail($sformatf("drop counters add up to %0d packets, the ports showed %0d truncated, %0d empty, %0d refused, %0d closed by a start and %0d cut by CTRL.enable",
                           packets, model.truncated_packets, model.empty_packets, model.refused_packets,
                           model.abandoned_packets, model.cut_packets));
    least = model.dropped_words.size() + model.twice_counted_words();
    most = least + model.dropped_words_slack + model.maybe_twice_counted_words();
    if (words < least || words > most)
      model.fail($sformatf("drop counters add up to %0d words, descriptors show %0d (%0d of them shared by two dropped packets) and %0d more that may count",
                           words, least, model.twice_counted_words(), most - least));
    reg_expect(REG_CELLS_PICKED, model.described_cells_since_reset, "cells picked");
    reg_expect(REG_STRAY, model.stray_expected, "stray returns");
  endtask

  task automatic check_idle_block();
    check_free_counts(SLOTS);
    check_read_counters();
    check_write_counters();
  endtask

  // With the block idle every cell is free. A request for each must be
  // flagged and a return of each must count as stray, which also carries
  // every partition's UNALLOCATED count past its low byte.
  task automatic sweep_free_cells();
    for (int p = 0; p < GROUPS; p++)
      for (int cell_number = 0; cell_number < BANKS * SLOTS; cell_number++)
        readers[p].add_raw(cell_number, cell_number % 4, cell_number / SLOTS, REQUEST_UNALLOCATED);
    while (!readers_idle())
      @(posedge clk);
    wait_cycles(8);
    for (int p = 0; p < GROUPS; p++)
      for (int cell_number = BANKS * SLOTS - 1; cell_number >= 0; cell_number--) begin
        readers[p].stray.push_back(cell_number);
        model.stray_expected++;
      end
    while (!readers_idle())
      @(posedge clk);
    wait_cycles(8);
    check_idle_block();
    for (int p = 0; p < GROUPS; p++)
      if (model.unallocated_seen[p] < BANKS * SLOTS)
        model.fail($sformatf("partition %0d: %0d requests flagged in the sweep of free cells",
                             p, model.unallocated_seen[p]));
  endtask

  // The bank count of every partition as its CONFIG register gives it, on one
  // line for the rate check.
  task automatic check_bank_count();
    logic [31:0] config_value[GROUPS];
    for (int p = 0; p < GROUPS; p++) begin
      reg_read(part_reg(p, PART_CONFIG), config_value[p]);
      if (config_value[p] !== BANKS)
        model.fail($sformatf("partition %0d CONFIG gives %0d banks, the bench was built for %0d",
                             p, config_value[p], BANKS));
    end
    $display("banks %0d %0d %0d %0d", config_value[0], config_value[1], config_value[2], config_value[3]);
  endtask

  // Worst request-to-response and word-to-beat delays over the run. The
  // checks above already ask for exactly five and three cycles.
  function automatic void report_latency();
    int worst;
    int count;
    worst = -1;
    count = 0;
    for (int g = 0; g < GROUPS; g++) begin
      count += readers[g].latency_count;
      if (readers[g].latency_worst > worst)
        worst = readers[g].latency_worst;
    end
    if (count != 0)
      $display("FIGURE read_latency_max_cycles %0d", worst);
    if (model.headers_seen != 0)
      $display("FIGURE header_latency_max_cycles %0d", model.header_worst);
    $display("run %s: %0d responses timed, %0d header beats timed", test, count, model.headers_seen);
  endfunction

  task automatic finish_run();
    model.check_drained();
    $display("FIGURE cycles %0d", cycle);
    report_latency();
    $display("run %s: %0d packets described (%0d cells), %0d truncated, %0d empty, %0d refused, %0d closed by a start, %0d cut, %0d header beats",
             test, model.described_packets, model.described_cells, model.truncated_packets,
             model.empty_packets, model.refused_packets, model.abandoned_packets, model.cut_packets,
             model.headers_seen);
    if (model.described_packets == 0)
      model.fail("no packet was described");
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  // RUNS

  // Sustained power virus: 256-byte packets back to back on lane 0 at every
  // port, each bus word the complement of the one before.
  task automatic run_workload();
    int window;
    int cells_per_kcycle;
    int words_per_kcycle;
    watchdog_cycles = 8000;
    window = 1024;
    // Below four banks only a share of line rate is due, so the line-rate
    // load overloads the block and the excess may be dropped, though counted.
    model.allow_drops = BANKS < 4;
    set_readers(0);
    for (int g = 0; g < GROUPS; g++)
      drivers[g].data_mode = DATA_VIRUS;
    send_all(256, 64, 0, 0);
    // a backlog of cells lets the readers run flat out through the window
    wait_cycles(256);
    set_readers(1);
    wait_cycles(512);
    window_cells = 0;
    window_words = 0;
    counting = 1;
    $display("FIGURE steady_start_ns %0d", longint'(real'(cycle) * period_ns));
    wait_cycles(window);
    counting = 0;
    $display("FIGURE steady_end_ns %0d", longint'(real'(cycle) * period_ns));
    cells_per_kcycle = int'((window_cells * 1000 + window / 2) / window);
    words_per_kcycle = int'((window_words * 1000 + window / 2) / window);
    $display("FIGURE cell_writes_per_kcycle %0d", cells_per_kcycle);
    $display("FIGURE read_words_per_kcycle %0d", words_per_kcycle);
    if (cells_per_kcycle < 1000 * BANKS / 4)
      model.fail($sformatf("%0d cell writes per kcycle, the specification asks for %0d at %0d banks",
                           cells_per_kcycle, 1000 * BANKS / 4, BANKS));
    if (words_per_kcycle < 4000 * BANKS / 4)
      model.fail($sformatf("%0d read words per kcycle, the specification asks for %0d at %0d banks",
                           words_per_kcycle, 4000 * BANKS / 4, BANKS));
    stop_drivers();
    wait_drained(4000);
    if (model.cells_used() != CELLS)
      model.fail($sformatf("only %0d of %0d cells were used", model.cells_used(), CELLS));
    check_idle_block();
    sweep_free_cells();
    check_bank_count();
  endtask

  // DR-1 sizes on every start lane at the crossbar envelope, then DR-9
  task automatic run_sizes();
    int sizes[4] = '{64, 65, 257, 1500};
    int counts[4] = '{40, 24, 10, 4};
    watchdog_cycles = 9000;
    foreach (sizes[s]) begin
      mark_streams();
      for (int g = 0; g < GROUPS; g++)
        for (int q = 0; q < GROUP_PORTS; q++)
          for (int k = 0; k < counts[s]; k++)
            drivers[g].add(q, sizes[s], (q + k + g) % 8, envelope_gap(sizes[s]), random.below(16) == 0);
      note_load(sizes[s], counts[s]);
      wait_sent();
    end

    // one word completes two cells
    mark_streams();
    send_all(264, 2, 7, envelope_gap(264));
    note_load(264, 2);
    wait_drained(3000);
    check_idle_block();
    if (model.first_cut != null)
      report_cut();
  endtask

  // Line rate where L mod 64 is 0 or at least 44. Each packet below is a
  // full cell and a one-word cell, or two or three full cells and a one-word
  // cell, and each phase loads the crossbar with one word per cycle. The
  // 320-byte packets come without gap, at the full bus rate, and the 257-byte
  // ones at 86.6% of line rate, the envelope for that length. The reader
  // returns every cell in the cycle of its last request. No packet may be
  // refused or cut. The 300-byte phase runs 250 packets a port, about 10,000
  // cycles, because picks lost now and then take thousands of cycles to fill
  // the gather pools.
  task automatic run_line_rate();
    watchdog_cycles = 21000;
    for (int p = 0; p < GROUPS; p++)
      readers[p].return_at_last_request = 1;
    line_phase(300, 20, 250);
    line_phase(320, 0, 30);
    line_phase(556, 20, 17);
    line_phase(812, 20, 13);
    line_phase(257, 63, 30);
    check_idle_block();
  endtask

  task automatic line_phase(int length, int gap, int count);
    logic [31:0] value;
    longint words;
    longint packets;
    longint stalls;
    int cut;
    words = 0;
    packets = 0;
    for (int p = 0; p < GROUPS; p++) begin
      reg_read(part_reg(p, PART_DROP_WORDS), value);
      words -= value;
      reg_read(part_reg(p, PART_DROP_PACKETS), value);
      packets -= value;
    end
    reg_read(REG_LINK_STALLS, value);
    stalls = -longint'(value);
    cut = model.truncated_packets + model.empty_packets + model.refused_packets;

    mark_streams();
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++)
        for (int k = 0; k < count; k++)
          drivers[g].add(q, length, 0, gap);
    note_load(length, count);
    wait_sent();
    wait_drained(3000);

    for (int p = 0; p < GROUPS; p++) begin
      reg_read(part_reg(p, PART_DROP_WORDS), value);
      words += value;
      reg_read(part_reg(p, PART_DROP_PACKETS), value);
      packets += value;
    end
    reg_read(REG_LINK_STALLS, value);
    stalls += value;
    cut = model.truncated_packets + model.empty_packets + model.refused_packets - cut;
    $display("[%0d] %0d-byte packets: %0d cut or refused, DROP_WORDS +%0d, DROP_PACKETS +%0d, LINK_STALLS +%0d",
             cycle, length, cut, words, packets, stalls);
    if (words != 0 || packets != 0)
      model.fail($sformatf("%s: DROP_WORDS rose by %0d and DROP_PACKETS by %0d inside the line-rate envelope",
                           model.load_note, words, packets), 1);
  endtask

  // OFFERED LOAD
  longint stream_mark[GROUPS][GROUP_PORTS];

  function automatic void mark_streams();
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++)
        stream_mark[g][q] = drivers[g].next_free[q] > drivers[g].position[q] ?
                            drivers[g].next_free[q] : drivers[g].position[q];
  endfunction

  function automatic void note_load(int length, int count);
    longint span;
    real line;
    real crossbar;
    span = 0;
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++)
        span += drivers[g].next_free[q] - stream_mark[g][q];
    line = 100.0 * GROUPS * GROUP_PORTS * count * (length + 20) / span;
    crossbar = 100.0 * GROUPS * GROUP_PORTS * count * WORD_BYTES * ((length + WORD_BYTES - 1) / WORD_BYTES) / span;
    model.load_note = $sformatf("%0d-byte packets at %0.1f%% of line rate, %0.1f%% of the crossbar",
                                length, line, crossbar);
    $display("[%0d] load: %s", cycle, model.load_note);
  endfunction

  task automatic report_cut();
    logic [31:0] words[GROUPS];
    logic [31:0] packets[GROUPS];
    for (int p = 0; p < GROUPS; p++) begin
      reg_read(part_reg(p, PART_DROP_WORDS), words[p]);
      reg_read(part_reg(p, PART_DROP_PACKETS), packets[p]);
    end
    model.fail($sformatf("%0d packets cut at or below the line-rate envelope, first %s stored %0d bytes, %s, DROP_WORDS %0d %0d %0d %0d, DROP_PACKETS %0d %0d %0d %0d",
                         model.truncated_packets + model.empty_packets + model.refused_packets,
                         model.first_cut.name(), model.first_cut.stored, model.first_cut.load,
                         words[0], words[1], words[2], words[3], packets[0], packets[1], packets[2], packets[3]), 1);
  endtask

  // DR-2: 72 and 100-byte packets on lanes 7 and 3, eight ports one after another
  task automatic run_headers();
    watchdog_cycles = 9000;
    for (int round = 0; round < 6; round++)
      for (int g = 0; g < GROUPS; g++)
        for (int q = 0; q < GROUP_PORTS; q++)
          drivers[g].add(q, (round + q) % 2 == 0 ? 72 : 100, (round + q) % 2 == 0 ? 7 : 3, 20);
    wait_drained(2000);
    check_idle_block();

    // Every port leaves a 192-byte packet without an end. The next start
    // closes it as truncated with every byte stored, and its descriptor must
    // not take the error flag of the whole packet that closes it.
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++) begin
        drivers[g].add(q, 192, 0, 0, 0, 1);
        if (q % 2 == 0)
          drivers[g].add(q, 64, 0, 20, 1);
        else
          drivers[g].add(q, 300, q, 20, 1);
      end
    wait_drained(2000);
    check_idle_block();
    if (model.abandoned_packets != GROUPS * GROUP_PORTS)
      model.fail($sformatf("%0d of %0d packets closed by a start", model.abandoned_packets, GROUPS * GROUP_PORTS));

    // CTRL.enable cleared for 64 cycles inside a 3,000-byte packet on every
    // port, after the headers are out. Each packet must end truncated with
    // no further header beat. The readers stop first, because requests and
    // returns are refused while disabled.
    set_readers(0);
    while (!readers_idle() || model.returns[0].size() + model.returns[1].size() +
                              model.returns[2].size() + model.returns[3].size() != 0)
      @(posedge clk);
    send_all(3000, 1, 0, 20);
    wait_cycles(120);
    model.cut_open_packets();
    reg_write(REG_CTRL, 0);
    wait_cycles(64);
    model.enable_write = cycle;
    reg_write(REG_CTRL, CTRL_ENABLE);
    model.enable_surely = cycle + 8;
    wait_sent();
    set_readers(1);
    wait_drained(3000);
    check_idle_block();
    $display("[%0d] %0d packets cut by CTRL.enable, %0d of their words counted or not by the edge", cycle,
             model.cut_packets, model.dropped_words_slack);
    if (model.cut_packets != GROUPS * GROUP_PORTS)
      model.fail($sformatf("%0d of %0d packets cut by CTRL.enable", model.cut_packets, GROUPS * GROUP_PORTS));

    edge_phase(1);
    edge_phase(0);
    unopened_packet();
  endtask

  // EDGES OF CTRL.ENABLE
  // Every port follows a write of CTRL.enable from cycle w + 7, where the
  // ctl_clk edge that took the write ends cycle w. One-word packets on every
  // port give each group a word in every cycle, and a packet was taken when
  // its header beat comes. Returns that the edge discarded are made again
  // once the block is idle, so one that was taken after all counts as stray.
  int discarded_returns[GROUPS][$];

  task automatic edge_phase(bit enable);
    longint edge_cycle;

    // cells read ahead, whose returns wait for the edge
    set_readers(1);
    for (int p = 0; p < GROUPS; p++)
      readers[p].keep_returns = 1;
    send_all(256, 10, 0, 0);
    wait_read(2000);
    set_readers(0);
    send_all(256, 1, 0, 0);
    wait_sent();
    wait_described(200);
    if (enable) begin
      reg_write(REG_CTRL, 0);
      model.accepting = 0;
      wait_cycles(16);
    end

    enable_edge(enable, edge_cycle);
    if (!enable) begin
      for (int p = 0; p < GROUPS; p++)
        readers[p].out_of_service = 1;
      return;
    end
    for (int p = 0; p < GROUPS; p++)
      readers[p].keep_returns = 0;
    set_readers(1);
    wait_drained(2000);
    return_discarded();
    check_free_counts(SLOTS);
    reg_expect(REG_STRAY, model.stray_expected, "stray returns after the enable edge");
  endtask

  // Every partition reads a held cell with a reservation in every cycle and
  // returns a cell in every cycle while CTRL.enable is written.
  task automatic enable_edge(bit enable, output longint edge_cycle);
    longint write_cycle;
    model.edge_packets.delete();
    model.edge_window = 1;
    for (int p = 0; p < GROUPS; p++) begin
      readers[p].edge_requests.delete();
      readers[p].edge_return_cycles.delete();
      readers[p].edge_return_cells.delete();
      readers[p].out_of_service = 0;
      readers[p].at_edge = 1;
      if (!readers[p].hold(1000))
        model.fail($sformatf("bench: partition %0d has no cell to read at the enable edge", p));
    end
    send_all(64, 8, 0, 0);
    wait_cycles(8);
    reg_write(REG_CTRL, enable ? CTRL_ENABLE : 0);
    write_cycle = address_taken > data_taken ? address_taken : data_taken;
    wait_cycles(24);
    stop_drivers();
    wait_sent();
    for (int p = 0; p < GROUPS; p++)
      readers[p].end_hold();
    wait_cycles(RESERVE_LEAD + 1);
    for (int p = 0; p < GROUPS; p++)
      readers[p].at_edge = 0;
    model.edge_window = 0;
    model.accepting = enable;
    wait_cycles(HEADER_LIMIT + 2);

    edge_cycle = write_cycle + ENABLE_DELAY;
    check_mac_edge(enable, write_cycle);
    judge_edge(enable, edge_cycle);
  endtask

  // The MAC words must follow the write in the cycle that the interface gives.
  function automatic void check_mac_edge(bit enable, longint write_cycle);
    string change;
    longint seen;
    change = enable ? "set" : "cleared";
    seen = mac_edge(enable);
    $display("[%0d] CTRL.enable %s by the write taken at the end of cycle %0d, on the MAC words from cycle %0d",
             cycle, change, write_cycle, seen);
    if (seen >= 0 && seen != write_cycle + ENABLE_DELAY)
      model.fail($sformatf("MAC words follow CTRL.enable from cycle %0d, but the write was taken at the end of cycle %0d, so from cycle %0d",
                           seen, write_cycle, write_cycle + ENABLE_DELAY));
  endfunction

  // Packets before the edge have one fate and packets from it the other,
  // on the same edge in every group.
  function automatic longint mac_edge(bit enable);
    longint low;
    longint high;
    longint group_low[GROUPS];
    longint group_high[GROUPS];
    ibw_packet packet;
    longint start;
    low = -1;
    high = NEVER;
    for (int g = 0; g < GROUPS; g++) begin
      group_low[g] = -1;
      group_high[g] = NEVER;
      foreach (model.edge_packets[i]) begin
        packet = model.edge_packets[i];
        start = packet.word_cycles[0];
        if (packet.group != g)
          continue;
        if ((packet.tag >= 0) == enable) begin
          if (start < group_high[g])
            group_high[g] = start;
        end else if (start > group_low[g]) begin
          group_low[g] = start;
        end
      end
      if (group_low[g] >= group_high[g])
        model.fail($sformatf("hdr%0d: the packet of cycle %0d was %s and the later one of cycle %0d was not",
                             g, group_high[g], enable ? "taken" : "discarded", group_low[g]));
      if (group_low[g] > low)
        low = group_low[g];
      if (group_high[g] < high)
        high = group_high[g];
    end
    if (low < 0 || high == NEVER) begin
      model.fail($sformatf("bench: no MAC word on one side of the %s edge", enable ? "enable" : "disable"));
      return -1;
    end
    if (low + 1 != high) begin
      model.fail($sformatf("MAC words of the groups do not follow CTRL.enable on one edge (last old fate in cycle %0d, first new one in %0d)",
                           low, high));
      return -1;
    end
    return high;
  endfunction

  // A request is performed when its reservation two cycles earlier was
  // taken and the block is enabled in its own cycle.
  function automatic void judge_edge(bit enable, longint edge_cycle);
    ibw_request request;
    bit want;
    int wrong;
    int taken;
    longint return_cycle;
    for (int p = 0; p < GROUPS; p++) begin
      wrong = 0;
      if (readers[p].edge_requests.size() == 0 || readers[p].edge_requests[0].cycle > edge_cycle - 1 ||
          readers[p].edge_requests[readers[p].edge_requests.size() - 1].cycle < edge_cycle + RESERVE_LEAD)
        model.fail($sformatf("bench: requests of partition %0d do not span the edge of cycle %0d", p, edge_cycle));
      foreach (readers[p].edge_requests[i]) begin
        request = readers[p].edge_requests[i];
        want = enable ? request.cycle >= edge_cycle + RESERVE_LEAD : request.cycle < edge_cycle;
        if (request.performed == want)
          continue;
        wrong++;
        if (wrong > 1)
          continue;
        if (enable && request.performed)
          model.fail($sformatf("egr%0d: request of cycle %0d performed, but its reservation in cycle %0d came before the enable edge of cycle %0d",
                               p, request.cycle, request.cycle - RESERVE_LEAD, edge_cycle));
        else if (enable)
          model.fail($sformatf("egr%0d: request of cycle %0d refused, although its reservation in cycle %0d came after the enable edge of cycle %0d",
                               p, request.cycle, request.cycle - RESERVE_LEAD, edge_cycle));
        else if (request.performed)
          model.fail($sformatf("egr%0d: request of cycle %0d performed, but CTRL.enable was cleared from cycle %0d",
                               p, request.cycle, edge_cycle));
        else
          model.fail($sformatf("egr%0d: request of cycle %0d refused before CTRL.enable was cleared in cycle %0d",
                               p, request.cycle, edge_cycle));
      end
      if (wrong > 1)
        model.fail($sformatf("egr%0d: %0d requests around the edge of cycle %0d against the enable", p, wrong, edge_cycle));

      taken = 0;
      foreach (readers[p].edge_return_cycles[i]) begin
        return_cycle = readers[p].edge_return_cycles[i];
        if ((return_cycle >= edge_cycle) == enable)
          taken++;
        else
          discarded_returns[p].push_back(readers[p].edge_return_cells[i]);
      end
      if (readers[p].edge_return_cycles.size() == 0 || readers[p].edge_return_cycles[0] > edge_cycle - 1 ||
          readers[p].edge_return_cycles[readers[p].edge_return_cycles.size() - 1] < edge_cycle)
        model.fail($sformatf("bench: returns of partition %0d do not span the edge of cycle %0d", p, edge_cycle));
      $display("[%0d] partition %0d: %0d requests around the edge, %0d returns taken and %0d discarded",
               cycle, p, readers[p].edge_requests.size(), taken, discarded_returns[p].size());
    end
  endfunction

  // Cells whose returns the edge discarded are still allocated and are
  // returned again with the block idle.
  task automatic return_discarded();
    for (int p = 0; p < GROUPS; p++) begin
      while (discarded_returns[p].size() != 0)
        model.returns[p].push_back(discarded_returns[p].pop_front());
    end
    wait_drained(1000);
  endtask

  // every described cell read, with the returns kept back
  task automatic wait_read(int limit);
    int waited;
    int jobs;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      jobs = 0;
      for (int p = 0; p < GROUPS; p++)
        jobs += model.jobs[p].size();
      if (waited > limit) begin
        model.fail($sformatf("%0d cells still unread after %0d cycles", jobs, limit));
        return;
      end
    end while (!(drivers_idle() && model.open_packets() == 0 && model.pending_descriptors() == 0 && jobs == 0 &&
                 readers_idle()));
  endtask

  // A packet starts on port 0 of groups 0 and 1 while the block is disabled,
  // and its last word also starts the next packet (lane 6 after 24 bytes).
  // Each of its words from the enable edge on counts in DROP_WORDS, the
  // shared one too, and the next packet is stored whole.
  task automatic unopened_packet();
    logic [31:0] words_before[GROUPS];
    logic [31:0] packets_before[GROUPS];
    logic [31:0] words_after[GROUPS];
    logic [31:0] packets_after[GROUPS];
    ibw_packet unopened[2];
    longint write_cycle;
    longint edge_cycle;
    int due;
    for (int p = 0; p < GROUPS; p++) begin
      reg_read(part_reg(p, PART_DROP_WORDS), words_before[p]);
      reg_read(part_reg(p, PART_DROP_PACKETS), packets_before[p]);
    end
    for (int g = 0; g < 2; g++) begin
      drivers[g].add(0, 984, 0, 20);
      drivers[g].add(0, 200, -1, 20);
    end
    while (model.open_packet[0][0] == null || model.open_packet[1][0] == null)
      @(posedge clk);
    for (int g = 0; g < 2; g++)
      unopened[g] = model.open_packet[g][0];

    // the other ports show the edge
    model.edge_packets.delete();
    model.edge_window = 1;
    for (int g = 0; g < GROUPS; g++)
      for (int q = g < 2 ? 1 : 0; q < GROUP_PORTS; q++)
        for (int k = 0; k < 8; k++)
          drivers[g].add(q, 64, 0, 0);
    wait_cycles(8);
    reg_write(REG_CTRL, CTRL_ENABLE);
    write_cycle = address_taken > data_taken ? address_taken : data_taken;
    edge_cycle = write_cycle + ENABLE_DELAY;
    while (!(drivers[2].idle() && drivers[3].idle()))
      @(posedge clk);
    wait_cycles(GROUP_PORTS);
    if (model.open_packet[0][0] != unopened[0] || model.open_packet[1][0] != unopened[1])
      model.fail("bench: the packet after the unopened one began inside the edge window");
    model.edge_window = 0;
    model.accepting = 1;
    wait_cycles(HEADER_LIMIT + 2);
    check_mac_edge(1, write_cycle);

    for (int p = 0; p < GROUPS; p++) begin
      readers[p].out_of_service = 0;
      readers[p].keep_returns = 0;
    end
    set_readers(1);
    wait_drained(2000);
    for (int p = 0; p < GROUPS; p++) begin
      reg_read(part_reg(p, PART_DROP_WORDS), words_after[p]);
      reg_read(part_reg(p, PART_DROP_PACKETS), packets_after[p]);
      due = 0;
      if (p < 2)
        foreach (unopened[p].word_cycles[i])
          if (unopened[p].word_cycles[i] >= edge_cycle) begin
            due++;
            model.dropped_words[longint'(p) * 64'h1_0000_0000 + unopened[p].word_cycles[i]] = 1;
          end
      $display("[%0d] partition %0d: DROP_WORDS rose by %0d, %0d words of the unopened packet came from the enable edge",
               cycle, p, words_after[p] - words_before[p], due);
      if (words_after[p] - words_before[p] != due)
        model.fail($sformatf("partition %0d DROP_WORDS rose by %0d, but %0d words of the packet started before the enable came after it, the last also starting the next packet",
                             p, words_after[p] - words_before[p], due));
      if (packets_after[p] != packets_before[p])
        model.fail($sformatf("partition %0d DROP_PACKETS rose by %0d for a packet started while disabled",
                             p, packets_after[p] - packets_before[p]));
    end

    return_discarded();
    check_idle_block();
  endtask

  // DR-3, DR-4: each partition holds one bank by reading it for 20 cycles at
  // full load, then every partition reserves a bank for 20 cycles with no request
  task automatic run_held_bank();
    int earlier[GROUPS];
    int waited;
    watchdog_cycles = 9000;
    send_all(256, 24, 0, 0);
    wait_cycles(200);
    for (int p = 0; p < GROUPS; p++) begin
      for (int g = 0; g < GROUPS; g++)
        earlier[g] = model.described_count[g];
      waited = 0;
      while (!readers[p].hold(20) && waited < 100) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 100)
        model.fail($sformatf("partition %0d had no cell to hold a bank with", p));
      wait_cycles(24);
      for (int g = 0; g < GROUPS; g++)
        if (model.described_count[g] == earlier[g])
          model.fail($sformatf("no descriptor of group %0d while partition %0d held a bank", g, p));
      wait_cycles(40);
    end
    for (int g = 0; g < GROUPS; g++)
      earlier[g] = model.described_count[g];
    for (int p = 0; p < GROUPS; p++)
      readers[p].reserve_only(p, 20);
    wait_cycles(24);
    for (int g = 0; g < GROUPS; g++)
      if (model.described_count[g] == earlier[g])
        model.fail($sformatf("no descriptor of group %0d during reservations without requests", g));
    wait_drained(4000);
    check_idle_block();

    reservation_latency();
    last_cell_burst();
    pending_full();
  endtask

  // One port of every group at a time sends 64-byte packets back to back
  // while every partition holds a bank. A packet whose cell waits in a held
  // bank keeps the later packets of its port from leaving, so the port's
  // descriptor FIFO fills and PENDING_STALLS must rise.
  task automatic pending_full();
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    reg_read(REG_PENDING_STALLS, stalls_before);
    set_readers(0);
    send_all(256, 1, 0, 0);
    wait_sent();
    wait_described(200);
    for (int q = 0; q < GROUP_PORTS; q++) begin
      for (int p = 0; p < GROUPS; p++)
        void'(readers[p].hold(64));
      for (int g = 0; g < GROUPS; g++)
        for (int k = 0; k < 6; k++)
          drivers[g].add(q, 64, 0, 0);
      wait_sent();
      wait_cycles(24);
    end
    set_readers(1);
    wait_drained(3000);
    reg_read(REG_PENDING_STALLS, stalls_after);
    $display("[%0d] PENDING_STALLS %0d before the held banks, %0d after", cycle, stalls_before, stalls_after);
    if (stalls_after == stalls_before)
      model.fail("PENDING_STALLS did not count while packets waited behind held banks");
    check_idle_block();
  endtask

  // One 256-byte packet per group at a time, with the readers stopped, gives
  // the descriptor latency without reads. The same traffic then runs while
  // every partition reserves one bank in every cycle without a request, and
  // no descriptor may take longer.
  task automatic reservation_latency();
    int baseline;
    int latency;
    int hits;
    int worst;
    ibw_packet packet;
    set_readers(0);
    model.logging = 1;
    model.described_log.delete();
    for (int g = 0; g < GROUPS; g++)
      for (int k = 0; k < 8; k++)
        drivers[g].add(0, 256, 0, 64);
    wait_sent();
    wait_described(200);
    baseline = 0;
    foreach (model.described_log[i]) begin
      latency = int'(model.described_log[i].described_cycle - model.described_log[i].last_cycle);
      if (latency > baseline)
        baseline = latency;
    end
    $display("[%0d] descriptor latency without reads: %0d cycles over %0d packets",
             cycle, baseline, model.described_log.size());

    for (int bank = 0; bank < BANKS; bank++) begin
      model.described_log.delete();
      for (int p = 0; p < GROUPS; p++)
        readers[p].reserve_only(bank, watchdog_cycles);
      wait_cycles(RESERVE_LEAD + 1);
      for (int g = 0; g < GROUPS; g++)
        for (int k = 0; k < 4; k++)
          drivers[g].add(0, 256, 0, 64);
      wait_sent();
      wait_described(200);
      for (int p = 0; p < GROUPS; p++)
        readers[p].reserve_only(-1, 0);
      hits = 0;
      worst = 0;
      foreach (model.described_log[i]) begin
        packet = model.described_log[i];
        latency = int'(packet.described_cycle - packet.last_cycle);
        if (latency > worst)
          worst = latency;
        if (((packet.head >> 6) & 3) == bank)
          hits++;
        if (latency > baseline)
          model.fail($sformatf("desc%0d: %s head %0d took %0d cycles while bank %0d was reserved without requests, %0d without reads",
                               packet.group, packet.name(), packet.head, latency, bank, baseline));
      end
      $display("[%0d] bank %0d reserved without requests: %0d packets, %0d in the bank, latency up to %0d",
               cycle, bank, model.described_log.size(), hits, worst);
      if (hits == 0)
        model.fail($sformatf("no cell was written to bank %0d while it was reserved", bank));
    end
    model.logging = 0;
    model.described_log.delete();
    set_readers(1);
    wait_drained(2000);
    check_idle_block();
  endtask

  // Every port ends a two-cell packet within eight cycles of the others, so
  // each source picks a run of eight one-word last cells. Each takes one link
  // queue entry, and a record is held back only when the queue would be full
  // after the current pick. From an empty queue that needs a ninth entry, so
  // LINK_STALLS must not move.
  task automatic last_cell_burst();
    logic [31:0] stalls_before;
    logic [31:0] stalls_after;
    reg_read(REG_LINK_STALLS, stalls_before);
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++)
        drivers[g].add(q, 257 + 7 * q, 0, 0);
    wait_drained(2000);
    reg_read(REG_LINK_STALLS, stalls_after);
    $display("[%0d] LINK_STALLS %0d before the two-cell packets, %0d after", cycle, stalls_before, stalls_after);
    if (stalls_after != stalls_before)
      model.fail($sformatf("LINK_STALLS rose by %0d while each source picked %0d one-word last cells into an empty link queue of %0d entries",
                           stalls_after - stalls_before, GROUP_PORTS, LINK_DEPTH));
    check_idle_block();
  endtask

  // request hazards, registers, and DR-10
  task automatic run_requests();
    int cell_number;
    int mark;
    int count;
    watchdog_cycles = 6000;

    // registers that need no traffic
    for (int p = 0; p < GROUPS; p++)
      reg_expect(part_reg(p, PART_CONFIG), BANKS, $sformatf("partition %0d CONFIG", p));
    slverr_expect(0, 16'h0300, 0, "read of an unmapped top address");
    slverr_expect(0, 16'h0020, 0, "read of top address 0x020");
    slverr_expect(1, 16'h003c, 0, "write to top address 0x03C");
    slverr_expect(1, part_reg(1, 16'h3fc), 0, "write to an unmapped partition address");
    slverr_expect(0, part_reg(3, 4 * (PART_LAST_WORD + 1)), 0, "read of partition word address 0x0A");
    axi_strobe = 4'h1;
    slverr_expect(1, part_reg(2, PART_ERROR_INJECT), INJECT_SINGLE, "partition write with a partial strobe");
    axi_strobe = 4'hf;
    reg_expect(part_reg(2, PART_ERROR_INJECT), 0, "ERROR_INJECT after a refused write");

    // read-only registers and counters of the top ignore writes
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_expect(REG_STATUS, 0, "STATUS after a write");
    reg_write(REG_TOP_BIST_RESULT, 32'hffff_ffff);
    reg_expect(REG_TOP_BIST_RESULT, 0, "TOP_BIST_RESULT after a write");
    reg_write(REG_FREE_COUNT + 4 * 6, 32'h0);
    reg_expect(REG_FREE_COUNT + 4 * 6, free_expected(6, SLOTS), "FREE_COUNT[6] after a write");
    reg_write(REG_LINK_STALLS, 32'h55);
    reg_expect(REG_LINK_STALLS, 0, "LINK_STALLS after a write");
    reg_write(REG_SCRATCH, 32'h1234_5678);
    axi_strobe = 4'h2;
    reg_write(REG_SCRATCH, 32'hffff_ffff);
    axi_strobe = 4'hf;
    reg_expect(REG_SCRATCH, 32'h1234_ff78, "SCRATCH after a one-byte write");

    // a few packets read normally
    send_all(256, 1, 0, 0);
    wait_drained(1000);

    // no reservation, and a reservation of another bank
    set_readers(0);
    send_all(256, 1, 0, 0);
    while (model.pending_descriptors() != 0 || model.open_packets() != 0 || !drivers_idle())
      @(posedge clk);
    for (int p = 0; p < GROUPS; p++) begin
      if (model.jobs[p].size() == 0)
        continue;
      cell_number = model.jobs[p][0].cell_number & 8'hff;
      readers[p].add_raw(cell_number, 0, -1, REQUEST_UNRESERVED);
      readers[p].add_raw(cell_number, 1, ((cell_number >> 6) + 1) % BANKS, REQUEST_UNRESERVED);
    end
    wait_cycles(12);

    // a write of any value clears a partition counter
    for (int p = 0; p < GROUPS; p++) begin
      reg_expect(part_reg(p, PART_REFUSED), model.refused_seen[p], $sformatf("partition %0d REFUSED", p));
      reg_write(part_reg(p, PART_REFUSED), 32'h1234_5678);
      model.refused_seen[p] = 0;
      reg_expect(part_reg(p, PART_REFUSED), 0, $sformatf("partition %0d REFUSED after a write", p));
    end

    // slot 63 is not handed out this early, so it is free
    for (int p = 0; p < GROUPS; p++)
      for (int b = 0; b < BANKS; b++)
        readers[p].add_raw(b * SLOTS + 63, b, b, REQUEST_UNALLOCATED);
    wait_cycles(12);

    // returns of free cells are dropped and counted, in one cycle and one at a time
    for (int p = 0; p < GROUPS; p++) begin
      readers[p].stray.push_back(3 * SLOTS + 62);
      model.stray_expected++;
    end
    wait_cycles(12);
    reg_expect(REG_STRAY, model.stray_expected, "stray returns, four in one cycle");
    for (int p = 0; p < GROUPS; p++) begin
      readers[p].stray.push_back(2 * SLOTS + 61);
      model.stray_expected++;
      wait_cycles(3);
    end
    wait_cycles(12);
    reg_expect(REG_STRAY, model.stray_expected, "stray returns");
    reg_write(REG_STRAY, 32'h0);
    reg_expect(REG_STRAY, model.stray_expected, "STRAY_RETURNS after a write");

    // return in the same cycle as the last request, whose response must still
    // find the cell allocated
    for (int p = 0; p < GROUPS; p++)
      readers[p].return_at_last_request = 1;
    set_readers(1);
    wait_drained(1000);
    for (int p = 0; p < GROUPS; p++)
      readers[p].returns_with_request = 0;
    mark = model.described_cells;
    send_all(512, 2, 0, 0);
    wait_drained(2000);
    count = 0;
    for (int p = 0; p < GROUPS; p++) begin
      readers[p].return_at_last_request = 0;
      count += readers[p].returns_with_request;
    end
    if (count != model.described_cells - mark)
      model.fail($sformatf("%0d of %0d cells returned in the cycle of their last request",
                           count, model.described_cells - mark));
    check_idle_block();

    // DR-10: every list drained to zero, then refilled one return at a time
    // while packets wait in the gather buffers
    set_readers(0);
    mark = model.described_packets;
    send_all(64, CELLS / (GROUPS * GROUP_PORTS), 0, 20);
    for (int q = 0; q < GROUP_PORTS; q++)
      drivers[0].add(q, 64, 0, 20);
    while (model.described_packets < mark + CELLS && cycle < watchdog_cycles - 100)
      @(posedge clk);
    wait_cycles(64);
    if (model.pending_descriptors() != GROUP_PORTS)
      model.fail($sformatf("%0d packets wait with the buffer full, expected %0d",
                           model.pending_descriptors(), GROUP_PORTS));
    check_free_counts(0);
    for (int k = 0; k < GROUP_PORTS; k++) begin
      for (int p = 0; p < GROUPS; p++)
        readers[p].release_one();
      wait_cycles(16);
    end
    set_readers(1);
    wait_drained(3000);
    check_idle_block();
    sweep_free_cells();
    clear_counters(PART_REFUSED, PART_UNALLOCATED);
  endtask

  // a packet longer than the free space, then overload at full line rate
  task automatic run_overflow();
    int dropped;
    watchdog_cycles = 16000;
    model.allow_drops = 1;
    // Fill all but eight cells, then three jumbo packets per group. Each is
    // longer than the free cells and the partition's gather space together.
    set_readers(0);
    send_all(256, 31, 0, 0);
    for (int q = 0; q < 24; q++)
      drivers[q % GROUPS].add(q / GROUPS, 256, 0, 0);
    wait_sent();
    for (int g = 0; g < GROUPS; g++)
      for (int k = 0; k < 3; k++)
        drivers[g].add((g + 2 + k) % GROUP_PORTS, 9216, g, 20);
    wait_sent();
    wait_cycles(100);
    set_readers(1);
    wait_drained(3000);
    if (model.truncated_packets + model.empty_packets < 3 * GROUPS)
      model.fail($sformatf("%0d of the long packets were cut", model.truncated_packets + model.empty_packets));
    dropped = model.truncated_packets + model.empty_packets + model.refused_packets;

    // 65-byte packets need two crossbar words for 85 bytes of line
    send_all(65, 12, -1, 20);
    wait_drained(4000);
    $display("[%0d] overload: %0d truncated, %0d empty, %0d refused", cycle,
             model.truncated_packets, model.empty_packets, model.refused_packets);
    if (model.truncated_packets + model.empty_packets + model.refused_packets == dropped)
      model.fail("overload at line rate dropped nothing");
    check_idle_block();

    // every cell in use and 64-byte packets back to back, so most are refused
    set_readers(0);
    send_all(256, CELLS / (GROUPS * GROUP_PORTS), 0, 0);
    send_all(64, 40, 0, 0);
    wait_sent();
    wait_cycles(64);
    set_readers(1);
    wait_drained(4000);
    check_idle_block();
    store_full();
    report_drops();
    clear_counters(PART_DROP_WORDS, PART_DROP_PACKETS);
  endtask

  // 9,216-byte packets start together on all 32 ports, two back to back at
  // line rate, while the reader reads every described packet. The first 32
  // need 1,152 cells of the 1,024, so packets are cut, but descriptors must
  // keep coming and every cell must come back. Port q starts its first packet
  // on lane 1 + q mod 5, so that a cut at a cell boundary falls inside a bus
  // word, and on lanes 1 to 4 the second packet starts in the word that ends
  // the first.
  localparam int STALL_CYCLES = 1000;

  task automatic store_full();
    logic [31:0] picked;
    int cut;
    int described;
    int quiet;
    reg_read(REG_CELLS_PICKED, picked);
    cut = model.truncated_packets + model.empty_packets + model.refused_packets;
    described = model.described_packets;
    quiet = 0;
    set_readers(1);
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++) begin
        drivers[g].add(q, 9216, q % 5 + 1, 20);
        drivers[g].add(q, 9216, -1, 20);
      end
    while (!(drivers_idle() && model.open_packets() == 0 && model.pending_descriptors() == 0 &&
             model.open_jobs() == 0 && readers_idle())) begin
      @(posedge clk);
      if (model.described_packets != described || model.pending_descriptors() == 0) begin
        described = model.described_packets;
        quiet = 0;
      end else if (++quiet == STALL_CYCLES) begin
        report_stall(picked);
        finish_run();
      end
    end
    wait_cycles(16);
    cut = model.truncated_packets + model.empty_packets + model.refused_packets - cut;
    $display("[%0d] store full: %0d packets cut or refused, %0d described in all, %0d cut inside a bus word, %0d words counted twice",
             cycle, cut, model.described_packets, model.writer_cut_packets, model.twice_counted_words());
    if (cut == 0)
      model.fail("bench: the jumbo packets on every port never ran the store out of cells");
    check_idle_block();
  endtask

  task automatic report_stall(logic [31:0] picked_before);
    logic [31:0] value;
    longint free;
    free = 0;
    for (int i = 0; i < GROUPS * 4; i++) begin
      reg_read(REG_FREE_COUNT + 4 * i, value);
      free += value;
    end
    reg_read(REG_CELLS_PICKED, value);
    model.fail($sformatf("store stalled: no descriptor for %0d cycles while %0d packets wait for theirs, %0d free slots of %0d, %0d cells picked since the jumbo packets began",
                         STALL_CYCLES, model.pending_descriptors(), free, CELLS, value - picked_before), 1);
  endtask

  // Each partition's drop counters must pass 255 so that the carry out of
  // the low byte is checked. Their sums are checked against the ports.
  task automatic report_drops();
    logic [31:0] words[GROUPS];
    logic [31:0] packets[GROUPS];
    for (int p = 0; p < GROUPS; p++) begin
      reg_read(part_reg(p, PART_DROP_WORDS), words[p]);
      reg_read(part_reg(p, PART_DROP_PACKETS), packets[p]);
      if (words[p] < 256 || packets[p] < 256)
        model.fail($sformatf("partition %0d dropped %0d words and %0d packets, the test needs 256 of each",
                             p, words[p], packets[p]));
    end
    $display("[%0d] DROP_WORDS %0d %0d %0d %0d, DROP_PACKETS %0d %0d %0d %0d", cycle,
             words[0], words[1], words[2], words[3], packets[0], packets[1], packets[2], packets[3]);
  endtask

  // A write of any value clears a partition counter. Run last, because the
  // model's sums no longer hold after it.
  task automatic clear_counters(logic [15:0] first, logic [15:0] second);
    for (int p = 0; p < GROUPS; p++) begin
      reg_write(part_reg(p, first), 32'hffff_ffff);
      reg_write(part_reg(p, second), 32'h0);
      reg_expect(part_reg(p, first), 0, $sformatf("partition %0d counter %h after a write", p, first));
      reg_expect(part_reg(p, second), 0, $sformatf("partition %0d counter %h after a write", p, second));
    end
  endtask

  // single and double-bit errors injected in the next bank write of every partition
  task automatic run_ecc();
    watchdog_cycles = 5000;
    for (int p = 0; p < GROUPS; p++) begin
      reg_write(part_reg(p, PART_ERROR_INJECT), INJECT_DOUBLE_ALT);
      reg_expect(part_reg(p, PART_ERROR_INJECT), INJECT_DOUBLE, $sformatf("partition %0d ERROR_INJECT armed with 3", p));
      reg_write(part_reg(p, PART_ERROR_INJECT), 0);
      reg_expect(part_reg(p, PART_ERROR_INJECT), 0, $sformatf("partition %0d ERROR_INJECT disarmed", p));
      reg_write(part_reg(p, PART_ERROR_INJECT), INJECT_SINGLE);
      reg_expect(part_reg(p, PART_ERROR_INJECT), INJECT_SINGLE, $sformatf("partition %0d ERROR_INJECT armed with 1", p));
      model.single_expected[p]++;
    end
    send_all(256, 2, 0, 0);
    wait_drained(2000);
    for (int p = 0; p < GROUPS; p++)
      reg_expect(part_reg(p, PART_ERROR_INJECT), 0, $sformatf("partition %0d ERROR_INJECT after use", p));
    for (int p = 0; p < GROUPS; p++) begin
      reg_write(part_reg(p, PART_ERROR_INJECT), INJECT_DOUBLE);
      reg_expect(part_reg(p, PART_ERROR_INJECT), INJECT_DOUBLE, $sformatf("partition %0d ERROR_INJECT armed with 2", p));
      model.double_expected[p]++;
    end
    send_all(256, 2, 0, 0);
    wait_drained(2000);
    for (int p = 0; p < GROUPS; p++) begin
      if (model.corrected_seen[p] != model.single_expected[p])
        model.fail($sformatf("partition %0d: %0d corrected responses, %0d injected",
                             p, model.corrected_seen[p], model.single_expected[p]));
      if (model.uncorrected_seen[p] != model.double_expected[p])
        model.fail($sformatf("partition %0d: %0d uncorrectable responses, %0d injected",
                             p, model.uncorrected_seen[p], model.double_expected[p]));
    end
    check_idle_block();
    clear_counters(PART_ECC_CORRECTED, PART_ECC_UNCORRECTABLE);
  endtask

  // rst_n alone in mid-traffic, long enough for a whole AXI access inside it
  task automatic run_core_reset();
    localparam int STALE_CYCLES = 20;
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    int stale[GROUPS][$];
    int count;
    watchdog_cycles = 6000;
    send_mixed(6);
    wait_cycles(300);

    // refused requests in every cycle around the fall, so each egr port shows
    // its last response in the cycle before the fifth edge
    for (int p = 0; p < GROUPS; p++)
      for (int k = 0; k < 16; k++)
        readers[p].add_raw(k, 0, -1, REQUEST_UNRESERVED);
    wait_cycles(8);

    // every port has used tags, so their restart shows
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++)
        if (model.next_tag[g][q] == 0)
          model.fail($sformatf("group %0d port %0d took no tag before the core reset", g, q));
    foreach (model.owner[cell_number])
      stale[cell_number >> 8].push_back(cell_number & 8'hff);

    fork
      core_reset(32, 0);
      begin
        wait_cycles(3);
        slverr_expect(0, REG_CTRL, 0, "read of CTRL during core reset");
        slverr_expect(1, REG_SCRATCH, 32'hdead_beef, "write of SCRATCH during core reset");

        // a read that starts on the release can still meet the reset
        wait (!core_in_reset);
        axi_read(REG_SCRATCH, value, response, aborted);
        if (value !== 0 || (response !== AXI_OKAY && response !== AXI_SLVERR))
          model.fail($sformatf("SCRATCH read from the release of rst_n answered %b with %h", response, value));
      end
    join
    for (int p = 0; p < GROUPS; p++)
      if (!edge_response[p])
        model.fail($sformatf("egr%0d: no response in the last cycle before the core reset took hold", p));

    // disabled: words discarded, stray returns dropped uncounted, requests refused
    send_mixed(1);
    wait_cycles(200);
    probing = 0;
    while (!readers_idle())
      @(posedge clk);
    reg_expect(REG_CTRL, 0, "CTRL after core reset");
    reg_expect(REG_SCRATCH, 0, "SCRATCH after core reset");
    check_free_counts(SLOTS);
    check_read_counters();
    check_write_counters();

    // Each reader returns the cells it held before the reset, one a cycle for
    // at least 20 cycles, and CTRL.enable is written right after the last. The
    // last four are slot 0 of every bank, which the block hands out first, so a
    // return taken after the enable would free a live cell or count as stray.
    for (int p = 0; p < GROUPS; p++) begin
      count = stale[p].size() > STALE_CYCLES - BANKS ? stale[p].size() : STALE_CYCLES - BANKS;
      for (int k = 0; k < count; k++)
        readers[p].stray.push_back(stale[p].size() != 0 ? stale[p][k % stale[p].size()]
                                                        : (k % BANKS) * SLOTS + 1 + k / BANKS);
      for (int b = 0; b < BANKS; b++)
        readers[p].stray.push_back(b * SLOTS);
    end
    $display("[%0d] cells held at the reset, returned while disabled: %0d %0d %0d %0d", cycle,
             stale[0].size(), stale[1].size(), stale[2].size(), stale[3].size());
    enable_traffic(0);
    $display("[%0d] CTRL.enable written after the last stale return", cycle);
    check_free_counts(SLOTS);
    check_write_counters();

    // tags start again at 0 on every port
    send_mixed(3);
    wait_drained(3000);
    check_idle_block();
    for (int g = 0; g < GROUPS; g++)
      for (int q = 0; q < GROUP_PORTS; q++)
        if (model.first_header_tag[g][q] != 0 || model.first_descriptor_tag[g][q] != 0)
          model.fail($sformatf("group %0d port %0d: first header tag %0d and descriptor tag %0d after the core reset",
                               g, q, model.first_header_tag[g][q], model.first_descriptor_tag[g][q]));
  endtask

  // ctl_rst_n alone in mid-traffic, once with an access in flight
  task automatic run_ctl_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    watchdog_cycles = 5000;
    reg_write(REG_SCRATCH, 32'h5a5a_0001);
    send_mixed(6);
    wait_cycles(300);

    // an access waiting through the reset, taken on the first edge that sees the readies
    fork
      pulse_ctl_reset(CTL_RESET_CYCLES);
      begin
        wait (ctl_in_reset);
        reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL read in the first cycle after a control reset");
        if (axi_address_edge != CTL_READY_EDGE + 1)
          model.fail($sformatf("first read after a control reset taken on edge %0d after the release, expected %0d",
                               axi_address_edge, CTL_READY_EDGE + 1));
      end
    join
    reg_expect(REG_SCRATCH, 32'h5a5a_0001, "SCRATCH after control reset");
    fork
      axi_read(part_reg(2, PART_CONFIG), value, response, aborted);
      begin
        wait (axi_busy);
        wait_cycles(2);
        pulse_ctl_reset(CTL_RESET_CYCLES);
      end
    join
    if (!aborted)
      model.fail("AXI read survived a control reset");
    reg_expect(part_reg(2, PART_CONFIG), BANKS, "CONFIG read again after control reset");
    wait_drained(4000);
    check_idle_block();
  endtask

  // one register read with a reset asserted offset cycles after it starts
  task automatic reset_in_transfer(int offset, bit core, bit control);
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    fork
      axi_read(part_reg(offset % GROUPS, PART_CONFIG), value, response, aborted);
      begin
        wait (axi_busy);
        while (cycle < axi_start_cycle + offset)
          @(posedge clk);
        fork
          if (core) core_reset(CORE_RESET_CYCLES, 0);
          if (control) pulse_ctl_reset(CTL_RESET_CYCLES);
        join
      end
    join
    if (!aborted && !(response === AXI_OKAY && value === BANKS) && !(response === AXI_SLVERR && value === 0))
      model.fail($sformatf("read with reset %0d cycles into it answered %b with %h", offset, response, value));
    reg_expect(part_reg(offset % GROUPS, PART_CONFIG), BANKS,
               $sformatf("CONFIG after a reset %0d cycles into a read", offset));
  endtask

  // minimum-length resets alone and together, then in each cycle of a transfer
  task automatic run_both_resets();
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    watchdog_cycles = 9000;
    send_mixed(2);
    wait_cycles(60);
    core_reset(CORE_RESET_CYCLES, 0);
    enable_traffic();
    send_mixed(1);
    wait_cycles(60);
    pulse_ctl_reset(CTL_RESET_CYCLES);
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after control reset");
    wait_drained(2000);

    send_mixed(2);
    wait_cycles(60);
    fork
      core_reset(CORE_RESET_CYCLES, 0);
      pulse_ctl_reset(CTL_RESET_CYCLES);
    join
    reg_expect(REG_CTRL, 0, "CTRL after both resets");

    for (int offset = 0; offset < TRANSFER_CYCLES; offset++)
      reset_in_transfer(offset, 1, 0);
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++)
      reset_in_transfer(offset, 0, 1);
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++)
      reset_in_transfer(offset, 1, 1);

    // a control reset in each cycle of a write, which lands whole or not at all
    reg_write(REG_SCRATCH, 32'h0);
    for (int offset = 0; offset < TRANSFER_CYCLES; offset++) begin
      fork
        axi_write(REG_SCRATCH, 32'h1234_0000 + offset, response, aborted);
        begin
          wait (axi_busy);
          while (cycle < axi_start_cycle + offset)
            @(posedge clk);
          pulse_ctl_reset(CTL_RESET_CYCLES);
        end
      join
      reg_read(REG_SCRATCH, value);
      if (value !== 32'h1234_0000 + offset && (offset == 0 || value !== 32'h1234_0000 + offset - 1) &&
          !(offset == 0 && value === 0))
        model.fail($sformatf("SCRATCH is %h after a control reset %0d cycles into its write", value, offset));
      reg_write(REG_SCRATCH, 32'h1234_0000 + offset);
    end
    reg_expect(REG_CTRL, 0, "CTRL after the transfer sweeps");

    enable_traffic();
    send_mixed(2);
    wait_drained(2000);
    check_idle_block();
  endtask

  // Each MBIST result register is printed as read, so that a gate-level run
  // can name the macro behind every set bit.
  task automatic bist_expect(input logic [15:0] address, input logic [31:0] want, input string name);
    logic [31:0] value;
    reg_read(address, value);
    $display("MBIST %s %h", name, value);
    if (value !== want)
      model.fail($sformatf("%s (register %h) is %h, expected %h", name, address, value, want));
  endtask

  // DR-14: MBIST at both levels, then a core reset and traffic
  task automatic run_mbist();
    logic [31:0] value;
    int waited;
    watchdog_cycles = MBIST_CYCLES + 5000;
    send_all(256, 2, 0, 0);
    wait_drained(1000);
    slverr_expect(1, REG_CTRL, CTRL_MBIST | CTRL_ENABLE, "MBIST start while enabled");
    reg_expect(REG_CTRL, CTRL_ENABLE, "CTRL after a refused MBIST start");
    reg_write(REG_CTRL, 0);
    model.accepting = 0;
    model.in_reset = 1;
    wait_cycles(8);
    reg_write(REG_CTRL, CTRL_MBIST);
    waited = 0;
    do begin
      wait_cycles(64);
      waited += 64;
      reg_read(REG_STATUS, value);
    end while ((value & STATUS_MBIST_DONE) != STATUS_MBIST_DONE && waited < MBIST_CYCLES);
    $display("FIGURE mbist_cycles %0d", waited);
    $display("MBIST STATUS %h", value);
    if ((value & STATUS_MBIST_DONE) != STATUS_MBIST_DONE)
      model.fail($sformatf("MBIST not done after %0d cycles, STATUS %h", waited, value));
    if ((value & (STATUS_MBIST_FAIL | STATUS_MBIST_BUSY)) != 0)
      model.fail($sformatf("MBIST STATUS %h shows busy or fail", value));
    if ((value & STATUS_MBIST_LOCK) == 0)
      model.fail("STATUS.mbist_lock not set after MBIST");
    bist_expect(REG_TOP_BIST_RESULT, 0, "TOP_BIST_RESULT");
    for (int p = 0; p < GROUPS; p++) begin
      bist_expect(part_reg(p, PART_BIST_STATUS), 2, $sformatf("BIST_STATUS[%0d]", p));
      bist_expect(part_reg(p, PART_BIST_FAIL), 0, $sformatf("BIST_FAIL[%0d]", p));
    end
    slverr_expect(1, REG_CTRL, CTRL_ENABLE, "enable after MBIST without a core reset");
    core_reset(CORE_RESET_CYCLES, 0);
    reg_expect(REG_STATUS, 0, "STATUS after the core reset");
    enable_traffic();
    send_all(256, 4, 0, 0);
    send_mixed(2);
    wait_drained(3000);
    check_idle_block();
  endtask

  // MAIN
  // Assertions in the design stay off until both resets have acted, because
  // a run may start from a random state.
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    model = new(BANKS);
    void'($value$plusargs("max_errors=%d", model.print_limit));
    for (int g = 0; g < GROUPS; g++) begin
      drivers[g] = new(g, seed);
      readers[g] = new(g, model);
      mac_valid[g] = 1'b0;
      rsv_valid[g] = 1'b0;
      req_valid[g] = 1'b0;
      fptr_valid[g] = 1'b0;
    end
    $display("run %s seed %0d period %0.3f ns", test, seed, period_ns);
    start_block();
    case (test)
      "workload":    run_workload();
      "sizes":       run_sizes();
      "line_rate":   run_line_rate();
      "headers":     run_headers();
      "held_bank":   run_held_bank();
      "requests":    run_requests();
      "overflow":    run_overflow();
      "ecc":         run_ecc();
      "core_reset":  run_core_reset();
      "ctl_reset":   run_ctl_reset();
      "both_resets": run_both_resets();
      "mbist":       run_mbist();
      default:       model.fail($sformatf("unknown run %s", test));
    endcase
    finish_run();
  end

endmodule
