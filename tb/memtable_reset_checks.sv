// Reset checks bound into the RTL's units, for RTL simulation outside the bench that the sign-off builds

module relay_register_reset_check #(
  parameter int WIDTH = 1
) (
  input logic clock,
  input logic reset,
  input logic [WIDTH-1:0] data_out
);

  a_relay_cleared: assert property (@(posedge clock) reset |=> data_out == '0)
    else $error("%m: relay output %h after a reset", $sampled(data_out));

endmodule

module memtable_bank_reset_check
  import memtable_pkg::*;
(
  input logic relay_clock,
  input logic reset,
  input logic relay_reset,
  input broadcast_t broadcast_out,
  input result_t result_out,
  input result_t relay_out [3],
  input flush_entry_t flush_out,
  input logic flush_space_out
);

  a_relays_cleared: assert property (@(posedge relay_clock)
    relay_reset |=> !broadcast_out.valid && !flush_space_out
                  && !relay_out[0].valid && !relay_out[1].valid && !relay_out[2].valid)
    else $error("%m: a relay valid bit is set after a reset");

  a_outputs_cleared: assert property (@(posedge relay_clock)
    relay_reset || reset |=> !result_out.valid && !flush_out.valid)
    else $error("%m: result valid %0b, flush entry valid %0b after a reset", $sampled(result_out.valid),
                $sampled(flush_out.valid));

endmodule

// The bank clock stops while the bank is empty, so the check after a CLEAR may come at the next START
module bank_context_store_reset_check #(
  parameter int NUM_CONTEXTS = 8
) (
  input logic clock,
  input logic reset,
  input logic clear,
  input logic [NUM_CONTEXTS-1:0] result_owed,
  input logic [NUM_CONTEXTS-1:0] token_waiting
);

  a_contexts_cleared: assert property (@(posedge clock) reset || clear |=> result_owed == '0 && token_waiting == '0)
    else $error("%m: owed %b, waiting for the link token %b after a reset or CLEAR", $sampled(result_owed),
                $sampled(token_waiting));

endmodule

module result_merge_reset_check
  import memtable_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input logic clock,
  input logic reset,
  input logic [NUM_CONTEXTS-1:0] done,
  input logic [BANKS-1:0] pending_any
);

  a_merge_cleared: assert property (@(posedge clock) reset |=> done == '0 && pending_any == '0)
    else $error("%m: done %b, pending banks %b after a reset", $sampled(done), $sampled(pending_any));

endmodule

module bank_manager_reset_check (
  input logic clock,
  input logic reset,
  input logic message_valid,
  input logic flush_active
);

  a_manager_cleared: assert property (@(posedge clock) reset |=> !message_valid && !flush_active)
    else $error("%m: message valid %0b, flush enable %0b after a reset", $sampled(message_valid),
                $sampled(flush_active));

endmodule

// The APB bridge's core side stays in reset as long as the west strip, so that it hands no access to registers
// still in reset
module memtable_engine_reset_check (
  input logic clock,
  input logic west_reset,
  input logic bridge_reset,
  input logic access
);

  a_bridge_in_reset: assert property (@(posedge clock) west_reset |-> bridge_reset)
    else $error("%m: the APB bridge's core side left reset before the west strip");

  a_no_access_in_reset: assert property (@(posedge clock) west_reset |-> !access)
    else $error("%m: an APB access reached the registers while the west strip was in reset");

endmodule

bind relay_register relay_register_reset_check #(.WIDTH(WIDTH)) u_reset_check (
  .clock(clock),
  .reset(reset),
  .data_out(data_out)
);

bind memtable_bank memtable_bank_reset_check u_reset_check (
  .relay_clock(relay_clock),
  .reset(reset),
  .relay_reset(relay_reset),
  .broadcast_out(broadcast_out),
  .result_out(result_out),
  .relay_out(relay_out),
  .flush_out(flush_out),
  .flush_space_out(flush_space_out)
);

bind bank_context_store bank_context_store_reset_check #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_reset_check (
  .clock(clock),
  .reset(reset),
  .clear(clear),
  .result_owed(result_owed),
  .token_waiting(token_waiting)
);

bind result_merge result_merge_reset_check #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_reset_check (
  .clock(clock),
  .reset(reset),
  .done(done),
  .pending_any(pending_any)
);

bind bank_manager bank_manager_reset_check u_reset_check (
  .clock(clock),
  .reset(reset),
  .message_valid(message_valid),
  .flush_active(flush_active)
);

bind memtable_engine memtable_engine_reset_check u_engine_reset_check (
  .clock(west_clock),
  .west_reset(west_reset),
  .bridge_reset(u_apb_bridge.reset),
  .access(access)
);
