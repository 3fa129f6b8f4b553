module slice_tb;
  import voq_pkg::*;

  localparam int QUEUES = 1024;
  localparam logic [63:0] EMPTY_WORD = 64'h1 << 60;

  // the slice chapter's bounds for grants that keep the interface's rule: a head is popped within 16 cycles, and a
  // queue is offered within 1,025 cycles of its active bit plus the cycles in which the scan waits, so its request is
  // made within 1,028 cycles counted from the cycle that writes the bit
  localparam int HEAD_WAIT_BOUND = 16;
  localparam int REQUEST_WAIT_BOUND = 1028;
  localparam int CREDITS_AT_HAND = 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  logic [3:0]   enq_valid;
  logic [39:0]  enq_queue;
  logic [55:0]  enq_ptr;
  logic [3:0]   credit_return;
  logic         req_valid;
  logic [9:0]   req_queue;
  logic [11:0]  req_count;
  logic [13:0]  req_head;
  logic         req_head_valid;
  logic         req_credit;
  logic         grant_valid;
  logic [9:0]   grant_queue;
  logic [13:0]  grant_count;
  logic [3:0]   link_valid;
  logic [55:0]  link_addr;
  logic [55:0]  link_next;
  logic         cfg_valid;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic         cfg_err;
  logic [3:0]   cfg_rdata;
  logic         scan_out;

  voq_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .enq_valid      (enq_valid),
    .enq_queue      (enq_queue),
    .enq_ptr        (enq_ptr),
    .credit_return  (credit_return),
    .req_valid      (req_valid),
    .req_queue      (req_queue),
    .req_count      (req_count),
    .req_head       (req_head),
    .req_head_valid (req_head_valid),
    .req_credit     (req_credit),
    .grant_valid    (grant_valid),
    .grant_queue    (grant_queue),
    .grant_count    (grant_count),
    .link_valid     (link_valid),
    .link_addr      (link_addr),
    .link_next      (link_next),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (1'b0),
    .scan_out       (scan_out)
  );

  // sequential reference model
  typedef struct {
    int unsigned head;
    int unsigned tail;
    int unsigned pending;
    int unsigned unrequested;
    bit          empty;
    bit          chained;
  } queue_state_t;

  queue_state_t model [QUEUES];
  int model_credits;
  int owed [QUEUES];
  int errors;
  int shown;
  int expected_grant_errors;

  function automatic int bank_of(int queue);
    return ((queue >> 3) & 7) ^ (queue & 7);
  endfunction

  function automatic int row_of(int queue);
    return ((queue >> 6) << 3) | (queue & 7);
  endfunction

  task automatic model_clear();
    for (int q = 0; q < QUEUES; q++) begin
      model[q] = '{head: 0, tail: 0, pending: 0, unrequested: 0, empty: 1'b1, chained: 1'b0};
      owed[q] = 0;
      request_wait[q] = -1;
    end
  endtask

  function automatic logic [63:0] model_word(int q);
    return {2'b00, model[q].chained, model[q].empty, 16'(model[q].unrequested), 16'(model[q].pending), 14'(model[q].tail), 14'(model[q].head)};
  endfunction

  // bench state: the classifier's credits, its output register and the top's register
  int  source_credits [4];
  logic [3:0] credit_seen;
  logic [3:0] stage1_valid;
  logic [9:0] stage1_queue [4];
  logic [13:0] stage1_ptr [4];
  logic [3:0] stage2_valid;
  logic [9:0] stage2_queue [4];
  logic [13:0] stage2_ptr [4];
  int  to_send_queue [4][$];
  int  gap [4][$];
  int  wait_cycles [4];
  int  in_slice_queue [4][$];
  int  in_slice_ptr [4][$];
  int  in_slice_sent [4][$];
  int  next_ptr;
  int  requests_of [QUEUES];
  int  zero_grant_rate;
  int  zero_grant_bank;
  int  shared_grants;
  int  stolen_grants;
  int  held_grants;
  int  sent_cycle [$];
  int  sent_queue [$];
  int  sent_count [$];
  int  grant_delay_max;
  int  watch_bank;
  int  head_waits;
  int  steady_queues [$];
  int  steady_index;

  int  cycle;
  bit  running;
  bit  hold_credits;
  int  request_credits_owed;
  int  pops_in_window;
  bit  counting;
  int  grant_rate;
  int  forced_grant_queue;
  int  forced_grant_count;
  int  requests_seen;

  // fabric scheduler of the service cases, returning each credit and grant a set time after its request
  int  credit_lag_min;
  int  credit_lag_max;
  int  credit_due [$];
  int  grant_lag_min;
  int  grant_lag_max;
  int  grant_due [$];
  int  grant_due_queue [$];
  int  grant_due_count [$];
  int  grant_last_queue;
  bit  steady_all;

  // waiting times seen at the ports
  int  credit_pulses [4];
  int  enqueues_sent [4];
  int  head_wait [4];
  int  head_wait_max [4];
  int  lane_stall [4];
  int  lane_stall_max [4];
  int  request_wait [QUEUES];
  int  request_wait_scan [QUEUES];
  int  request_wait_max;
  int  request_wait_queue;
  int  credits_low_cycles;
  int  scan_waits;
  int  last_pop [4];
  bit  initial_run [4];
  int  initial_length [4];
  int  initial_pops [4];

  // event rings indexed by cycle
  bit  pop_at [16][4];
  int  pop_queue_at [16][4];
  int  pop_ptr_at [16][4];
  bit  grant_at [16];
  int  grant_queue_at [16];
  int  grant_count_at [16];
  bit  credit_at [16];

  task automatic check(bit condition, string what);
    if (!condition) begin
      errors++;
      shown++;
      if (shown <= 20) begin
        $display("ERROR cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // apply the work of one e3 cycle to the model and compare the e4 outputs
  task automatic model_cycle(int e, bit request_seen, int request_queue, int request_count, int request_head, bit request_head_valid, logic [3:0] seen_link_valid, logic [55:0] seen_link_addr, logic [55:0] seen_link_next);
    int slot;
    int touched [$];
    bit expected_link [4];
    int expected_addr [4];
    int expected_next [4];

    slot = e & 15;
    if (grant_at[(e - 2) & 15]) begin
      touched.push_back(grant_queue_at[(e - 2) & 15]);
    end
    if (request_seen) begin
      touched.push_back(request_queue);
    end
    for (int l = 0; l < 4; l++) begin
      expected_link[l] = 1'b0;
      expected_addr[l] = 0;
      expected_next[l] = 0;
      if (pop_at[(e - 2) & 15][l]) begin
        touched.push_back(pop_queue_at[(e - 2) & 15][l]);
      end
    end
    touched = touched.unique();

    foreach (touched[i]) begin
      int q;

      q = touched[i];
      if (grant_at[(e - 2) & 15] && grant_queue_at[(e - 2) & 15] == q) begin
        int requested;
        int g;

        g = grant_count_at[(e - 2) & 15];
        requested = model[q].pending - model[q].unrequested;
        if (g > requested) begin
          expected_grant_errors++;
          model[q].pending -= requested;
        end else begin
          model[q].pending -= g;
        end
        if (model[q].pending == 0) begin
          model[q].empty = 1'b1;
        end
      end

      if (request_seen && request_queue == q) begin
        int n;

        check(model_credits >= 1, "request without a credit");
        check(model[q].unrequested > 0, $sformatf("request for queue %0d with nothing unrequested", q));
        n = (model[q].unrequested > 4095) ? 4095 : model[q].unrequested;
        check(request_count == n, $sformatf("queue %0d request count %0d, expected %0d", q, request_count, n));
        check(request_head_valid == !model[q].chained, $sformatf("queue %0d head valid %0d", q, request_head_valid));
        if (!model[q].chained) begin
          check(request_head == model[q].head, $sformatf("queue %0d request head %0d, expected %0d", q, request_head, model[q].head));
        end
        model[q].unrequested -= n;
        model[q].chained = model[q].unrequested > 0;
        owed[q] += n;
        model_credits--;
      end

      if (request_seen && request_queue == q) begin
        request_wait[q] = -1;
      end

      for (int l = 0; l < 4; l++) begin
        if (pop_at[(e - 2) & 15][l] && pop_queue_at[(e - 2) & 15][l] == q) begin
          int p;

          p = pop_ptr_at[(e - 2) & 15][l];
          if (!model[q].empty) begin
            expected_link[l] = 1'b1;
            expected_addr[l] = model[q].tail;
            expected_next[l] = p;
          end
          if (model[q].unrequested == 0) begin
            model[q].head = p;
            model[q].chained = 1'b0;
          end
          model[q].tail = p;
          model[q].pending++;
          model[q].unrequested++;
          model[q].empty = 1'b0;
        end
      end

      // the oldest unrequested packet of the queue waits from its state write on
      if (model[q].unrequested == 0) begin
        request_wait[q] = -1;
      end else if (request_wait[q] < 0) begin
        request_wait[q] = 0;
        request_wait_scan[q] = scan_waits;
      end
    end

    for (int l = 0; l < 4; l++) begin
      check(seen_link_valid[l] == expected_link[l], $sformatf("link lane %0d valid %0d, expected %0d", l, seen_link_valid[l], expected_link[l]));
      if (expected_link[l] && seen_link_valid[l]) begin
        check(seen_link_addr[14*l +: 14] == 14'(expected_addr[l]) && seen_link_next[14*l +: 14] == 14'(expected_next[l]),
              $sformatf("link lane %0d %0d->%0d, expected %0d->%0d", l, seen_link_addr[14*l +: 14], seen_link_next[14*l +: 14], expected_addr[l], expected_next[l]));
      end
    end

    if (credit_at[slot]) begin
      model_credits++;
    end
    check(model_credits >= 0 && model_credits <= 8, "request credits out of range");
  endtask

  // the top's register drives the slice port
  always_comb begin
    enq_valid = stage2_valid;
    for (int l = 0; l < 4; l++) begin
      enq_queue[10*l +: 10] = stage2_queue[l];
      enq_ptr[14*l +: 14] = stage2_ptr[l];
    end
  end

  // cycle engine
  always @(posedge clk) begin
    if (!running) begin
      grant_valid <= 1'b0;
      req_credit <= 1'b0;
      stage1_valid <= '0;
      stage2_valid <= '0;
      credit_seen <= '0;
    end else begin
      logic [3:0] pops;
      int slot;

      cycle++;
      slot = cycle & 15;

      // outputs of this cycle; pops are read at the fifos, because above a depth of 4 a pop can meet an initial
      // credit in one cycle and credit_return alone cannot tell them apart
      for (int l = 0; l < 4; l++) begin
        pops[l] = dut.pop_any[l];
        check(credit_return[l] || !pops[l], $sformatf("source %0d popped without returning its credit", l));
        credit_pulses[l] += int'(credit_return[l]);

        // the first credits leave in one run of pulses, which each pop in it lengthens by a cycle
        if (initial_run[l]) begin
          if (credit_return[l]) begin
            initial_length[l]++;
            initial_pops[l] += int'(pops[l]);
          end else if (initial_length[l] > 0) begin
            check(initial_length[l] - initial_pops[l] == ENQ_FIFO_DEPTH,
                  $sformatf("source %0d: %0d initial credits in a run of %0d pulses with %0d pops", l,
                            initial_length[l] - initial_pops[l], initial_length[l], initial_pops[l]));
            initial_run[l] = 1'b0;
          end
        end

        // a head waits from the cycle after its fifo write or after the pop ahead of it
        head_wait[l] = 0;
        if (in_slice_queue[l].size() > 0) begin
          head_wait[l] = cycle - ((in_slice_sent[l][0] + 3 > last_pop[l] + 1) ? in_slice_sent[l][0] + 3 : last_pop[l] + 1);
        end
        if (head_wait[l] > head_wait_max[l]) begin
          head_wait_max[l] = head_wait[l];
        end
        if (watching && head_wait[l] == HEAD_WAIT_BOUND + 1 && !pops[l]) begin
          check(1'b0, $sformatf("source %0d head not popped in %0d cycles", l, HEAD_WAIT_BOUND + 1));
        end
        pop_at[slot][l] = pops[l];
        if (pops[l]) begin
          pop_queue_at[slot][l] = in_slice_queue[l].pop_front();
          pop_ptr_at[slot][l] = in_slice_ptr[l].pop_front();
          void'(in_slice_sent[l].pop_front());
          last_pop[l] = cycle;
        end
      end
      if (counting) begin
        pops_in_window += $countones(pops);
      end
      // every grant at the port is placed once, in order, within the skid's two cycles
      if (grant_valid) begin
        sent_cycle.push_back(cycle);
        sent_queue.push_back(grant_queue);
        sent_count.push_back(grant_count);
      end
      grant_at[slot] = dut.grant_take && !dut.grant_hold;
      grant_queue_at[slot] = dut.grant_queue_q;
      grant_count_at[slot] = dut.grant_count_q;
      if (grant_at[slot]) begin
        if (sent_cycle.size() == 0) begin
          check(1'b0, "grant placed that was never sent");
        end else begin
          int delay;

          delay = cycle - sent_cycle.pop_front();
          check(sent_queue.pop_front() == grant_queue_at[slot] && sent_count.pop_front() == grant_count_at[slot], "grant placed out of order");
          check(delay <= 3, $sformatf("grant placed %0d cycles after the port", delay));
          if (delay > grant_delay_max) begin
            grant_delay_max = delay;
          end
        end
      end
      if (sent_cycle.size() > 0) begin
        check(cycle - sent_cycle[0] <= 3, "grant lost");
      end
      credit_at[slot] = req_credit;
      if (req_valid) begin
        requests_seen++;
        requests_of[req_queue]++;
        if (credit_lag_min > 0) begin
          int due;

          due = cycle + $urandom_range(credit_lag_max, credit_lag_min);
          if (credit_due.size() > 0 && due < credit_due[$]) begin
            due = credit_due[$];
          end
          credit_due.push_back(due);
        end else begin
          request_credits_owed++;
        end
        if (grant_lag_min > 0) begin
          int due;

          due = cycle + $urandom_range(grant_lag_max, grant_lag_min);
          if (grant_due.size() > 0 && due < grant_due[$]) begin
            due = grant_due[$];
          end
          grant_due.push_back(due);
          grant_due_queue.push_back(req_queue);
          grant_due_count.push_back(req_count);
        end
      end
      model_cycle(cycle - 1, req_valid, req_queue, req_count, req_head, req_head_valid, link_valid, link_addr, link_next);

      // waiting for a request counts only while the slice holds the credits that every class needs, and the bound
      // grows by each cycle in which the scan waits for an offer in e1 (scan_waited in the cycle after)
      scan_waits += int'(dut.scan_waited);
      if (model_credits >= CREDITS_AT_HAND) begin
        for (int q = 0; q < QUEUES; q++) begin
          if (request_wait[q] >= 0) begin
            request_wait[q]++;
            if (request_wait[q] - (scan_waits - request_wait_scan[q]) > request_wait_max) begin
              request_wait_max = request_wait[q] - (scan_waits - request_wait_scan[q]);
              request_wait_queue = q;
            end
            if (watching && request_wait[q] - (scan_waits - request_wait_scan[q]) == REQUEST_WAIT_BOUND + 1) begin
              check(1'b0, $sformatf("queue %0d unrequested for over %0d cycles with credits at hand, %0d of them scan waits",
                                    q, request_wait[q] - 1, scan_waits - request_wait_scan[q]));
            end
          end
        end
      end else begin
        credits_low_cycles++;
      end

      // classifier side of the enqueue credit loop
      credit_seen <= credit_return;
      for (int l = 0; l < 4; l++) begin
        source_credits[l] += credit_seen[l];
        check(source_credits[l] + in_slice_queue[l].size() <= ENQ_FIFO_DEPTH,
              $sformatf("source %0d holds %0d credits with %0d enqueues in the slice", l, source_credits[l], in_slice_queue[l].size()));
      end
      for (int l = 0; l < 4; l++) begin
        stage1_valid[l] <= 1'b0;
        if (wait_cycles[l] == 0 && to_send_queue[l].size() > 0 && source_credits[l] == 0) begin
          lane_stall[l]++;
          if (lane_stall[l] > lane_stall_max[l]) begin
            lane_stall_max[l] = lane_stall[l];
          end
        end else begin
          lane_stall[l] = 0;
        end
        if (wait_cycles[l] > 0) begin
          wait_cycles[l]--;
        end else if (source_credits[l] > 0 && to_send_queue[l].size() > 0) begin
          int q;

          q = to_send_queue[l].pop_front();
          source_credits[l]--;
          enqueues_sent[l]++;
          stage1_valid[l] <= 1'b1;
          stage1_queue[l] <= 10'(q);
          stage1_ptr[l] <= 14'(next_ptr);
          in_slice_queue[l].push_back(q);
          in_slice_ptr[l].push_back(next_ptr & 16'h3fff);
          in_slice_sent[l].push_back(cycle);
          next_ptr++;
          if (gap[l].size() > 0) begin
            wait_cycles[l] = gap[l].pop_front();
          end
        end
      end
      stage2_valid <= stage1_valid;
      stage2_queue <= stage1_queue;
      stage2_ptr <= stage1_ptr;

      // request credits
      if (credit_lag_min > 0) begin
        req_credit <= credit_due.size() > 0 && credit_due[0] <= cycle + 1;
        if (credit_due.size() > 0 && credit_due[0] <= cycle + 1) begin
          void'(credit_due.pop_front());
        end
      end else if (request_credits_owed > 0 && !hold_credits && ($urandom_range(3) != 0)) begin
        req_credit <= 1'b1;
        request_credits_owed--;
      end else begin
        req_credit <= 1'b0;
      end

      // grants for requested packets
      grant_last_queue = (grant_valid && grant_count != 0) ? int'(grant_queue) : -1;
      grant_valid <= 1'b0;
      if (steady_queues.size() > 0) begin
        int q;

        q = steady_queues[steady_index % steady_queues.size()];
        steady_index++;
        grant_valid <= 1'b1;
        grant_queue <= 10'(q);
        if (steady_all) begin
          grant_count <= 14'(owed[q]);
          owed[q] = 0;
        end else begin
          grant_count <= (owed[q] > 0) ? 14'd1 : 14'd0;
          if (owed[q] > 0) begin
            owed[q]--;
          end
        end
      end else if (grant_due.size() > 0 && grant_due[0] <= cycle + 1 &&
                   !(grant_last_queue >= 0 && grant_last_queue != grant_due_queue[0] &&
                     bank_of(grant_last_queue) == bank_of(grant_due_queue[0]))) begin
        int q;

        // no grants for two queues of one bank in consecutive cycles, as the fabric scheduler keeps it
        void'(grant_due.pop_front());
        q = grant_due_queue.pop_front();
        grant_valid <= 1'b1;
        grant_queue <= 10'(q);
        grant_count <= 14'(grant_due_count[0]);
        owed[q] -= grant_due_count.pop_front();
      end else if (forced_grant_count >= 0) begin
        grant_valid <= 1'b1;
        grant_queue <= 10'(forced_grant_queue);
        grant_count <= 14'(forced_grant_count);
        forced_grant_count = -1;
      end else if (zero_grant_rate > 0 && $urandom_range(99) < zero_grant_rate) begin
        grant_valid <= 1'b1;
        grant_queue <= 10'(queue_of(zero_grant_bank, $urandom_range(127)));
        grant_count <= '0;
      end else if (grant_rate > 0 && $urandom_range(99) < grant_rate) begin
        int candidates [$];

        for (int q = 0; q < QUEUES; q++) begin
          if (owed[q] > 0) begin
            candidates.push_back(q);
          end
        end
        if (candidates.size() > 0) begin
          int q;
          int g;

          q = candidates[$urandom_range(candidates.size() - 1)];
          g = $urandom_range(owed[q]);
          owed[q] -= g;
          grant_valid <= 1'b1;
          grant_queue <= 10'(q);
          grant_count <= 14'(g);
        end
      end
    end
  end

  // placement coverage
  always @(posedge clk) begin
    if (running) begin
      shared_grants += int'(dut.grant_shared);
      stolen_grants += int'(dut.grant_steal && dut.pick_valid[dut.grant_bank]);
      held_grants += int'(dut.grant_hold);
      for (int l = 0; l < 4; l++) begin
        if (watch_bank >= 0 && dut.head_valid[l] && dut.head_bank[l] == 3'(watch_bank) && !dut.pop_any[l]) begin
          head_waits++;
        end
      end
    end
  end

  // register access
  task automatic register_access(bit write, int address, int data, output int read_data, output bit error);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = 12'(address);
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    while (!cfg_ack) begin
      @(negedge clk);
    end
    read_data = cfg_rdata;
    error = cfg_err;
  endtask

  task automatic wait_idle(int cycles);
    bit busy;
    int waited;

    busy = 1'b1;
    waited = 0;
    while (busy) begin
      busy = 1'b0;
      for (int l = 0; l < 4; l++) begin
        if (to_send_queue[l].size() > 0 || in_slice_queue[l].size() > 0) begin
          busy = 1'b1;
        end
      end
      if (busy && waited == 20000) begin
        check(1'b0, "enqueues still waiting after 20,000 cycles");
        busy = 1'b0;
      end
      waited++;
      @(posedge clk);
    end
    repeat (cycles) @(posedge clk);
  endtask

  task automatic start_after_reset(int low_cycles);
    running = 1'b0;
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    model_clear();
    model_credits = 0;
    for (int l = 0; l < 4; l++) begin
      source_credits[l] = 0;
      credit_pulses[l] = 0;
      enqueues_sent[l] = 0;
      wait_cycles[l] = 0;
      to_send_queue[l].delete();
      gap[l].delete();
      in_slice_queue[l].delete();
      in_slice_ptr[l].delete();
      in_slice_sent[l].delete();
      last_pop[l] = 0;
      initial_run[l] = 1'b1;
      initial_length[l] = 0;
      initial_pops[l] = 0;
    end
    sent_cycle.delete();
    sent_queue.delete();
    sent_count.delete();
    for (int s = 0; s < 16; s++) begin
      grant_at[s] = 1'b0;
      credit_at[s] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        pop_at[s][l] = 1'b0;
      end
    end
    request_credits_owed = 0;
    credit_due.delete();
    grant_due.delete();
    grant_due_queue.delete();
    grant_due_count.delete();
    steady_queues.delete();
    forced_grant_count = -1;
    grant_rate = 0;
    zero_grant_rate = 0;
    for (int q = 0; q < QUEUES; q++) begin
      requests_of[q] = 0;
    end
    rst_n = 1'b1;
    @(posedge clk);
    running = 1'b1;
    @(negedge clk);
    while (credit_return == '0) begin
      @(negedge clk);
    end
    model_credits = 8;
  endtask

  task automatic check_state();
    int mismatches;

    // a result that a younger update of its queue takes by forwarding is not written, so the macros hold the newest
    // word of every queue only once the scan has stopped offering
    for (int c = 0; c < 1000 && packets_unrequested(); c++) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    mismatches = 0;
    for (int q = 0; q < QUEUES; q++) begin
      logic [63:0] stored;

      stored = memory_word(bank_of(q), row_of(q));
      if (stored !== model_word(q)) begin
        mismatches++;
        if (mismatches < 6) begin
          $display("ERROR queue %0d stored %h expected %h", q, stored, model_word(q));
        end
      end
    end
    errors += mismatches;
  endtask

  function automatic logic [63:0] memory_word(int bank, int row);
    case (bank)
      0: return dut.g_bank[0].u_bank.u_ram.u_macro.memory[row];
      1: return dut.g_bank[1].u_bank.u_ram.u_macro.memory[row];
      2: return dut.g_bank[2].u_bank.u_ram.u_macro.memory[row];
      3: return dut.g_bank[3].u_bank.u_ram.u_macro.memory[row];
      4: return dut.g_bank[4].u_bank.u_ram.u_macro.memory[row];
      5: return dut.g_bank[5].u_bank.u_ram.u_macro.memory[row];
      6: return dut.g_bank[6].u_bank.u_ram.u_macro.memory[row];
      default: return dut.g_bank[7].u_bank.u_ram.u_macro.memory[row];
    endcase
  endfunction

  // queue of bank b with row r
  function automatic int queue_of(int bank, int row);
    return ((row >> 3) << 6) | ((bank ^ (row & 7)) << 3) | (row & 7);
  endfunction

  task automatic burst(int queue, int packets, int source_mask);
    for (int i = 0; i < packets; i++) begin
      for (int l = 0; l < 4; l++) begin
        if (source_mask[l]) begin
          to_send_queue[l].push_back(queue);
        end
      end
    end
  endtask

  task automatic measure(string name, int cycles, int minimum);
    pops_in_window = 0;
    counting = 1'b1;
    repeat (cycles) @(posedge clk);
    counting = 1'b0;
    $display("%s: %0d pops in %0d cycles", name, pops_in_window, cycles);
    check(pops_in_window >= minimum, $sformatf("%s throughput %0d below %0d", name, pops_in_window, minimum));
  endtask

  // service cases: each starts from a core reset of the specification's minimum length
  string case_name;
  int    case_errors;
  int    case_requests;
  int    case_scan_waits;
  bit    watching;

  task automatic begin_case(string name);
    case_name = name;
    case_errors = errors;
    shown = 0;
    start_after_reset(32);
    credit_lag_min = 1;
    credit_lag_max = 4;
    grant_lag_min = 0;
    grant_lag_max = 0;
    steady_all = 1'b0;
    for (int l = 0; l < 4; l++) begin
      head_wait[l] = 0;
      head_wait_max[l] = 0;
      lane_stall[l] = 0;
      lane_stall_max[l] = 0;
    end
    request_wait_max = 0;
    request_wait_queue = 0;
    credits_low_cycles = 0;
    case_requests = requests_seen;
    case_scan_waits = scan_waits;
    watching = 1'b1;
  endtask

  function automatic bit sources_busy();
    for (int l = 0; l < 4; l++) begin
      if (to_send_queue[l].size() > 0 || in_slice_queue[l].size() > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit packets_unrequested();
    for (int q = 0; q < QUEUES; q++) begin
      if (model[q].unrequested > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // waits until every enqueue is popped, every packet requested and every credit and grant returned, or the limit
  task automatic settle(int limit);
    for (int c = 0; c < limit; c++) begin
      if (!sources_busy() && !packets_unrequested() && credit_due.size() == 0 && grant_due.size() == 0) begin
        break;
      end
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
  endtask

  // waits while the sources still send, at most the limit
  task automatic wait_sent(int limit);
    for (int c = 0; c < limit && sources_busy(); c++) begin
      @(posedge clk);
    end
  endtask

  task automatic end_case();
    int unrequested;
    int first;

    unrequested = 0;
    first = -1;
    for (int q = 0; q < QUEUES; q++) begin
      if (model[q].unrequested > 0) begin
        unrequested++;
        if (first < 0) begin
          first = q;
        end
      end
    end
    check(unrequested == 0, $sformatf("%0d queues still hold unrequested packets at the end, the first queue %0d", unrequested,
                                      first));
    check(!sources_busy(), "enqueues never popped");
    for (int l = 0; l < 4; l++) begin
      check(head_wait_max[l] <= HEAD_WAIT_BOUND,
            $sformatf("source %0d head waited %0d cycles, bound %0d", l, head_wait_max[l], HEAD_WAIT_BOUND));
    end
    check(request_wait_max <= REQUEST_WAIT_BOUND,
          $sformatf("queue %0d waited %0d cycles for a request beyond the scan's waits, bound %0d", request_wait_queue,
                    request_wait_max, REQUEST_WAIT_BOUND));
    check_state();
    watching = 1'b0;
    $display("%s: requests %0d, longest request wait beyond scan waits %0d (queue %0d), scan waits %0d", case_name,
             requests_seen - case_requests, request_wait_max, request_wait_queue, scan_waits - case_scan_waits);
    $display("%s: longest head wait %0d %0d %0d %0d, longest lane stall %0d %0d %0d %0d, cycles short of credits %0d", case_name,
             head_wait_max[0], head_wait_max[1], head_wait_max[2], head_wait_max[3], lane_stall_max[0], lane_stall_max[1],
             lane_stall_max[2], lane_stall_max[3], credits_low_cycles);
    if (errors == case_errors) begin
      $display("TEST %s PASS", case_name);
    end else begin
      $display("TEST %s FAIL (%0d errors)", case_name, errors - case_errors);
    end
    credit_lag_min = 0;
    grant_lag_min = 0;
  endtask

  // the queues of this slice that 128 random fabric destinations of all four slices reach: 32 destinations spread
  // over the slice's scan groups, in every class, leaving out one destination
  task automatic workload_queues(output int queues [$], input int avoid);
    int destinations [$];

    queues.delete();
    while (destinations.size() < 32) begin
      int d;

      d = $urandom_range(127);
      if (d != avoid && !(d inside {destinations})) begin
        destinations.push_back(d);
        for (int c = 0; c < 8; c++) begin
          queues.push_back(8 * d + c);
        end
      end
    end
  endtask

  // one lane's share of random single-cell starts over all four slices: a start to this slice in a cycle with the
  // given chance, and a lane that waits for a credit stops its later starts as the classifier's lane does
  task automatic random_share(int source, int cycles, int percent, int queues [$]);
    int last;

    last = -1;
    for (int c = 0; c < cycles; c++) begin
      if ($urandom_range(99) < percent) begin
        if (last >= 0) begin
          gap[source].push_back(c - last - 1);
        end
        to_send_queue[source].push_back(queues[$urandom_range(queues.size() - 1)]);
        last = c;
      end
    end
    if (last >= 0) begin
      gap[source].push_back(0);
    end
  endtask

  initial begin
    int data;
    bit error;
    int q_burst;
    int q_other;
    int queues [$];

    errors = 0;
    expected_grant_errors = 0;
    cycle = 0;
    next_ptr = 1;
    running = 1'b0;
    hold_credits = 1'b0;
    counting = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    grant_valid = 1'b0;
    grant_queue = '0;
    grant_count = '0;
    req_credit = 1'b0;
    forced_grant_count = -1;
    shared_grants = 0;
    stolen_grants = 0;
    held_grants = 0;
    grant_delay_max = 0;
    watch_bank = -1;
    head_waits = 0;

    // sweep
    start_after_reset(40);
    check(dut.sweep_done === 1'b1, "credits before the sweep ended");
    register_access(1'b0, 12'h000, 0, data, error);
    check(!error && data[0] == 1'b1, "SLICE_STATUS after the sweep");
    register_access(1'b0, 12'h004, 0, data, error);
    check(!error && data[3:0] == 4'd8, $sformatf("REQ_CREDITS after the sweep reads %0d", data[3:0]));
    register_access(1'b0, 12'h008, 0, data, error);
    check(error && data == 0, "unmapped offset");
    check_state();

    // same-queue burst from four sources
    q_burst = queue_of(2, 5);
    burst(q_burst, 300, 4'b1111);
    repeat (40) @(posedge clk);
    measure("same-queue burst", 200, 796);
    wait_idle(30);
    check_state();

    // one queue updated 1, 2, 3 and 4 cycles apart, beside a second queue of its bank
    q_other = queue_of(2, 9);
    for (int round = 0; round < 12; round++) begin
      for (int spacing = 0; spacing < 4; spacing++) begin
        to_send_queue[0].push_back(q_burst);
        gap[0].push_back(spacing);
        to_send_queue[1].push_back(q_other);
        gap[1].push_back((spacing + round) & 3);
      end
    end
    wait_idle(30);
    check_state();

    // grants merged with a burst to their own queue
    grant_rate = 60;
    burst(q_burst, 200, 4'b1111);
    repeat (30) @(posedge clk);
    measure("burst with own grants", 150, 596);
    wait_idle(30);
    check_state();

    // grants to another queue of the bursting bank
    grant_rate = 0;
    for (int i = 0; i < 40; i++) begin
      to_send_queue[i & 3].push_back(queue_of(2, 40 + (i & 7)));
    end
    wait_idle(40);
    grant_rate = 30;
    zero_grant_bank = 2;
    zero_grant_rate = 60;
    burst(q_burst, 300, 4'b1111);
    repeat (30) @(posedge clk);
    measure("burst with grants to its bank", 200, 796);
    zero_grant_rate = 0;
    wait_idle(30);
    check_state();

    // a grant to other queues of the bursting bank in every cycle; every head of the burst is popped in the
    // cycle it becomes valid, no grant takes the bank lane, and at most the grant that meets the first head waits
    grant_rate = 0;
    for (int round = 0; round < 2; round++) begin
      int stolen_before;
      int held_before;

      for (int i = 0; i < 64; i++) begin
        to_send_queue[i & 3].push_back(queue_of(2, 64 + 8 * round + (i & 7)));
      end
      wait_idle(60);
      for (int i = 0; i < (round == 0 ? 8 : 1); i++) begin
        steady_queues.push_back(queue_of(2, 64 + 8 * round + i));
      end
      steady_index = 0;
      stolen_before = stolen_grants;
      held_before = held_grants;
      head_waits = 0;
      watch_bank = 2;
      repeat (10) @(posedge clk);
      burst(q_burst, 250, 4'b1111);
      repeat (30) @(posedge clk);
      measure($sformatf("burst beside a grant in every cycle to %0d other queues", steady_queues.size()), 200, 796);
      wait_idle(0);
      watch_bank = -1;
      steady_queues.delete();
      $display("  heads waiting %0d, grants held %0d, slots stolen %0d", head_waits, held_grants - held_before, stolen_grants - stolen_before);
      check(head_waits == 0, $sformatf("burst heads waited %0d cycles beside grants", head_waits));
      check(stolen_grants == stolen_before, "grant took the bank lane from the burst");
      check(held_grants - held_before <= 1, $sformatf("%0d grants waited beside the burst", held_grants - held_before));
      wait_idle(30);
      check_state();
    end

    // credit gate and capped request
    grant_rate = 0;
    hold_credits = 1'b1;
    for (int i = 0; i < 8; i++) begin
      to_send_queue[0].push_back(queue_of(5, i));
    end
    wait_idle(40);
    register_access(1'b0, 12'h004, 0, data, error);
    check(data[3:0] == 4'd0, $sformatf("REQ_CREDITS after eight requests reads %0d", data[3:0]));
    data = requests_seen;
    burst(queue_of(6, 3), 1025, 4'b1111);
    wait_idle(40);
    check(requests_seen == data, "request made without a credit");
    hold_credits = 1'b0;
    wait_idle(100);
    check(requests_of[queue_of(6, 3)] == 2, $sformatf("capped queue requested %0d times", requests_of[queue_of(6, 3)]));
    check_state();

    // random traffic over a few queues of two banks
    grant_rate = 50;
    for (int i = 0; i < 3000; i++) begin
      int l;
      int pick;

      l = $urandom_range(3);
      pick = $urandom_range(9);
      to_send_queue[l].push_back(pick < 6 ? queue_of(pick & 1, pick >> 1) : $urandom_range(QUEUES - 1));
      if ($urandom_range(3) == 0) begin
        gap[l].push_back($urandom_range(3));
      end else begin
        gap[l].push_back(0);
      end
    end
    wait_idle(100);
    grant_rate = 0;
    repeat (100) @(posedge clk);
    check_state();

    // grant error
    forced_grant_queue = q_burst;
    forced_grant_count = 14'h3fff;
    repeat (10) @(posedge clk);
    register_access(1'b0, 12'h000, 0, data, error);
    check(data[1] == 1'b1, "GRANT_ERROR not set");
    register_access(1'b1, 12'h000, 2, data, error);
    register_access(1'b0, 12'h000, 0, data, error);
    check(data[1] == 1'b0, "GRANT_ERROR not cleared");
    check(expected_grant_errors == 1, "model grant errors");
    repeat (40) @(posedge clk);
    check_state();

    // reset in mid-traffic, then traffic in the first cycles after the sweep
    grant_rate = 50;
    burst(q_burst, 100, 4'b1111);
    repeat (20) @(posedge clk);
    start_after_reset(32);
    check_state();
    burst(q_other, 50, 4'b1011);
    wait_idle(60);
    grant_rate = 0;
    repeat (60) @(posedge clk);
    check_state();

    // three queues of class 6 in two scan groups (VOQs 0x09e, 0x03e and 0x05e of slice 3), a packet a cycle on one
    // lane each, every request granted and its credit returned one cycle later
    begin_case("scan_three_queues");
    credit_lag_max = 1;
    grant_lag_min = 1;
    grant_lag_max = 1;
    for (int i = 0; i < 1500; i++) begin
      to_send_queue[0].push_back(38);
      to_send_queue[1].push_back(14);
      to_send_queue[2].push_back(22);
    end
    wait_sent(3000);
    settle(2000);
    $display("scan_three_queues: requests of queues 38, 14 and 22: %0d %0d %0d", requests_of[38], requests_of[14], requests_of[22]);
    end_case();

    // this slice's share of four random single-cell starts a cycle to 128 destinations of all four slices (its 32
    // destinations in every class), credits back in 1 to 4 cycles and every request granted 1 to 8 cycles later
    begin_case("scan_workload");
    grant_lag_min = 1;
    grant_lag_max = 8;
    workload_queues(queues, -1);
    for (int l = 0; l < 4; l++) begin
      random_share(l, 3000, 25, queues);
    end
    wait_sent(4000);
    settle(2000);
    end_case();

    // a grant of one packet in every cycle to a backlog of requested packets in bank 2 (VOQ 0xbfd of slice 3), beside
    // the random starts of the workload
    begin_case("grant_stream_backlog");
    burst(765, 400, 4'b1111);
    settle(1000);
    steady_queues.push_back(765);
    workload_queues(queues, 765 / 8);
    for (int l = 0; l < 4; l++) begin
      random_share(l, 1500, 25, queues);
    end
    wait_sent(1600);
    steady_queues.delete();
    settle(2000);
    end_case();

    // a grant of 0 to an idle queue of bank 0 in every cycle (VOQ 0xfef of slice 1), beside 0.2 single-cell packets a
    // cycle to the 32 queues of one scan group
    begin_case("zero_grant_stream");
    steady_queues.push_back(1023);
    queues.delete();
    for (int q = 0; q < 32; q++) begin
      queues.push_back(q);
    end
    for (int l = 0; l < 4; l++) begin
      random_share(l, 2000, 5, queues);
    end
    wait_sent(2100);
    steady_queues.delete();
    settle(2000);
    end_case();

    // a same-queue burst from all four lanes with a grant to its queue in every cycle, of all its requested packets
    // or 0, and now and then a packet of another queue of the same bank
    begin_case("burst_grant_stream");
    q_burst = queue_of(3, 10);
    q_other = queue_of(3, 77);
    steady_queues.push_back(q_burst);
    steady_all = 1'b1;
    for (int i = 0; i < 1500; i++) begin
      for (int l = 0; l < 4; l++) begin
        to_send_queue[l].push_back((l == 0 && i % 250 == 10) ? q_other : q_burst);
      end
    end
    wait_sent(1600);
    steady_queues.delete();
    settle(2000);
    $display("burst_grant_stream: requests of the burst queue %0d, of the other queue %0d", requests_of[q_burst], requests_of[q_other]);
    end_case();

    // enqueues waiting on every source from the release of a core reset, so that the first pops meet the return of
    // the initial credits; every source must end with exactly ENQ_FIFO_DEPTH credits
    begin_case("initial_credits");
    grant_lag_min = 1;
    grant_lag_max = 8;
    burst(queue_of(4, 20), 24, 4'b1111);
    workload_queues(queues, -1);
    for (int l = 0; l < 4; l++) begin
      random_share(l, 40, 100, queues);
    end
    settle(1000);
    repeat (10) @(posedge clk);
    for (int l = 0; l < 4; l++) begin
      $display("initial_credits: source %0d saw %0d credit returns for %0d enqueues and holds %0d credits", l, credit_pulses[l],
               enqueues_sent[l], source_credits[l]);
      check(credit_pulses[l] - enqueues_sent[l] == ENQ_FIFO_DEPTH && source_credits[l] == ENQ_FIFO_DEPTH,
            $sformatf("source %0d ends with %0d credits, expected %0d", l, credit_pulses[l] - enqueues_sent[l], ENQ_FIFO_DEPTH));
    end
    end_case();

    check(sent_cycle.size() == 0, $sformatf("%0d grants never placed", sent_cycle.size()));
    $display("requests %0d, shared grants %0d, held grants %0d, stolen slots %0d, longest grant delay %0d, errors %0d",
             requests_seen, shared_grants, held_grants, stolen_grants, grant_delay_max, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
