// Ready-cell records and their queue toward the scheduler.
module ingress_ready_queue
  import ibw_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [PORT_BITS-1:0]  port,
  input  logic                  record_a,
  input  logic                  record_a_cell,
  input  logic                  record_a_full,
  input  logic                  record_a_sop,
  input  logic                  record_a_eop,
  input  logic                  record_a_second,
  input  logic [5:0]            record_a_row,
  input  logic [5:0]            record_a_next_row,
  input  logic [5:0]            record_a_new_row,
  input  logic [2:0]            record_a_entries,
  input  logic [2:0]            record_a_lane,
  input  logic [5:0]            record_a_end,
  input  logic [7:0]            record_a_words,
  input  logic                  record_a_truncated,
  input  logic                  record_a_error,
  input  logic [TAG_BITS-1:0]   record_a_tag,
  input  logic                  record_b,
  input  logic                  record_b_cell,
  input  logic [5:0]            record_b_row,
  input  logic [2:0]            record_b_lane,
  input  logic [5:0]            record_b_end,
  input  logic                  record_b_error,
  input  logic [TAG_BITS-1:0]   record_b_tag,

  input  logic                  sch_credit,
  output logic [1:0]            sch_push,
  output logic [REC_BITS-1:0]   sch_rec0,
  output logic [REC_BITS-1:0]   sch_rec1,
  output logic [1:0]            eop_pushed,

  output logic [1:0]            drain_write,
  output logic [25:0]           drain_entry0,
  output logic [25:0]           drain_entry1
);

  localparam int DEPTH = 32;

  // OPEN PACKET RECORD
  // A cell that is not full holds 64 * (entries - 1) + end + 1 - 8 * lane
  // bytes, which fits eight bits after the modulo 256.
  logic [LENGTH_BITS-1:0] a_length;
  logic [7:0]             a_bytes;
  logic [1:0]             a_words;
  logic [2:0]             a_free;
  logic [REC_BITS-1:0]    a_record;
  logic [25:0]            a_drain;

  assign a_length = (record_a_words == 8'd0) ? '0 :
                    {record_a_words - 8'd1, 6'd0} + {8'd0, record_a_end} + 14'd1 -
                    {8'd0, record_a_lane, 3'b000};
  assign a_bytes  = !record_a_cell ? 8'd0 :
                    record_a_full  ? 8'd255 :
                    {record_a_entries[1:0] - 2'd1, 6'd0} + {2'b00, record_a_end} -
                    {2'b00, record_a_lane, 3'b000};
  assign a_words  = a_bytes[7:6];
  assign a_free   = (record_a_full & !record_a_eop) ? 3'd4 : record_a_entries;

  assign a_record = {record_a_tag, record_a_truncated, record_a_error, a_length, a_bytes,
                     record_a_eop, record_a_sop, a_words, record_a_cell, port};
  assign a_drain  = {record_a_row, record_a_next_row, record_a_lane, a_words, a_bytes[5:0], a_free};

  // SECOND CELL OF THE OPEN PACKET
  logic [7:0]          second_bytes;
  logic [REC_BITS-1:0] second_record;
  logic [25:0]         second_drain;

  assign second_bytes  = {2'b00, record_a_end} - {2'b00, record_a_lane, 3'b000};
  assign second_record = {record_a_tag, record_a_truncated, record_a_error, a_length, second_bytes,
                          1'b1, 1'b0, 2'd0, 1'b1, port};
  assign second_drain  = {record_a_new_row, record_a_new_row, record_a_lane, 2'd0, second_bytes[5:0], 3'd1};

  // PACKET THAT STARTS AND ENDS IN ONE WORD
  logic [LENGTH_BITS-1:0] b_length;
  logic [7:0]             b_bytes;
  logic [REC_BITS-1:0]    b_record;
  logic [25:0]            b_drain;

  assign b_bytes  = record_b_cell ? {2'b00, record_b_end} - {2'b00, record_b_lane, 3'b000} : 8'd0;
  assign b_length = record_b_cell ? {6'd0, b_bytes} + 14'd1 : '0;
  assign b_record = {record_b_tag, !record_b_cell, record_b_error, b_length, b_bytes,
                     1'b1, 1'b1, 2'd0, record_b_cell, port};
  assign b_drain  = {record_b_row, record_b_row, record_b_lane, 2'd0, b_bytes[5:0], 3'd1};

  // SLOTS
  // The second slot holds the open packet's second cell or the one-word
  // packet, never both.
  logic                slot1;
  logic                slot1_cell;
  logic [REC_BITS-1:0] slot1_record;
  logic [25:0]         slot1_drain;
  logic                cell0;

  assign slot1        = record_a_second | record_b;
  assign slot1_cell   = record_a_second | (record_b & record_b_cell);
  assign slot1_record = record_a_second ? second_record : b_record;
  assign slot1_drain  = record_a_second ? second_drain : b_drain;
  assign cell0        = record_a & record_a_cell;

  // STAGING REGISTER
  // The record arithmetic takes most of a cycle, so its results are
  // registered before the queue and drain writes.
  logic                write_first;
  logic                write_second;
  logic [REC_BITS-1:0] first_record;
  logic [REC_BITS-1:0] second_record_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first  <= 1'b0;
      write_second <= 1'b0;
      drain_write  <= 2'b00;
    end else begin
      write_first  <= record_a | slot1;
      write_second <= record_a & slot1;
      drain_write  <= {cell0 & slot1_cell, cell0 | slot1_cell};
    end
  end

  always_ff @(posedge clk) begin
    first_record    <= record_a ? a_record : slot1_record;
    second_record_q <= slot1_record;
    drain_entry0    <= cell0 ? a_drain : slot1_drain;
    drain_entry1    <= slot1_drain;
  end

  // QUEUE
  logic [REC_BITS-1:0] queue_q [DEPTH];
  logic [4:0]          write_q;
  logic [4:0]          write_next_q;
  logic [4:0]          read_q;
  logic [4:0]          read_next_q;

  always_ff @(posedge clk) begin
    if (write_first)
      queue_q[write_q] <= first_record;
    if (write_second)
      queue_q[write_next_q] <= second_record_q;
  end

  // PUSH AND CREDITS
  // Occupancy and credits keep their thresholds in registers, so that the
  // push decision is two gates deep.
  logic [5:0] count_q;
  logic       one_ready_q;
  logic       two_ready_q;
  logic       credit_q;
  logic [3:0] credits_q;
  logic       one_credit_q;
  logic       two_credits_q;
  logic       push0;
  logic       push1;
  logic [5:0] count_next;
  logic [3:0] credits_next;

  assign push0 = one_ready_q & one_credit_q;
  assign push1 = two_ready_q & two_credits_q;

  assign count_next   = count_q + {5'd0, write_first} + {5'd0, write_second} - {5'd0, push0} - {5'd0, push1};
  assign credits_next = credits_q - {3'd0, push0} - {3'd0, push1} + {3'd0, credit_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q       <= 5'd0;
      write_next_q  <= 5'd1;
      read_q        <= 5'd0;
      read_next_q   <= 5'd1;
      count_q       <= 6'd0;
      one_ready_q   <= 1'b0;
      two_ready_q   <= 1'b0;
      credit_q      <= 1'b0;
      credits_q     <= 4'(RECORD_CREDITS);
      one_credit_q  <= 1'b1;
      two_credits_q <= 1'b1;
    end else begin
      case ({write_second, write_first})
        2'b01: begin
          write_q      <= write_next_q;
          write_next_q <= write_next_q + 5'd1;
        end
        2'b11: begin
          write_q      <= write_next_q + 5'd1;
          write_next_q <= write_next_q + 5'd2;
        end
        default: ;
      endcase
      case ({push1, push0})
        2'b01: begin
          read_q      <= read_next_q;
          read_next_q <= read_next_q + 5'd1;
        end
        2'b11: begin
          read_q      <= read_next_q + 5'd1;
          read_next_q <= read_next_q + 5'd2;
        end
        default: ;
      endcase
      count_q       <= count_next;
      one_ready_q   <= count_next != 6'd0;
      two_ready_q   <= count_next >= 6'd2;
      credit_q      <= sch_credit;
      credits_q     <= credits_next;
      one_credit_q  <= credits_next != 4'd0;
      two_credits_q <= credits_next >= 4'd2;
    end
  end

  // READ REGISTER
  logic [1:0]          push_q;
  logic [REC_BITS-1:0] read0_q;
  logic [REC_BITS-1:0] read1_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      push_q <= 2'b00;
    else
      push_q <= {push1, push0};
  end

  always_ff @(posedge clk) begin
    read0_q <= push0 ? queue_q[read_q] : '0;
    read1_q <= push1 ? queue_q[read_next_q] : '0;
  end

  assign eop_pushed = {1'b0, read0_q[REC_EOP]} + {1'b0, read1_q[REC_EOP]};

  // PIN REGISTER
  // The output flops take nothing but the read register, so placement can
  // put them at the pins.
  always_ff @(posedge clk) begin
    if (!rst_n)
      sch_push <= 2'b00;
    else
      sch_push <= push_q;
  end

  always_ff @(posedge clk) begin
    sch_rec0 <= read0_q;
    sch_rec1 <= read1_q;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count_q <= 6'(DEPTH))
        else $error("ready queue overflow");
      assert (!(credit_q && credits_q == 4'(RECORD_CREDITS)))
        else $error("credit returned with all credits held");
    end
  end

endmodule
