// APB completer of the memtable engine. The APB side captures an access, raises a request and waits for the core
// side's acknowledge; both levels cross through two-flop synchronizers, and the request data stays unchanged while
// the request is high. The core-side handshake is not cleared by the core reset: while the core is in reset it
// answers every request with an error and touches nothing, so an access never waits on a core that cannot answer
// and no request is answered twice.
module apb_bridge (
  // APB side
  input  logic apb_clock,
  input  logic apb_reset,
  input  logic apb_port_enable,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  // core side; reset is high from the first edge after the core reset is asserted until the units leave it
  input  logic clock,
  input  logic reset,
  output logic access,
  output logic access_write,
  output logic [9:0] access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic access_error
);

  typedef enum logic [1:0] {
    APB_IDLE = 2'd0,
    APB_WAIT = 2'd1,
    APB_DRAIN = 2'd2
  } apb_state_t;

  // Request data, held while request is high. It has no reset, so an APB reset that cuts a request leaves the
  // core side to act on whole data or not at all.
  logic request;
  logic request_write;
  logic [9:0] request_address;
  logic [31:0] request_write_data;

  // Response data, held while acknowledge is high
  logic acknowledge;
  logic [31:0] response_read_data;
  logic response_error;

  // Synchronizers
  logic request_seen;
  logic acknowledge_seen;

  synchronizer u_request_sync (
    .clock(clock),
    .reset(1'b0),
    .data_in(request),
    .data_out(request_seen)
  );

  synchronizer u_acknowledge_sync (
    .clock(apb_clock),
    .reset(apb_reset),
    .data_in(acknowledge),
    .data_out(acknowledge_seen)
  );

  // APB side
  apb_state_t apb_state;
  logic pready_register;
  logic pslverr_register;
  logic [31:0] prdata_register;
  logic access_phase;

  assign access_phase = apb_psel && apb_penable && !pready_register;

  always_ff @(posedge apb_clock) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      pready_register <= 1'b0;
      pslverr_register <= 1'b0;
      prdata_register <= '0;
    end else begin
      pready_register <= 1'b0;
      pslverr_register <= 1'b0;
      prdata_register <= '0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_psel && !acknowledge_seen) begin
            request <= 1'b1;
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (access_phase && acknowledge_seen) begin
            request <= 1'b0;
            pready_register <= 1'b1;
            pslverr_register <= response_error;
            if (!request_write && !response_error) begin
              prdata_register <= response_read_data;
            end
            apb_state <= APB_DRAIN;
          end
        end
        default: begin
          if (!acknowledge_seen) begin
            apb_state <= APB_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge apb_clock) begin
    if (apb_state == APB_IDLE && apb_psel && !acknowledge_seen) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[11:2];
      request_write_data <= apb_pwdata;
    end
  end

  // The port shows nothing while the APB reset is asserted
  assign apb_pready = pready_register && apb_port_enable;
  assign apb_pslverr = pslverr_register && apb_port_enable;
  assign apb_prdata = apb_port_enable ? prdata_register : '0;

  // Core side. The request synchronizer has no reset, so it tracks the request through a core reset.
  always_ff @(posedge clock) begin
    if (request_seen && !acknowledge) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  assign access = request_seen && !acknowledge && !reset;
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_write_data = request_write_data;

  always_ff @(posedge clock) begin
    if (request_seen && !acknowledge) begin
      response_error <= reset || access_error;
      response_read_data <= (reset || request_write) ? '0 : access_read_data;
    end
  end

endmodule
