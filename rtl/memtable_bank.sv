// One skip-list memtable: four SRAM macros, the per-context search state and a three-cycle traversal
// pipeline (read and capture, compare, select and issue) shared by searches, the link sequencer and
// the flush walker, one SRAM access a cycle. Broadcasts, results and flush entries pass through relay
// registers on the always-enabled clock, so a bank whose own clock is stopped still forwards them.
module memtable_bank
  import memtable_pkg::*;
  import memtable_bank_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8,
  parameter int BANK = 0
) (
  input  logic clock,
  input  logic relay_clock,
  input  logic reset,
  input  logic relay_reset,
  input  logic check_enable,

  input  broadcast_t broadcast_in,
  output broadcast_t broadcast_out,

  output result_t result_out,
  input  result_t relay_in [3],
  output result_t relay_out [3],

  input  flush_entry_t flush_in,
  output flush_entry_t flush_out,
  input  logic flush_space_in,
  output logic flush_space_out
);

  localparam int RELAYED = 3 - BANK;

  // Relay registers. Only the valid bits are reset: the data fields follow their inputs, which are
  // known within a few cycles of reset, and are not read while valid is low.
  always_ff @(posedge relay_clock) begin
    broadcast_out <= broadcast_in;
    flush_space_out <= flush_space_in;
    if (relay_reset) begin
      broadcast_out.valid <= 1'b0;
      flush_space_out <= 1'b0;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_relay
    if (i < RELAYED) begin : g_used
      always_ff @(posedge relay_clock) begin
        relay_out[i] <= relay_in[i];
        if (relay_reset) begin
          relay_out[i].valid <= 1'b0;
        end
      end
    end else begin : g_unused
      assign relay_out[i] = '0;
    end
  end

  // Messages for this bank
  logic message_here;
  logic start_valid;
  logic clear;
  logic flush_start;

  assign message_here = broadcast_out.valid && broadcast_out.bank_mask[BANK];
  assign start_valid = message_here && (broadcast_out.kind == MESSAGE_START);
  assign clear = message_here && (broadcast_out.kind == MESSAGE_CLEAR);
  assign flush_start = message_here && (broadcast_out.kind == MESSAGE_FLUSH_START);

  // Pipeline registers
  access_t issue;
  access_t read_access;
  access_t compare_access;
  step_t step;
  step_t compare_step;

  always_ff @(posedge clock) begin
    read_access <= issue;
    compare_access <= read_access;
    step <= compare_step;
    if (reset || clear) begin
      read_access.valid <= 1'b0;
      compare_access.valid <= 1'b0;
      step.access.valid <= 1'b0;
    end
  end

  // SRAM macros, nodes 0 to 255 low and 256 to 511 high
  logic is_write;
  logic key_access;
  logic [KEY_BITS-1:0] write_key;
  logic [127:0] write_record;
  logic [KEY_BITS-1:0] key_low_data;
  logic [KEY_BITS-1:0] key_high_data;
  logic [127:0] record_low_data;
  logic [127:0] record_high_data;

  logic key_low_enable;
  logic key_high_enable;
  logic record_low_enable;
  logic record_high_enable;

  assign is_write = (issue.kind == ACCESS_NODE_WRITE) || (issue.kind == ACCESS_LINK_WRITE);
  assign key_access = (issue.kind == ACCESS_SEARCH) || (issue.kind == ACCESS_CHECK_STEP)
                      || (issue.kind == ACCESS_FLUSH) || (issue.kind == ACCESS_NODE_WRITE);
  assign key_low_enable = issue.valid && key_access && !issue.node[8];
  assign key_high_enable = issue.valid && key_access && issue.node[8];
  assign record_low_enable = issue.valid && !issue.node[8];
  assign record_high_enable = issue.valid && issue.node[8];

  sram_256x128 u_key_sram_low (
    .clock(clock),
    .chip_enable(key_low_enable),
    .write_enable(is_write),
    .address(issue.node[7:0]),
    .write_data(write_key),
    .read_data(key_low_data)
  );

  sram_256x128 u_key_sram_high (
    .clock(clock),
    .chip_enable(key_high_enable),
    .write_enable(is_write),
    .address(issue.node[7:0]),
    .write_data(write_key),
    .read_data(key_high_data)
  );

  sram_256x128 u_record_sram_low (
    .clock(clock),
    .chip_enable(record_low_enable),
    .write_enable(is_write),
    .address(issue.node[7:0]),
    .write_data(write_record),
    .read_data(record_low_data)
  );

  sram_256x128 u_record_sram_high (
    .clock(clock),
    .chip_enable(record_high_enable),
    .write_enable(is_write),
    .address(issue.node[7:0]),
    .write_data(write_record),
    .read_data(record_high_data)
  );

  // Read cycle: capture next to the macros, and pick the context's target
  logic [KEY_BITS-1:0] read_key;
  logic [127:0] read_record;
  logic [KEY_BITS-1:0] target_key;
  logic [SEQUENCE_BITS-1:0] target_bound;
  logic [KEY_BITS-1:0] compare_key;
  logic [SEQUENCE_BITS-1:0] compare_bound;
  logic read_valid;
  logic target_valid;

  assign read_valid = read_access.valid && (read_access.kind != ACCESS_NODE_WRITE) && (read_access.kind != ACCESS_LINK_WRITE);
  assign target_valid = read_access.valid && ((read_access.kind == ACCESS_SEARCH) || (read_access.kind == ACCESS_CHECK_STEP));

  always_ff @(posedge clock) begin
    if (read_valid) begin
      read_key <= read_access.node[8] ? key_high_data : key_low_data;
      read_record <= read_access.node[8] ? record_high_data : record_low_data;
    end
    if (target_valid) begin
      compare_key <= target_key;
      compare_bound <= target_bound;
    end
  end

  // Compare cycle
  logic compare_is_put;
  logic [NODE_BITS-1:0] compare_bound_node;
  pointer_set_t compare_pointers;
  logic get_done;
  logic get_hit;

  bank_compare_stage u_compare_stage (
    .access(compare_access),
    .node_key(read_key),
    .node_record(read_record),
    .target_key(compare_key),
    .target_bound(compare_bound),
    .is_put(compare_is_put),
    .bound_node(compare_bound_node),
    .current_pointers(compare_pointers),
    .step(compare_step),
    .get_done(get_done),
    .get_hit(get_hit)
  );

  // Context store
  pointer_set_t head_pointers;
  logic [NUM_CONTEXTS-1:0] search_grant;
  logic [NUM_CONTEXTS-1:0] search_request;
  logic [NODE_BITS-1:0] search_candidate [NUM_CONTEXTS];
  logic [2:0] search_level [NUM_CONTEXTS];
  logic [NUM_CONTEXTS-1:0] token_waiting;
  logic token_grant;
  logic token_choice_valid;
  logic [CONTEXT_ID_BITS-1:0] token_choice;
  logic [CONTEXT_ID_BITS-1:0] holder;
  logic node_write_select;
  logic [NODE_BITS-1:0] holder_node;
  logic [2:0] holder_height;
  logic [LOCATOR_BITS-1:0] holder_locator;
  logic [1:0] holder_opcode;
  pointer_set_t holder_predecessors;
  pointer_set_t holder_successors;
  logic link_finish;
  logic [NUM_CONTEXTS-1:0] result_owed;
  logic [NUM_CONTEXTS-1:0] context_is_put;
  logic [NUM_CONTEXTS-1:0] result_taken;

  bank_context_store #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_context_store (
    .clock(clock),
    .reset(reset),
    .check_enable(check_enable),
    .clear(clear),
    .start_valid(start_valid),
    .start_message(broadcast_out),
    .head_pointers(head_pointers),
    .step(step),
    .search_grant(search_grant),
    .search_request(search_request),
    .search_candidate(search_candidate),
    .search_level(search_level),
    .target_context(node_write_select ? holder : read_access.context_id),
    .target_key(target_key),
    .target_bound(target_bound),
    .compare_context(compare_access.context_id),
    .compare_is_put(compare_is_put),
    .compare_bound_node(compare_bound_node),
    .compare_pointers(compare_pointers),
    .token_waiting(token_waiting),
    .token_grant(token_grant),
    .token_context(token_choice),
    .holder(holder),
    .holder_node(holder_node),
    .holder_height(holder_height),
    .holder_locator(holder_locator),
    .holder_opcode(holder_opcode),
    .holder_predecessors(holder_predecessors),
    .holder_successors(holder_successors),
    .link_finish(link_finish),
    .result_owed(result_owed),
    .context_is_put(context_is_put),
    .result_taken(result_taken)
  );

  // Link sequencer
  access_t splice_request;
  logic splice_hold;

  bank_link_sequencer u_link_sequencer (
    .clock(clock),
    .reset(reset),
    .check_enable(check_enable),
    .clear(clear),
    .token_choice_valid(token_choice_valid),
    .token_choice(token_choice),
    .token_grant(token_grant),
    .holder(holder),
    .holder_key(target_key),
    .holder_sequence(target_bound),
    .node_write_select(node_write_select),
    .holder_node(holder_node),
    .holder_height(holder_height),
    .holder_locator(holder_locator),
    .holder_opcode(holder_opcode),
    .holder_predecessors(holder_predecessors),
    .holder_successors(holder_successors),
    .link_finish(link_finish),
    .step(step),
    .compare_access(compare_access),
    .read_record(read_record),
    .splice_request(splice_request),
    .splice_hold(splice_hold),
    .write_key(write_key),
    .write_record(write_record),
    .head_pointers(head_pointers)
  );

  // Flush walker
  logic flush_request;
  logic [NODE_BITS-1:0] flush_node;
  logic flush_grant;
  flush_entry_t flush_entry;

  bank_flush_walker #(
    .BANK(BANK)
  ) u_flush_walker (
    .clock(clock),
    .reset(reset),
    .check_enable(check_enable),
    .clear(clear),
    .flush_start(flush_start),
    .first_node(pointer_at(head_pointers, 3'd0)),
    .flush_space(flush_space_out),
    .request(flush_request),
    .request_node(flush_node),
    .grant(flush_grant),
    .compare_access(compare_access),
    .read_key(read_key),
    .read_record(read_record),
    .entry(flush_entry)
  );

  // Issue scheduler
  bank_issue_scheduler #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_issue_scheduler (
    .clock(clock),
    .reset(reset),
    .check_enable(check_enable),
    .start_valid(start_valid),
    .start_context(broadcast_out.context_id),
    .splice_request(splice_request),
    .splice_hold(splice_hold),
    .flush_request(flush_request),
    .flush_node(flush_node),
    .search_request(search_request),
    .search_candidate(search_candidate),
    .search_level(search_level),
    .token_waiting(token_waiting),
    .issue(issue),
    .flush_grant(flush_grant),
    .search_grant(search_grant),
    .token_choice_valid(token_choice_valid),
    .token_choice(token_choice)
  );

  // Results: a get that ends in the compare cycle goes first, owed results wait for a free cycle
  result_t result_next;
  logic [NUM_CONTEXTS-1:0] owed_first;

  always_comb begin
    owed_first = '0;
    for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
      if (result_owed[c]) begin
        owed_first = '0;
        owed_first[c] = 1'b1;
      end
    end
  end

  always_comb begin
    result_next = '0;
    result_taken = '0;
    if (get_done) begin
      result_next.valid = 1'b1;
      result_next.context_id = compare_access.context_id;
      result_next.kind = RESULT_GET;
      result_next.hit = get_hit;
      if (get_hit) begin
        result_next.sequence_number = record_sequence(read_record);
        result_next.locator = record_locator(read_record);
        result_next.opcode = record_opcode(read_record);
      end
    end else if (|result_owed) begin
      result_taken = owed_first;
      result_next.valid = 1'b1;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (owed_first[c]) begin
          result_next.context_id = CONTEXT_ID_BITS'(c);
          result_next.kind = context_is_put[c] ? RESULT_LINKED : RESULT_GET;
        end
      end
    end
  end

  always_ff @(posedge relay_clock) begin
    result_out <= result_next;
    flush_out <= flush_entry.valid ? flush_entry : flush_in;
    if (relay_reset || reset) begin
      result_out.valid <= 1'b0;
      flush_out.valid <= 1'b0;
    end
  end

  // Checks wait until the unit has been through a reset. check_enable is the core reset synchronizer's
  // output, which falls as soon as rst_n does, whatever the start state, and rises only after the
  // pipelined reset has reached this unit.
  logic checked;

  assign checked = check_enable && !reset;

  // Bank invariants
  a_one_access: assert property (@(posedge clock)
    checked |-> $onehot0({record_low_enable, record_high_enable})
                && (!key_low_enable || record_low_enable) && (!key_high_enable || record_high_enable));
  a_node_write_select: assert property (@(posedge clock)
    checked && node_write_select |-> !read_access.valid && (issue.kind == ACCESS_NODE_WRITE));
  a_one_winner: assert property (@(posedge clock)
    checked |-> $onehot0({splice_request.valid, flush_grant, |search_grant}));
  a_write_not_nil: assert property (@(posedge clock)
    checked && issue.valid && is_write |-> (issue.node != '0));
  a_read_not_nil: assert property (@(posedge clock)
    checked && issue.valid |-> (issue.node != '0));
  a_splice_first: assert property (@(posedge clock)
    checked && splice_request.valid |-> (issue == splice_request));
  a_flush_chain_free: assert property (@(posedge relay_clock)
    checked && !relay_reset && flush_entry.valid |-> !flush_in.valid);

endmodule
