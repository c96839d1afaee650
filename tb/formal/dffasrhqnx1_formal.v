// Formal model of DFFASRHQNx1_ASAP7_75t_R
module DFFASRHQNx1_ASAP7_75t_R (
  output reg  QN,
  input  wire D,
  input  wire RESETN,
  input  wire SETN,
  input  wire CLK
);

  // The prover takes one asynchronous load, so the set is left out, and the RTL ties it high
  always @(posedge CLK or negedge RESETN) begin
    if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
  end

  always @(*)
    assert (SETN);

endmodule
