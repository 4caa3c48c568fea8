module ctx_victim_round_robin (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] request,
  input  logic       advance,
  output logic [3:0] grant,
  output logic [1:0] grant_index
);

  logic [1:0] first_q;

  // lowest offset from the first bank wins
  always_comb begin
    grant = '0;
    grant_index = '0;
    for (int offset = 3; offset >= 0; offset--) begin
      if (request[2'(first_q + 2'(offset))]) begin
        grant_index = 2'(first_q + 2'(offset));
      end
    end
    if (|request) begin
      grant[grant_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
    end else if (advance && |request) begin
      first_q <= 2'(grant_index + 2'd1);
    end
  end

endmodule
