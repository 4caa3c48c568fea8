module ctx_bus_or #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] y
);

  // Kit cells, because synthesis would otherwise merge the stages of a bus into one wide OR at its far end.
  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    OR2x2_ASAP7_75t_R u_or (
      .A(a[i]),
      .B(b[i]),
      .Y(y[i])
    );
  end

endmodule
