// Result merge of the memtable engine. Every context waits for one result from each bank in its pending mask and,
// for a get, for the in-flight candidate as a fifth source. Results of one cycle that name the same context are
// reduced to the best one first, and in the next cycle each context keeps the hit with the highest sequence and
// clears the pending bits of all the results it got. A context with nothing pending is done and waits for the
// response port.
module result_merge
  import memtable_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic clock,
  input  logic reset,
  input  logic check_enable,

  // dispatch from the intake
  input  logic dispatch_valid,
  input  logic [CONTEXT_ID_BITS-1:0] dispatch_id,
  input  logic [BANKS:0] dispatch_pending,

  // bank results, aligned at the west strip, and the in-flight candidate
  input  result_t bank_result [BANKS],
  input  logic candidate_valid,
  input  logic [CONTEXT_ID_BITS-1:0] candidate_id,
  input  logic candidate_hit,
  input  logic [SEQUENCE_BITS-1:0] candidate_sequence,
  input  logic [LOCATOR_BITS-1:0] candidate_locator,
  input  logic [1:0] candidate_opcode,

  // response port
  input  logic taken_valid,
  input  logic [CONTEXT_ID_BITS-1:0] taken_id,
  output logic [NUM_CONTEXTS-1:0] done,
  output logic [NUM_CONTEXTS-1:0] best_hit,
  output logic [SEQUENCE_BITS-1:0] best_sequence [NUM_CONTEXTS],
  output logic [LOCATOR_BITS-1:0] best_locator [NUM_CONTEXTS],
  output logic [1:0] best_opcode [NUM_CONTEXTS],

  // bank manager
  output logic [BANKS-1:0] pending_any,
  output logic [BANKS-1:0] linked
);

  localparam int SOURCES = BANKS + 1;

  // Sources: banks 0 to 3, then the candidate
  logic [SOURCES-1:0] source_valid;
  logic [SOURCES-1:0] source_hit;
  logic [CONTEXT_ID_BITS-1:0] source_id [SOURCES];
  logic [SEQUENCE_BITS-1:0] source_sequence [SOURCES];
  logic [LOCATOR_BITS-1:0] source_locator [SOURCES];
  logic [1:0] source_opcode [SOURCES];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      source_valid[b] = bank_result[b].valid;
      source_hit[b] = bank_result[b].valid && bank_result[b].kind == RESULT_GET && bank_result[b].hit;
      source_id[b] = bank_result[b].context_id;
      source_sequence[b] = bank_result[b].sequence_number;
      source_locator[b] = bank_result[b].locator;
      source_opcode[b] = bank_result[b].opcode;
      linked[b] = bank_result[b].valid && bank_result[b].kind == RESULT_LINKED;
    end
    source_valid[BANKS] = candidate_valid;
    source_hit[BANKS] = candidate_valid && candidate_hit;
    source_id[BANKS] = candidate_id;
    source_sequence[BANKS] = candidate_sequence;
    source_locator[BANKS] = candidate_locator;
    source_opcode[BANKS] = candidate_opcode;
  end

  // Stage 1: of the hits for one context in one cycle, the highest sequence survives (lower source on a tie).
  // The context is registered one-hot, so stage 2 starts without a compare.
  logic [SOURCES-1:0] survivor;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      survivor[i] = source_hit[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j != i && source_hit[j] && source_id[j] == source_id[i]) begin
          if (source_sequence[j] > source_sequence[i] || (source_sequence[j] == source_sequence[i] && j < i)) begin
            survivor[i] = 1'b0;
          end
        end
      end
    end
  end

  logic [SOURCES-1:0] stage_valid;
  logic [SOURCES-1:0] stage_survivor;
  logic [NUM_CONTEXTS-1:0] stage_target [SOURCES];
  logic [SEQUENCE_BITS-1:0] stage_sequence [SOURCES];
  logic [LOCATOR_BITS-1:0] stage_locator [SOURCES];
  logic [1:0] stage_opcode [SOURCES];

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_valid <= '0;
      stage_survivor <= '0;
    end else begin
      stage_valid <= source_valid;
      stage_survivor <= survivor;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < SOURCES; i++) begin
      if (source_valid[i]) begin
        stage_target[i] <= NUM_CONTEXTS'(1) << source_id[i];
        stage_sequence[i] <= source_sequence[i];
        stage_locator[i] <= source_locator[i];
        stage_opcode[i] <= source_opcode[i];
      end
    end
  end

  // Stage 2: per context, compare the surviving hit with the best so far and clear pending bits
  logic armed [NUM_CONTEXTS];
  logic [SOURCES-1:0] pending [NUM_CONTEXTS];

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context
    logic [SOURCES-1:0] arrived;
    logic [SOURCES-1:0] select;
    logic incoming_valid;
    logic [SEQUENCE_BITS-1:0] incoming_sequence;
    logic [LOCATOR_BITS-1:0] incoming_locator;
    logic [1:0] incoming_opcode;
    logic better;

    always_comb begin
      incoming_sequence = '0;
      incoming_locator = '0;
      incoming_opcode = '0;
      for (int i = 0; i < SOURCES; i++) begin
        arrived[i] = stage_valid[i] && stage_target[i][c];
        select[i] = stage_survivor[i] && stage_target[i][c];
        incoming_sequence = incoming_sequence | (select[i] ? stage_sequence[i] : '0);
        incoming_locator = incoming_locator | (select[i] ? stage_locator[i] : '0);
        incoming_opcode = incoming_opcode | (select[i] ? stage_opcode[i] : '0);
      end
      incoming_valid = |select;
      better = incoming_valid && (!best_hit[c] || incoming_sequence > best_sequence[c]);
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        armed[c] <= 1'b0;
        pending[c] <= '0;
        best_hit[c] <= 1'b0;
      end else if (dispatch_valid && dispatch_id == CONTEXT_ID_BITS'(c)) begin
        armed[c] <= 1'b1;
        pending[c] <= dispatch_pending;
        best_hit[c] <= 1'b0;
      end else begin
        if (taken_valid && taken_id == CONTEXT_ID_BITS'(c)) begin
          armed[c] <= 1'b0;
        end
        pending[c] <= pending[c] & ~arrived;
        if (better) begin
          best_hit[c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (better) begin
        best_sequence[c] <= incoming_sequence;
        best_locator[c] <= incoming_locator;
        best_opcode[c] <= incoming_opcode;
      end
    end

    assign done[c] = armed[c] && pending[c] == '0;

    // Invariants: one result per pending source, none for an idle context, no dispatch over a live one.
    // Checks run only while check_enable, the core reset synchronizer's output, is high. It falls as soon
    // as rst_n does, whatever the start state, and rises only after the pipelined reset has reached us.
    always_ff @(posedge clock) begin
      if (check_enable && !reset) begin
        assert ((arrived & ~pending[c]) == '0) else $error("context %0d got a result it did not wait for", c);
        assert (!(dispatch_valid && dispatch_id == CONTEXT_ID_BITS'(c) && armed[c])) else $error("context %0d dispatched twice", c);
        assert (!(taken_valid && taken_id == CONTEXT_ID_BITS'(c) && !done[c])) else $error("context %0d answered early", c);
      end
    end
  end

  // Banks that some context still waits for
  always_comb begin
    pending_any = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      pending_any = pending_any | pending[c][BANKS-1:0];
    end
  end

endmodule
