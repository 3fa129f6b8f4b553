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

  // row decoders
  logic [15:0] lane_high [BANKS];
  logic [7:0]  lane_low [BANKS];
  logic [15:0] shared_high [BANKS];
  logic [7:0]  shared_low;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 16; i++) begin
        lane_high[b][i] = bank_write_valid[b] && bank_write_row[ROW_W*b+3 +: 4] == 4'(i);
        shared_high[b][i] = shared_write_valid && (shared_write_queue[5:3] ^ shared_write_queue[2:0]) == 3'(b) && shared_write_queue[9:6] == 4'(i);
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
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      logic [QUEUE_W-1:0] queue;
      logic [2:0]         bank;
      logic               lane_hit;
      logic               shared_hit;

      queue = QUEUE_W'(q);
      bank = queue[5:3] ^ queue[2:0];
      lane_hit = lane_high[bank][queue[9:6]] && lane_low[bank][queue[2:0]];
      shared_hit = shared_high[bank][queue[9:6]] && shared_low[queue[2:0]];
      if (lane_hit) begin
        active[q] <= bank_write_value[bank];
      end else if (shared_hit) begin
        active[q] <= shared_write_value;
      end
    end
  end

  // lowest set bit as a one-hot word, through a prefix or instead of a priority chain
  function automatic logic [31:0] lowest(input logic [31:0] bits);
    logic [31:0] below;

    below = bits << 1;
    for (int step = 1; step < 32; step = step * 2) begin
      below = below | (below << step);
    end
    lowest = bits & ~below;
  endfunction

  function automatic logic [4:0] encode(input logic [31:0] one_hot);
    encode = '0;
    for (int i = 0; i < 32; i++) begin
      if (one_hot[i]) begin
        encode = encode | 5'(i);
      end
    end
  endfunction

  // first set bit at or after a start position
  function automatic logic [31:0] first_from(input logic [31:0] bits, input logic [4:0] start);
    logic [31:0] upper;

    upper = bits & ({32{1'b1}} << start);
    first_from = (|upper) ? lowest(upper) : lowest(bits);
  endfunction

  // queue stage outputs, used by the group stage
  logic [4:0] offer_pointer;
  logic       offer_next;
  logic [4:0] scan_group_index;

  // bit pointers, one a group, written from the offer register a cycle after the offer
  logic [4:0] bit_pointer [32];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 32; g++) begin
      if (logic_rst) begin
        bit_pointer[g] <= '0;
      end else if (offer_valid && offer_queue[9:5] == 5'(g)) begin
        bit_pointer[g] <= offer_pointer;
      end
    end
  end

  // group stage
  logic [31:0] group_any;
  logic [4:0]  group_pointer;
  logic [31:0] group_first;
  logic [4:0]  group_pick;
  logic        scan_group_valid;
  logic [4:0]  picked_pointer;
  logic        picked_in_offer;
  logic [4:0]  scan_pointer;
  logic        same_group;

  always_comb begin
    for (int g = 0; g < 32; g++) begin
      group_any[g] = |active[32*g +: 32];
    end
  end

  assign group_first = first_from(group_any, group_pointer);
  assign group_pick = encode(group_first);

  // the picked group's pointer, taking the offer still in the register, whose write lands at this edge
  always_comb begin
    picked_pointer = '0;
    for (int g = 0; g < 32; g++) begin
      if (group_first[g]) begin
        picked_pointer = picked_pointer | bit_pointer[g];
      end
    end
  end

  assign picked_in_offer = offer_valid && |(group_first & (32'(1) << offer_queue[9:5]));

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      scan_group_valid <= 1'b0;
      group_pointer <= '0;
      same_group <= 1'b0;
    end else if (!hold) begin
      scan_group_valid <= enable && |group_any;
      if (enable && |group_any) begin
        group_pointer <= group_pick + 5'd1;
      end
      same_group <= offer_next && scan_group_index == group_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      scan_group_index <= group_pick;
      scan_pointer <= picked_in_offer ? offer_pointer : picked_pointer;
    end
  end

  // queue stage
  // a group offered in the cycle before takes its pointer from that offer, whose write has not landed yet
  logic [31:0] group_bits;
  logic [4:0]  bit_start;
  logic [4:0]  bit_pick;

  assign group_bits = active[32*scan_group_index +: 32];
  assign bit_start = same_group ? offer_pointer : scan_pointer;
  assign bit_pick = encode(first_from(group_bits, bit_start));
  assign offer_next = enable && scan_group_valid && |group_bits;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      offer_valid <= 1'b0;
      offer_pointer <= '0;
    end else if (!hold) begin
      offer_valid <= offer_next;
      if (offer_next) begin
        offer_pointer <= bit_pick + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      offer_queue <= {scan_group_index, bit_pick};
    end
  end

endmodule
