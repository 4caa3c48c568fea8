// behavioural model of the kit's OR gate, for local simulation only
module OR2x2_ASAP7_75t_R (
  input  logic A,
  input  logic B,
  output logic Y
);

  assign Y = A | B;

endmodule
