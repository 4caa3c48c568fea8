module ctx_request_port
  import ctx_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,
  input  logic                       scan_en,

  input  logic                       req_valid,
  output logic                       req_ready,
  input  logic                       req_write,
  input  logic [LINE_ADDR_WIDTH-1:0] req_line_addr,
  input  logic [SECTORS-1:0]         req_sector_mask,
  input  logic [REQ_ID_WIDTH-1:0]    req_id,
  input  logic [LINE_WIDTH-1:0]      req_wdata,

  input  logic                       accept_enable,
  input  logic                       pop,
  output logic [BANKS-1:0]           head_target,
  output logic                       head_write,
  output logic [BANK_ADDR_WIDTH-1:0] head_addr,
  output logic [SECTORS-1:0]         head_mask,
  output logic [REQ_ID_WIDTH-1:0]    head_id,
  output logic [LINE_WIDTH-1:0]      head_wdata
);

  localparam int FIELDS_WIDTH = 1 + BANK_ADDR_WIDTH + SECTORS + REQ_ID_WIDTH + LINE_WIDTH;

  logic                    ready_q;
  logic                    accept;
  logic                    head_free;
  logic                    head_load;
  logic                    skid_load;
  logic                    head_clk;
  logic                    skid_clk;
  logic [BANKS-1:0]        input_target;
  logic [FIELDS_WIDTH-1:0] input_fields;
  logic                    head_valid_q;
  logic [BANKS-1:0]        head_target_q;
  logic [FIELDS_WIDTH-1:0] head_fields_q;
  logic                    skid_valid_q;
  logic                    skid_valid_next;
  logic [BANKS-1:0]        skid_target_q;
  logic [FIELDS_WIDTH-1:0] skid_fields_q;

  // bank decode ahead of the registers
  always_comb begin
    input_target = '0;
    input_target[req_line_addr[BANK_INDEX_WIDTH-1:0]] = 1'b1;
  end

  assign input_fields = {req_write, req_line_addr[LINE_ADDR_WIDTH-1:BANK_INDEX_WIDTH], req_sector_mask, req_id,
                         req_wdata};

  // An acceptance in the cycles between the assertion of rst_n and the arrival of the synchronized reset is
  // hidden from the requester by the gate on req_ready and is cleared with the rest of the core.
  assign req_ready = ready_q & port_rst_n;
  assign accept = req_valid & ready_q;

  // head and skid control
  assign head_free = !head_valid_q | pop;
  assign head_load = head_free & (skid_valid_q | accept);
  assign skid_load = accept & !head_free;
  assign skid_valid_next = skid_load | (skid_valid_q & !head_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      head_valid_q <= 1'b0;
      head_target_q <= '0;
      skid_valid_q <= 1'b0;
      skid_target_q <= '0;
    end else begin
      ready_q <= accept_enable & !skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (skid_load) begin
        skid_target_q <= input_target;
      end
      if (head_load) begin
        head_valid_q <= 1'b1;
        head_target_q <= skid_valid_q ? skid_target_q : input_target;
      end else if (pop) begin
        head_valid_q <= 1'b0;
        head_target_q <= '0;
      end
    end
  end

  // request fields
  ctx_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  ctx_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_fields_q <= skid_valid_q ? skid_fields_q : input_fields;
  end

  always_ff @(posedge skid_clk) begin
    skid_fields_q <= input_fields;
  end

  assign head_target = head_target_q;
  assign {head_write, head_addr, head_mask, head_id, head_wdata} = head_fields_q;

endmodule
