// Partition register block on the core-domain register bus.
module part_regs #(
  parameter int BANKS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        drop_word,
  input  logic        drop_packet,
  input  logic        corrected,
  input  logic        uncorrectable,
  input  logic        refused,
  input  logic        unallocated,

  output logic        inject_single,
  output logic        inject_double,
  input  logic        inject_taken,

  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [27:0] bist_fail_map
);

  // ADDRESS MAP
  localparam logic [7:0] ADDR_DROP_WORDS    = 8'h00;
  localparam logic [7:0] ADDR_DROP_PACKETS  = 8'h01;
  localparam logic [7:0] ADDR_CORRECTED     = 8'h02;
  localparam logic [7:0] ADDR_UNCORRECTABLE = 8'h03;
  localparam logic [7:0] ADDR_REFUSED       = 8'h04;
  localparam logic [7:0] ADDR_UNALLOCATED   = 8'h05;
  localparam logic [7:0] ADDR_INJECT        = 8'h06;
  localparam logic [7:0] ADDR_BIST_STATUS   = 8'h07;
  localparam logic [7:0] ADDR_BIST_FAIL     = 8'h08;
  localparam logic [7:0] ADDR_CONFIG        = 8'h09;

  localparam int COUNTERS = 6;

  // REQUEST REGISTER
  // The address is split at the input into its low nibble and a flag for the
  // upper nibble being zero. The read request, that flag and the low nibble
  // are kept in one copy per byte of read data, so that no select drives more
  // than a byte.
  logic        access_valid;
  logic        access_write;
  logic        access_page;
  logic [3:0]  access_low;
  logic [1:0]  access_wdata;
  logic [3:0]  read_request;
  logic [3:0]  read_page;
  logic [3:0]  read_low [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      read_request <= 4'd0;
    end else begin
      access_valid <= reg_valid;
      read_request <= {4{reg_valid && !reg_write}};
    end
  end

  always_ff @(posedge clk) begin
    access_write <= reg_write;
    access_page  <= (reg_addr[7:4] == 4'd0);
    access_low   <= reg_addr[3:0];
    access_wdata <= reg_wdata[1:0];
    read_page <= {4{reg_addr[7:4] == 4'd0}};
    for (int part = 0; part < 4; part++)
      read_low[part] <= reg_addr[3:0];
  end

  logic store;

  assign store = access_valid && access_write && access_page;

  // EVENT COUNTERS
  // The events are registered once before they are spread, so that the
  // response status flops drive little besides their ports. Each counter
  // keeps its clear and its event in one copy per byte, so that no control
  // net drives more than a byte of the count. A write or the reset
  // clears a counter one cycle after the access register. The next access
  // comes no earlier than the read data, so it always sees the cleared value.
  // A flag per byte tells that the byte is all ones, which gives the carries
  // and the saturation without a 32-bit compare.
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_pulse <= '0;
    else
      event_pulse <= {unallocated, refused, uncorrectable, corrected, drop_packet, drop_word};
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [3:0] clear;
    logic [3:0] arrival;
    logic [3:0] byte_ones;
    logic [3:0] carry;
    logic       full;

    always_ff @(posedge clk) begin
      clear <= {4{!rst_n || (store && (access_low == ADDR_DROP_WORDS[3:0] + 4'(index)))}};
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        arrival <= 4'd0;
      else
        arrival <= {4{event_pulse[index]}};
    end

    assign full = &byte_ones;

    for (genvar part = 0; part < 4; part++) begin : g_byte
      if (part == 0) begin : g_first
        assign carry[part] = 1'b1;
      end else begin : g_upper
        assign carry[part] = &byte_ones[part-1:0];
      end

      always_ff @(posedge clk) begin
        if (clear[part]) begin
          counter[index][8*part +: 8] <= 8'd0;
          byte_ones[part]             <= 1'b0;
        end else if (arrival[part] && !full && carry[part]) begin
          counter[index][8*part +: 8] <= counter[index][8*part +: 8] + 8'd1;
          byte_ones[part]             <= (counter[index][8*part +: 8] == 8'hfe);
        end
      end
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end else if (store && (access_low == ADDR_INJECT[3:0])) begin
      inject_single <= (access_wdata[1:0] == 2'd1);
      inject_double <= access_wdata[1];
    end else if (inject_taken) begin
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end
  end

  // READ DATA
  function automatic logic [31:0] read_value(input logic [3:0] low);
    case (low)
      ADDR_DROP_WORDS[3:0]:    read_value = counter[0];
      ADDR_DROP_PACKETS[3:0]:  read_value = counter[1];
      ADDR_CORRECTED[3:0]:     read_value = counter[2];
      ADDR_UNCORRECTABLE[3:0]: read_value = counter[3];
      ADDR_REFUSED[3:0]:       read_value = counter[4];
      ADDR_UNALLOCATED[3:0]:   read_value = counter[5];
      ADDR_INJECT[3:0]:        read_value = {30'd0, inject_double, inject_single};
      ADDR_BIST_STATUS[3:0]:   read_value = {29'd0, bist_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL[3:0]:     read_value = {4'd0, bist_fail_map};
      ADDR_CONFIG[3:0]:        read_value = 32'(BANKS);
      default:                 read_value = 32'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      logic [31:0] value;
      value = read_value(read_low[part]);
      if (!rst_n || !read_request[part] || !read_page[part])
        reg_rdata[8*part +: 8] <= 8'd0;
      else
        reg_rdata[8*part +: 8] <= value[8*part +: 8];
    end
  end

endmodule
