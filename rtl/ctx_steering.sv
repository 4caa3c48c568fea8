module ctx_steering
  import ctx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [BANKS-1:0]      head_target,
  input  logic                  head_failed,
  input  logic                  head_write,
  output logic                  pop,
  output logic                  accept_enable,

  input  logic                  error_ready,
  output logic                  error_load,
  output logic                  event_read_miss,
  output logic                  event_write_miss,

  output logic [BANKS-1:0]      bank_req_valid,
  input  logic [BANKS-1:0]      bank_req_credit,
  input  logic [BANKS-1:0][1:0] bank_slot_req,
  output logic [BANKS-1:0][1:0] bank_slot_grant
);

  localparam int CREDIT_WIDTH = 3;

  logic [BANKS-1:0]                   internal_ask;
  logic [BANKS-1:0]                   response_ask;
  logic [BANKS-1:0]                   internal_ask_q;
  logic [BANKS-1:0]                   response_ask_q;
  logic                               response_any_q;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_count_q;
  logic [BANKS-1:0][CREDIT_WIDTH-1:0] credit_count_next;
  logic [BANKS-1:0]                   bank_open_q;
  logic [BANKS-1:0]                   credited_q;
  logic [BANK_INDEX_WIDTH-1:0]        pointer_q;
  logic [BANK_INDEX_WIDTH-1:0]        winner_index;
  logic [BANK_INDEX_WIDTH-1:0]        candidate;
  logic [BANKS-1:0]                   winner;
  logic                               winner_found;
  logic                               failed_pop;

  // slot requests, registered once
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      internal_ask[b] = bank_slot_req[b] == SLOT_INTERNAL;
      response_ask[b] = bank_slot_req[b] == SLOT_RESPONSE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      internal_ask_q <= '0;
      response_ask_q <= '0;
      response_any_q <= 1'b0;
    end else begin
      internal_ask_q <= internal_ask;
      response_ask_q <= response_ask;
      response_any_q <= |response_ask;
    end
  end

  // response slots, round robin
  always_comb begin
    winner = '0;
    winner_index = pointer_q;
    winner_found = 1'b0;
    for (int offset = 0; offset < BANKS; offset++) begin
      candidate = pointer_q + BANK_INDEX_WIDTH'(offset);
      if (!winner_found && response_ask_q[candidate]) begin
        winner[candidate] = 1'b1;
        winner_index = candidate;
        winner_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= '0;
    end else if (response_any_q) begin
      pointer_q <= winner_index + 1'b1;
    end
  end

  // Internal slots are always granted, because bank operations come before new requests.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (internal_ask_q[b]) begin
        bank_slot_grant[b] = SLOT_INTERNAL;
      end else if (winner[b]) begin
        bank_slot_grant[b] = SLOT_RESPONSE;
      end else begin
        bank_slot_grant[b] = SLOT_NONE;
      end
    end
  end

  // A bank that asked for a slot gets no request in the grant's cycle, even when its response slot was refused.
  // A read waits while any response slot is granted.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_req_valid[b] = head_target[b] & !head_failed & bank_open_q[b] & (head_write | !response_any_q);
    end
  end

  // A failed request leaves without a credit. A failed write is dropped here, and a failed read waits for the
  // one-entry error register of the response output.
  assign failed_pop = head_failed & (head_write | error_ready);
  assign error_load = head_failed & !head_write & error_ready;
  assign pop = |bank_req_valid | failed_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_read_miss <= 1'b0;
      event_write_miss <= 1'b0;
    end else begin
      event_read_miss <= error_load;
      event_write_miss <= failed_pop & head_write;
    end
  end

  // request credits
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_count_next[b] = credit_count_q[b] + CREDIT_WIDTH'(bank_req_credit[b]) -
                             CREDIT_WIDTH'(bank_req_valid[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count_q <= '0;
      bank_open_q <= '0;
      credited_q <= '0;
    end else begin
      credit_count_q <= credit_count_next;
      credited_q <= credited_q | bank_req_credit;
      for (int b = 0; b < BANKS; b++) begin
        bank_open_q[b] <= (credit_count_next[b] != '0) & !internal_ask[b] & !response_ask[b];
      end
    end
  end

  assign accept_enable = &credited_q;

endmodule
