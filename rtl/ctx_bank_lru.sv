module ctx_bank_lru
  import ctx_bank_pkg::*;
(
  input  logic       clk,
  input  logic       clearing,
  input  logic [5:0] clear_set,
  input  commit_t    commit,
  input  logic [5:0] read_set,
  output logic [2:0] read_value
);

  logic [63:0][2:0] bits;

  assign read_value = bits[read_set];

  // cleared with the tags after reset
  always_ff @(posedge clk) begin
    if (clearing) begin
      bits[clear_set] <= 3'd0;
    end else if (commit.lru_update) begin
      bits[commit.set] <= commit.lru_value;
    end
  end

endmodule
