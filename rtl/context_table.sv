// Command contexts of the west strip. A context is marked busy when its command is accepted and written whole
// when the command leaves the input register; it stays busy until its response has left the port.
module context_table
  import memtable_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic clock,
  input  logic reset,
  input  logic check_enable,

  // reservation at acceptance
  input  logic allocate,
  input  logic [CONTEXT_ID_BITS-1:0] allocate_id,

  // contents at dispatch
  input  logic write,
  input  logic [CONTEXT_ID_BITS-1:0] write_id,
  input  logic [15:0] write_tag,
  input  logic [1:0] write_opcode,
  input  logic [KEY_BITS-1:0] write_key,
  input  logic [LOCATOR_BITS-1:0] write_locator,
  input  logic [SEQUENCE_BITS-1:0] write_sequence,

  // release after the response
  input  logic release_valid,
  input  logic [CONTEXT_ID_BITS-1:0] release_id,

  output logic [NUM_CONTEXTS-1:0] busy,
  output logic [NUM_CONTEXTS-1:0] is_put,
  output logic [15:0] tag [NUM_CONTEXTS],
  output logic [1:0] opcode [NUM_CONTEXTS],
  output logic [KEY_BITS-1:0] key [NUM_CONTEXTS],
  output logic [LOCATOR_BITS-1:0] locator [NUM_CONTEXTS],
  output logic [SEQUENCE_BITS-1:0] sequence_number [NUM_CONTEXTS]
);

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_context

    // busy flag
    always_ff @(posedge clock) begin
      if (reset) begin
        busy[c] <= 1'b0;
      end else if (allocate && allocate_id == CONTEXT_ID_BITS'(c)) begin
        busy[c] <= 1'b1;
      end else if (release_valid && release_id == CONTEXT_ID_BITS'(c)) begin
        busy[c] <= 1'b0;
      end
    end

    // command fields
    always_ff @(posedge clock) begin
      if (write && write_id == CONTEXT_ID_BITS'(c)) begin
        tag[c] <= write_tag;
        opcode[c] <= write_opcode;
        key[c] <= write_key;
        locator[c] <= write_locator;
        sequence_number[c] <= write_sequence;
      end
    end

    assign is_put[c] = busy[c] && (opcode[c] == OPCODE_PUT || opcode[c] == OPCODE_DELETE);

  end

  // Checks run only while check_enable, the core reset synchronizer's output, is high. It falls as soon
  // as rst_n does, whatever the start state, and rises only after the pipelined reset has reached us.

  // no context is allocated twice or released while free
  always_ff @(posedge clock) begin
    if (check_enable && !reset && allocate) begin
      assert ((busy & (NUM_CONTEXTS'(1) << allocate_id)) == '0) else $error("context %0d allocated while busy", allocate_id);
    end
    if (check_enable && !reset && release_valid) begin
      assert ((busy & (NUM_CONTEXTS'(1) << release_id)) != '0) else $error("context %0d released while free", release_id);
    end
  end

endmodule
