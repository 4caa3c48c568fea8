module ctx_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage_q[STAGES-1];

endmodule
