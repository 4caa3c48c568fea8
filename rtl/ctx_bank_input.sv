module ctx_bank_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [27:0]  req_addr,
  input  logic [3:0]   req_mask,
  input  logic [5:0]   req_id,
  input  logic [511:0] req_wdata,
  input  logic [1:0]   slot_grant,
  input  logic         miss_grant,
  input  logic         evict_grant,
  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  logic         fill_beat,
  input  logic         fill_error,
  input  logic [255:0] fill_data,
  input  logic         inject_parity,
  output logic         reset,
  output logic         request_valid,
  output logic         request_write,
  output logic [27:0]  request_addr,
  output logic [3:0]   request_mask,
  output logic [5:0]   request_id,
  output logic [511:0] request_wdata,
  output logic [1:0]   grant,
  output logic         miss_grant_q,
  output logic         evict_grant_q,
  output logic         fill_in_valid,
  output logic [1:0]   fill_in_slot,
  output logic         fill_in_beat,
  output logic         fill_in_error,
  output logic [255:0] fill_in_data,
  output logic         inject_q
);

  logic rst_n_q;

  // reset pin register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // handshake pins
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      grant <= 2'd0;
      miss_grant_q <= 1'b0;
      evict_grant_q <= 1'b0;
      fill_in_valid <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      request_valid <= req_valid;
      grant <= slot_grant;
      miss_grant_q <= miss_grant;
      evict_grant_q <= evict_grant;
      fill_in_valid <= fill_valid;
      inject_q <= inject_parity;
    end
  end

  // request and fill fields
  always_ff @(posedge clk) begin
    request_write <= req_write;
    request_addr <= req_addr;
    request_mask <= req_mask;
    request_id <= req_id;
    request_wdata <= req_wdata;
    fill_in_slot <= fill_slot;
    fill_in_beat <= fill_beat;
    fill_in_error <= fill_error;
    fill_in_data <= fill_data;
  end

endmodule
