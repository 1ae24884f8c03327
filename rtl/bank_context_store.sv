// Per-context search state of one bank: the START copy of key and bound, the traversal position,
// and the predecessor and successor found at each level. START, the registered step, the issue grant
// and the link token update it, and the bank reads fields back by context for the compare and the link.
module bank_context_store
  import memtable_pkg::*;
  import memtable_bank_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8,
  localparam int CONTEXT_BITS = $clog2(NUM_CONTEXTS)
) (
  input  logic clock,
  input  logic reset,
  input  logic clear,
  input  logic check_enable,

  input  logic start_valid,
  input  broadcast_t start_message,
  input  pointer_set_t head_pointers,

  input  step_t step,
  input  logic [NUM_CONTEXTS-1:0] search_grant,
  output logic [NUM_CONTEXTS-1:0] search_request,
  output logic [NODE_BITS-1:0] search_candidate [NUM_CONTEXTS],
  output logic [2:0] search_level [NUM_CONTEXTS],

  input  logic [CONTEXT_ID_BITS-1:0] target_context,
  output logic [KEY_BITS-1:0] target_key,
  output logic [SEQUENCE_BITS-1:0] target_bound,

  input  logic [CONTEXT_ID_BITS-1:0] compare_context,
  output logic compare_is_put,
  output logic [NODE_BITS-1:0] compare_bound_node,
  output pointer_set_t compare_pointers,

  output logic [NUM_CONTEXTS-1:0] token_waiting,
  input  logic token_grant,
  input  logic [CONTEXT_ID_BITS-1:0] token_context,
  input  logic [CONTEXT_ID_BITS-1:0] holder,
  output logic [NODE_BITS-1:0] holder_node,
  output logic [2:0] holder_height,
  output logic [LOCATOR_BITS-1:0] holder_locator,
  output logic [1:0] holder_opcode,
  output pointer_set_t holder_predecessors,
  output pointer_set_t holder_successors,
  input  logic link_finish,

  output logic [NUM_CONTEXTS-1:0] result_owed,
  output logic [NUM_CONTEXTS-1:0] context_is_put,
  input  logic [NUM_CONTEXTS-1:0] result_taken
);

  // START copy
  logic [KEY_BITS-1:0] key [NUM_CONTEXTS];
  logic [SEQUENCE_BITS-1:0] bound [NUM_CONTEXTS];
  logic is_put [NUM_CONTEXTS];
  logic [NODE_BITS-1:0] node [NUM_CONTEXTS];
  logic [2:0] height [NUM_CONTEXTS];
  logic [LOCATOR_BITS-1:0] locator [NUM_CONTEXTS];
  logic [1:0] opcode [NUM_CONTEXTS];

  // Traversal position
  context_state_t state [NUM_CONTEXTS];
  logic [NODE_BITS-1:0] current [NUM_CONTEXTS];
  pointer_set_t current_pointers [NUM_CONTEXTS];
  logic [NODE_BITS-1:0] bound_node [NUM_CONTEXTS];
  logic [2:0] level [NUM_CONTEXTS];
  logic [NODE_BITS-1:0] candidate [NUM_CONTEXTS];
  pointer_set_t predecessors [NUM_CONTEXTS];
  pointer_set_t successors [NUM_CONTEXTS];
  logic owed [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] splicing;

  // Initial descent from the head
  descent_t start_descent;
  logic [CONTEXT_BITS-1:0] start_context;
  logic [CONTEXT_BITS-1:0] step_context;
  logic [CONTEXT_BITS-1:0] holder_index;
  logic step_search;

  assign start_descent = descend(head_pointers, '0, start_message.is_put, 3'(LEVELS - 1), 1'b1);
  assign start_context = start_message.context_id[CONTEXT_BITS-1:0];
  assign step_context = step.access.context_id[CONTEXT_BITS-1:0];
  assign holder_index = holder[CONTEXT_BITS-1:0];
  assign step_search = step.access.valid && (step.access.kind == ACCESS_SEARCH);

  // Checks wait until the unit has been through a reset. check_enable is the core reset synchronizer's
  // output, which falls as soon as rst_n does, whatever the start state, and rises only after the
  // pipelined reset has reached this unit.
  logic checked;

  assign checked = check_enable && !reset;

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    logic starting;
    logic stepping;
    logic holding;
    logic granted;

    assign starting = start_valid && (start_context == CONTEXT_BITS'(c));
    assign stepping = step_search && (step_context == CONTEXT_BITS'(c));
    assign holding = holder_index == CONTEXT_BITS'(c);
    assign granted = token_grant && (token_context[CONTEXT_BITS-1:0] == CONTEXT_BITS'(c));

    // START copy
    always_ff @(posedge clock) begin
      if (starting) begin
        key[c] <= start_message.key;
        bound[c] <= start_message.bound;
        is_put[c] <= start_message.is_put;
        node[c] <= start_message.node;
        height[c] <= start_message.height;
        locator[c] <= start_message.locator;
        opcode[c] <= start_message.opcode;
      end
    end

    // State
    always_ff @(posedge clock) begin
      if (reset || clear) begin
        state[c] <= CONTEXT_IDLE;
      end else if (starting) begin
        if (start_descent.found) begin
          state[c] <= CONTEXT_READY;
        end else if (start_message.is_put) begin
          state[c] <= CONTEXT_TOKEN_WAIT;
        end else begin
          state[c] <= CONTEXT_IDLE;
        end
      end else if (stepping) begin
        if (step.done) begin
          state[c] <= is_put[c] ? CONTEXT_TOKEN_WAIT : CONTEXT_IDLE;
        end else begin
          state[c] <= search_grant[c] ? CONTEXT_FLIGHT : CONTEXT_READY;
        end
      end else if (search_grant[c]) begin
        state[c] <= CONTEXT_FLIGHT;
      end else if (granted) begin
        state[c] <= CONTEXT_SPLICE;
      end else if (link_finish && holding) begin
        state[c] <= CONTEXT_IDLE;
      end
    end

    // Position after each step
    always_ff @(posedge clock) begin
      if (starting) begin
        current[c] <= '0;
        current_pointers[c] <= head_pointers;
        bound_node[c] <= '0;
        level[c] <= start_descent.level;
        candidate[c] <= pointer_at(head_pointers, start_descent.level);
      end else if (stepping) begin
        if (step.sorts_before) begin
          current[c] <= step.access.node;
          current_pointers[c] <= step.pointers;
        end else begin
          bound_node[c] <= step.access.node;
        end
        level[c] <= step.next_level;
        candidate[c] <= step.candidate;
      end
    end

    // Predecessors and successors of a put. Levels above the first non-nil head pointer are never
    // recorded by a step, and their head pointer is nil, so clearing at START records them.
    always_ff @(posedge clock) begin
      for (int l = 0; l < LEVELS; l++) begin
        if (starting) begin
          predecessors[c][l*NODE_BITS +: NODE_BITS] <= '0;
          successors[c][l*NODE_BITS +: NODE_BITS] <= '0;
        end else if (stepping && step.record_mask[l]) begin
          predecessors[c][l*NODE_BITS +: NODE_BITS] <= step.sorts_before ? step.access.node : current[c];
          successors[c][l*NODE_BITS +: NODE_BITS] <= step.sorts_before ? step.pointers[l*NODE_BITS +: NODE_BITS]
                                                                       : current_pointers[c][l*NODE_BITS +: NODE_BITS];
        end
      end
    end

    // Results owed without a record
    always_ff @(posedge clock) begin
      if (reset || clear) begin
        owed[c] <= 1'b0;
      end else if (starting && !start_descent.found && !start_message.is_put) begin
        owed[c] <= 1'b1;
      end else if (link_finish && holding) begin
        owed[c] <= 1'b1;
      end else if (result_taken[c]) begin
        owed[c] <= 1'b0;
      end
    end

    assign search_request[c] = (state[c] == CONTEXT_READY) || (stepping && !step.done);
    assign search_candidate[c] = stepping ? step.candidate : candidate[c];
    assign search_level[c] = stepping ? step.next_level : level[c];
    assign token_waiting[c] = state[c] == CONTEXT_TOKEN_WAIT;
    assign result_owed[c] = owed[c];
    assign context_is_put[c] = is_put[c];
    assign splicing[c] = state[c] == CONTEXT_SPLICE;

    // Context invariants
    a_start_idle: assert property (@(posedge clock)
      checked && starting |-> (state[c] == CONTEXT_IDLE) && !owed[c]);
    a_grant_requested: assert property (@(posedge clock)
      checked && search_grant[c] |-> search_request[c]);
    a_step_in_flight: assert property (@(posedge clock)
      checked && !clear && stepping |-> (state[c] == CONTEXT_FLIGHT));
    a_grant_waiting: assert property (@(posedge clock)
      checked && !clear && granted |-> (state[c] == CONTEXT_TOKEN_WAIT));
    a_finish_splicing: assert property (@(posedge clock)
      checked && !clear && link_finish && holding |-> (state[c] == CONTEXT_SPLICE));
  end

  // Read-back for the compare and the link. An index past the last context reads zero, so that the
  // select is the same in simulation and in every netlist when NUM_CONTEXTS is not a power of two.
  always_comb begin
    target_key = '0;
    target_bound = '0;
    compare_is_put = 1'b0;
    compare_bound_node = '0;
    compare_pointers = '0;
    holder_node = '0;
    holder_height = '0;
    holder_locator = '0;
    holder_opcode = '0;
    holder_predecessors = '0;
    holder_successors = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (target_context[CONTEXT_BITS-1:0] == CONTEXT_BITS'(c)) begin
        target_key = key[c];
        target_bound = bound[c];
      end
      if (compare_context[CONTEXT_BITS-1:0] == CONTEXT_BITS'(c)) begin
        compare_is_put = is_put[c];
        compare_bound_node = bound_node[c];
        compare_pointers = current_pointers[c];
      end
      if (holder_index == CONTEXT_BITS'(c)) begin
        holder_node = node[c];
        holder_height = height[c];
        holder_locator = locator[c];
        holder_opcode = opcode[c];
        holder_predecessors = predecessors[c];
        holder_successors = successors[c];
      end
    end
  end

  // One link token
  a_one_splice: assert property (@(posedge clock)
    checked |-> $onehot0(splicing));
  a_start_context: assert property (@(posedge clock)
    checked && start_valid |-> (32'(start_message.context_id) < NUM_CONTEXTS));
  a_start_height: assert property (@(posedge clock)
    checked && start_valid && start_message.is_put |-> (start_message.height >= 3'd1)
                                                       && (start_message.height <= 3'(LEVELS)) && (start_message.node != '0));

endmodule
