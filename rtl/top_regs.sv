// Core-domain register block of the top and the register bus to the partitions.
module top_regs (
  input  logic         clk,
  input  logic         rst_n,

  // Transfer from the AXI side
  input  logic         request_valid,
  input  logic         request_write,
  input  logic [15:2]  request_addr,
  input  logic [31:0]  request_wdata,
  input  logic [3:0]   request_strb,
  output logic         core_ready,
  output logic         response_valid,
  output logic         response_error,
  output logic [31:0]  response_rdata,

  // Partition register bus, partition p in slice p
  output logic [3:0]   reg_valid,
  output logic [3:0]   reg_write,
  output logic [31:0]  reg_addr,
  output logic [127:0] reg_wdata,
  input  logic [127:0] reg_rdata,

  output logic [3:0]   part_enable,
  output logic         writer_enable,

  // MBIST
  output logic [3:0]   part_bist_start,
  input  logic [3:0]   part_bist_done,
  input  logic [3:0]   part_bist_fail,
  output logic         top_bist_start,
  input  logic         top_bist_busy,
  input  logic         top_bist_done,
  input  logic         top_bist_fail,
  input  logic [11:0]  top_bist_fail_map,

  // Writer status
  input  logic [111:0] free_count,
  input  logic [3:0]   stray_return,     // one bit per partition
  input  logic         link_stall,
  input  logic         pending_stall,
  input  logic [3:0]   picks
);

  // ACCESS CAPTURE
  // request_valid comes from ctl_clk and stays high for two cycles, so it is
  // taken on its first cycle only. A glitch on rst_n can reset the core for a
  // single cycle, so core_ready is held low one cycle longer than the reset,
  // long enough for one ctl_clk edge to see it, and no request is taken until
  // it rises. A request taken before the reset is cleared with it.
  logic        request_seen;
  logic        accept;
  logic        ready_delay;
  logic        access_valid;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;

  assign accept = request_valid && !request_seen && core_ready;

  always_ff @(posedge clk) begin
    request_seen <= request_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_delay  <= 1'b0;
      core_ready   <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      ready_delay  <= 1'b1;
      core_ready   <= ready_delay;
      access_valid <= accept;
    end
  end

  // The fields are only read under access_valid, so they load on the level.
  always_ff @(posedge clk) begin
    if (request_valid) begin
      access_write <= request_write;
      access_addr  <= request_addr;
      access_wdata <= request_wdata;
      access_strb  <= request_strb;
    end
  end

  // ADDRESS DECODE
  logic       top_hit;
  logic       part_hit;
  logic [1:0] part_index;
  logic [4:0] top_word;
  logic       ctrl_hit;
  logic       scratch_hit;
  logic       ctrl_refused;
  logic       decode_error;
  logic       top_write;

  assign top_hit    = (access_addr[15:7] == '0) && (access_addr[6] || !access_addr[5]);
  // A partition decodes word addresses 0x00 to 0x09; the rest of its window
  // is answered with SLVERR here.
  assign part_hit   = (access_addr[15:12] == 4'h1) && (access_addr[9:2] <= 8'd9);
  assign part_index = access_addr[11:10];
  assign top_word   = access_addr[6:2];

  assign ctrl_hit    = top_hit && (top_word == 5'd0);
  assign scratch_hit = top_hit && (top_word == 5'd2);

  // CONTROL STATE
  logic       ctrl_enable;
  logic       bist_lock;
  logic       bist_start;
  logic [3:0] part_busy;
  logic       bist_busy;

  assign bist_busy = top_bist_busy || (part_busy != '0);

  // A CTRL write that would start MBIST with traffic enabled, or enable
  // traffic after MBIST without a core reset in between, is refused whole,
  // because the MBIST patterns leave the free lists and banks unusable.
  assign ctrl_refused = access_write && ctrl_hit && access_strb[0]
                     && ((access_wdata[0] && bist_lock)
                      || (access_wdata[1] && (access_wdata[0] || ctrl_enable || bist_busy)));

  assign decode_error = !(top_hit || part_hit)
                     || (part_hit && access_write && (access_strb != 4'hF))
                     || ctrl_refused;

  assign top_write = access_valid && access_write && !decode_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      bist_lock   <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      bist_start <= top_write && ctrl_hit && access_strb[0] && access_wdata[1];
      if (top_write && ctrl_hit && access_strb[0]) begin
        ctrl_enable <= access_wdata[0];
        if (access_wdata[1])
          bist_lock <= 1'b1;
      end
    end
  end

  // Copies beside each partition and at the writer. The writer gates its
  // pointer returns with enable directly, while the partitions register it
  // first, so the writer's copy has one stage more and every port starts and
  // stops accepting on the same edge.
  logic writer_enable_early;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_enable         <= '0;
      writer_enable_early <= 1'b0;
      writer_enable       <= 1'b0;
      part_bist_start     <= '0;
      top_bist_start      <= 1'b0;
    end else begin
      part_enable         <= {4{ctrl_enable}};
      writer_enable_early <= ctrl_enable;
      writer_enable       <= writer_enable_early;
      part_bist_start     <= {4{bist_start}};
      top_bist_start      <= bist_start;
    end
  end

  // PARTITION MBIST STATUS
  // Busy ends on the edge at which done is taken in, so that a read never
  // shows a partition both busy and done.
  logic [3:0] relay_done;
  logic [3:0] relay_fail;
  logic [3:0] part_done;
  logic [3:0] part_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_done <= '0;
      relay_fail <= '0;
      part_done  <= '0;
      part_fail  <= '0;
      part_busy  <= '0;
    end else begin
      relay_done <= part_bist_done;
      relay_fail <= part_bist_fail;
      part_done  <= relay_done;
      part_fail  <= relay_fail;
      for (int p = 0; p < 4; p++) begin
        if (bist_start)
          part_busy[p] <= 1'b1;
        else if (relay_done[p] && !part_done[p])
          part_busy[p] <= 1'b0;
      end
    end
  end

  // SCRATCH
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (top_write && scratch_hit) begin
      for (int i = 0; i < 4; i++) begin
        if (access_strb[i])
          scratch[8*i +: 8] <= access_wdata[8*i +: 8];
      end
    end
  end

  // WRITER STATUS AND COUNTERS
  logic [6:0]  free_counts [16];
  logic [3:0]  stray_pulses;
  logic [2:0]  stray_total;
  logic        link_stall_pulse;
  logic        pending_stall_pulse;
  logic [3:0]  pick_pulses;
  logic [2:0]  pick_total;
  logic [31:0] stray_count;
  logic [31:0] link_stall_count;
  logic [31:0] pending_stall_count;
  logic [31:0] picked_count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++)
      free_counts[i] <= free_count[7*i +: 7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_pulses        <= '0;
      link_stall_pulse    <= 1'b0;
      pending_stall_pulse <= 1'b0;
      pick_pulses         <= '0;
    end else begin
      stray_pulses        <= stray_return;
      link_stall_pulse    <= link_stall;
      pending_stall_pulse <= pending_stall;
      pick_pulses         <= picks;
    end
  end

  assign stray_total = 3'(stray_pulses[0]) + 3'(stray_pulses[1]) + 3'(stray_pulses[2]) + 3'(stray_pulses[3]);
  assign pick_total  = 3'(pick_pulses[0]) + 3'(pick_pulses[1]) + 3'(pick_pulses[2]) + 3'(pick_pulses[3]);

  top_counter u_stray_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (stray_total),
    .count     (stray_count)
  );

  top_counter u_link_stall_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (3'(link_stall_pulse)),
    .count     (link_stall_count)
  );

  top_counter u_pending_stall_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (3'(pending_stall_pulse)),
    .count     (pending_stall_count)
  );

  top_counter u_picked_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (pick_total),
    .count     (picked_count)
  );

  // READ MUX
  logic [31:0] status;
  logic [31:0] top_read;

  assign status = {16'd0, part_fail, part_done, part_busy, bist_lock, top_bist_fail, top_bist_done, top_bist_busy};

  always_comb begin
    if (top_word[4]) begin
      top_read = {25'd0, free_counts[top_word[3:0]]};
    end else begin
      case (top_word[2:0])
        3'd0:    top_read = {31'd0, ctrl_enable};
        3'd1:    top_read = status;
        3'd2:    top_read = scratch;
        3'd3:    top_read = {20'd0, top_bist_fail_map};
        3'd4:    top_read = stray_count;
        3'd5:    top_read = link_stall_count;
        3'd6:    top_read = pending_stall_count;
        default: top_read = picked_count;
      endcase
    end
  end

  // ACCESS PIPELINE
  // Every access takes nine cycles from request to response, the relay
  // stages and the partitions' two-cycle read included. A request always
  // arrives in the cycle after a ctl_clk edge, so with an odd latency the
  // one-cycle response ends on a ctl_clk edge and is sampled there once.
  logic        issue_valid;
  logic        issue_write;
  logic [7:0]  issue_addr;
  logic [31:0] issue_wdata;
  logic        held_error;
  logic        held_part;
  logic [1:0]  held_index;
  logic [31:0] held_read;
  logic [6:0]  in_flight;
  logic [3:0]  relay_valid;
  logic [3:0]  relay_write;
  logic [7:0]  relay_addr [4];
  logic [31:0] relay_wdata [4];
  logic [31:0] relay_rdata [4];
  logic [31:0] part_rdata [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      in_flight   <= '0;
    end else begin
      issue_valid <= access_valid && part_hit && !decode_error;
      in_flight   <= {in_flight[5:0], access_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      issue_write <= access_write;
      issue_addr  <= access_addr[9:2];
      issue_wdata <= access_wdata;
      held_error  <= decode_error;
      held_part   <= part_hit;
      held_index  <= part_index;
      held_read   <= top_read;
    end
  end

  // Relay registers, one set mid-band and one beside each partition, in
  // both directions. The far partitions sit up to 1.2 mm from this block,
  // too far for one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= '0;
      reg_valid   <= '0;
    end else begin
      for (int p = 0; p < 4; p++)
        relay_valid[p] <= issue_valid && (held_index == 2'(p));
      reg_valid <= relay_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      relay_write[p]        <= issue_write;
      relay_addr[p]         <= issue_addr;
      relay_wdata[p]        <= issue_wdata;
      reg_write[p]          <= relay_write[p];
      reg_addr[8*p +: 8]    <= relay_addr[p];
      reg_wdata[32*p +: 32] <= relay_wdata[p];
      relay_rdata[p]        <= reg_rdata[32*p +: 32];
      part_rdata[p]         <= relay_rdata[p];
    end
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (!rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= in_flight[6];
  end

  always_ff @(posedge clk) begin
    if (in_flight[6]) begin
      response_error <= held_error;
      response_rdata <= held_part ? part_rdata[held_index] : held_read;
    end
  end

endmodule
