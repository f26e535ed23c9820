// March C- memory BIST controller, one word operation per cycle on a shared bundle.
module lib_mbist #(
  parameter int MACROS    = 28,
  parameter int ADDR_BITS = 8           // depth of the deepest macro
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] fail_map,

  output logic              bist_en,
  output logic              bist_write,
  output logic              bist_read,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  input  logic [MACROS-1:0] bist_match
);

  // SEQUENCE STATE
  // Elements: 0 {w0 up}, 1 {r0,w1 up}, 2 {r1,w0 up}, 3 {r0,w1 down},
  // 4 {r1,w0 down}, 5 {r0 up}. The state names the next operation to issue.
  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

  logic                 issuing;
  logic [2:0]           element;
  logic                 step;
  logic [ADDR_BITS-1:0] address;

  logic single_step;
  logic down;
  logic element_end;
  logic finish;

  assign single_step = (element == 3'd0) || (element == 3'd5);
  assign down        = (element == 3'd3) || (element == 3'd4);
  assign element_end = down ? (address == '0) : (address == LAST_ADDR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      element <= 3'd0;
      step    <= 1'b0;
      address <= '0;
    end else if (start && !bist_en) begin
      issuing <= 1'b1;
      element <= 3'd0;
      step    <= 1'b0;
      address <= '0;
    end else if (issuing) begin
      if (!single_step && !step) begin
        step <= 1'b1;
      end else begin
        step <= 1'b0;
        if (element_end) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
          if (element == 3'd5)
            issuing <= 1'b0;
        end else if (down) begin
          address <= address - 1'b1;
        end else begin
          address <= address + 1'b1;
        end
      end
    end
  end

  // BUNDLE OUTPUTS
  logic operation_write;
  logic operation_data;

  assign operation_write = (element == 3'd0) || step;
  assign operation_data  = step ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
    end else begin
      if (start && !bist_en)
        bist_en <= 1'b1;
      else if (finish)
        bist_en <= 1'b0;
      bist_write <= issuing && operation_write;
      bist_read  <= issuing && !operation_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= 8'(address);
    bist_data <= operation_data;
  end

  assign busy = bist_en;

  // COMPARE AND RESULT
  // The wrappers return the compare of a read two cycles after it was issued.
  logic check_1;
  logic check_2;

  assign finish = bist_en && !issuing && !bist_read && !check_1 && !check_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_1  <= 1'b0;
      check_2  <= 1'b0;
      fail_map <= '0;
      fail     <= 1'b0;
      done     <= 1'b0;
    end else begin
      check_1 <= bist_read;
      check_2 <= check_1;
      if (start && !bist_en) begin
        fail_map <= '0;
        fail     <= 1'b0;
        done     <= 1'b0;
      end else begin
        if (check_2)
          fail_map <= fail_map | ~bist_match;
        fail <= |fail_map;
        if (finish)
          done <= 1'b1;
      end
    end
  end

endmodule
