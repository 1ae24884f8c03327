// Reset synchronizer: asserts asynchronously, releases on the second clock edge
module reset_synchronizer (
  input  logic clock,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first_stage_n;

  // The cells output QN. The first stage is cleared to QN = 1 and then samples a constant 1, so its QN
  // falls on the first edge; the second stage is set to QN = 0 and samples that QN, so no inverter
  // sits between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK(clock),
    .D(1'b1),
    .RESETN(reset_n_in),
    .SETN(1'b1),
    .QN(first_stage_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK(clock),
    .D(first_stage_n),
    .RESETN(1'b1),
    .SETN(reset_n_in),
    .QN(reset_n_out)
  );

endmodule
