// behavioural model of the kit's buffer, for local simulation only
module BUFx4_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
