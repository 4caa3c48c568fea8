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

  input  logic                       fail_valid,
  input  logic [LINE_ADDR_WIDTH-1:0] fail_line,

  input  logic                       accept_enable,
  input  logic                       pop,
  output logic [BANKS-1:0]           head_target,
  output logic                       head_failed,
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
  logic                    fail_valid_q;
  logic [LINE_ADDR_WIDTH-1:0] fail_line_q;
  logic [BANKS-1:0]        fail_target;
  logic                    head_match;
  logic                    skid_match;
  logic                    head_failed_q;
  logic                    skid_failed_q;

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

  // Requests held here when a refill of their line fails were accepted before the failure, so they are failed too.
  // The event is registered once more, which keeps the compare local to the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_valid_q <= 1'b0;
    end else begin
      fail_valid_q <= fail_valid;
    end
  end

  always_ff @(posedge clk) begin
    fail_line_q <= fail_line;
  end

  always_comb begin
    fail_target = '0;
    fail_target[fail_line_q[BANK_INDEX_WIDTH-1:0]] = 1'b1;
  end

  assign head_match = fail_valid_q & head_valid_q & (head_target_q == fail_target) &
                      (head_addr == fail_line_q[LINE_ADDR_WIDTH-1:BANK_INDEX_WIDTH]);
  assign skid_match = fail_valid_q & skid_valid_q & (skid_target_q == fail_target) &
                      (skid_fields_q[FIELDS_WIDTH-2 -: BANK_ADDR_WIDTH] ==
                       fail_line_q[LINE_ADDR_WIDTH-1:BANK_INDEX_WIDTH]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_failed_q <= 1'b0;
      skid_failed_q <= 1'b0;
    end else begin
      skid_failed_q <= !skid_load & skid_valid_next & (skid_failed_q | skid_match);
      if (head_load) begin
        head_failed_q <= skid_valid_q & (skid_failed_q | skid_match);
      end else begin
        head_failed_q <= !pop & (head_failed_q | head_match);
      end
    end
  end

  assign head_failed = head_failed_q;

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
