// Picks the one SRAM access of the cycle: a splice access first, then a flush read, then the oldest
// search. Age is the order of START messages, kept as a matrix, and also picks the next token holder.
module bank_issue_scheduler
  import memtable_pkg::*;
  import memtable_bank_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic clock,
  input  logic reset,
  input  logic check_enable,

  input  logic start_valid,
  input  logic [CONTEXT_ID_BITS-1:0] start_context,

  input  access_t splice_request,
  input  logic splice_hold,
  input  logic flush_request,
  input  logic [NODE_BITS-1:0] flush_node,
  input  logic [NUM_CONTEXTS-1:0] search_request,
  input  logic [NODE_BITS-1:0] search_candidate [NUM_CONTEXTS],
  input  logic [2:0] search_level [NUM_CONTEXTS],
  input  logic [NUM_CONTEXTS-1:0] token_waiting,

  output access_t issue,
  output logic flush_grant,
  output logic [NUM_CONTEXTS-1:0] search_grant,
  output logic token_choice_valid,
  output logic [CONTEXT_ID_BITS-1:0] token_choice
);

  // older[i][j] is set when context i started before context j
  logic [NUM_CONTEXTS-1:0] older [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] oldest_search;
  logic [NUM_CONTEXTS-1:0] oldest_waiting;
  logic [CONTEXT_ID_BITS-1:0] search_context;
  logic [NODE_BITS-1:0] search_node;
  logic [2:0] search_node_level;

  always_ff @(posedge clock) begin
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      for (int j = 0; j < NUM_CONTEXTS; j++) begin
        if (reset) begin
          older[i][j] <= i < j;
        end else if (start_valid && (32'(start_context) == i) && (i != j)) begin
          older[i][j] <= 1'b0;
        end else if (start_valid && (32'(start_context) == j) && (i != j)) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  // Oldest requester
  always_comb begin
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      oldest_search[i] = search_request[i];
      oldest_waiting[i] = token_waiting[i];
      for (int j = 0; j < NUM_CONTEXTS; j++) begin
        if ((i != j) && older[j][i]) begin
          oldest_search[i] = oldest_search[i] && !search_request[j];
          oldest_waiting[i] = oldest_waiting[i] && !token_waiting[j];
        end
      end
    end
  end

  // One-hot selects
  always_comb begin
    search_context = '0;
    search_node = '0;
    search_node_level = '0;
    token_choice = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      search_context |= oldest_search[i] ? CONTEXT_ID_BITS'(i) : '0;
      search_node |= oldest_search[i] ? search_candidate[i] : '0;
      search_node_level |= oldest_search[i] ? search_level[i] : '0;
      token_choice |= oldest_waiting[i] ? CONTEXT_ID_BITS'(i) : '0;
    end
  end

  assign token_choice_valid = |token_waiting;

  // Priority
  always_comb begin
    issue = '0;
    flush_grant = 1'b0;
    search_grant = '0;
    if (splice_request.valid) begin
      issue = splice_request;
    end else if (splice_hold) begin
      issue = '0;
    end else if (flush_request) begin
      issue.valid = 1'b1;
      issue.kind = ACCESS_FLUSH;
      issue.node = flush_node;
      flush_grant = 1'b1;
    end else if (|search_request) begin
      issue.valid = 1'b1;
      issue.kind = ACCESS_SEARCH;
      issue.context_id = search_context;
      issue.level = search_node_level;
      issue.node = search_node;
      search_grant = oldest_search;
    end
  end

  // Checks wait until the unit has been through a reset. check_enable is the core reset synchronizer's
  // output, which falls as soon as rst_n does, whatever the start state, and rises only after the
  // pipelined reset has reached this unit.
  logic checked;

  assign checked = check_enable && !reset;

  a_one_search: assert property (@(posedge clock) checked |-> $onehot0(oldest_search));
  a_oldest_found: assert property (@(posedge clock) checked && (|search_request) |-> (|oldest_search));
  a_one_waiting: assert property (@(posedge clock) checked |-> $onehot0(oldest_waiting));

endmodule
