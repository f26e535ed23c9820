`timescale 1ns/1ps

package ibw_agent_pkg;
  import ibw_ref_pkg::*;

  // PACKET PLACED IN A PORT STREAM
  class ibw_plan;
    int     length = 0;
    bit     error = 0;
    bit     abandoned = 0;          // never ends, the port's next start closes it
    longint start = 0;              // stream byte of packet byte 0

    function longint last();
      return start + length - 1;
    endfunction
  endclass

  // MAC DRIVER, ONE PER GROUP
  // Each port owns a byte stream that advances 64 bytes in each of its slots
  // (every eighth cycle), so a stream gap is idle line time, as on a real MAC.
  class ibw_mac_driver;
    int           group = 0;
    ibw_random    random;
    data_mode_e   data_mode;
    ibw_plan      placed[GROUP_PORTS][$];
    longint       position[GROUP_PORTS] = '{default: 0};
    longint       next_free[GROUP_PORTS] = '{default: 0};
    logic [511:0] last_data = '0;

    bit           valid = 0;
    bit [2:0]     port = 0;
    bit           sop = 0;
    bit           eop = 0;
    bit [2:0]     start = 0;
    bit [5:0]     last_byte = 0;
    bit           error = 0;
    logic [511:0] data = '0;

    function new(int group, longint seed);
      this.group = group;
      random = new(seed * 17 + group);
      data_mode = DATA_RANDOM;
      for (int i = 0; i < 8; i++)
        last_data[64*i +: 64] = random.next64();
    endfunction

    // lane < 0 takes the first lane that the gap allows
    function void add(int q, int length, int lane, int gap, bit error = 0, bit abandoned = 0);
      ibw_plan plan;
      longint earliest;
      plan = new();
      plan.length = length;
      plan.error = error;
      plan.abandoned = abandoned;
      earliest = next_free[q] > position[q] ? next_free[q] : position[q];
      earliest = (earliest + 7) / 8 * 8;
      if (lane >= 0)
        while ((earliest / 8) % 8 != lane)
          earliest += 8;
      plan.start = earliest;
      next_free[q] = plan.last() + 1 + gap;
      placed[q].push_back(plan);
    endfunction

    function int queued();
      int total;
      total = 0;
      for (int q = 0; q < GROUP_PORTS; q++)
        total += placed[q].size();
      return total;
    endfunction

    function bit idle();
      return queued() == 0;
    endfunction

    function void make_data();
      if (data_mode == DATA_VIRUS) begin
        data = ~last_data;
      end else begin
        for (int i = 0; i < 8; i++)
          data[64*i +: 64] = random.next64();
      end
    endfunction

    function void step(longint c);
      int q;
      longint base;
      ibw_plan plan;

      valid = 0;
      sop = 0;
      eop = 0;
      start = 0;
      last_byte = 0;
      error = 0;
      q = int'(c % GROUP_PORTS);
      port = q;
      if (placed[q].size() == 0)
        return;
      base = position[q];
      position[q] += WORD_BYTES;
      if (placed[q][0].start >= base + WORD_BYTES)
        return;

      // tail of the open packet
      plan = placed[q][0];
      if (plan.start < base && plan.last() < base + WORD_BYTES) begin
        eop = !plan.abandoned;
        last_byte = eop ? plan.last() - base : 0;
        error = eop && plan.error;
        void'(placed[q].pop_front());
      end

      // head of the next packet
      if (placed[q].size() != 0 && placed[q][0].start >= base && placed[q][0].start < base + WORD_BYTES) begin
        plan = placed[q][0];
        sop = 1;
        start = (plan.start - base) / 8;
        model.intended[group][q].push_back(plan.length);
        model.abandoned[group][q].push_back(plan.abandoned);
        if (plan.last() < base + WORD_BYTES) begin
          eop = !plan.abandoned;
          last_byte = eop ? plan.last() - base : 0;
          error = eop && plan.error;
          void'(placed[q].pop_front());
        end
      end

      valid = 1;
      make_data();
      last_data = data;
    endfunction
  endclass

  // EGRESS READER, ONE PER PARTITION
  class ibw_reader;
    int           partition = 0;
    ibw_ref       model;
    bit           active = 0;
    bit           return_at_last_request = 0;
    int           returns_with_request = 0;     // fptr in the cycle of the cell's last request
    ibw_request   planned[$];
    ibw_request   outstanding[$];
    ibw_request   raw[$];       // test requests, issued ahead of the normal reads
    int           raw_bank[$];  // bank reserved for each, or -1
    int           stray[$];     // test returns
    int           hold_bank = 0;
    int           hold_cycles = 0;
    ibw_job       hold_job;
    int           hold_word = 0;
    int           reserve_only_bank = 0;
    int           reserve_only_cycles = 0;
    bit           out_of_service = 0;  // core in reset or disabled
    bit           keep_returns = 0;    // read cells wait in model.returns
    bit           at_edge = 0;         // CTRL.enable changes within these cycles
    ibw_request   edge_requests[$];
    longint       edge_return_cycles[$];
    int           edge_return_cells[$];
    int           budget = 0;       // cells that may be read while not active
    ibw_request   unanswered[$];    // requests in issue order, for the latency figure
    int           latency_worst = -1;
    int           latency_count = 0;

    bit           rsv_valid = 0;
    bit [1:0]     rsv_bank = 0;
    bit           req_valid = 0;
    bit [7:0]     req_cell = 0;
    bit [1:0]     req_word = 0;
    bit           fptr_valid = 0;
    bit [7:0]     fptr_cell = 0;

    function new(int partition, ibw_ref model);
      this.partition = partition;
      this.model = model;
      hold_bank = -1;
      reserve_only_bank = -1;
    endfunction

    // Requests already reserved still go out, and the step marks them as
    // requests in reset.
    function void flush();
      raw.delete();
      raw_bank.delete();
      hold_cycles = 0;
      reserve_only_cycles = 0;
      hold_job = null;
    endfunction

    function void add_raw(int cell_number, int word, int bank, request_kind_e kind);
      ibw_request request;
      request = new();
      request.cell_number = cell_number;
      request.word = word;
      request.kind = kind;
      raw.push_back(request);
      raw_bank.push_back(bank);
    endfunction

    // hold one bank by reading one of its cells again and again
    function bit hold(int cycles);
      ibw_job job;
      if (model.jobs[partition].size() == 0)
        return 0;
      job = model.jobs[partition][model.jobs[partition].size() - 1];
      hold_job = job;
      hold_bank = (job.cell_number >> 6) & 3;
      hold_cycles = cycles;
      hold_word = 0;
      return 1;
    endfunction

    function void end_hold();
      hold_cycles = 0;
      hold_job = null;
    endfunction

    function void reserve_only(int bank, int cycles);
      reserve_only_bank = bank;
      reserve_only_cycles = cycles;
    endfunction

    function void release_one();
      budget++;
    endfunction

    function ibw_job next_job();
      if (!active && budget == 0)
        return null;
      for (int i = 0; i < model.jobs[partition].size(); i++)
        if (model.jobs[partition][i].next_word < model.jobs[partition][i].words &&
            model.jobs[partition][i] != hold_job)
          return model.jobs[partition][i];
      return null;
    endfunction

    function void step(longint c);
      ibw_request request;
      ibw_job job;
      int bank;

      rsv_valid = 0;
      req_valid = 0;
      fptr_valid = 0;

      // request reserved two cycles ago
      if (planned.size() != 0 && planned[0].cycle == c) begin
        request = planned.pop_front();
        if (at_edge) begin
          request.kind = REQUEST_AT_EDGE;
          edge_requests.push_back(request);
        end else if (out_of_service) begin
          request.kind = c < model.accept_from ? REQUEST_IN_RESET : REQUEST_DISABLED;
          request.job = null;
        end
        req_valid = 1;
        req_cell = request.cell_number;
        req_word = request.word;
        outstanding.push_back(request);
        unanswered.push_back(request);
        if (request.job != null && request.job.next_word == request.job.words &&
            request.word == request.job.words - 1 && return_at_last_request) begin
          request.job.last_request = c;
          fptr_valid = 1;
          fptr_cell = request.job.cell_number;
          returns_with_request++;
          model.release_cell(request.job.cell_number);
        end
      end

      // reservation for cycle c + 2
      request = new();
      request.cycle = c + RESERVE_LEAD;
      request.kind = REQUEST_NORMAL;
      if (raw.size() != 0) begin
        request = raw.pop_front();
        bank = raw_bank.pop_front();
        request.cycle = c + RESERVE_LEAD;
        if (bank >= 0) begin
          rsv_valid = 1;
          rsv_bank = bank;
        end
        planned.push_back(request);
      end else if (hold_cycles > 0) begin
        hold_cycles--;
        rsv_valid = 1;
        rsv_bank = hold_bank;
        request.job = hold_job;
        request.cell_number = hold_job.cell_number & 8'hff;
        request.word = hold_word;
        hold_word = (hold_word + 1) % hold_job.words;
        planned.push_back(request);
        hold_job.extra++;
        if (hold_cycles == 0)
          hold_job = null;
      end else if (reserve_only_cycles > 0) begin
        reserve_only_cycles--;
        rsv_valid = 1;
        rsv_bank = reserve_only_bank;
      end else begin
        job = next_job();
        if (job != null) begin
          if (!active && job.next_word == 0)
            budget--;
          rsv_valid = 1;
          rsv_bank = (job.cell_number >> 6) & 3;
          request.job = job;
          request.cell_number = job.cell_number & 8'hff;
          request.word = job.next_word;
          job.next_word++;
          planned.push_back(request);
        end
      end

      // pointer return
      if (!fptr_valid) begin
        if (stray.size() != 0) begin
          fptr_valid = 1;
          fptr_cell = stray.pop_front();
        end else if (model.returns[partition].size() != 0 && (!keep_returns || at_edge)) begin
          int cell_number;
          cell_number = model.returns[partition].pop_front();
          fptr_valid = 1;
          fptr_cell = cell_number & 8'hff;
          model.release_cell(cell_number);
          if (at_edge) begin
            edge_return_cycles.push_back(c);
            edge_return_cells.push_back(cell_number);
          end
        end
      end
    endfunction

    function void sample(longint c, logic valid, logic [3:0] status, logic [9:0] next, logic end_flag,
                         logic [8:0] bytes, logic [511:0] data);
      ibw_request request;
      ibw_job job;
      request = null;
      if (outstanding.size() != 0 && outstanding[0].cycle + READ_LATENCY == c)
        request = outstanding.pop_front();
      while (outstanding.size() != 0 && outstanding[0].cycle + READ_LATENCY < c)
        void'(outstanding.pop_front());
      if ($isunknown(valid)) begin
        model.fail($sformatf("egr%0d: response valid unknown", partition));
        return;
      end
      if (valid)
        time_response(c);
      model.response(partition, c, request, valid, status, next, end_flag, bytes, data);
      if (request == null || request.job == null)
        return;
      job = request.job;
      if (job.answered == job.words + job.extra && job.next_word == job.words && job != hold_job) begin
        for (int i = 0; i < model.jobs[partition].size(); i++) begin
          if (model.jobs[partition][i] == job) begin
            model.jobs[partition].delete(i);
            break;
          end
        end
        if (job.last_request == 0 && !out_of_service)
          model.returns[partition].push_back(job.cell_number);
      end
    endfunction

    // A response belongs to the oldest request still unanswered. Requests
    // taken by a core reset get none, and one missed for 16 cycles has
    // already failed, so both are skipped.
    function void time_response(longint c);
      int latency;
      while (unanswered.size() != 0 &&
             (unanswered[0].kind == REQUEST_IN_RESET || unanswered[0].cycle + 16 < c))
        void'(unanswered.pop_front());
      if (unanswered.size() == 0)
        return;
      latency = int'(c - unanswered.pop_front().cycle);
      latency_count++;
      if (latency > latency_worst)
        latency_worst = latency;
    endfunction
  endclass

endpackage
