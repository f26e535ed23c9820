// March C- memory BIST controller, one word operation per cycle on a shared bundle.
module lib_mbist #(
  parameter int MACROS    = 28,
  parameter int ADDR_BITS = 8,          // depth of the deepest macro
  parameter int MATCH_DELAY = 4         // cycles from a read on the bundle to its bist_match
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
  // The element's flags and the end of its address range are kept in flops,
  // so that the address counter starts from registers alone. The last element
  // leaves the state as reset does, so a start only needs to set issuing.
  localparam logic [ADDR_BITS-1:0] LAST_ADDR = '1;

  logic                 active;
  logic                 issuing;
  logic [2:0]           element;
  logic                 step;
  logic [ADDR_BITS-1:0] address;
  logic                 single_step;
  logic                 down;
  logic                 element_end;

  logic                 advance;
  logic [2:0]           next_element;
  logic                 finish;

  assign advance      = issuing && (single_step || step);
  assign next_element = element + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing     <= 1'b0;
      element     <= 3'd0;
      step        <= 1'b0;
      address     <= '0;
      single_step <= 1'b1;
      down        <= 1'b0;
      element_end <= 1'b0;
    end else begin
      if (start && !active)
        issuing <= 1'b1;
      if (issuing) begin
        step <= !single_step && !step;
        if (advance && element_end && element == 3'd5) begin
          issuing     <= 1'b0;
          element     <= 3'd0;
          address     <= '0;
          single_step <= 1'b1;
          element_end <= 1'b0;
        end else if (advance && element_end) begin
          element     <= next_element;
          address     <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
          single_step <= (next_element == 3'd5);
          down        <= (next_element == 3'd3) || (next_element == 3'd4);
          element_end <= 1'b0;
        end else if (advance && down) begin
          address     <= address - 1'b1;
          element_end <= (address == ADDR_BITS'(1));
        end else if (advance) begin
          address     <= address + 1'b1;
          element_end <= (address == LAST_ADDR - 1'b1);
        end
      end
    end
  end

  // BUNDLE OUTPUTS
  logic operation_write;
  logic operation_data;

  assign operation_write = (element == 3'd0) || step;
  assign operation_data  = step ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);

  // The controller runs on active, a copy of bist_en, which spares bist_en
  // the load of the state flops.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      bist_en    <= 1'b0;
      bist_write <= 1'b0;
      bist_read  <= 1'b0;
    end else begin
      if (start && !active) begin
        active  <= 1'b1;
        bist_en <= 1'b1;
      end else if (finish) begin
        active  <= 1'b0;
        bist_en <= 1'b0;
      end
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
  // Each wrapper registers the bundle once and the compare twice, so a read
  // issued on the bundle in cycle c has its bist_match valid in cycle c+4.
  logic [MATCH_DELAY-1:0] pending;

  assign finish = active && !issuing && !bist_read && !(|pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      fail_map <= '0;
      fail     <= 1'b0;
      done     <= 1'b0;
    end else begin
      pending <= {pending[MATCH_DELAY-2:0], bist_read};
      if (start && !active) begin
        fail_map <= '0;
        fail     <= 1'b0;
        done     <= 1'b0;
      end else begin
        if (pending[MATCH_DELAY-1])
          fail_map <= fail_map | ~bist_match;
        fail <= |fail_map;
        if (finish)
          done <= 1'b1;
      end
    end
  end

endmodule
