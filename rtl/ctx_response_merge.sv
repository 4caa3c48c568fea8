module ctx_response_merge
  import ctx_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,

  input  logic [BANKS-1:0]                    bank_rsp_valid,
  input  logic [BANKS-1:0][REQ_ID_WIDTH-1:0]  bank_rsp_id,
  input  logic [BANKS-1:0][LINE_WIDTH-1:0]    bank_rsp_data,
  input  logic [BANKS-1:0]                    bank_rsp_error,

  output logic                                rsp_valid,
  output logic [REQ_ID_WIDTH-1:0]             rsp_id,
  output logic [LINE_WIDTH-1:0]               rsp_rdata,
  output logic                                rsp_error
);

  logic                    merged_valid;
  logic [REQ_ID_WIDTH-1:0] merged_id;
  logic [LINE_WIDTH-1:0]   merged_data;
  logic                    merged_error;
  logic                    valid_q;
  logic [REQ_ID_WIDTH-1:0] id_q;
  logic [LINE_WIDTH-1:0]   data_q;
  logic                    error_q;

  // Each bank drives zeros while its response is invalid, so the buses are ORed as they run west.
  always_comb begin
    merged_valid = 1'b0;
    merged_id = '0;
    merged_data = '0;
    merged_error = 1'b0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      merged_valid = merged_valid | bank_rsp_valid[b];
      merged_id = merged_id | bank_rsp_id[b];
      merged_data = merged_data | bank_rsp_data[b];
      merged_error = merged_error | bank_rsp_error[b];
    end
  end

  // response output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= merged_valid;
    end
  end

  always_ff @(posedge clk) begin
    id_q <= merged_id;
    data_q <= merged_data;
    error_q <= merged_error;
  end

  // The whole response is gated, because the port promises zeros while rsp_valid is low and a response can sit
  // in the register for two edges after rst_n is asserted.
  assign rsp_valid = valid_q & port_rst_n;
  assign rsp_id = id_q & {REQ_ID_WIDTH{port_rst_n}};
  assign rsp_rdata = data_q & {LINE_WIDTH{port_rst_n}};
  assign rsp_error = error_q & port_rst_n;

  // The assertions wait until rst_n has been low at three edges, so that the banks' reset stages have acted too. The
  // flag is cleared by its initializer, because after a random power-up the reset's retiming flops can start low.
  logic [2:0] reset_seen = 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[1:0], 1'b1};
    end
  end

  // bank responses never meet
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[2]) begin
      assert ((bank_rsp_valid & (bank_rsp_valid - 1'b1)) == '0);
    end
  end

endmodule
