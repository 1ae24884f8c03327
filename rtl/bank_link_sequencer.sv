// Link token and splice of one put at a time. The holder's recorded neighbours are copied here, then
// each level is checked again from its predecessor, top-down, stepping right past nodes that sort
// before the new one. The node is written whole and linked bottom-up, one read-modify-write of the
// predecessor's record (or a head pointer) per level.
module bank_link_sequencer
  import memtable_pkg::*;
  import memtable_bank_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic clear,
  input  logic check_enable,

  input  logic token_choice_valid,
  input  logic [CONTEXT_ID_BITS-1:0] token_choice,
  output logic token_grant,
  output logic [CONTEXT_ID_BITS-1:0] holder,

  input  logic [KEY_BITS-1:0] holder_key,
  input  logic [SEQUENCE_BITS-1:0] holder_sequence,
  output logic node_write_select,
  input  logic [NODE_BITS-1:0] holder_node,
  input  logic [2:0] holder_height,
  input  logic [LOCATOR_BITS-1:0] holder_locator,
  input  logic [1:0] holder_opcode,
  input  pointer_set_t holder_predecessors,
  input  pointer_set_t holder_successors,
  output logic link_finish,

  input  step_t step,
  input  access_t compare_access,
  input  logic [127:0] read_record,

  output access_t splice_request,
  output logic splice_hold,
  output logic [KEY_BITS-1:0] write_key,
  output logic [127:0] write_record,
  output pointer_set_t head_pointers
);

  typedef enum logic [3:0] {
    SPLICE_IDLE,
    SPLICE_LOAD,
    CHECK_BEGIN,
    CHECK_PREDECESSOR,
    CHECK_STEP,
    CHECK_WAIT,
    NODE_PREPARE,
    NODE_WRITE,
    LINK_BEGIN,
    LINK_READ,
    LINK_WAIT,
    LINK_WRITE
  } splice_state_t;

  splice_state_t state;
  logic [2:0] level;
  logic [NODE_BITS-1:0] node;
  pointer_set_t predecessors;
  pointer_set_t successors;

  logic [NODE_BITS-1:0] predecessor;
  logic [NODE_BITS-1:0] successor;
  logic [NODE_BITS-1:0] head_next;
  logic [NODE_BITS-1:0] step_next;
  logic last_level;
  logic bottom_level;
  logic check_result;
  logic head_link;
  pointer_set_t new_pointers;

  assign predecessor = pointer_at(predecessors, level);
  assign successor = pointer_at(successors, level);
  assign head_next = pointer_at(head_pointers, level);
  assign step_next = pointer_at(step.pointers, level);
  assign last_level = level == (holder_height - 3'd1);
  assign bottom_level = level == 3'd0;
  assign check_result = step.access.valid
                        && ((step.access.kind == ACCESS_CHECK_PREDECESSOR) || (step.access.kind == ACCESS_CHECK_STEP));
  assign token_grant = (state == SPLICE_IDLE) && token_choice_valid;
  assign head_link = (state == LINK_BEGIN) && (predecessor == '0);

  always_ff @(posedge clock) begin
    if (reset || clear) begin
      state <= SPLICE_IDLE;
      level <= '0;
      node <= '0;
      holder <= '0;
    end else begin
      case (state)
        SPLICE_IDLE: begin
          if (token_choice_valid) begin
            holder <= token_choice;
            level <= '0;
            state <= SPLICE_LOAD;
          end
        end

        SPLICE_LOAD: begin
          level <= holder_height - 3'd1;
          state <= CHECK_BEGIN;
        end

        // Recheck top-down, each level from its recorded predecessor
        CHECK_BEGIN: begin
          if (predecessor != '0) begin
            node <= predecessor;
            state <= CHECK_PREDECESSOR;
          end else if (head_next != successor) begin
            node <= head_next;
            state <= CHECK_STEP;
          end else if (bottom_level) begin
            state <= NODE_PREPARE;
          end else begin
            level <= level - 3'd1;
          end
        end

        CHECK_PREDECESSOR, CHECK_STEP: begin
          state <= CHECK_WAIT;
        end

        CHECK_WAIT: begin
          if (check_result) begin
            if ((step.access.kind == ACCESS_CHECK_STEP) && !step.sorts_before) begin
              state <= bottom_level ? NODE_PREPARE : CHECK_BEGIN;
              level <= bottom_level ? 3'd0 : level - 3'd1;
            end else if (step_next != successor) begin
              node <= step_next;
              state <= CHECK_STEP;
            end else begin
              state <= bottom_level ? NODE_PREPARE : CHECK_BEGIN;
              level <= bottom_level ? 3'd0 : level - 3'd1;
            end
          end
        end

        NODE_PREPARE: begin
          state <= NODE_WRITE;
        end

        NODE_WRITE: begin
          state <= LINK_BEGIN;
        end

        // Link bottom-up
        LINK_BEGIN: begin
          if (predecessor != '0) begin
            node <= predecessor;
            state <= LINK_READ;
          end else if (last_level) begin
            state <= SPLICE_IDLE;
          end else begin
            level <= level + 3'd1;
          end
        end

        LINK_READ: begin
          state <= LINK_WAIT;
        end

        LINK_WAIT: begin
          state <= LINK_WRITE;
        end

        LINK_WRITE: begin
          state <= last_level ? SPLICE_IDLE : LINK_BEGIN;
          level <= last_level ? 3'd0 : level + 3'd1;
        end

        default: begin
          state <= SPLICE_IDLE;
        end
      endcase
    end
  end

  // Head node pointers. Here and below, a level is written through a constant slice picked by a
  // compare, because a part-select write at a variable offset is not read alike by every tool.
  always_ff @(posedge clock) begin
    if (reset || clear) begin
      head_pointers <= '0;
    end else if (head_link) begin
      for (int l = 0; l < LEVELS; l++) begin
        if (level == 3'(l)) begin
          head_pointers[l*NODE_BITS +: NODE_BITS] <= holder_node;
        end
      end
    end
  end

  assign link_finish = (head_link || (state == LINK_WRITE)) && last_level;

  // Working copy of the holder's neighbours
  always_ff @(posedge clock) begin
    if (state == SPLICE_LOAD) begin
      predecessors <= holder_predecessors;
      successors <= holder_successors;
    end else if ((state == CHECK_WAIT) && check_result && (step.access.kind == ACCESS_CHECK_STEP)) begin
      for (int l = 0; l < LEVELS; l++) begin
        if (level == 3'(l)) begin
          if (step.sorts_before) begin
            predecessors[l*NODE_BITS +: NODE_BITS] <= step.access.node;
          end else begin
            successors[l*NODE_BITS +: NODE_BITS] <= step.access.node;
          end
        end
      end
    end
  end

  // The node's key and sequence come through the compare cycle's context select. The cycle before
  // the write issues nothing, so that select is free when the write takes it.
  assign splice_hold = state == NODE_PREPARE;
  assign node_write_select = state == NODE_WRITE;

  // SRAM accesses of the splice
  always_comb begin
    splice_request = '0;
    splice_request.context_id = holder;
    splice_request.level = level;
    splice_request.node = node;
    case (state)
      CHECK_PREDECESSOR: begin
        splice_request.valid = 1'b1;
        splice_request.kind = ACCESS_CHECK_PREDECESSOR;
      end
      CHECK_STEP: begin
        splice_request.valid = 1'b1;
        splice_request.kind = ACCESS_CHECK_STEP;
      end
      NODE_WRITE: begin
        splice_request.valid = 1'b1;
        splice_request.kind = ACCESS_NODE_WRITE;
        splice_request.node = holder_node;
      end
      LINK_READ: begin
        splice_request.valid = 1'b1;
        splice_request.kind = ACCESS_LINK_READ;
      end
      LINK_WRITE: begin
        splice_request.valid = 1'b1;
        splice_request.kind = ACCESS_LINK_WRITE;
      end
      default: begin
        splice_request.valid = 1'b0;
      end
    endcase
  end

  // Write data. A link rewrites one pointer of the predecessor's record as it was read two cycles
  // earlier.
  always_comb begin
    for (int l = 0; l < LEVELS; l++) begin
      new_pointers[l*NODE_BITS +: NODE_BITS] = (3'(l) < holder_height) ? successors[l*NODE_BITS +: NODE_BITS] : '0;
    end
  end

  always_comb begin
    write_key = holder_key;
    write_record = read_record;
    if (state == NODE_WRITE) begin
      write_record = '0;
      write_record[RECORD_SEQUENCE_LSB +: SEQUENCE_BITS] = holder_sequence;
      write_record[RECORD_LOCATOR_LSB +: LOCATOR_BITS] = holder_locator;
      write_record[RECORD_OPCODE_LSB +: 2] = holder_opcode;
      write_record[RECORD_HEIGHT_LSB +: 3] = holder_height;
      write_record[RECORD_POINTER_LSB +: LEVELS*NODE_BITS] = new_pointers;
    end else begin
      for (int l = 0; l < LEVELS; l++) begin
        if (level == 3'(l)) begin
          write_record[RECORD_POINTER_LSB + l*NODE_BITS +: NODE_BITS] = holder_node;
        end
      end
    end
  end

  // Checks wait until the unit has been through a reset. check_enable is the core reset synchronizer's
  // output, which falls as soon as rst_n does, whatever the start state, and rises only after the
  // pipelined reset has reached this unit.
  logic checked;

  assign checked = check_enable && !reset;

  // Splice invariants
  a_link_read_back: assert property (@(posedge clock)
    checked && !clear && (state == LINK_WRITE) |-> compare_access.valid && (compare_access.kind == ACCESS_LINK_READ)
                                                   && (compare_access.node == node) && (compare_access.level == level));
  a_write_not_nil: assert property (@(posedge clock)
    checked && !clear && ((state == LINK_WRITE) || (state == NODE_WRITE)) |-> (splice_request.node != '0));
  a_check_not_nil: assert property (@(posedge clock)
    checked && !clear && (state == CHECK_WAIT) && check_result
    && ((step.access.kind == ACCESS_CHECK_PREDECESSOR) || step.sorts_before) && (step_next == '0) |-> (successor == '0));
  a_head_link_once: assert property (@(posedge clock)
    checked && !clear && head_link |-> (head_next != holder_node));

endmodule
