// Node height source: a 16-bit LFSR that moves eight steps for every height taken
module height_generator (
  input  logic clock,
  input  logic reset,
  input  logic take,
  input  logic seed_load,
  input  logic [15:0] seed,
  output logic [15:0] state,
  output logic [2:0] height
);

  localparam logic [15:0] SEED_RESET = 16'hACE1;

  // Taps 16, 14, 13 and 11 give the maximum period
  function automatic logic [15:0] advance(input logic [15:0] value);
    logic [15:0] next;
    next = value;
    for (int step = 0; step < 8; step++) begin
      next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
    end
    return next;
  endfunction

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= SEED_RESET;
    end else if (seed_load) begin
      state <= seed;
    end else if (take) begin
      state <= advance(state);
    end
  end

  // One more level for each pair of zero bits, at most five levels
  always_comb begin
    height = 3'd1;
    if (state[1:0] == 2'b00) begin
      height = 3'd2;
      if (state[3:2] == 2'b00) begin
        height = 3'd3;
        if (state[5:4] == 2'b00) begin
          height = 3'd4;
          if (state[7:6] == 2'b00) begin
            height = 3'd5;
          end
        end
      end
    end
  end

endmodule
