// Ready-cell record queue of one source partition, with its credit return.
module writer_source
  import ibw_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [1:0]          push,
  input  logic [REC_BITS-1:0] record_first,
  input  logic [REC_BITS-1:0] record_second,
  output logic                credit,

  input  logic                pop,
  output logic [REC_BITS-1:0] head,
  output logic                head_valid,
  output logic [REC_BITS-1:0] hold_head,
  output logic                hold_valid,
  output logic [REC_BITS-1:0] pop_head,
  output logic                pop_valid
);

  // INPUT REGISTER
  logic [1:0]          push_in;
  logic [REC_BITS-1:0] first_in;
  logic [REC_BITS-1:0] second_in;

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_in <= '0;
    else
      push_in <= push;
  end

  always_ff @(posedge clk) begin
    first_in  <= record_first;
    second_in <= record_second;
  end

  // QUEUE
  writer_queue #(
    .WIDTH      (REC_BITS),
    .DEPTH      (RECORD_CREDITS),
    .COUNT_BITS (4)
  ) u_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .push_first  (push_in[0]),
    .push_second (push_in[1]),
    .data_first  (first_in),
    .data_second (second_in),
    .pop         (pop),
    .head        (head),
    .head_valid  (head_valid),
    .hold_head   (hold_head),
    .hold_valid  (hold_valid),
    .pop_head    (pop_head),
    .pop_valid   (pop_valid)
  );

  // CREDIT
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= pop;
  end

endmodule
