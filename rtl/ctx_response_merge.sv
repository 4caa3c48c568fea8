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

  input  logic                                error_load,
  input  logic [REQ_ID_WIDTH-1:0]             error_id,
  output logic                                error_ready,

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
  logic                    port_error_valid_q;
  logic [REQ_ID_WIDTH-1:0] port_error_id_q;
  logic                    port_error_send;

  // Each bank drives zeros while its response is invalid, so the bus is ORed in as it runs west, one stage
  // beside each bank.
  localparam int RSP_WIDTH = 1 + REQ_ID_WIDTH + LINE_WIDTH + 1;

  logic [BANKS-1:0][RSP_WIDTH-1:0] bank_rsp;
  logic [BANKS-1:0][RSP_WIDTH-1:0] chain;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign bank_rsp[b] = {bank_rsp_valid[b], bank_rsp_id[b], bank_rsp_data[b], bank_rsp_error[b]};
  end

  assign chain[BANKS-1] = bank_rsp[BANKS-1];

  for (genvar b = BANKS - 2; b >= 0; b--) begin : gen_stage
    ctx_bus_or #(
      .WIDTH(RSP_WIDTH)
    ) u_stage (
      .a(chain[b+1]),
      .b(bank_rsp[b]),
      .y(chain[b])
    );
  end

  assign {merged_valid, merged_id, merged_data, merged_error} = chain[0];

  // The port's error response for a failed read takes the output register in a cycle without a bank response,
  // because bank responses cannot wait. Bank data is zero in such a cycle.
  assign port_error_send = port_error_valid_q & !merged_valid;
  assign error_ready = !port_error_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_error_valid_q <= 1'b0;
    end else begin
      port_error_valid_q <= error_load | (port_error_valid_q & merged_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (error_load) begin
      port_error_id_q <= error_id;
    end
  end

  // response output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= merged_valid | port_error_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    id_q <= merged_id | (port_error_id_q & {REQ_ID_WIDTH{port_error_send}});
    data_q <= merged_data;
    error_q <= merged_error | port_error_send;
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
