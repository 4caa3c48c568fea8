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

  // Each bank drives zeros while its response is invalid, so the bus is ORed in as it runs west. The stages are
  // kept through synthesis, because a merged four-input OR at the west edge brings every bank's whole response
  // across the strip.
  (* keep *) logic [BANKS-1:0]                   chain_valid;
  (* keep *) logic [BANKS-1:0][REQ_ID_WIDTH-1:0] chain_id;
  (* keep *) logic [BANKS-1:0][LINE_WIDTH-1:0]   chain_data;
  (* keep *) logic [BANKS-1:0]                   chain_error;

  always_comb begin
    chain_valid[BANKS-1] = bank_rsp_valid[BANKS-1];
    chain_id[BANKS-1] = bank_rsp_id[BANKS-1];
    chain_data[BANKS-1] = bank_rsp_data[BANKS-1];
    chain_error[BANKS-1] = bank_rsp_error[BANKS-1];
    for (int b = BANKS - 2; b >= 0; b--) begin
      chain_valid[b] = chain_valid[b+1] | bank_rsp_valid[b];
      chain_id[b] = chain_id[b+1] | bank_rsp_id[b];
      chain_data[b] = chain_data[b+1] | bank_rsp_data[b];
      chain_error[b] = chain_error[b+1] | bank_rsp_error[b];
    end
  end

  assign merged_valid = chain_valid[0];
  assign merged_id = chain_id[0];
  assign merged_data = chain_data[0];
  assign merged_error = chain_error[0];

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
