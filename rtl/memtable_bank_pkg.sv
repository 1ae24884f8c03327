// Access kinds, pipeline records and record helpers of the memtable bank
package memtable_bank_pkg;

  import memtable_pkg::*;

  // Accesses that share a bank's single SRAM port
  typedef enum logic [2:0] {
    ACCESS_SEARCH = 3'd0,
    ACCESS_CHECK_PREDECESSOR = 3'd1,
    ACCESS_CHECK_STEP = 3'd2,
    ACCESS_LINK_READ = 3'd3,
    ACCESS_LINK_WRITE = 3'd4,
    ACCESS_NODE_WRITE = 3'd5,
    ACCESS_FLUSH = 3'd6
  } access_kind_t;

  typedef enum logic [2:0] {
    CONTEXT_IDLE = 3'd0,
    CONTEXT_READY = 3'd1,
    CONTEXT_FLIGHT = 3'd2,
    CONTEXT_TOKEN_WAIT = 3'd3,
    CONTEXT_SPLICE = 3'd4
  } context_state_t;

  typedef logic [LEVELS*NODE_BITS-1:0] pointer_set_t;

  // One SRAM access as it moves down the pipeline
  typedef struct packed {
    logic valid;
    access_kind_t kind;
    logic [CONTEXT_ID_BITS-1:0] context_id;
    logic [2:0] level;
    logic [NODE_BITS-1:0] node;
  } access_t;

  // Outcome of a compare, registered at the end of the compare cycle
  typedef struct packed {
    access_t access;
    logic sorts_before;
    logic done;
    logic [2:0] next_level;
    logic [NODE_BITS-1:0] candidate;
    logic [LEVELS-1:0] record_mask;
    pointer_set_t pointers;
  } step_t;

  function automatic logic [NODE_BITS-1:0] pointer_at(input pointer_set_t pointers, input logic [2:0] level);
    pointer_at = '0;
    for (int l = 0; l < LEVELS; l++) begin
      if (level == 3'(l)) begin
        pointer_at = pointers[l*NODE_BITS +: NODE_BITS];
      end
    end
  endfunction

  function automatic pointer_set_t record_pointers(input logic [127:0] record);
    record_pointers = record[RECORD_POINTER_LSB +: LEVELS*NODE_BITS];
  endfunction

  function automatic logic [SEQUENCE_BITS-1:0] record_sequence(input logic [127:0] record);
    record_sequence = record[RECORD_SEQUENCE_LSB +: SEQUENCE_BITS];
  endfunction

  function automatic logic [LOCATOR_BITS-1:0] record_locator(input logic [127:0] record);
    record_locator = record[RECORD_LOCATOR_LSB +: LOCATOR_BITS];
  endfunction

  function automatic logic [1:0] record_opcode(input logic [127:0] record);
    record_opcode = record[RECORD_OPCODE_LSB +: 2];
  endfunction

  // Result of walking down from one node
  typedef struct packed {
    logic found;
    logic [2:0] level;
    logic [LEVELS-1:0] skipped;
  } descent_t;

  // We go down from top_level while the pointer at a level is nil or is the node already known not
  // to sort before the target. At level 0 a get still reads that node, because it needs its record.
  function automatic descent_t descend(input pointer_set_t pointers, input logic [NODE_BITS-1:0] bound_node,
                                       input logic is_put, input logic [2:0] top_level, input logic enable);
    descent_t result;
    logic [NODE_BITS-1:0] pointer;
    logic skip;
    result = '0;
    for (int level = LEVELS - 1; level >= 0; level--) begin
      pointer = pointers[level*NODE_BITS +: NODE_BITS];
      skip = (pointer == '0) || ((pointer == bound_node) && ((level != 0) || is_put));
      if (enable && (3'(level) <= top_level) && !result.found) begin
        if (skip) begin
          result.skipped[level] = 1'b1;
        end else begin
          result.found = 1'b1;
          result.level = 3'(level);
        end
      end
    end
    return result;
  endfunction

endpackage
