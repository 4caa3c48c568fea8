module ctx_bank_response
  import ctx_bank_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  commit_t           commit,
  input  logic [3:0][127:0] data_rdata,
  output logic              rsp_valid,
  output logic [5:0]        rsp_id,
  output logic [511:0]      rsp_data,
  output logic              rsp_error
);

  logic line_enable;
  logic line_clk;
  logic with_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= commit.respond;
      rsp_id <= commit.respond_id;
      rsp_error <= commit.respond_error;
    end
  end

  // line register, zero while no response is driven
  assign with_data = commit.respond && !commit.respond_error;
  assign line_enable = commit.respond || rsp_valid || reset;

  ctx_clock_gate u_line_gate (
    .clk      (clk),
    .enable   (line_enable),
    .scan_en  (scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset || !with_data) begin
      rsp_data <= '0;
    end else begin
      rsp_data <= data_rdata;
    end
  end

endmodule
