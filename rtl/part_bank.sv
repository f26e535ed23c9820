// One bank of 256 words by 576 bits with its write buffer.
module part_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         push,
  input  logic         push_next,
  input  logic [7:0]   push_addr,
  input  logic         push_last,
  input  logic [575:0] push_data,

  input  logic         read,
  input  logic         hold,
  input  logic         gate_hold,
  input  logic [7:0]   read_addr,
  output logic [575:0] read_data,

  output logic         commit,

  input  logic         bist_en,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [4:0]   bist_match
);

  // WRITE BUFFER
  logic         nonempty;
  logic         write;
  logic [7:0]   head_addr;
  logic         head_last;
  logic [575:0] head_data;

  part_write_buffer u_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push),
    .push_next   (push_next),
    .push_addr   (push_addr),
    .push_last   (push_last),
    .push_data   (push_data),
    .pop         (write),
    .gate_hold   (gate_hold),
    .nonempty    (nonempty),
    .head_addr   (head_addr),
    .head_last   (head_last),
    .head_data   (head_data)
  );

  // ARBITRATION
  // A performed read owns the macros, otherwise the buffer writes its head.
  // The buffer decides on hold and its head gates on gate_hold, both copies
  // of read, which spares read the load.
  logic       macro_enable;
  logic [7:0] macro_addr;

  assign write        = nonempty && !hold;
  assign macro_enable = read || nonempty;
  assign macro_addr   = read ? read_addr : head_addr;

  // MACROS
  for (genvar macro = 0; macro < 4; macro++) begin : g_data
    lib_sram_256x128 u_data (
      .clk        (clk),
      .enable     (macro_enable),
      .write      (write),
      .addr       (macro_addr),
      .write_data (head_data[128*macro +: 128]),
      .read_data  (read_data[128*macro +: 128]),
      .bist_en    (bist_en),
      .bist_write (bist_write),
      .bist_read  (bist_read),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_match (bist_match[macro])
    );
  end

  lib_sram_256x64 u_check (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write),
    .addr       (macro_addr),
    .write_data (head_data[575:512]),
    .read_data  (read_data[575:512]),
    .bist_en    (bist_en),
    .bist_write (bist_write),
    .bist_read  (bist_read),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_match (bist_match[4])
  );

  // COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n)
      commit <= 1'b0;
    else
      commit <= write && head_last;
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) gate_hold == hold);

endmodule
