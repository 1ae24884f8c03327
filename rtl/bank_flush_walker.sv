// Level-0 walk of a frozen bank, one read in flight, while the flush unit has space. Each record is
// sent east as it leaves the compare cycle, and its level-0 pointer is the next read.
module bank_flush_walker
  import memtable_pkg::*;
  import memtable_bank_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clock,
  input  logic reset,
  input  logic clear,
  input  logic check_enable,

  input  logic flush_start,
  input  logic [NODE_BITS-1:0] first_node,
  input  logic flush_space,

  output logic request,
  output logic [NODE_BITS-1:0] request_node,
  input  logic grant,

  input  access_t compare_access,
  input  logic [KEY_BITS-1:0] read_key,
  input  logic [127:0] read_record,
  output flush_entry_t entry
);

  logic active;
  logic in_flight;
  logic first;
  logic [NODE_BITS-1:0] next_node;
  logic arrived;
  logic [NODE_BITS-1:0] arrived_next;

  assign arrived = compare_access.valid && (compare_access.kind == ACCESS_FLUSH);
  assign arrived_next = pointer_at(record_pointers(read_record), 3'd0);

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      active <= 1'b0;
      in_flight <= 1'b0;
      first <= 1'b0;
      next_node <= '0;
    end else if (flush_start) begin
      active <= first_node != '0;
      in_flight <= 1'b0;
      first <= 1'b1;
      next_node <= first_node;
    end else if (arrived) begin
      active <= arrived_next != '0;
      in_flight <= 1'b0;
      first <= 1'b0;
      next_node <= arrived_next;
    end else if (grant) begin
      in_flight <= 1'b1;
    end
  end

  assign request = active && !in_flight && flush_space;
  assign request_node = next_node;

  // Entry leaving the compare cycle
  always_comb begin
    entry = '0;
    entry.valid = arrived;
    entry.key = read_key;
    entry.sequence_number = record_sequence(read_record);
    entry.locator = record_locator(read_record);
    entry.opcode = record_opcode(read_record);
    entry.bank = 2'(BANK);
    entry.first = first;
    entry.last = arrived_next == '0;
  end

  // Checks wait until the unit has been through a reset. check_enable is the core reset synchronizer's
  // output, which falls as soon as rst_n does, whatever the start state, and rises only after the
  // pipelined reset has reached this unit.
  logic checked;

  assign checked = check_enable && !reset;

  a_walk_order: assert property (@(posedge clock)
    checked && !clear && arrived |-> in_flight && active && (compare_access.node == next_node));
  a_walk_not_nil: assert property (@(posedge clock)
    checked && !clear && grant |-> (next_node != '0));

endmodule
