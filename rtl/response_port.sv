// Response port of the memtable engine. Done contexts wait in the merge and are taken in round-robin order into
// the output register, where the response word is built from the context and its best hit. The register loads
// only while it is empty, so a response can leave every second cycle. The context is released when its response
// leaves the port.
module response_port
  import memtable_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic clock,
  input  logic reset,
  input  logic check_enable,
  input  logic port_enable,

  input  logic [NUM_CONTEXTS-1:0] done,
  input  logic [15:0] context_tag [NUM_CONTEXTS],
  input  logic [1:0] context_opcode [NUM_CONTEXTS],
  input  logic [LOCATOR_BITS-1:0] context_locator [NUM_CONTEXTS],
  input  logic [SEQUENCE_BITS-1:0] context_sequence [NUM_CONTEXTS],
  input  logic [NUM_CONTEXTS-1:0] best_hit,
  input  logic [SEQUENCE_BITS-1:0] best_sequence [NUM_CONTEXTS],
  input  logic [LOCATOR_BITS-1:0] best_locator [NUM_CONTEXTS],
  input  logic [1:0] best_opcode [NUM_CONTEXTS],

  output logic taken_valid,
  output logic [CONTEXT_ID_BITS-1:0] taken_id,
  output logic release_valid,
  output logic [CONTEXT_ID_BITS-1:0] release_id,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [127:0] rsp_data
);

  logic output_valid;
  logic [CONTEXT_ID_BITS-1:0] output_id;
  logic leave;
  logic load;
  logic [CONTEXT_ID_BITS-1:0] last_grant;
  logic [NUM_CONTEXTS-1:0] grant;
  logic [CONTEXT_ID_BITS-1:0] grant_id;

  // Response words of every context
  logic [3:0] status [NUM_CONTEXTS];
  logic [LOCATOR_BITS-1:0] locator [NUM_CONTEXTS];
  logic [SEQUENCE_BITS-1:0] sequence_number [NUM_CONTEXTS];

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      status[c] = STATUS_ERROR;
      locator[c] = '0;
      sequence_number[c] = '0;
      case (context_opcode[c])
        OPCODE_GET: begin
          if (!best_hit[c]) begin
            status[c] = STATUS_ABSENT;
          end else if (best_opcode[c] == OPCODE_DELETE) begin
            status[c] = STATUS_DELETED;
            sequence_number[c] = best_sequence[c];
          end else begin
            status[c] = STATUS_FOUND;
            locator[c] = best_locator[c];
            sequence_number[c] = best_sequence[c];
          end
        end
        OPCODE_PUT, OPCODE_DELETE: begin
          status[c] = STATUS_WRITTEN;
          locator[c] = context_locator[c];
          sequence_number[c] = context_sequence[c];
        end
        default: begin
        end
      endcase
    end
  end

  // Round-robin pick: the lowest done context above the last grant, else the lowest done context
  logic [NUM_CONTEXTS-1:0] after_last;
  logic [NUM_CONTEXTS-1:0] candidates;

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      after_last[c] = CONTEXT_ID_BITS'(c) > last_grant;
    end
    candidates = ((done & after_last) != '0) ? (done & after_last) : done;
    grant = '0;
    grant_id = '0;
    for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
      if (candidates[c]) begin
        grant = NUM_CONTEXTS'(1) << c;
        grant_id = CONTEXT_ID_BITS'(c);
      end
    end
  end

  // The output register loads only while empty, which keeps rsp_ready off the wide load path
  assign leave = rsp_valid && rsp_ready;
  assign load = !output_valid && |done;
  assign taken_valid = load;
  assign taken_id = grant_id;
  assign release_valid = leave;
  assign release_id = output_id;
  assign rsp_valid = output_valid && port_enable;

  always_ff @(posedge clock) begin
    if (reset) begin
      output_valid <= 1'b0;
      last_grant <= '0;
    end else if (load) begin
      output_valid <= 1'b1;
      last_grant <= grant_id;
    end else if (leave) begin
      output_valid <= 1'b0;
    end
  end

  // Output register
  always_ff @(posedge clock) begin
    if (load) begin
      output_id <= grant_id;
      rsp_data <= '0;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (grant[c]) begin
          rsp_data[15:0] <= context_tag[c];
          rsp_data[19:16] <= status[c];
          rsp_data[49:20] <= locator[c];
          rsp_data[111:64] <= sequence_number[c];
        end
      end
    end
  end

  // Checks run only while check_enable, the core reset synchronizer's output, is high. It falls as soon
  // as rst_n does, whatever the start state, and rises only after the pipelined reset has reached us.

  // Invariants: one grant at a time, and a waiting response stays until it is taken
  logic response_waiting;

  always_ff @(posedge clock) begin
    response_waiting <= rsp_valid && !rsp_ready;
  end

  always_ff @(posedge clock) begin
    if (check_enable && !reset) begin
      assert ((grant & (grant - NUM_CONTEXTS'(1))) == '0) else $error("response port granted more than one context");
      assert (!(response_waiting && port_enable && !rsp_valid)) else $error("rsp_valid fell before the response was taken");
      assert (!(output_valid && load)) else $error("response overwritten before it was taken");
    end
  end

endmodule
