module ctx_register_block_inject
  import ctx_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        inject_toggle,
  input  logic [BANK_INDEX_WIDTH-1:0] inject_bank,
  output logic                        inject_seen,

  output logic [BANKS-1:0]            inject_parity
);

  logic             seen_q;
  logic [BANKS-1:0] pulse_q;

  // The seen copy follows the toggle at every edge, in reset too, so that it resets to the register half's value.
  always_ff @(posedge clk) begin
    seen_q <= inject_toggle;
  end

  // one core cycle per arm
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_q <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        pulse_q[b] <= (inject_toggle != seen_q) & (inject_bank == BANK_INDEX_WIDTH'(b));
      end
    end
  end

  assign inject_seen = seen_q;
  assign inject_parity = pulse_q;

endmodule
