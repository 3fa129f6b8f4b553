module slice_scan
  import voq_pkg::*;
(
  input  logic                     clk,
  input  logic                     logic_rst,
  input  logic                     enable,
  input  logic                     hold,
  input  logic [BANKS-1:0]         bank_write_valid,
  input  logic [BANKS*ROW_W-1:0]   bank_write_row,
  input  logic [BANKS-1:0]         bank_write_value,
  input  logic                     shared_write_valid,
  input  logic [QUEUE_W-1:0]       shared_write_queue,
  input  logic                     shared_write_value,
  output logic                     offer_valid,
  output logic [QUEUE_W-1:0]       offer_queue
);

  localparam int QUEUES = 1 << QUEUE_W;

  logic [QUEUES-1:0] active;

  // row decoders, each write also decoded with its value
  logic [15:0] lane_high [BANKS];
  logic [15:0] lane_set_high [BANKS];
  logic [7:0]  lane_low [BANKS];
  logic [15:0] shared_high [BANKS];
  logic [15:0] shared_set_high [BANKS];
  logic [7:0]  shared_low;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 16; i++) begin
        lane_high[b][i] = bank_write_valid[b] && bank_write_row[ROW_W*b+3 +: 4] == 4'(i);
        lane_set_high[b][i] = lane_high[b][i] && bank_write_value[b];
        shared_high[b][i] = shared_write_valid && (shared_write_queue[5:3] ^ shared_write_queue[2:0]) == 3'(b) && shared_write_queue[9:6] == 4'(i);
        shared_set_high[b][i] = shared_high[b][i] && shared_write_value;
      end
      for (int i = 0; i < 8; i++) begin
        lane_low[b][i] = bank_write_row[ROW_W*b +: 3] == 3'(i);
      end
    end
    for (int i = 0; i < 8; i++) begin
      shared_low[i] = shared_write_queue[2:0] == 3'(i);
    end
  end

  // bitmap
  // a bank lane result and a shared result never write one queue in the same cycle, so a write clears the bit and
  // a write of 1 sets it, without a priority between the two
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [QUEUE_W-1:0] queue;
      logic [2:0]         bank;
      logic               clear;
      logic               set;

      queue = QUEUE_W'(q);
      bank = queue[5:3] ^ queue[2:0];
      clear = (lane_high[bank][queue[9:6]] && lane_low[bank][queue[2:0]]) || (shared_high[bank][queue[9:6]] && shared_low[queue[2:0]]);
      set = (lane_set_high[bank][queue[9:6]] && lane_low[bank][queue[2:0]]) || (shared_set_high[bank][queue[9:6]] && shared_low[queue[2:0]]);
      active[q] <= set || (active[q] && !clear);
    end
  end

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    encode = '0;
    for (int i = 0; i < 32; i++) begin
      if (one_hot[i]) begin
        encode = encode | 5'(i);
      end
    end
  endfunction

  // every position above the lowest set bit, through a prefix or instead of a priority chain
  function automatic logic [31:0] above_lowest(input logic [31:0] bits);
    logic [31:0] above;

    above = bits << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      above = above | (above << step);
    end
    above_lowest = above;
  endfunction

  // lowest set bit as a one-hot word
  function automatic logic [31:0] lowest(input logic [31:0] bits);
    lowest = bits & ~above_lowest(bits);
  endfunction

  // first set bit at or after a start position
  function automatic logic [31:0] first_from(input logic [31:0] bits, input logic [4:0] start);
    logic [31:0] upper;

    upper = bits & ({32{1'b1}} << start);
    first_from = (|upper) ? lowest(upper) : lowest(bits);
  endfunction

  // queue stage output, used by the group stage
  logic walk_next;

  // group stage
  // the stage stays on a group until the queue stage has offered the group's last set bit
  logic [31:0] group_any;
  logic [4:0]  group_pointer;
  logic [31:0] group_first;
  logic [4:0]  group_pick;
  logic        scan_group_valid;
  logic [31:0] scan_group;
  logic [4:0]  scan_group_index;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_any[g] = |active[32*g +: 32];
    end
  end

  assign group_first = first_from(group_any, group_pointer);
  assign group_pick = encode(group_first);

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      scan_group_valid <= 1'b0;
      group_pointer <= '0;
    end else if (!hold && !walk_next) begin
      scan_group_valid <= enable && |group_any;
      if (enable && |group_any) begin
        group_pointer <= group_pick + 5'd1;
      end
    end
  end

  // the group is kept one-hot, so that its word is taken by an and-or instead of a multiplexer tree
  always_ff @(posedge clk) begin
    if (!hold && !walk_next) begin
      scan_group <= group_first;
    end
  end

  assign scan_group_index = encode(scan_group);

  // queue stage
  // each visit of a group walks its set bits upwards from bit 0
  logic [31:0] group_bits;
  logic [31:0] walk_bits;
  logic [31:0] walk_above;
  logic [4:0]  bit_pointer;
  logic [4:0]  bit_pick;
  logic        offer_next;

  always_comb begin
    group_bits = '0;
    for (int g = 0; g < 32; g++) begin
      if (scan_group[g]) begin
        group_bits = group_bits | active[32*g +: 32];
      end
    end
  end

  assign walk_bits = group_bits & ({32{1'b1}} << bit_pointer);
  assign walk_above = above_lowest(walk_bits);
  assign bit_pick = encode(walk_bits & ~walk_above);
  assign offer_next = enable && scan_group_valid && |walk_bits;
  assign walk_next = offer_next && |(walk_bits & walk_above);

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      offer_valid <= 1'b0;
      bit_pointer <= '0;
    end else if (!hold) begin
      offer_valid <= offer_next;
      bit_pointer <= walk_next ? bit_pick + 5'd1 : 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      offer_queue <= {scan_group_index, bit_pick};
    end
  end

`ifndef SYNTHESIS
  // a random start state means nothing until the reset has acted, so the check below waits for it
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // one queue is never written by a bank lane and the shared updater at once
  always_ff @(posedge clk) begin
    if (reset_seen && !logic_rst) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(bank_write_valid[b] && shared_write_valid && (shared_write_queue[5:3] ^ shared_write_queue[2:0]) == 3'(b) && bank_write_row[ROW_W*b +: ROW_W] == {shared_write_queue[9:6], shared_write_queue[2:0]}));
      end
    end
  end
`endif

endmodule
