// Compare cycle of a traversal step: the node just read against the target on key and sequence,
// and the next pointer for both outcomes, so that the issue cycle only selects.
module bank_compare_stage
  import memtable_pkg::*;
  import memtable_bank_pkg::*;
(
  input  access_t access,
  input  logic [KEY_BITS-1:0] node_key,
  input  logic [127:0] node_record,
  input  logic [KEY_BITS-1:0] target_key,
  input  logic [SEQUENCE_BITS-1:0] target_bound,
  input  logic is_put,
  input  logic [NODE_BITS-1:0] bound_node,
  input  pointer_set_t current_pointers,
  output step_t step,
  output logic get_done,
  output logic get_hit
);

  logic less_key;
  logic equal_key;
  logic newer;
  logic sorts_before;
  pointer_set_t node_pointers;
  descent_t moved;
  descent_t rejected;
  logic [2:0] level_below;

  // Sort order: key ascending, then sequence descending
  assign less_key = node_key < target_key;
  assign equal_key = node_key == target_key;
  assign newer = record_sequence(node_record) > target_bound;
  assign sorts_before = less_key || (equal_key && newer);

  // Next pointer for both outcomes
  assign node_pointers = record_pointers(node_record);
  assign level_below = access.level - 3'd1;
  assign moved = descend(node_pointers, bound_node, is_put, access.level, 1'b1);
  assign rejected = descend(current_pointers, access.node, is_put, level_below, access.level != 3'd0);

  always_comb begin
    step.access = access;
    step.sorts_before = sorts_before;
    step.pointers = node_pointers;
    if (sorts_before) begin
      step.done = !moved.found;
      step.next_level = moved.level;
      step.candidate = pointer_at(node_pointers, moved.level);
      step.record_mask = moved.skipped;
    end else begin
      step.done = !rejected.found;
      step.next_level = rejected.level;
      step.candidate = pointer_at(current_pointers, rejected.level);
      step.record_mask = rejected.skipped | (LEVELS'(1) << access.level);
    end
  end

  // A get ends on the first level-0 node that does not sort before its target
  assign get_done = access.valid && (access.kind == ACCESS_SEARCH) && !is_put && step.done;
  assign get_hit = !sorts_before && (access.level == 3'd0) && equal_key;

endmodule
