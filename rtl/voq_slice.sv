module voq_slice
  import voq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [LANES-1:0]         enq_valid,
  input  logic [LANES*QUEUE_W-1:0] enq_queue,
  input  logic [LANES*PTR_W-1:0]   enq_ptr,
  output logic [LANES-1:0]         credit_return,

  output logic                     req_valid,
  output logic [QUEUE_W-1:0]       req_queue,
  output logic [REQ_COUNT_W-1:0]   req_count,
  output logic [PTR_W-1:0]         req_head,
  output logic                     req_head_valid,
  input  logic                     req_credit,

  input  logic                     grant_valid,
  input  logic [QUEUE_W-1:0]       grant_queue,
  input  logic [GRANT_COUNT_W-1:0] grant_count,

  output logic [LANES-1:0]         link_valid,
  output logic [LANES*PTR_W-1:0]   link_addr,
  output logic [LANES*PTR_W-1:0]   link_next,

  input  logic                     cfg_valid,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_W-1:0]    cfg_addr,
  input  logic [CFG_DATA_W-1:0]    cfg_wdata,
  output logic                     cfg_ack,
  output logic                     cfg_err,
  output logic [SLICE_READ_W-1:0]  cfg_rdata,

  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic                     scan_in,
  output logic                     scan_out
);

  localparam int SHARED = BANKS;
  localparam int INITIAL_W = $clog2(ENQ_FIFO_DEPTH + 1);

  // the flow stitches the chain
  logic unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 1'b0;

  // reset
  logic logic_rst;
  logic port_rst;

  voq_reset_sync u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .logic_rst (logic_rst),
    .port_rst  (port_rst)
  );

  // state sweep
  logic [ROW_W-1:0]     sweep_row;
  logic                 sweep_done;
  logic                 sweep_active;
  logic                 sweep_last;
  logic [INITIAL_W-1:0] initial_credits [LANES];
  logic                 sweep_rst;

  // the sweep selects the write data of all eight banks, so it takes a registered copy of the reset
  // instead of logic_rst itself, whose fan-out to every register left that path short at SS
  always_ff @(posedge clk) begin
    sweep_rst <= logic_rst;
  end

  assign sweep_active = !sweep_done && !sweep_rst;
  assign sweep_last = sweep_active && sweep_row == {ROW_W{1'b1}};

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      sweep_row <= '0;
      sweep_done <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_row <= sweep_row + 1'b1;
      end
      if (sweep_last) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // enqueue fifos, each entry carrying its bank
  localparam int ENTRY_W = 3 + QUEUE_W + PTR_W;

  logic [LANES-1:0]   head_valid;
  logic [2:0]         head_bank [LANES];
  logic [QUEUE_W-1:0] head_queue [LANES];
  logic [ROW_W-1:0]   head_row [LANES];
  logic [PTR_W-1:0]   head_pointer [LANES];
  logic [LANES-1:0]   pop_any;

  for (genvar l = 0; l < LANES; l++) begin : g_fifo
    logic [QUEUE_W-1:0] push_queue;

    assign push_queue = enq_queue[QUEUE_W*l +: QUEUE_W];

    slice_fifo #(
      .DEPTH (ENQ_FIFO_DEPTH),
      .WIDTH (ENTRY_W)
    ) u_fifo (
      .clk        (clk),
      .logic_rst  (logic_rst),
      .scan_en    (scan_en),
      .push       (enq_valid[l] && !port_rst),
      .push_data  ({push_queue[5:3] ^ push_queue[2:0], push_queue, enq_ptr[PTR_W*l +: PTR_W]}),
      .pop        (pop_any[l]),
      .head_valid (head_valid[l]),
      .head_data  ({head_bank[l], head_queue[l], head_pointer[l]})
    );

    assign head_row[l] = {head_queue[l][9:6], head_queue[l][2:0]};
  end

  // credits go back in the cycle of the pop
  // an initial credit waits while its source pops, since the pop's credit takes the same credit_return pulse
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (logic_rst) begin
        initial_credits[l] <= '0;
      end else if (sweep_last) begin
        initial_credits[l] <= INITIAL_W'(ENQ_FIFO_DEPTH);
      end else if (initial_credits[l] != '0 && !pop_any[l]) begin
        initial_credits[l] <= initial_credits[l] - 1'b1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      credit_return[l] = pop_any[l] || initial_credits[l] != '0;
    end
  end

  // grant register and skid, in arrival order
  logic                     grant_valid_q;
  logic [QUEUE_W-1:0]       grant_queue_q;
  logic [GRANT_COUNT_W-1:0] grant_count_q;
  logic [2:0]               grant_bank;
  logic                     grant_held;
  logic                     grant_hold;
  logic                     skid_valid;
  logic [QUEUE_W-1:0]       skid_queue;
  logic [GRANT_COUNT_W-1:0] skid_count;
  logic [2:0]               skid_bank;
  logic                     grant_arrive;

  assign grant_arrive = grant_valid && !port_rst;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      grant_valid_q <= 1'b0;
      grant_held <= 1'b0;
      skid_valid <= 1'b0;
    end else if (grant_hold) begin
      grant_held <= 1'b1;
      skid_valid <= grant_arrive;
    end else begin
      grant_valid_q <= skid_valid || grant_arrive;
      grant_held <= 1'b0;
      skid_valid <= skid_valid && grant_arrive;
    end
  end

  always_ff @(posedge clk) begin
    skid_queue <= grant_queue;
    skid_count <= grant_count;
    skid_bank <= grant_queue[5:3] ^ grant_queue[2:0];
    if (!grant_hold) begin
      grant_queue_q <= skid_valid ? skid_queue : grant_queue;
      grant_count_q <= skid_valid ? skid_count : grant_count;
      grant_bank <= skid_valid ? skid_bank : grant_queue[5:3] ^ grant_queue[2:0];
    end
  end

  // shared updater stages
  logic               shared_e2_valid;
  logic [2:0]         shared_e2_bank;
  logic [ROW_W-1:0]   shared_e2_row;
  logic               shared_e3_valid;
  logic [2:0]         shared_e3_bank;
  logic [ROW_W-1:0]   shared_e3_row;
  logic               shared_e4_valid;
  logic [2:0]         shared_e4_bank;
  logic [ROW_W-1:0]   shared_e4_row;
  logic [61:0]        shared_e4_word;
  logic               shared_e4_active;
  logic [BANKS-1:0]   shared_e2_hit;
  logic [BANKS-1:0]   shared_e3_hit;
  logic [BANKS-1:0]   shared_e4_hit;

  // bank ports
  logic [BANKS-1:0]         lane_valid;
  logic [ROW_W-1:0]         lane_row [BANKS];
  logic [BANKS-1:0]         lane_read;
  logic [BANKS-1:0]         read_enable;
  logic [ROW_W-1:0]         read_row [BANKS];
  logic [LANES-1:0]         bank_pop [BANKS];
  logic [3:0]               window_valid [BANKS];
  logic [4*ROW_W-1:0]       window_row [BANKS];
  logic [BANKS-1:0]         lane_grant;
  logic [BANKS-1:0]         lane_request_try;
  logic [BANKS:0]           request_made;
  logic [REQ_COUNT_W-1:0]   request_count [BANKS+1];
  logic [PTR_W-1:0]         request_head [BANKS+1];
  logic [BANKS:0]           request_head_valid;
  logic [BANKS:0]           grant_error;
  logic [LANES-1:0]         bank_link_valid [BANKS];
  logic [LANES*PTR_W-1:0]   bank_link_addr [BANKS];
  logic [61:0]              bank_word [BANKS];
  logic [BANKS-1:0]         landing_valid;
  logic [ROW_W-1:0]         landing_row [BANKS];
  logic [61:0]              landing_word [BANKS];
  logic [BANKS-1:0]         landed_valid;
  logic [ROW_W-1:0]         landed_row [BANKS];
  logic [61:0]              landed_word [BANKS];
  logic [BANKS-1:0]         active_valid;
  logic [BANKS*ROW_W-1:0]   active_row;
  logic [BANKS-1:0]         active_value;

  // e1, scan offer and grant
  logic               scan_offer_valid;
  logic [QUEUE_W-1:0] scan_offer_queue;
  logic               scan_take;
  logic [2:0]         scan_bank;
  logic [ROW_W-1:0]   scan_row;
  logic               grant_take;
  logic [ROW_W-1:0]   grant_row;

  assign grant_take = grant_valid_q && sweep_done;
  assign grant_row = {grant_queue_q[9:6], grant_queue_q[2:0]};
  assign scan_take = scan_offer_valid && sweep_done;
  assign scan_bank = scan_offer_queue[5:3] ^ scan_offer_queue[2:0];
  assign scan_row = {scan_offer_queue[9:6], scan_offer_queue[2:0]};

  // shared results that reach the write port
  // a shared result is not written when a younger shared update of its queue is one or two stages behind it, since
  // that update takes the word by forwarding; a grant stream to one queue then leaves the bank's write port free
  logic             shared_e3_superseded;
  logic             shared_e4_superseded;
  logic [BANKS-1:0] shared_e3_write;
  logic [BANKS-1:0] shared_e4_write;

  assign shared_e3_superseded = (shared_e2_hit & shared_e3_hit) != '0 && shared_e2_row == shared_e3_row;
  assign shared_e4_superseded = ((shared_e3_hit & shared_e4_hit) != '0 && shared_e3_row == shared_e4_row) || ((shared_e2_hit & shared_e4_hit) != '0 && shared_e2_row == shared_e4_row);
  assign shared_e3_write = shared_e3_hit & {BANKS{!shared_e3_superseded}};
  assign shared_e4_write = shared_e4_hit & {BANKS{!shared_e4_superseded}};

  // e1, window checks
  // every fifo head, the grant and the scan offer is checked against the rows in flight in its own bank, in
  // parallel with the selection, so that no compare waits for the pick
  localparam int CHECKS = LANES + 2;
  localparam int GRANT_CHECK = LANES;
  localparam int SCAN_CHECK = LANES + 1;

  logic [2:0]        check_bank [CHECKS];
  logic [ROW_W-1:0]  check_row [CHECKS];
  logic [CHECKS-1:0] check_window;
  logic [CHECKS-1:0] check_lane_e2;
  logic [CHECKS-1:0] check_lane_held;
  logic [CHECKS-1:0] check_shared_e2;
  logic [CHECKS-1:0] check_shared_e3;
  logic [CHECKS-1:0] check_deferred_clear;
  logic [CHECKS-1:0] check_other_e2;
  logic [CHECKS-1:0] check_other_e3;
  logic [CHECKS-1:0] check_other_e4;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      check_bank[l] = head_bank[l];
      check_row[l] = head_row[l];
    end
    check_bank[GRANT_CHECK] = grant_bank;
    check_row[GRANT_CHECK] = grant_row;
    check_bank[SCAN_CHECK] = scan_bank;
    check_row[SCAN_CHECK] = scan_row;
  end

  always_comb begin
    for (int c = 0; c < CHECKS; c++) begin
      logic [3:0]         held_valid;
      logic [4*ROW_W-1:0] held_row;
      logic [3:0]         lane_hit;
      logic [3:0]         lane_other;
      logic [2:0]         shared_here;
      logic [2:0]         shared_hit;

      held_valid = '0;
      held_row = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (check_bank[c] == 3'(b)) begin
          held_valid = held_valid | window_valid[b];
          held_row = held_row | window_row[b];
        end
      end
      for (int k = 0; k < 4; k++) begin
        lane_hit[k] = held_valid[k] && held_row[ROW_W*k +: ROW_W] == check_row[c];
        lane_other[k] = held_valid[k] && held_row[ROW_W*k +: ROW_W] != check_row[c];
      end

      shared_here[0] = shared_e2_hit[check_bank[c]];
      shared_here[1] = shared_e3_hit[check_bank[c]];
      shared_here[2] = shared_e4_hit[check_bank[c]];
      shared_hit[0] = shared_here[0] && shared_e2_row == check_row[c];
      shared_hit[1] = shared_here[1] && shared_e3_row == check_row[c];
      shared_hit[2] = shared_here[2] && shared_e4_row == check_row[c];

      check_window[c] = lane_hit != '0 || shared_hit != '0;
      check_lane_e2[c] = lane_hit[0];
      check_shared_e2[c] = shared_hit[0];
      check_shared_e3[c] = shared_hit[1];

      // the shared updater forwards a lane result only from the write port, so it leaves a queue whose lane result is
      // in e2 or deferred, or reaches e4 beside a written shared result
      check_lane_held[c] = lane_hit[0] || lane_hit[3] || (lane_hit[1] && shared_e3_write[check_bank[c]]) || (lane_hit[2] && shared_e4_write[check_bank[c]]);

      // another row may stay in e2, e3 or e4 unless the shared result of that stage is written and pushes it into
      // deferred; a shared update started in this cycle for the queue of shared_e2 or shared_e3 leaves that result
      // unwritten, which clear_grant and clear_scan add for the grant and the offer
      check_deferred_clear[c] = !lane_other[3];
      check_other_e2[c] = lane_other[0] && shared_here[0];
      check_other_e3[c] = lane_other[1] && shared_e3_write[check_bank[c]];
      check_other_e4[c] = lane_other[2] && shared_e4_write[check_bank[c]];
    end
  end

  // bank clear for the queue of head l as the enqueue queue, with the grant or the offer starting in the shared updater
  logic [LANES-1:0] clear_grant;
  logic [LANES-1:0] clear_scan;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      clear_grant[l] = check_deferred_clear[l] && !(check_other_e2[l] && !check_shared_e2[GRANT_CHECK]) && !(check_other_e3[l] && !check_shared_e3[GRANT_CHECK]) && !check_other_e4[l];
      clear_scan[l] = check_deferred_clear[l] && !(check_other_e2[l] && !check_shared_e2[SCAN_CHECK]) && !(check_other_e3[l] && !check_shared_e3[SCAN_CHECK]) && !check_other_e4[l];
    end
  end

  // e1, enqueue selection per bank
  logic [1:0]       pick_pointer [BANKS];
  logic [BANKS-1:0] pick_valid;
  logic [LANES-1:0] picked [BANKS];
  logic [LANES-1:0] picked_any;
  logic [ROW_W-1:0] pick_row [BANKS];
  logic [BANKS-1:0] pick_in_window;
  logic [LANES-1:0] head_equal [LANES];

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int l = 0; l < LANES; l++) begin
        head_equal[j][l] = head_queue[j] == head_queue[l];
      end
    end
  end

  always_comb begin
    picked_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      logic [LANES-1:0] candidate;
      logic [1:0]       first;

      for (int l = 0; l < LANES; l++) begin
        candidate[l] = head_valid[l] && head_bank[l] == 3'(b);
      end
      first = pick_pointer[b];
      for (int i = LANES - 1; i >= 0; i--) begin
        if (candidate[2'(pick_pointer[b] + 2'(i))]) begin
          first = 2'(pick_pointer[b] + 2'(i));
        end
      end
      pick_valid[b] = |candidate;
      picked[b] = candidate & (LANES'(1) << first);
      picked_any = picked_any | picked[b];

      pick_row[b] = '0;
      pick_in_window[b] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        if (picked[b][l]) begin
          pick_row[b] = pick_row[b] | head_row[l];
          pick_in_window[b] = pick_in_window[b] | check_window[l];
        end
      end
    end
  end

  // e1, grant placement
  logic [LANES-1:0] head_in_grant_bank;
  logic             grant_zero;
  logic             grant_merge;
  logic             grant_into_e2;
  logic             grant_quiet;
  logic             grant_join;
  logic             grant_add;
  logic             grant_new;
  logic             grant_alone;
  logic             grant_can_share;
  logic             grant_fit;
  logic             grant_steal;
  logic             grant_shared;
  logic             grant_lane;
  logic             grant_pick_window;
  logic             grant_pick_clear;
  logic [BANKS:0]   e2_grant_lane;
  logic [BANKS-1:0] e2_grant_only;
  logic             scan_waited;
  logic             scan_grant_here;

  always_comb begin
    grant_merge = 1'b0;
    grant_pick_window = 1'b0;
    grant_pick_clear = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      head_in_grant_bank[l] = head_valid[l] && head_bank[l] == grant_bank;
      if (picked_any[l] && head_in_grant_bank[l]) begin
        grant_merge = grant_merge | (head_queue[l] == grant_queue_q);
        grant_pick_window = grant_pick_window | check_window[l];
        grant_pick_clear = grant_pick_clear | clear_grant[l];
      end
    end
  end

  // a grant of 0 changes nothing, and a grant whose queue has a grant-only update in e2 adds its count to that update
  assign grant_zero = grant_count_q == '0;
  assign grant_into_e2 = (check_lane_e2[GRANT_CHECK] && e2_grant_only[grant_bank]) || (check_shared_e2[GRANT_CHECK] && e2_grant_lane[SHARED]);
  assign grant_quiet = grant_zero || grant_merge || grant_into_e2;
  assign grant_join = grant_take && !grant_zero && grant_merge;
  assign grant_add = grant_take && !grant_zero && !grant_merge && grant_into_e2;
  assign grant_new = grant_take && !grant_quiet;

  // an offer that waited in another bank keeps the shared updater for itself, so the grant takes its bank lane in
  // that cycle; an offer in the grant's own bank cannot be placed beside a grant with an update of its own anyway
  assign grant_alone = head_in_grant_bank == '0;
  assign grant_can_share = !(scan_waited && !scan_grant_here) && !check_lane_held[GRANT_CHECK];
  assign grant_fit = grant_can_share && grant_pick_clear && (grant_pick_window || check_window[GRANT_CHECK]);

  // a blocked grant waits one cycle, once, so that the bank lane serves its enqueue queue; it does not wait beside an
  // offer that waits in its bank, which would otherwise find the grant's bank taken in the cycle after
  assign grant_hold = grant_new && !grant_alone && !grant_fit && !grant_held && !skid_valid && !(scan_waited && scan_grant_here);
  assign grant_steal = grant_new && !grant_alone && !grant_fit && !grant_hold;
  assign grant_shared = grant_new && grant_can_share && !grant_hold;
  assign grant_lane = grant_new && !grant_can_share && !grant_hold;

  // e1, scan placement
  logic [LANES-1:0] head_in_scan_bank;
  logic             scan_lane_free;
  logic             scan_steal_free;
  logic             scan_can_share;
  logic             scan_match;
  logic             scan_merge;
  logic             scan_alone;
  logic             scan_fit;
  logic             scan_contend;
  logic             scan_steal;
  logic             scan_steal_lane;
  logic             scan_shared;
  logic             scan_placed;
  logic             scan_hold;
  logic             scan_turn;
  logic             scan_pick_window;
  logic             scan_pick_clear;

  always_comb begin
    scan_match = 1'b0;
    scan_pick_window = 1'b0;
    scan_pick_clear = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      head_in_scan_bank[l] = head_valid[l] && head_bank[l] == scan_bank;
      if (picked_any[l] && head_in_scan_bank[l]) begin
        scan_match = scan_match | (head_queue[l] == scan_offer_queue);
        scan_pick_window = scan_pick_window | check_window[l];
        scan_pick_clear = scan_pick_clear | clear_scan[l];
      end
    end
  end

  // the offer leaves alone a bank whose grant takes an update of its own, and the shared updater to any such grant
  // unless the offer has waited
  assign scan_grant_here = grant_take && grant_bank == scan_bank;
  assign scan_lane_free = !scan_grant_here || grant_quiet;
  assign scan_steal_free = !scan_grant_here || grant_zero || (grant_into_e2 && !grant_merge);
  assign scan_can_share = ((scan_waited && !scan_grant_here) || !grant_new) && !check_lane_held[SCAN_CHECK];
  assign scan_merge = scan_take && scan_lane_free && scan_match;
  assign scan_alone = scan_take && scan_lane_free && head_in_scan_bank == '0;
  assign scan_fit = scan_can_share && scan_pick_clear && (scan_pick_window || check_window[SCAN_CHECK]);

  // an offer that waited and finds no room beside the enqueue queue takes the bank from the heads in every other
  // such cycle, so that neither the offer nor the heads wait without bound
  assign scan_contend = scan_take && scan_waited && scan_steal_free && !scan_match && head_in_scan_bank != '0 && !scan_fit;
  assign scan_steal = scan_contend && scan_turn;
  assign scan_steal_lane = scan_steal && check_lane_held[SCAN_CHECK];
  assign scan_shared = (scan_take && scan_lane_free && !scan_match && head_in_scan_bank != '0 && scan_fit) || (scan_steal && !check_lane_held[SCAN_CHECK]);
  assign scan_placed = scan_merge || scan_alone || scan_shared || scan_steal_lane;

  // an offer that is not placed stays in the offer register and the scan stops until it is
  assign scan_hold = scan_take && !scan_placed;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      scan_waited <= 1'b0;
      scan_turn <= 1'b0;
    end else begin
      scan_waited <= scan_hold;
      if (scan_contend) begin
        scan_turn <= !scan_turn;
      end
    end
  end

  // e1, pops
  logic [BANKS-1:0] bank_stolen;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_stolen[b] = (grant_steal && grant_bank == 3'(b)) || (scan_steal && scan_bank == 3'(b));
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic taken;

      taken = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        if (picked_any[j] && head_equal[j][l] && !(grant_steal && head_in_grant_bank[j]) && !(scan_steal && head_in_scan_bank[j])) begin
          taken = 1'b1;
        end
      end
      pop_any[l] = sweep_done && head_valid[l] && taken;
    end
  end

  // e1, bank lanes and read ports
  // a bank reads for at most one of its lane and the shared updater, because every rule that starts both leaves one
  // of the two queues in the window
  logic             shared_go;
  logic [2:0]       shared_bank;
  logic [ROW_W-1:0] shared_row;
  logic             shared_read;

  assign shared_go = grant_shared || scan_shared;
  assign shared_bank = grant_shared ? grant_bank : scan_bank;
  assign shared_row = grant_shared ? grant_row : scan_row;
  assign shared_read = grant_shared ? !check_window[GRANT_CHECK] : !check_window[SCAN_CHECK];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic grant_here;
      logic scan_here;
      logic enqueue_here;
      logic grant_lane_here;
      logic scan_lane_here;

      grant_here = grant_take && grant_bank == 3'(b);
      scan_here = scan_take && scan_bank == 3'(b);
      enqueue_here = pick_valid[b] && sweep_done && !bank_stolen[b];
      grant_lane_here = grant_here && grant_lane;
      scan_lane_here = scan_here && (scan_alone || scan_steal_lane);

      lane_valid[b] = enqueue_here || grant_lane_here || scan_lane_here;
      if (grant_lane_here) begin
        lane_row[b] = grant_row;
        lane_read[b] = !check_window[GRANT_CHECK];
      end else if (enqueue_here) begin
        lane_row[b] = pick_row[b];
        lane_read[b] = !pick_in_window[b];
      end else begin
        lane_row[b] = scan_row;
        lane_read[b] = scan_lane_here && !check_window[SCAN_CHECK];
      end

      if (grant_here && (grant_lane || grant_shared) && !check_window[GRANT_CHECK]) begin
        read_enable[b] = 1'b1;
        read_row[b] = grant_row;
      end else if (enqueue_here && !pick_in_window[b]) begin
        read_enable[b] = 1'b1;
        read_row[b] = pick_row[b];
      end else begin
        read_enable[b] = scan_here && (scan_lane_here || scan_shared) && !check_window[SCAN_CHECK];
        read_row[b] = scan_row;
      end

      for (int l = 0; l < LANES; l++) begin
        bank_pop[b][l] = pop_any[l] && head_bank[l] == 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (logic_rst) begin
        pick_pointer[b] <= '0;
      end else if (pick_valid[b] && sweep_done && !bank_stolen[b]) begin
        for (int l = 0; l < LANES; l++) begin
          if (picked[b][l]) begin
            pick_pointer[b] <= 2'(l + 1);
          end
        end
      end
    end
  end

  // e2 and e3 registers of the grant, the scan offer and the sources
  logic [GRANT_COUNT_W-1:0] e2_grant_count;
  logic [BANKS:0]           e3_grant_lane;
  logic [GRANT_SUM_W-1:0]   e3_grant_count;
  logic [BANKS:0]           e2_scan_lane;
  logic [QUEUE_W-1:0]       e2_scan_queue;
  logic [BANKS:0]           e3_scan_lane;
  logic [QUEUE_W-1:0]       e3_scan_queue;
  logic [LANES*PTR_W-1:0]   e2_source_pointer;
  logic [LANES*PTR_W-1:0]   e3_source_pointer;
  logic                     shared_e2_read;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      e2_grant_lane <= '0;
      e2_grant_only <= '0;
      e3_grant_lane <= '0;
      e2_scan_lane <= '0;
      e3_scan_lane <= '0;
      shared_e2_valid <= 1'b0;
      shared_e3_valid <= 1'b0;
      shared_e4_valid <= 1'b0;
      shared_e2_hit <= '0;
      shared_e3_hit <= '0;
      shared_e4_hit <= '0;
    end else begin
      for (int lane = 0; lane < BANKS; lane++) begin
        e2_grant_lane[lane] <= (grant_join || grant_lane) && grant_bank == 3'(lane);
        e2_grant_only[lane] <= grant_lane && grant_bank == 3'(lane);
        e2_scan_lane[lane] <= (scan_merge || scan_alone || scan_steal_lane) && scan_bank == 3'(lane);
      end
      e2_grant_lane[SHARED] <= grant_shared;
      e2_scan_lane[SHARED] <= scan_shared;
      e3_grant_lane <= e2_grant_lane;
      e3_scan_lane <= e2_scan_lane;
      shared_e2_valid <= shared_go;
      shared_e3_valid <= shared_e2_valid;
      shared_e4_valid <= shared_e3_valid;
      for (int b = 0; b < BANKS; b++) begin
        shared_e2_hit[b] <= shared_go && shared_bank == 3'(b);
      end
      shared_e3_hit <= shared_e2_hit;
      shared_e4_hit <= shared_e3_hit;
    end
  end

  always_ff @(posedge clk) begin
    e2_grant_count <= grant_count_q;
    e3_grant_count <= grant_add ? GRANT_SUM_W'(e2_grant_count) + GRANT_SUM_W'(grant_count_q) : GRANT_SUM_W'(e2_grant_count);
    e2_scan_queue <= scan_offer_queue;
    e3_scan_queue <= e2_scan_queue;
    for (int l = 0; l < LANES; l++) begin
      e2_source_pointer[PTR_W*l +: PTR_W] <= head_pointer[l];
    end
    e3_source_pointer <= e2_source_pointer;
    shared_e2_bank <= shared_bank;
    shared_e2_row <= shared_row;
    shared_e2_read <= shared_read;
    shared_e3_bank <= shared_e2_bank;
    shared_e3_row <= shared_e2_row;
    shared_e4_bank <= shared_e3_bank;
    shared_e4_row <= shared_e3_row;
  end

  // request gate
  logic [3:0] request_credits;
  logic [3:0] request_threshold;
  logic       request_gate;

  assign request_threshold = 4'd1;
  assign request_gate = request_credits >= request_threshold;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lane_grant[b] = e3_grant_lane[b];
      lane_request_try[b] = e3_scan_lane[b] && request_gate;
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    slice_bank u_bank (
      .clk                (clk),
      .logic_rst          (logic_rst),
      .scan_en            (scan_en),
      .sweep_active       (sweep_active),
      .sweep_row          (sweep_row),
      .pop                (bank_pop[b]),
      .lane_valid         (lane_valid[b]),
      .lane_row           (lane_row[b]),
      .lane_read          (lane_read[b]),
      .read_enable        (read_enable[b]),
      .read_row           (read_row[b]),
      .window_valid       (window_valid[b]),
      .window_row         (window_row[b]),
      .shared_e3_hit      (shared_e3_hit[b]),
      .shared_e3_row      (shared_e3_row),
      .shared_e4_hit      (shared_e4_hit[b]),
      .shared_e4_write    (shared_e4_write[b]),
      .shared_e4_row      (shared_e4_row),
      .shared_e4_word     (shared_e4_word),
      .lane_grant         (lane_grant[b]),
      .grant_count        (e3_grant_count),
      .lane_request_try   (lane_request_try[b]),
      .source_pointer     (e3_source_pointer),
      .request_made       (request_made[b]),
      .request_count      (request_count[b]),
      .request_head       (request_head[b]),
      .request_head_valid (request_head_valid[b]),
      .grant_error        (grant_error[b]),
      .link_valid         (bank_link_valid[b]),
      .link_addr          (bank_link_addr[b]),
      .bank_word          (bank_word[b]),
      .landing_valid      (landing_valid[b]),
      .landing_row        (landing_row[b]),
      .landing_word       (landing_word[b]),
      .landed_valid       (landed_valid[b]),
      .landed_row         (landed_row[b]),
      .landed_word        (landed_word[b]),
      .active_valid       (active_valid[b]),
      .active_row         (active_row[ROW_W*b +: ROW_W]),
      .active_value       (active_value[b])
    );
  end

  // e2, shared updater forwarding
  logic        shared_match_own;
  logic        shared_match_previous;
  logic        shared_match_landing;
  logic        shared_match_landed;
  logic [2:0]  shared_e3_source;
  logic [61:0] shared_e3_forward;

  logic             shared_landing_valid;
  logic [ROW_W-1:0] shared_landing_row;
  logic [61:0]      shared_landing_word;
  logic             shared_landed_valid;
  logic [ROW_W-1:0] shared_landed_row;
  logic [61:0]      shared_landed_word;
  logic [61:0]      shared_bank_word;

  // one-hot bank selects keep the bank registers off the wide multiplexers
  always_comb begin
    shared_landing_valid = 1'b0;
    shared_landing_row = '0;
    shared_landing_word = '0;
    shared_landed_valid = 1'b0;
    shared_landed_row = '0;
    shared_landed_word = '0;
    shared_bank_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (shared_e2_hit[b]) begin
        shared_landing_valid = shared_landing_valid | landing_valid[b];
        shared_landing_row = shared_landing_row | landing_row[b];
        shared_landing_word = shared_landing_word | landing_word[b];
        shared_landed_valid = shared_landed_valid | landed_valid[b];
        shared_landed_row = shared_landed_row | landed_row[b];
        shared_landed_word = shared_landed_word | landed_word[b];
      end
      if (shared_e3_hit[b]) begin
        shared_bank_word = shared_bank_word | bank_word[b];
      end
    end
  end

  // shared_e4 of the same queue is taken whether or not it is written in this cycle, since a younger update of its
  // queue leaves it unwritten
  assign shared_match_own = (shared_e3_hit & shared_e2_hit) != '0 && shared_e3_row == shared_e2_row;
  assign shared_match_previous = (shared_e4_hit & shared_e2_hit) != '0 && shared_e4_row == shared_e2_row;
  assign shared_match_landing = shared_landing_valid && shared_landing_row == shared_e2_row;
  assign shared_match_landed = shared_landed_valid && shared_landed_row == shared_e2_row;

  always_ff @(posedge clk) begin
    if (shared_match_own) begin
      shared_e3_source <= 3'b001;
    end else if (shared_match_previous || shared_match_landing || shared_match_landed) begin
      shared_e3_source <= 3'b010;
    end else begin
      shared_e3_source <= 3'b100;
    end
    if (shared_match_previous) begin
      shared_e3_forward <= shared_e4_word;
    end else if (shared_match_landing) begin
      shared_e3_forward <= shared_landing_word;
    end else begin
      shared_e3_forward <= shared_landed_word;
    end
  end

  // e3, shared updater
  logic [61:0]      shared_word;
  logic [61:0]      shared_result;
  logic             shared_active;
  logic             unused_shared_linked;
  logic [PTR_W-1:0] unused_shared_tail;

  assign shared_word = ({62{shared_e3_source[0]}} & shared_e4_word) | ({62{shared_e3_source[1]}} & shared_e3_forward) | ({62{shared_e3_source[2]}} & shared_bank_word);

  slice_update u_shared_update (
    .word               (shared_word),
    .grant              (e3_grant_lane[SHARED]),
    .grant_count        (e3_grant_count),
    .request_try        (e3_scan_lane[SHARED] && request_gate),
    .enqueue_count      (3'd0),
    .first_pointer      ('0),
    .last_pointer       ('0),
    .result             (shared_result),
    .request_made       (request_made[SHARED]),
    .request_count      (request_count[SHARED]),
    .request_head       (request_head[SHARED]),
    .request_head_valid (request_head_valid[SHARED]),
    .grant_error        (grant_error[SHARED]),
    .active             (shared_active),
    .linked             (unused_shared_linked),
    .tail               (unused_shared_tail)
  );

  always_ff @(posedge clk) begin
    shared_e4_word <= shared_result;
    shared_e4_active <= shared_active;
  end

  // request credits
  logic request_spent;
  logic request_returned;

  assign request_spent = |request_made;
  assign request_returned = req_credit && !port_rst;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      request_credits <= '0;
    end else if (sweep_last) begin
      request_credits <= 4'(REQ_CREDITS);
    end else begin
      request_credits <= request_credits - 4'(request_spent) + 4'(request_returned);
    end
  end

  // request register
  logic [REQ_COUNT_W-1:0] request_count_any;
  logic [PTR_W-1:0]       request_head_any;
  logic                   request_head_valid_any;

  always_comb begin
    request_count_any = '0;
    request_head_any = '0;
    request_head_valid_any = 1'b0;
    for (int lane = 0; lane <= BANKS; lane++) begin
      if (request_made[lane]) begin
        request_count_any = request_count_any | request_count[lane];
        request_head_any = request_head_any | request_head[lane];
        request_head_valid_any = request_head_valid_any | request_head_valid[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= request_spent;
    end
  end

  always_ff @(posedge clk) begin
    req_queue <= e3_scan_queue;
    req_count <= request_count_any;
    req_head <= request_head_any;
    req_head_valid <= request_head_valid_any;
  end

  // link writes
  logic [LANES-1:0]       link_valid_any;
  logic [LANES*PTR_W-1:0] link_addr_any;

  always_comb begin
    link_valid_any = '0;
    link_addr_any = '0;
    for (int b = 0; b < BANKS; b++) begin
      link_valid_any = link_valid_any | bank_link_valid[b];
      link_addr_any = link_addr_any | bank_link_addr[b];
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      link_valid <= '0;
    end else begin
      link_valid <= link_valid_any;
    end
  end

  always_ff @(posedge clk) begin
    link_addr <= link_addr_any;
    link_next <= e3_source_pointer;
  end

  // active bitmap and scan
  slice_scan u_scan (
    .clk                (clk),
    .logic_rst          (logic_rst),
    .enable             (sweep_done),
    .hold               (scan_hold),
    .bank_write_valid   (active_valid),
    .bank_write_row     (active_row),
    .bank_write_value   (active_value),
    .shared_write_valid (shared_e4_valid),
    .shared_write_queue ({shared_e4_row[6:3], shared_e4_bank ^ shared_e4_row[2:0], shared_e4_row[2:0]}),
    .shared_write_value (shared_e4_active),
    .offer_valid        (scan_offer_valid),
    .offer_queue        (scan_offer_queue)
  );

  // registers
  logic [CFG_DATA_W-2:0] unused_write_data;

  assign unused_write_data = {cfg_wdata[CFG_DATA_W-1:2], cfg_wdata[0]};

  slice_registers u_registers (
    .clk             (clk),
    .logic_rst       (logic_rst),
    .access          (cfg_valid && !port_rst),
    .write           (cfg_write),
    .address         (cfg_addr),
    .write_clear     (cfg_wdata[1]),
    .sweep_done      (sweep_done),
    .request_credits (request_credits),
    .grant_error_set (|grant_error),
    .ack             (cfg_ack),
    .error           (cfg_err),
    .read_data       (cfg_rdata)
  );

`ifndef SYNTHESIS
  // a random start state means nothing until the reset has acted, so the checks below wait for it
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // placement invariants
  always_ff @(posedge clk) begin
    if (reset_seen && !logic_rst) begin
      assert ((request_made & (request_made - 1'b1)) == '0);
      assert (!(scan_shared && grant_shared));
      assert (!(shared_e2_valid && !shared_e2_read && !shared_match_own && !shared_match_previous && !shared_match_landing && !shared_match_landed));
      for (int b = 0; b < BANKS; b++) begin
        assert (!(lane_valid[b] && lane_read[b] && shared_go && shared_bank == 3'(b) && shared_read));
      end
    end
  end

  // the fifo of a source never overflows while its initial credits and the entries it holds fit its depth
  for (genvar l = 0; l < LANES; l++) begin : g_credit_check
    always_ff @(posedge clk) begin
      if (reset_seen && !logic_rst) begin
        assert (int'(initial_credits[l]) + int'(head_valid[l]) + int'(g_fifo[l].u_fifo.count) <= ENQ_FIFO_DEPTH);
      end
    end
  end
`endif

endmodule
