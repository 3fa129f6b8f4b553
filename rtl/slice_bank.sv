module slice_bank
  import voq_pkg::*;
(
  input  logic                     clk,
  input  logic                     logic_rst,
  input  logic                     scan_en,

  input  logic                     sweep_active,
  input  logic [ROW_W-1:0]         sweep_row,

  input  logic [LANES-1:0]         pop,
  input  logic                     lane_valid,
  input  logic [ROW_W-1:0]         lane_row,
  input  logic                     lane_read,
  input  logic                     read_enable,
  input  logic [ROW_W-1:0]         read_row,
  output logic [3:0]               window_valid,
  output logic [4*ROW_W-1:0]       window_row,

  input  logic                     shared_e3_hit,
  input  logic [ROW_W-1:0]         shared_e3_row,
  input  logic                     shared_e4_hit,
  input  logic                     shared_e4_write,
  input  logic [ROW_W-1:0]         shared_e4_row,
  input  logic [61:0]              shared_e4_word,

  input  logic                     lane_grant,
  input  logic [GRANT_SUM_W-1:0]   grant_count,
  input  logic                     lane_request_try,
  input  logic [LANES*PTR_W-1:0]   source_pointer,
  output logic                     request_made,
  output logic [REQ_COUNT_W-1:0]   request_count,
  output logic [PTR_W-1:0]         request_head,
  output logic                     request_head_valid,
  output logic                     grant_error,
  output logic [LANES-1:0]         link_valid,
  output logic [LANES*PTR_W-1:0]   link_addr,
  output logic [61:0]              bank_word,
  output logic                     landing_valid,
  output logic [ROW_W-1:0]         landing_row,
  output logic [61:0]              landing_word,
  output logic                     landed_valid,
  output logic [ROW_W-1:0]         landed_row,
  output logic [61:0]              landed_word,

  output logic                     active_valid,
  output logic [ROW_W-1:0]         active_row,
  output logic                     active_value
);

  localparam logic [61:0] EMPTY_WORD = 62'h1 << 60;

  logic               e2_valid;
  logic [ROW_W-1:0]   e2_row;
  logic               e2_read;
  logic [LANES-1:0]   e2_mask;
  logic [2:0]         e2_count;
  logic               e3_valid;
  logic [ROW_W-1:0]   e3_row;
  logic [5:0]         e3_source;
  logic [LANES-1:0]   e3_mask;
  logic [2:0]         e3_count;
  logic               e4_valid;
  logic [ROW_W-1:0]   e4_row;
  logic [61:0]        e4_word;
  logic               e4_active;
  logic               deferred_valid;
  logic [ROW_W-1:0]   deferred_row;
  logic [61:0]        deferred_word;
  logic               landed1_valid;
  logic [ROW_W-1:0]   landed1_row;
  logic [61:0]        landed1_word;
  logic [61:0]        landed2_word;
  logic [61:0]        bank_data;

  // rows in flight, for the window checks of e1
  assign window_valid = {deferred_valid, e4_valid, e3_valid, e2_valid};
  assign window_row = {deferred_row, e4_row, e3_row, e2_row};

  // bank macro
  logic [63:0]        read_word;
  logic               write_valid;
  logic [ROW_W-1:0]   write_row;
  logic [61:0]        write_word;
  logic [1:0]         unused_reserved;

  assign unused_reserved = read_word[63:62];

  queue_state_ram u_ram (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_row     (read_row),
    .read_word    (read_word),
    .write_enable (write_valid),
    .write_row    (write_row),
    .write_word   ({2'b00, write_word})
  );

  // the macro output holds its word between reads, so the register loads every cycle
  always_ff @(posedge clk) begin
    bank_data <= read_word[61:0];
  end

  assign bank_word = bank_data;
  assign landing_valid = write_valid;
  assign landing_row = write_row;
  assign landing_word = write_word;
  assign landed_valid = landed1_valid;
  assign landed_row = landed1_row;
  assign landed_word = landed1_word;

  // write port and deferred entry
  // a result is not written while the lane's next update of its row is in e3, which takes it by forwarding, so a
  // burst leaves the write port to the deferred entry and the shared updater
  logic superseded;
  logic e4_write;
  logic deferred_write;
  logic deferred_load;
  logic deferred_next_valid;
  logic [ROW_W-1:0] deferred_next_row;

  assign superseded = deferred_valid && e4_valid && deferred_row == e4_row;
  assign e4_write = e4_valid && !(e3_valid && e3_row == e4_row);
  assign deferred_write = deferred_valid && !shared_e4_write && !e4_write;
  assign deferred_load = shared_e4_write && e4_write;
  assign deferred_next_valid = deferred_load || (deferred_valid && !deferred_write && !superseded);
  assign deferred_next_row = deferred_load ? e4_row : deferred_row;

  assign write_valid = sweep_active || shared_e4_write || e4_write || deferred_write;

  always_comb begin
    if (sweep_active) begin
      write_row = sweep_row;
      write_word = EMPTY_WORD;
    end else if (shared_e4_write) begin
      write_row = shared_e4_row;
      write_word = shared_e4_word;
    end else if (e4_write) begin
      write_row = e4_row;
      write_word = e4_word;
    end else begin
      write_row = deferred_row;
      write_word = deferred_word;
    end
  end

  logic deferred_clk;

  voq_clock_gate u_deferred_gate (
    .clk       (clk),
    .enable    (deferred_load),
    .scan_en   (scan_en),
    .gated_clk (deferred_clk)
  );

  always_ff @(posedge deferred_clk) begin
    deferred_row <= e4_row;
    deferred_word <= e4_word;
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      deferred_valid <= 1'b0;
      landed1_valid <= 1'b0;
    end else begin
      deferred_valid <= deferred_next_valid;
      landed1_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    landed1_row <= write_row;
    landed1_word <= write_word;
    landed2_word <= landed1_word;
  end

  // e2, forwarding source
  logic match_e4;
  logic match_shared;
  logic match_deferred;
  logic match_landed1;
  logic match_landed2;
  logic [5:0] source;

  assign match_e4 = e3_valid && e3_row == e2_row;
  assign match_shared = shared_e3_hit && shared_e3_row == e2_row;
  assign match_deferred = deferred_next_valid && deferred_next_row == e2_row;
  assign match_landed1 = write_valid && write_row == e2_row;
  assign match_landed2 = landed1_valid && landed1_row == e2_row;

  always_comb begin
    source = 6'b100000;
    if (match_e4) begin
      source = 6'b000001;
    end else if (match_shared) begin
      source = 6'b000010;
    end else if (match_deferred) begin
      source = 6'b000100;
    end else if (match_landed1) begin
      source = 6'b001000;
    end else if (match_landed2) begin
      source = 6'b010000;
    end
  end

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e2_valid <= lane_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    e2_row <= lane_row;
    e2_read <= lane_read;
    e2_mask <= pop;
    e2_count <= 3'(pop[0]) + 3'(pop[1]) + 3'(pop[2]) + 3'(pop[3]);
    e3_row <= e2_row;
    e3_source <= source;
    e3_mask <= e2_mask;
    e3_count <= e2_count;
  end

  // e3, update
  logic [61:0]      word;
  logic [PTR_W-1:0] pointer [LANES];
  logic [PTR_W-1:0] first_pointer;
  logic [PTR_W-1:0] last_pointer;
  logic [61:0]      result;
  logic             active;
  logic             linked;
  logic [PTR_W-1:0] tail;

  assign word = ({62{e3_source[0]}} & e4_word) | ({62{e3_source[1]}} & shared_e4_word) | ({62{e3_source[2]}} & deferred_word) | ({62{e3_source[3]}} & landed1_word) | ({62{e3_source[4]}} & landed2_word) | ({62{e3_source[5]}} & bank_data);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pointer[l] = source_pointer[PTR_W*l +: PTR_W];
    end
  end

  always_comb begin
    first_pointer = pointer[LANES-1];
    last_pointer = pointer[0];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (e3_mask[l]) begin
        first_pointer = pointer[l];
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (e3_mask[l]) begin
        last_pointer = pointer[l];
      end
    end
  end

  slice_update u_update (
    .word               (word),
    .grant              (lane_grant),
    .grant_count        (grant_count),
    .request_try        (lane_request_try),
    .enqueue_count      (e3_count),
    .first_pointer      (first_pointer),
    .last_pointer       (last_pointer),
    .result             (result),
    .request_made       (request_made),
    .request_count      (request_count),
    .request_head       (request_head),
    .request_head_valid (request_head_valid),
    .grant_error        (grant_error),
    .active             (active),
    .linked             (linked),
    .tail               (tail)
  );

  // links in ascending source order
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic             earlier;
      logic [PTR_W-1:0] previous;

      earlier = 1'b0;
      previous = tail;
      for (int j = 0; j < LANES; j++) begin
        if (j < l && e3_mask[j]) begin
          earlier = 1'b1;
          previous = pointer[j];
        end
      end
      link_valid[l] = e3_valid && e3_mask[l] && (earlier || linked);
      // the address is steered by the pop mask alone, so the empty check stays off its path
      link_addr[PTR_W*l +: PTR_W] = (e3_valid && e3_mask[l]) ? previous : '0;
    end
  end

  // e4
  always_ff @(posedge clk) begin
    e4_row <= e3_row;
    e4_word <= result;
    e4_active <= active;
  end

  assign active_valid = sweep_active || e4_valid;
  assign active_row = sweep_active ? sweep_row : e4_row;
  assign active_value = !sweep_active && e4_active;

`ifndef SYNTHESIS
  // a random start state means nothing until the reset has acted, so the checks below wait for it
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (logic_rst) begin
      reset_seen <= 1'b1;
    end
  end

  // pipeline invariants
  always_ff @(posedge clk) begin
    if (reset_seen && !logic_rst) begin
      assert (!(e2_valid && !e2_read && source[5]));
      assert (!(deferred_load && deferred_valid && !superseded));
      assert (!(shared_e4_hit && deferred_valid && deferred_row == shared_e4_row));
      assert (!((lane_grant || lane_request_try) && !e3_valid));
    end
  end
`endif

endmodule
