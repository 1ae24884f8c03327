// Pipeline register for a signal group that crosses a bank channel
module relay_register #(
  parameter int WIDTH = 1
) (
  input  logic clock,
  input  logic reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clock) begin
    if (reset) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
