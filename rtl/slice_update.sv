module slice_update
  import voq_pkg::*;
(
  input  logic [61:0]              word,
  input  logic                     grant,
  input  logic [GRANT_SUM_W-1:0]   grant_count,
  input  logic                     request_try,
  input  logic [2:0]               enqueue_count,
  input  logic [PTR_W-1:0]         first_pointer,
  input  logic [PTR_W-1:0]         last_pointer,
  output logic [61:0]              result,
  output logic                     request_made,
  output logic [REQ_COUNT_W-1:0]   request_count,
  output logic [PTR_W-1:0]         request_head,
  output logic                     request_head_valid,
  output logic                     grant_error,
  output logic                     active,
  output logic                     linked,
  output logic [PTR_W-1:0]         tail
);

  logic [PTR_W-1:0]   head;
  logic [COUNT_W-1:0] pending;
  logic [COUNT_W-1:0] unrequested;
  logic               empty;
  logic               chained;

  assign head = word[13:0];
  assign tail = word[27:14];
  assign pending = word[43:28];
  assign unrequested = word[59:44];
  assign empty = word[60];
  assign chained = word[61];

  logic [COUNT_W-1:0] granted;
  logic [COUNT_W-1:0] added;

  assign granted = grant ? COUNT_W'(grant_count) : '0;
  assign added = COUNT_W'(enqueue_count);

  // sums in parallel, selected afterwards
  logic [COUNT_W:0]   grant_margin;
  logic [COUNT_W-1:0] pending_granted;
  logic [COUNT_W-1:0] unrequested_added;
  logic [COUNT_W-1:0] unrequested_capped;

  assign grant_margin = {1'b0, pending} - {1'b0, unrequested} - {1'b0, granted};
  assign pending_granted = pending - granted + added;
  assign unrequested_added = unrequested + added;
  assign unrequested_capped = unrequested - COUNT_W'(4095) + added;

  // grant and request
  logic over;
  logic over_cap;
  logic any_unrequested;
  logic none_left;
  logic empty_granted;
  logic adding;

  assign over = grant_margin[COUNT_W];
  assign over_cap = |unrequested[15:12];
  assign any_unrequested = |unrequested;
  assign request_made = request_try && any_unrequested;
  assign none_left = request_made ? !over_cap : !any_unrequested;
  assign empty_granted = !grant ? empty : (over ? !any_unrequested : (pending == granted));
  assign adding = |enqueue_count;

  // new word
  logic [COUNT_W-1:0] pending_next;
  logic [COUNT_W-1:0] unrequested_next;
  logic [PTR_W-1:0]   head_next;
  logic [PTR_W-1:0]   tail_next;
  logic               empty_next;
  logic               chained_next;

  assign pending_next = over ? unrequested_added : pending_granted;
  assign unrequested_next = !request_made ? unrequested_added : (over_cap ? unrequested_capped : added);
  assign head_next = (adding && none_left) ? first_pointer : head;
  assign tail_next = adding ? last_pointer : tail;
  assign empty_next = empty_granted && !adding;
  assign chained_next = !none_left && (request_made || chained);
  assign result = {chained_next, empty_next, unrequested_next, pending_next, tail_next, head_next};

  assign request_count = over_cap ? {REQ_COUNT_W{1'b1}} : unrequested[11:0];
  assign request_head = head;
  assign request_head_valid = !chained;
  assign grant_error = grant && over;
  assign active = adding || !none_left;
  assign linked = !empty_granted;

endmodule
