// AXI4-Lite slave on ctl_clk that hands each access to the core register block.
module top_axi (
  input  logic        clk,              // ctl_clk
  input  logic        rst_n,            // synchronized ctl_rst_n

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Transfer to the core domain
  output logic        request_valid,
  output logic        request_write,
  output logic [15:2] request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        core_ready,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // TRANSFER TIMING
  // ctl_clk rises on every second rising edge of clk, so these are plain
  // synchronous paths of one clk cycle. The request is a pulse of one ctl_clk
  // cycle, two clk cycles, and the core takes it on its first cycle only. The
  // core answers in the clk cycle that ends on the fifth ctl_clk edge after
  // the request, and holds core_ready low for at least two clk cycles in a
  // core reset, so one ctl_clk edge always sees the reset. After a reset of
  // this domain of at least its minimum length, no new request leaves
  // before that fifth edge, so an old response is offered while nothing
  // waits for it and is dropped. A shorter pulse is not allowed, because a
  // waiting access can then issue first and end with the old response.

  // CHANNEL BUFFERS
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        b_done;
  logic        r_done;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [15:2] read_addr;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;

  assign aw_take = axi_awvalid && axi_awready;
  assign w_take  = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;
  assign b_done  = axi_bvalid && axi_bready;
  assign r_done  = axi_rvalid && axi_rready;

  assign aw_held_next = (aw_held || aw_take) && !b_done;
  assign w_held_next  = (w_held || w_take) && !b_done;
  assign ar_held_next = (ar_held || ar_take) && !r_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      ar_held     <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      aw_held     <= aw_held_next;
      w_held      <= w_held_next;
      ar_held     <= ar_held_next;
      axi_awready <= !aw_held_next;
      axi_wready  <= !w_held_next;
      axi_arready <= !ar_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take)
      write_addr <= axi_awaddr[15:2];
    if (w_take) begin
      write_data <= axi_wdata;
      write_strb <= axi_wstrb;
    end
    if (ar_take)
      read_addr <= axi_araddr[15:2];
  end

  // ISSUE
  // One access is in the core at a time, and an access while the core is in
  // reset ends at once with SLVERR. Writes go first, but a finished write
  // cannot start again while bvalid is high, so a waiting read starts then.
  logic busy;
  logic busy_write;
  logic write_waiting;
  logic read_waiting;
  logic start_write;
  logic start_read;
  logic issue;
  logic finish;

  assign write_waiting = aw_held && w_held && !axi_bvalid;
  assign read_waiting  = ar_held && !axi_rvalid;
  assign start_write   = !busy && write_waiting;
  assign start_read    = !busy && read_waiting && !write_waiting;
  assign issue         = (start_write || start_read) && core_ready;
  assign finish        = busy && (response_valid || !core_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      busy_write    <= 1'b0;
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue;
      if (issue) begin
        busy       <= 1'b1;
        busy_write <= start_write;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_write || start_read) begin
      request_write <= start_write;
      request_addr  <= start_write ? write_addr : read_addr;
      request_wdata <= write_data;
      request_strb  <= start_write ? write_strb : 4'b0000;
    end
  end

  // RESPONSES
  // A core reset during an access ends it with SLVERR, because the reset has
  // cleared whatever the access did.
  logic refused;
  logic failed;

  assign refused = (start_write || start_read) && !core_ready;
  assign failed  = !core_ready || response_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bresp  <= OKAY;
      axi_rvalid <= 1'b0;
      axi_rresp  <= OKAY;
    end else begin
      if (b_done) begin
        axi_bvalid <= 1'b0;
      end else if (refused && start_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= SLVERR;
      end else if (finish && busy_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp  <= failed ? SLVERR : OKAY;
      end

      if (r_done) begin
        axi_rvalid <= 1'b0;
      end else if (refused && start_read) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= SLVERR;
      end else if (finish && !busy_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp  <= failed ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refused && start_read)
      axi_rdata <= '0;
    else if (finish && !busy_write)
      axi_rdata <= failed ? 32'd0 : response_rdata;
  end

endmodule
