// Memtable ingest engine: puts, deletes and gets on the west edge, four skip-list banks, flushed runs on the east
// edge and an APB register port on the south edge. The core reset is synchronized in the west and pipelined as a
// synchronous reset into the west strip, every bank channel and the east strip, three stages deep everywhere, so
// every unit leaves reset in the same cycle; the ports open one cycle later.
module memtable_engine
  import memtable_pkg::*;
#(
  parameter int NUM_CONTEXTS = 6
) (
  input  logic clk,
  input  logic rst_n,

  input  logic cmd_valid,
  output logic cmd_ready,
  input  logic [255:0] cmd_data,

  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [127:0] rsp_data,

  output logic flush_tvalid,
  input  logic flush_tready,
  output logic [255:0] flush_tdata,
  output logic flush_tlast,

  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  input  logic scan_en,
  input  logic [9:0] scan_in,
  output logic [9:0] scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Clock gates
  logic west_clock;
  logic east_clock;
  logic east_enable;
  logic [BANKS-1:0] bank_clock;
  logic [BANKS-1:0] relay_clock;
  logic [BANKS-1:0] bank_enable;

  clock_gate u_clock_gate_west (
    .clock(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clock(west_clock)
  );

  clock_gate u_clock_gate_relay_0 (
    .clock(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clock(relay_clock[0])
  );

  clock_gate u_clock_gate_relay_1 (
    .clock(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clock(relay_clock[1])
  );

  clock_gate u_clock_gate_relay_2 (
    .clock(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clock(relay_clock[2])
  );

  clock_gate u_clock_gate_relay_3 (
    .clock(clk),
    .enable(1'b1),
    .test_enable(scan_en),
    .gated_clock(relay_clock[3])
  );

  clock_gate u_clock_gate_bank_0 (
    .clock(clk),
    .enable(bank_enable[0]),
    .test_enable(scan_en),
    .gated_clock(bank_clock[0])
  );

  clock_gate u_clock_gate_bank_1 (
    .clock(clk),
    .enable(bank_enable[1]),
    .test_enable(scan_en),
    .gated_clock(bank_clock[1])
  );

  clock_gate u_clock_gate_bank_2 (
    .clock(clk),
    .enable(bank_enable[2]),
    .test_enable(scan_en),
    .gated_clock(bank_clock[2])
  );

  clock_gate u_clock_gate_bank_3 (
    .clock(clk),
    .enable(bank_enable[3]),
    .test_enable(scan_en),
    .gated_clock(bank_clock[3])
  );

  clock_gate u_clock_gate_east (
    .clock(clk),
    .enable(east_enable),
    .test_enable(scan_en),
    .gated_clock(east_clock)
  );

  // Reset synchronizers
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_reset;

  reset_synchronizer u_core_reset_sync (
    .clock(west_clock),
    .reset_n_in(rst_n),
    .reset_n_out(core_reset_n)
  );

  reset_synchronizer u_apb_reset_sync (
    .clock(apb_clk),
    .reset_n_in(apb_rst_n),
    .reset_n_out(apb_reset_n)
  );

  assign apb_reset = !apb_reset_n;

  // Core reset pipeline: a root stage in the west, then two stages in each region on its free-running clock
  logic reset_root;
  logic west_reset_stage;
  logic west_reset;
  logic [BANKS-1:0] bank_reset;
  logic [BANKS-1:0] bank_relay_reset;
  logic east_reset_stage;
  logic east_reset;
  logic core_ready;
  logic east_ready;

  always_ff @(posedge west_clock) begin
    reset_root <= !core_reset_n;
    west_reset_stage <= reset_root;
    west_reset <= west_reset_stage;
    core_ready <= !reset_root && !west_reset_stage && !west_reset;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    logic stage;
    logic core;
    logic relay;

    always_ff @(posedge relay_clock[b]) begin
      stage <= reset_root;
      core <= stage;
      relay <= stage;
    end

    assign bank_reset[b] = core;
    assign bank_relay_reset[b] = relay;
  end

  always_ff @(posedge relay_clock[3]) begin
    east_reset_stage <= reset_root;
    east_reset <= east_reset_stage;
    east_ready <= !east_reset_stage && !east_reset;
  end

  // The ports close on clk edges only, from registers: the west ports at the second edge after rst_n falls and
  // the stream port at the third, and open a cycle after every unit has left reset

  // West strip
  logic allocate;
  logic [CONTEXT_ID_BITS-1:0] allocate_id;
  logic context_write;
  logic [CONTEXT_ID_BITS-1:0] context_write_id;
  logic [15:0] context_write_tag;
  logic [1:0] context_write_opcode;
  logic [KEY_BITS-1:0] context_write_key;
  logic [LOCATOR_BITS-1:0] context_write_locator;
  logic [SEQUENCE_BITS-1:0] context_write_sequence;
  logic release_valid;
  logic [CONTEXT_ID_BITS-1:0] release_id;
  logic [NUM_CONTEXTS-1:0] context_busy;
  logic [NUM_CONTEXTS-1:0] context_is_put;
  logic [15:0] context_tag [NUM_CONTEXTS];
  logic [1:0] context_opcode [NUM_CONTEXTS];
  logic [KEY_BITS-1:0] context_key [NUM_CONTEXTS];
  logic [LOCATOR_BITS-1:0] context_locator [NUM_CONTEXTS];
  logic [SEQUENCE_BITS-1:0] context_sequence [NUM_CONTEXTS];

  logic [2:0] bank_state [BANKS];
  logic [1:0] active_bank;
  logic active_valid;
  logic put_slot;
  logic [NODE_BITS-1:0] put_node;
  logic [NODE_BITS-1:0] nodes_given;
  logic [BANKS-1:0] searchable;
  logic [BANKS-1:0] bank_live;
  logic banks_unused;
  logic flush_active;
  logic message_valid;
  logic [1:0] message_kind;
  logic [BANKS-1:0] message_mask;
  logic put_dispatch;
  logic [BANKS-1:0] intake_hold;
  logic [BANKS-1:0] pending_any;
  logic [BANKS-1:0] linked;
  logic put_waiting;

  logic [2:0] height;
  logic [15:0] height_state;
  logic height_seed_load;
  logic [15:0] height_seed;

  logic dispatch_valid;
  logic [CONTEXT_ID_BITS-1:0] dispatch_id;
  logic [BANKS:0] dispatch_pending;
  logic candidate_valid;
  logic [CONTEXT_ID_BITS-1:0] candidate_id;
  logic candidate_hit;
  logic [SEQUENCE_BITS-1:0] candidate_sequence;
  logic [LOCATOR_BITS-1:0] candidate_locator;
  logic [1:0] candidate_opcode;

  logic taken_valid;
  logic [CONTEXT_ID_BITS-1:0] taken_id;
  logic [NUM_CONTEXTS-1:0] done;
  logic [NUM_CONTEXTS-1:0] best_hit;
  logic [SEQUENCE_BITS-1:0] best_sequence [NUM_CONTEXTS];
  logic [LOCATOR_BITS-1:0] best_locator [NUM_CONTEXTS];
  logic [1:0] best_opcode [NUM_CONTEXTS];

  logic sequence_load;
  logic [SEQUENCE_BITS-1:0] sequence_load_value;
  logic [SEQUENCE_BITS-1:0] sequence_load_last;
  logic [SEQUENCE_BITS-1:0] next_sequence;
  logic put_accepted;
  logic get_accepted;
  logic flush_pause;
  logic run_done_west;

  // Chains through the bank channels: entry N enters bank N, entry N+1 leaves it
  broadcast_t broadcast_chain [BANKS+1];
  flush_entry_t flush_chain [BANKS+1];
  logic flush_space_chain [BANKS+1];
  result_t bank_result [BANKS];
  result_t merge_result [BANKS];
  result_t relay_in [BANKS][3];
  result_t relay_out [BANKS][3];

  command_intake #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_command_intake (
    .clock(west_clock),
    .reset(west_reset),
    .check_enable(core_reset_n),
    .port_enable(core_ready),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .context_busy(context_busy),
    .context_is_put(context_is_put),
    .context_key(context_key),
    .context_sequence(context_sequence),
    .context_locator(context_locator),
    .context_opcode(context_opcode),
    .allocate(allocate),
    .allocate_id(allocate_id),
    .context_write(context_write),
    .context_write_id(context_write_id),
    .context_write_tag(context_write_tag),
    .context_write_opcode(context_write_opcode),
    .context_write_key(context_write_key),
    .context_write_locator(context_write_locator),
    .context_write_sequence(context_write_sequence),
    .searchable(searchable),
    .put_slot(put_slot),
    .active_valid(active_valid),
    .active_bank(active_bank),
    .put_node(put_node),
    .message_valid(message_valid),
    .message_kind(message_kind),
    .message_mask(message_mask),
    .bank_live(bank_live),
    .put_dispatch(put_dispatch),
    .hold_mask(intake_hold),
    .put_waiting(put_waiting),
    .height(height),
    .broadcast(broadcast_chain[0]),
    .dispatch_valid(dispatch_valid),
    .dispatch_id(dispatch_id),
    .dispatch_pending(dispatch_pending),
    .candidate_valid(candidate_valid),
    .candidate_id(candidate_id),
    .candidate_hit(candidate_hit),
    .candidate_sequence(candidate_sequence),
    .candidate_locator(candidate_locator),
    .candidate_opcode(candidate_opcode),
    .sequence_load(sequence_load),
    .sequence_load_value(sequence_load_value),
    .sequence_load_last(sequence_load_last),
    .next_sequence(next_sequence),
    .put_accepted(put_accepted),
    .get_accepted(get_accepted)
  );

  context_table #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_context_table (
    .clock(west_clock),
    .reset(west_reset),
    .check_enable(core_reset_n),
    .allocate(allocate),
    .allocate_id(allocate_id),
    .write(context_write),
    .write_id(context_write_id),
    .write_tag(context_write_tag),
    .write_opcode(context_write_opcode),
    .write_key(context_write_key),
    .write_locator(context_write_locator),
    .write_sequence(context_write_sequence),
    .release_valid(release_valid),
    .release_id(release_id),
    .busy(context_busy),
    .is_put(context_is_put),
    .tag(context_tag),
    .opcode(context_opcode),
    .key(context_key),
    .locator(context_locator),
    .sequence_number(context_sequence)
  );

  bank_manager u_bank_manager (
    .clock(west_clock),
    .reset(west_reset),
    .check_enable(core_reset_n),
    .flush_pause(flush_pause),
    .put_dispatch(put_dispatch),
    .linked(linked),
    .run_done(run_done_west),
    .hold_mask(pending_any | intake_hold),
    .bank_state(bank_state),
    .active_bank(active_bank),
    .active_valid(active_valid),
    .put_slot(put_slot),
    .put_node(put_node),
    .nodes_given(nodes_given),
    .searchable(searchable),
    .bank_live(bank_live),
    .banks_unused(banks_unused),
    .flush_active(flush_active),
    .message_valid(message_valid),
    .message_kind(message_kind),
    .message_mask(message_mask)
  );

  height_generator u_height_generator (
    .clock(west_clock),
    .reset(west_reset),
    .take(put_dispatch),
    .seed_load(height_seed_load),
    .seed(height_seed),
    .state(height_state),
    .height(height)
  );

  result_merge #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_result_merge (
    .clock(west_clock),
    .reset(west_reset),
    .check_enable(core_reset_n),
    .dispatch_valid(dispatch_valid),
    .dispatch_id(dispatch_id),
    .dispatch_pending(dispatch_pending),
    .bank_result(merge_result),
    .candidate_valid(candidate_valid),
    .candidate_id(candidate_id),
    .candidate_hit(candidate_hit),
    .candidate_sequence(candidate_sequence),
    .candidate_locator(candidate_locator),
    .candidate_opcode(candidate_opcode),
    .taken_valid(taken_valid),
    .taken_id(taken_id),
    .done(done),
    .best_hit(best_hit),
    .best_sequence(best_sequence),
    .best_locator(best_locator),
    .best_opcode(best_opcode),
    .pending_any(pending_any),
    .linked(linked)
  );

  response_port #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_response_port (
    .clock(west_clock),
    .reset(west_reset),
    .check_enable(core_reset_n),
    .port_enable(core_ready),
    .done(done),
    .context_tag(context_tag),
    .context_opcode(context_opcode),
    .context_locator(context_locator),
    .context_sequence(context_sequence),
    .best_hit(best_hit),
    .best_sequence(best_sequence),
    .best_locator(best_locator),
    .best_opcode(best_opcode),
    .taken_valid(taken_valid),
    .taken_id(taken_id),
    .release_valid(release_valid),
    .release_id(release_id),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data)
  );

  // APB port and registers
  logic access;
  logic access_write;
  logic [9:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;
  logic access_error;

  apb_bridge u_apb_bridge (
    .apb_clock(apb_clk),
    .apb_reset(apb_reset),
    .apb_port_enable(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .clock(west_clock),
    .reset(reset_root || west_reset),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  control_registers #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_control_registers (
    .clock(west_clock),
    .reset(west_reset),
    .access(access),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .bank_state(bank_state),
    .active_bank(active_bank),
    .nodes_given(nodes_given),
    .context_busy(context_busy),
    .put_waiting(put_waiting),
    .banks_unused(banks_unused),
    .height_state(height_state),
    .next_sequence(next_sequence),
    .put_accepted(put_accepted),
    .get_accepted(get_accepted),
    .run_done(run_done_west),
    .flush_pause(flush_pause),
    .height_seed_load(height_seed_load),
    .height_seed(height_seed),
    .sequence_load(sequence_load),
    .sequence_load_value(sequence_load_value),
    .sequence_load_last(sequence_load_last)
  );

  // Banks
  assign flush_chain[0] = '0;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 3; i++) begin
        relay_in[b][i] = '0;
      end
    end
    for (int b = 0; b < BANKS - 1; b++) begin
      relay_in[b][0] = bank_result[b + 1];
      for (int i = 1; i < 3 - b; i++) begin
        relay_in[b][i] = relay_out[b + 1][i - 1];
      end
    end
  end

  // Bank N's results reach the merge after N relay registers, the last one in bank 0
  always_comb begin
    merge_result[0] = bank_result[0];
    for (int b = 1; b < BANKS; b++) begin
      merge_result[b] = relay_out[0][b - 1];
    end
  end

  memtable_bank #(
    .NUM_CONTEXTS(NUM_CONTEXTS),
    .BANK(0)
  ) u_bank_0 (
    .clock(bank_clock[0]),
    .relay_clock(relay_clock[0]),
    .reset(bank_reset[0]),
    .relay_reset(bank_relay_reset[0]),
    .check_enable(core_reset_n),
    .broadcast_in(broadcast_chain[0]),
    .broadcast_out(broadcast_chain[1]),
    .result_out(bank_result[0]),
    .relay_in(relay_in[0]),
    .relay_out(relay_out[0]),
    .flush_in(flush_chain[0]),
    .flush_out(flush_chain[1]),
    .flush_space_in(flush_space_chain[1]),
    .flush_space_out(flush_space_chain[0])
  );

  memtable_bank #(
    .NUM_CONTEXTS(NUM_CONTEXTS),
    .BANK(1)
  ) u_bank_1 (
    .clock(bank_clock[1]),
    .relay_clock(relay_clock[1]),
    .reset(bank_reset[1]),
    .relay_reset(bank_relay_reset[1]),
    .check_enable(core_reset_n),
    .broadcast_in(broadcast_chain[1]),
    .broadcast_out(broadcast_chain[2]),
    .result_out(bank_result[1]),
    .relay_in(relay_in[1]),
    .relay_out(relay_out[1]),
    .flush_in(flush_chain[1]),
    .flush_out(flush_chain[2]),
    .flush_space_in(flush_space_chain[2]),
    .flush_space_out(flush_space_chain[1])
  );

  memtable_bank #(
    .NUM_CONTEXTS(NUM_CONTEXTS),
    .BANK(2)
  ) u_bank_2 (
    .clock(bank_clock[2]),
    .relay_clock(relay_clock[2]),
    .reset(bank_reset[2]),
    .relay_reset(bank_relay_reset[2]),
    .check_enable(core_reset_n),
    .broadcast_in(broadcast_chain[2]),
    .broadcast_out(broadcast_chain[3]),
    .result_out(bank_result[2]),
    .relay_in(relay_in[2]),
    .relay_out(relay_out[2]),
    .flush_in(flush_chain[2]),
    .flush_out(flush_chain[3]),
    .flush_space_in(flush_space_chain[3]),
    .flush_space_out(flush_space_chain[2])
  );

  memtable_bank #(
    .NUM_CONTEXTS(NUM_CONTEXTS),
    .BANK(3)
  ) u_bank_3 (
    .clock(bank_clock[3]),
    .relay_clock(relay_clock[3]),
    .reset(bank_reset[3]),
    .relay_reset(bank_relay_reset[3]),
    .check_enable(core_reset_n),
    .broadcast_in(broadcast_chain[3]),
    .broadcast_out(broadcast_chain[4]),
    .result_out(bank_result[3]),
    .relay_in(relay_in[3]),
    .relay_out(relay_out[3]),
    .flush_in(flush_chain[3]),
    .flush_out(flush_chain[4]),
    .flush_space_in(flush_space_chain[4]),
    .flush_space_out(flush_space_chain[3])
  );

  // A bank is clocked while its relayed live bit is set, and throughout its reset
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_enable[b] = broadcast_chain[b + 1].bank_live[b] || bank_reset[b];
    end
  end

  // East strip
  logic flush_active_middle;
  logic flush_active_east;
  logic run_done_east;
  logic [2:0] run_done_relay;

  relay_register u_flush_active_relay_0 (
    .clock(relay_clock[1]),
    .reset(bank_relay_reset[1]),
    .data_in(flush_active),
    .data_out(flush_active_middle)
  );

  relay_register u_flush_active_relay_1 (
    .clock(relay_clock[3]),
    .reset(bank_relay_reset[3]),
    .data_in(flush_active_middle),
    .data_out(flush_active_east)
  );

  assign east_enable = flush_active_east || east_reset;

  flush_unit u_flush_unit (
    .clock(east_clock),
    .reset(east_reset),
    .check_enable(core_reset_n),
    .port_enable(east_ready),
    .flush_in(flush_chain[BANKS]),
    .flush_space(flush_space_chain[BANKS]),
    .run_done(run_done_east),
    .flush_tvalid(flush_tvalid),
    .flush_tready(flush_tready),
    .flush_tdata(flush_tdata),
    .flush_tlast(flush_tlast)
  );

  // Run end, relayed west through every bank channel
  relay_register u_run_done_relay_3 (
    .clock(relay_clock[3]),
    .reset(bank_relay_reset[3]),
    .data_in(run_done_east),
    .data_out(run_done_relay[2])
  );

  relay_register u_run_done_relay_2 (
    .clock(relay_clock[2]),
    .reset(bank_relay_reset[2]),
    .data_in(run_done_relay[2]),
    .data_out(run_done_relay[1])
  );

  relay_register u_run_done_relay_1 (
    .clock(relay_clock[1]),
    .reset(bank_relay_reset[1]),
    .data_in(run_done_relay[1]),
    .data_out(run_done_relay[0])
  );

  relay_register u_run_done_relay_0 (
    .clock(relay_clock[0]),
    .reset(bank_relay_reset[0]),
    .data_in(run_done_relay[0]),
    .data_out(run_done_west)
  );

  // Invariants. These and the units' checks run only while a core reset synchronizer's output is high.
  // It falls as soon as rst_n does, whatever the start state, and rises only after the pipelined reset
  // has reached every unit.
  always_ff @(posedge west_clock) begin
    if (core_reset_n && !west_reset) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(pending_any[b] && bank_state[b] == BANK_EMPTY)) else $error("a context waits for empty bank %0d", b);
      end
    end
  end

endmodule
