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
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [1:0]  access_wdata;

  always_ff @(posedge clk) begin
    if (!rst_n)
      access_valid <= 1'b0;
    else
      access_valid <= reg_valid;
  end

  always_ff @(posedge clk) begin
    access_write <= reg_write;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata[1:0];
  end

  logic store;

  assign store = access_valid && access_write;

  // EVENT COUNTERS
  // The events are registered first, so that the response status flops drive
  // little besides their ports. Counters saturate at all ones, and any write
  // clears one.
  logic [COUNTERS-1:0] event_pulse;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      event_pulse <= '0;
    else
      event_pulse <= {unallocated, refused, uncorrectable, corrected, drop_packet, drop_word};
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n)
        counter[index] <= 32'd0;
      else if (store && (access_addr == ADDR_DROP_WORDS + 8'(index)))
        counter[index] <= 32'd0;
      else if (event_pulse[index] && (counter[index] != '1))
        counter[index] <= counter[index] + 32'd1;
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end else if (store && (access_addr == ADDR_INJECT)) begin
      inject_single <= (access_wdata[1:0] == 2'd1);
      inject_double <= access_wdata[1];
    end else if (inject_taken) begin
      inject_single <= 1'b0;
      inject_double <= 1'b0;
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_DROP_WORDS:    read_value = counter[0];
      ADDR_DROP_PACKETS:  read_value = counter[1];
      ADDR_CORRECTED:     read_value = counter[2];
      ADDR_UNCORRECTABLE: read_value = counter[3];
      ADDR_REFUSED:       read_value = counter[4];
      ADDR_UNALLOCATED:   read_value = counter[5];
      ADDR_INJECT:        read_value = {30'd0, inject_double, inject_single};
      ADDR_BIST_STATUS:   read_value = {29'd0, bist_fail, bist_done, bist_busy};
      ADDR_BIST_FAIL:     read_value = {4'd0, bist_fail_map};
      ADDR_CONFIG:        read_value = 32'(BANKS);
      default:            read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_rdata <= 32'd0;
    else if (access_valid && !access_write)
      reg_rdata <= read_value;
    else
      reg_rdata <= 32'd0;
  end

endmodule
