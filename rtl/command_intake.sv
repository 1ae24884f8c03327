// Command intake of the memtable engine. A command enters the input register only when a free context has been
// reserved for it, and leaves in port order as a START message on the broadcast chain. A put or delete takes the
// next sequence number and the next node of the active bank. Once the counter has given out its last value, a
// put or delete is answered with the error status and written nowhere, until a sequence load or a reset. A get
// takes its bound and the searchable banks seen at acceptance, and its key is matched over three cycles against
// every put and delete still in flight, so that the merge sees the newest such entry at or below the bound beside
// the four bank results.
module command_intake
  import memtable_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic clock,
  input  logic reset,
  input  logic check_enable,
  input  logic port_enable,

  // command port
  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [255:0] cmd_data,

  // context table
  input  logic [NUM_CONTEXTS-1:0] context_busy,
  input  logic [NUM_CONTEXTS-1:0] context_is_put,
  input  logic [KEY_BITS-1:0] context_key [NUM_CONTEXTS],
  input  logic [SEQUENCE_BITS-1:0] context_sequence [NUM_CONTEXTS],
  input  logic [LOCATOR_BITS-1:0] context_locator [NUM_CONTEXTS],
  input  logic [1:0] context_opcode [NUM_CONTEXTS],
  output logic allocate,
  output logic [CONTEXT_ID_BITS-1:0] allocate_id,
  output logic context_write,
  output logic [CONTEXT_ID_BITS-1:0] context_write_id,
  output logic [15:0] context_write_tag,
  output logic [1:0] context_write_opcode,
  output logic [KEY_BITS-1:0] context_write_key,
  output logic [LOCATOR_BITS-1:0] context_write_locator,
  output logic [SEQUENCE_BITS-1:0] context_write_sequence,

  // bank manager
  input  logic [BANKS-1:0] searchable,
  input  logic put_slot,
  input  logic active_valid,
  input  logic [1:0] active_bank,
  input  logic [NODE_BITS-1:0] put_node,
  input  logic message_valid,
  input  logic [1:0] message_kind,
  input  logic [BANKS-1:0] message_mask,
  input  logic [BANKS-1:0] bank_live,
  output logic put_dispatch,
  output logic [BANKS-1:0] hold_mask,
  output logic put_waiting,

  // height generator
  input  logic [2:0] height,

  // broadcast chain, first register
  output broadcast_t broadcast,

  // result merge
  output logic dispatch_valid,
  output logic [CONTEXT_ID_BITS-1:0] dispatch_id,
  output logic [BANKS:0] dispatch_pending,
  output logic candidate_valid,
  output logic [CONTEXT_ID_BITS-1:0] candidate_id,
  output logic candidate_hit,
  output logic [SEQUENCE_BITS-1:0] candidate_sequence,
  output logic [LOCATOR_BITS-1:0] candidate_locator,
  output logic [1:0] candidate_opcode,

  // sequence counter and accept counts
  input  logic sequence_load,
  input  logic [SEQUENCE_BITS-1:0] sequence_load_value,
  input  logic [SEQUENCE_BITS-1:0] sequence_load_last,
  output logic [SEQUENCE_BITS-1:0] next_sequence,
  output logic put_accepted,
  output logic get_accepted
);

  // Command word fields
  localparam int TAG_LSB = 128;
  localparam int FIELD_LSB = 144;
  localparam int OPCODE_LSB = 192;

  logic ready_register;
  logic [CONTEXT_ID_BITS-1:0] reserved_id;
  logic accept;

  logic input_valid;
  logic [CONTEXT_ID_BITS-1:0] input_id;
  logic [1:0] input_opcode;
  logic [15:0] input_tag;
  logic [KEY_BITS-1:0] input_key;
  logic [SEQUENCE_BITS-1:0] input_field;
  logic [BANKS-1:0] input_mask;

  logic [SEQUENCE_BITS-1:0] last_sequence;
  logic sequence_spent;
  logic [SEQUENCE_BITS-1:0] get_bound;

  logic input_is_get;
  logic input_is_put;
  logic input_is_reserved;
  logic dispatch_get;
  logic dispatch_error;
  logic dispatch;
  logic input_empty_next;

  logic [NUM_CONTEXTS-1:0] free_contexts;
  logic [CONTEXT_ID_BITS-1:0] lowest_free;
  logic [BANKS-1:0] active_onehot;
  logic [LOCATOR_BITS-1:0] put_locator;

  // Acceptance
  assign cmd_ready = ready_register && port_enable;
  assign accept = cmd_valid && cmd_ready;
  assign allocate = accept;
  assign allocate_id = reserved_id;

  // Counter pulses, registered to keep the 32-bit increments off the port's input path
  always_ff @(posedge clock) begin
    if (reset) begin
      put_accepted <= 1'b0;
      get_accepted <= 1'b0;
    end else begin
      put_accepted <= accept && (cmd_data[OPCODE_LSB +: 2] == OPCODE_PUT || cmd_data[OPCODE_LSB +: 2] == OPCODE_DELETE);
      get_accepted <= accept && cmd_data[OPCODE_LSB +: 2] == OPCODE_GET;
    end
  end

  // Dispatch conditions
  assign input_is_get = input_opcode == OPCODE_GET;
  assign input_is_put = input_opcode == OPCODE_PUT || input_opcode == OPCODE_DELETE;
  assign input_is_reserved = input_opcode == OPCODE_RESERVED;
  assign dispatch_get = input_valid && input_is_get && !message_valid;
  assign put_dispatch = input_valid && input_is_put && !sequence_spent && !message_valid && put_slot;
  assign dispatch_error = input_valid && (input_is_reserved || (input_is_put && sequence_spent));
  assign dispatch = dispatch_get || put_dispatch || dispatch_error;
  assign input_empty_next = !accept && (!input_valid || dispatch);

  // Reservation of the next context; a release shows one cycle later through context_busy
  always_comb begin
    free_contexts = ~context_busy;
    if (accept) begin
      free_contexts = free_contexts & ~(NUM_CONTEXTS'(1) << reserved_id);
    end
  end

  always_comb begin
    lowest_free = '0;
    for (int c = NUM_CONTEXTS - 1; c >= 0; c--) begin
      if (free_contexts[c]) begin
        lowest_free = CONTEXT_ID_BITS'(c);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      ready_register <= 1'b0;
      reserved_id <= '0;
    end else begin
      ready_register <= input_empty_next && |free_contexts;
      reserved_id <= lowest_free;
    end
  end

  // Input register
  always_ff @(posedge clock) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else if (accept) begin
      input_valid <= 1'b1;
    end else if (dispatch) begin
      input_valid <= 1'b0;
    end
  end

  // The fields load in every cycle where cmd_ready is high, accepted or not, so cmd_valid drives no wide enable
  always_ff @(posedge clock) begin
    if (ready_register) begin
      input_id <= reserved_id;
      input_opcode <= cmd_data[OPCODE_LSB +: 2];
      input_tag <= cmd_data[TAG_LSB +: 16];
      input_key <= cmd_data[KEY_BITS-1:0];
      input_field <= cmd_data[FIELD_LSB +: SEQUENCE_BITS];
      input_mask <= searchable;
    end
  end

  // A get in the input register holds its banks, so none is cleared before its START goes out
  assign hold_mask = (input_valid && input_is_get) ? input_mask : '0;
  assign put_waiting = input_valid && input_is_put && !sequence_spent && !active_valid;

  // Sequence counter, incremented as two halves so that the upper carry chain runs beside the lower one
  localparam int HALF_BITS = SEQUENCE_BITS / 2;

  logic [HALF_BITS-1:0] sequence_low_next;
  logic [HALF_BITS-1:0] sequence_high_next;

  assign sequence_low_next = next_sequence[HALF_BITS-1:0] + HALF_BITS'(1);
  assign sequence_high_next = (&next_sequence[HALF_BITS-1:0]) ? next_sequence[SEQUENCE_BITS-1:HALF_BITS] + HALF_BITS'(1)
                                                               : next_sequence[SEQUENCE_BITS-1:HALF_BITS];

  always_ff @(posedge clock) begin
    if (reset) begin
      next_sequence <= SEQUENCE_BITS'(1);
      last_sequence <= '0;
    end else if (sequence_load) begin
      next_sequence <= sequence_load_value;
      last_sequence <= sequence_load_last;
    end else if (put_dispatch) begin
      next_sequence <= {sequence_high_next, sequence_low_next};
      last_sequence <= next_sequence;
    end
  end

  // Set when the last value, all ones, is given out; the counter then reads 0. It changes no decoding of the put
  // just dispatched, whose put bit bank 0 takes from the input register at the next edge.
  always_ff @(posedge clock) begin
    if (reset || sequence_load) begin
      sequence_spent <= 1'b0;
    end else if (put_dispatch && &next_sequence) begin
      sequence_spent <= 1'b1;
    end
  end

  assign get_bound = (input_field < last_sequence) ? input_field : last_sequence;
  assign active_onehot = BANKS'(1) << active_bank;
  assign put_locator = (input_opcode == OPCODE_PUT) ? input_field[LOCATOR_BITS-1:0] : '0;

  // Context contents
  assign context_write = dispatch;
  assign context_write_id = input_id;
  assign context_write_tag = input_tag;
  assign context_write_opcode = dispatch_error ? OPCODE_RESERVED : input_opcode;
  assign context_write_key = input_key;
  assign context_write_locator = put_locator;
  assign context_write_sequence = input_is_put ? next_sequence : get_bound;

  // Merge bookkeeping
  assign dispatch_valid = dispatch;
  assign dispatch_id = input_id;
  always_comb begin
    dispatch_pending = '0;
    if (input_is_get) begin
      dispatch_pending = {1'b1, input_mask};
    end else if (input_is_put && !sequence_spent) begin
      dispatch_pending = {1'b0, active_onehot};
    end
  end

  // Broadcast register, bank manager messages first. Key, locator, opcode and context go out straight from the
  // input register, which cannot change before the edge after dispatch, where bank 0 captures the message.
  logic broadcast_valid;
  logic [1:0] broadcast_kind;
  logic [BANKS-1:0] broadcast_mask;
  logic [BANKS-1:0] broadcast_live;
  logic [SEQUENCE_BITS-1:0] broadcast_bound;
  logic [NODE_BITS-1:0] broadcast_node;
  logic [2:0] broadcast_height;

  always_ff @(posedge clock) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
      broadcast_kind <= MESSAGE_START;
      broadcast_mask <= '0;
      broadcast_live <= BANKS'(1);
    end else begin
      broadcast_live <= bank_live;
      if (message_valid) begin
        broadcast_valid <= 1'b1;
        broadcast_kind <= message_kind;
        broadcast_mask <= message_mask;
      end else if (dispatch_get) begin
        broadcast_valid <= 1'b1;
        broadcast_kind <= MESSAGE_START;
        broadcast_mask <= input_mask;
      end else if (put_dispatch) begin
        broadcast_valid <= 1'b1;
        broadcast_kind <= MESSAGE_START;
        broadcast_mask <= active_onehot;
      end else begin
        broadcast_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (dispatch_get || put_dispatch) begin
      broadcast_bound <= input_is_put ? next_sequence : get_bound;
      broadcast_node <= put_node;
      broadcast_height <= height;
    end
  end

  always_comb begin
    broadcast.valid = broadcast_valid;
    broadcast.kind = broadcast_kind;
    broadcast.bank_mask = broadcast_mask;
    broadcast.context_id = input_id;
    broadcast.is_put = input_is_put;
    broadcast.key = input_key;
    broadcast.bound = broadcast_bound;
    broadcast.node = broadcast_node;
    broadcast.height = broadcast_height;
    broadcast.locator = put_locator;
    broadcast.opcode = input_opcode;
    broadcast.bank_live = broadcast_live;
  end

  // In-flight match, stage 1: the get's bound and the put contexts busy at its dispatch. Its key stays in the
  // input register through stage 2.
  logic match_valid;
  logic [CONTEXT_ID_BITS-1:0] match_id;
  logic [NUM_CONTEXTS-1:0] match_mask;

  always_ff @(posedge clock) begin
    if (reset) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= dispatch_get;
    end
  end

  always_ff @(posedge clock) begin
    if (dispatch_get) begin
      match_id <= input_id;
      match_mask <= context_is_put & ~(NUM_CONTEXTS'(1) << input_id);
    end
  end

  // In-flight match, stage 2: key equal and sequence at or below the bound
  logic compare_valid;
  logic [CONTEXT_ID_BITS-1:0] compare_id;
  logic [NUM_CONTEXTS-1:0] compare_hits;

  always_ff @(posedge clock) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= match_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (match_valid) begin
      compare_id <= match_id;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        compare_hits[c] <= match_mask[c] && context_key[c] == input_key && context_sequence[c] <= broadcast_bound;
      end
    end
  end

  // Age order of put contexts: newer[i][j] is set when put i took its sequence after put j
  logic [NUM_CONTEXTS-1:0] newer [NUM_CONTEXTS];

  always_ff @(posedge clock) begin
    if (put_dispatch) begin
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (CONTEXT_ID_BITS'(c) == input_id) begin
          newer[c] <= '1;
        end else begin
          newer[c] <= newer[c] & ~(NUM_CONTEXTS'(1) << input_id);
        end
      end
    end
  end

  // In-flight match, stage 3: the newest hit has the highest sequence
  logic [NUM_CONTEXTS-1:0] winner;
  logic [SEQUENCE_BITS-1:0] winner_sequence;
  logic [LOCATOR_BITS-1:0] winner_locator;
  logic [1:0] winner_opcode;

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      winner[c] = compare_hits[c];
      for (int other = 0; other < NUM_CONTEXTS; other++) begin
        if (other != c && compare_hits[other] && newer[other][c]) begin
          winner[c] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_sequence = '0;
    winner_locator = '0;
    winner_opcode = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      winner_sequence = winner_sequence | (winner[c] ? context_sequence[c] : '0);
      winner_locator = winner_locator | (winner[c] ? context_locator[c] : '0);
      winner_opcode = winner_opcode | (winner[c] ? context_opcode[c] : '0);
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= compare_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (compare_valid) begin
      candidate_id <= compare_id;
      candidate_hit <= |compare_hits;
      candidate_sequence <= winner_sequence;
      candidate_locator <= winner_locator;
      candidate_opcode <= winner_opcode;
    end
  end

  // Checks run only while check_enable, the core reset synchronizer's output, is high. It falls as soon
  // as rst_n does, whatever the start state, and rises only after the pipelined reset has reached us.

  // Invariants: one winner, and the input register still holds the get during stage 2
  always_ff @(posedge clock) begin
    if (check_enable && !reset) begin
      assert (!(match_valid && (input_id != match_id || !input_is_get))) else $error("get left the input register early");
      assert (!compare_valid || (winner & (winner - NUM_CONTEXTS'(1))) == '0) else $error("in-flight match picked more than one context");
    end
  end

endmodule
