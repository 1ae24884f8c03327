// Control and status registers of the memtable engine, in the core clock
module control_registers
  import memtable_pkg::*;
#(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic clock,
  input  logic reset,

  // access from the APB bridge, answered in the same cycle
  input  logic access,
  input  logic access_write,
  input  logic [9:0] access_address,
  input  logic [31:0] access_write_data,
  output logic [31:0] access_read_data,
  output logic access_error,

  // engine state
  input  logic [2:0] bank_state [BANKS],
  input  logic [1:0] active_bank,
  input  logic [NODE_BITS-1:0] nodes_given,
  input  logic [NUM_CONTEXTS-1:0] context_busy,
  input  logic put_waiting,
  input  logic banks_unused,
  input  logic [15:0] height_state,
  input  logic [SEQUENCE_BITS-1:0] next_sequence,
  input  logic put_accepted,
  input  logic get_accepted,
  input  logic run_done,

  // controls
  output logic flush_pause,
  output logic height_seed_load,
  output logic [15:0] height_seed,
  output logic sequence_load,
  output logic [SEQUENCE_BITS-1:0] sequence_load_value,
  output logic [SEQUENCE_BITS-1:0] sequence_load_last
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_HEIGHT_SEED = 10'h003;
  localparam logic [9:0] ADDRESS_SEQUENCE_LOW = 10'h004;
  localparam logic [9:0] ADDRESS_SEQUENCE_HIGH = 10'h005;
  localparam logic [9:0] ADDRESS_PUT_COUNT = 10'h006;
  localparam logic [9:0] ADDRESS_GET_COUNT = 10'h007;
  localparam logic [9:0] ADDRESS_RUN_COUNT = 10'h008;
  localparam logic [9:0] ADDRESS_FILL = 10'h009;

  localparam logic [31:0] ENGINE_ID = 32'h4C53_4D01;

  logic [31:0] held_low;
  logic [31:0] held_low_below;
  logic held_low_zero;
  logic [31:0] put_count;
  logic [31:0] get_count;
  logic [31:0] run_count;
  logic [3:0] contexts_in_use;
  logic [31:0] status;
  logic write_access;
  logic sequence_idle;
  logic nearly_full;

  assign write_access = access && access_write;
  // FILL bit 31: the active bank has given out 448 nodes or more
  assign nearly_full = &nodes_given[NODE_BITS-1:NODE_BITS-3];
  assign sequence_idle = banks_unused && context_busy == '0;

  // STATUS word
  always_comb begin
    contexts_in_use = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      contexts_in_use = contexts_in_use + 4'(context_busy[c]);
    end
    status = '0;
    for (int b = 0; b < BANKS; b++) begin
      status[4 * b +: 3] = bank_state[b];
    end
    status[17:16] = active_bank;
    status[27:24] = contexts_in_use;
    status[31] = put_waiting;
  end

  // Read data and errors
  always_comb begin
    access_read_data = '0;
    access_error = 1'b0;
    case (access_address)
      ADDRESS_ID: begin
        access_read_data = ENGINE_ID;
        access_error = access_write;
      end
      ADDRESS_CONTROL: begin
        access_read_data = {31'd0, flush_pause};
      end
      ADDRESS_STATUS: begin
        access_read_data = status;
        access_error = access_write;
      end
      ADDRESS_HEIGHT_SEED: begin
        access_read_data = {16'd0, height_state};
        access_error = access_write && access_write_data[15:0] == '0;
      end
      ADDRESS_SEQUENCE_LOW: begin
        access_read_data = next_sequence[31:0];
      end
      ADDRESS_SEQUENCE_HIGH: begin
        access_read_data = {16'd0, next_sequence[47:32]};
        access_error = access_write && !sequence_idle;
      end
      ADDRESS_PUT_COUNT: begin
        access_read_data = put_count;
        access_error = access_write;
      end
      ADDRESS_GET_COUNT: begin
        access_read_data = get_count;
        access_error = access_write;
      end
      ADDRESS_RUN_COUNT: begin
        access_read_data = run_count;
        access_error = access_write;
      end
      ADDRESS_FILL: begin
        access_read_data = {nearly_full, {(31 - NODE_BITS){1'b0}}, nodes_given};
        access_error = access_write;
      end
      default: begin
        access_error = 1'b1;
      end
    endcase
  end

  // Writes
  assign height_seed_load = write_access && access_address == ADDRESS_HEIGHT_SEED && !access_error;
  assign height_seed = access_write_data[15:0];
  assign sequence_load = write_access && access_address == ADDRESS_SEQUENCE_HIGH && !access_error;
  assign sequence_load_value = {access_write_data[15:0], held_low};

  // The value below the loaded one; the low word's part is taken when SEQUENCE_LOW is written, so only a
  // 16-bit decrement sits in the load path
  assign sequence_load_last = {access_write_data[15:0] - 16'(held_low_zero), held_low_below};

  always_ff @(posedge clock) begin
    if (reset) begin
      flush_pause <= 1'b0;
      held_low <= 32'd1;
      held_low_below <= '0;
      held_low_zero <= 1'b0;
    end else if (write_access && access_address == ADDRESS_CONTROL) begin
      flush_pause <= access_write_data[0];
    end else if (write_access && access_address == ADDRESS_SEQUENCE_LOW) begin
      held_low <= access_write_data;
      held_low_below <= access_write_data - 32'd1;
      held_low_zero <= access_write_data == '0;
    end
  end

  // Counters
  always_ff @(posedge clock) begin
    if (reset) begin
      put_count <= '0;
      get_count <= '0;
      run_count <= '0;
    end else begin
      if (put_accepted) begin
        put_count <= put_count + 32'd1;
      end
      if (get_accepted) begin
        get_count <= get_count + 32'd1;
      end
      if (run_done) begin
        run_count <= run_count + 32'd1;
      end
    end
  end

endmodule
