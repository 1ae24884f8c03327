// Bank states of the memtable engine. The active bank hands out nodes 1 to 511 to puts and freezes once all are
// given out and every such put has linked; the next bank in the order 0, 1, 2, 3 then becomes active as soon as it
// is empty. The oldest frozen bank is sent FLUSH_START, becomes draining when its last beat is taken, and is
// cleared once no get holds it, all through messages on the broadcast chain.
module bank_manager
  import memtable_pkg::*;
(
  input  logic clock,
  input  logic reset,
  input  logic check_enable,
  input  logic flush_pause,
  input  logic put_dispatch,
  input  logic [BANKS-1:0] linked,
  input  logic run_done,
  input  logic [BANKS-1:0] hold_mask,

  output logic [2:0] bank_state [BANKS],
  output logic [1:0] active_bank,
  output logic active_valid,
  output logic put_slot,
  output logic [NODE_BITS-1:0] put_node,
  output logic [NODE_BITS-1:0] nodes_given,
  output logic [BANKS-1:0] searchable,
  output logic [BANKS-1:0] bank_live,
  output logic banks_unused,
  output logic flush_active,

  output logic message_valid,
  output logic [1:0] message_kind,
  output logic [BANKS-1:0] message_mask
);

  localparam logic [NODE_BITS-1:0] LAST_NODE = '1;

  logic [NODE_BITS-1:0] allocated;
  logic [NODE_BITS-1:0] unlinked;
  logic [1:0] flush_bank;
  logic [1:0] flushing_bank;
  logic [1:0] next_bank;

  logic freeze;
  logic activate;
  logic start_flush;
  logic [BANKS-1:0] drained;
  logic clear_valid;
  logic [1:0] clear_bank;
  logic any_flushing;
  logic [BANKS-1:0] flushing_banks;

  // Bank views
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      searchable[b] = bank_state[b] == BANK_ACTIVE || bank_state[b] == BANK_FROZEN || bank_state[b] == BANK_FLUSHING;
      drained[b] = bank_state[b] == BANK_DRAINING && !hold_mask[b];
      flushing_banks[b] = bank_state[b] == BANK_FLUSHING;
      bank_live[b] = bank_state[b] != BANK_EMPTY || (message_valid && message_kind == MESSAGE_CLEAR && message_mask[b]);
    end
  end

  assign any_flushing = |flushing_banks;
  assign put_slot = active_valid && allocated != LAST_NODE;
  assign put_node = allocated + NODE_BITS'(1);
  assign nodes_given = allocated;
  assign next_bank = active_bank + 2'd1;

  // Rotation and flush decisions
  assign freeze = active_valid && allocated == LAST_NODE && unlinked == '0;
  assign activate = !active_valid && bank_state[active_bank] == BANK_EMPTY;
  assign start_flush = !clear_valid && !any_flushing && !flush_pause && bank_state[flush_bank] == BANK_FROZEN;

  always_comb begin
    clear_valid = 1'b0;
    clear_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (drained[b]) begin
        clear_valid = 1'b1;
        clear_bank = 2'(b);
      end
    end
  end

  // Node counts of the active bank
  always_ff @(posedge clock) begin
    if (reset) begin
      allocated <= '0;
      unlinked <= '0;
    end else if (freeze || activate) begin
      allocated <= '0;
      unlinked <= '0;
    end else begin
      if (put_dispatch) begin
        allocated <= allocated + NODE_BITS'(1);
      end
      if (put_dispatch && !linked[active_bank]) begin
        unlinked <= unlinked + NODE_BITS'(1);
      end else if (!put_dispatch && linked[active_bank]) begin
        unlinked <= unlinked - NODE_BITS'(1);
      end
    end
  end

  // Bank states. A message goes out in the cycle after its decision, and the intake always takes it.
  always_ff @(posedge clock) begin
    if (reset) begin
      bank_state[0] <= BANK_ACTIVE;
      for (int b = 1; b < BANKS; b++) begin
        bank_state[b] <= BANK_EMPTY;
      end
      active_bank <= '0;
      active_valid <= 1'b1;
      flush_bank <= '0;
      flushing_bank <= '0;
      message_valid <= 1'b0;
      message_kind <= MESSAGE_START;
      message_mask <= '0;
    end else begin
      message_valid <= 1'b0;

      if (freeze) begin
        bank_state[active_bank] <= BANK_FROZEN;
        active_bank <= next_bank;
        if (bank_state[next_bank] == BANK_EMPTY) begin
          bank_state[next_bank] <= BANK_ACTIVE;
        end else begin
          active_valid <= 1'b0;
        end
      end else if (activate) begin
        bank_state[active_bank] <= BANK_ACTIVE;
        active_valid <= 1'b1;
      end

      if (run_done) begin
        bank_state[flushing_bank] <= BANK_DRAINING;
      end

      if (clear_valid) begin
        bank_state[clear_bank] <= BANK_EMPTY;
        message_valid <= 1'b1;
        message_kind <= MESSAGE_CLEAR;
        message_mask <= BANKS'(1) << clear_bank;
      end else if (start_flush) begin
        bank_state[flush_bank] <= BANK_FLUSHING;
        flushing_bank <= flush_bank;
        flush_bank <= flush_bank + 2'd1;
        message_valid <= 1'b1;
        message_kind <= MESSAGE_FLUSH_START;
        message_mask <= BANKS'(1) << flush_bank;
      end
    end
  end

  // Sequence loads need every bank without entries
  always_comb begin
    banks_unused = active_valid && allocated == '0;
    for (int b = 0; b < BANKS; b++) begin
      if (2'(b) != active_bank && bank_state[b] != BANK_EMPTY) begin
        banks_unused = 1'b0;
      end
    end
  end

  // Clock enable of the east strip, relayed there in two stages
  always_ff @(posedge clock) begin
    if (reset) begin
      flush_active <= 1'b0;
    end else begin
      flush_active <= any_flushing || start_flush;
    end
  end

  // Checks run only while check_enable, the core reset synchronizer's output, is high. It falls as soon
  // as rst_n does, whatever the start state, and rises only after the pipelined reset has reached us.

  // Invariants
  always_ff @(posedge clock) begin
    if (check_enable && !reset) begin
      assert (!(freeze && put_dispatch)) else $error("put dispatched into a full bank");
      assert (!(run_done && !any_flushing)) else $error("run finished with no bank flushing");
      assert (!(linked != '0 && (linked & (BANKS'(1) << active_bank)) == '0)) else $error("link reported outside the active bank");
      assert (!(active_valid && bank_state[active_bank] != BANK_ACTIVE)) else $error("active bank not in the active state");
    end
  end

endmodule
