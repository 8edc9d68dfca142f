// Simulation model of SDFHx3_ASAP7_75t_L

module SDFHx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic SE,
  input  logic SI,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
