module ctx_bank_slot_requester
  import ctx_pkg::*;
  import ctx_bank_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        tag_available,
  input  logic [1:0]  tag_index,
  input  logic [1:0]  tag_count,
  input  logic        fill_available,
  input  logic        fill_entry,
  input  logic [1:0]  fill_count,
  input  logic        victim_available,
  input  logic [1:0]  victim_index,
  input  logic        write_available,
  input  logic [1:0]  write_index,
  input  logic [1:0]  write_count,
  input  logic        read_available,
  input  logic [1:0]  read_index,
  input  logic        read_failed,
  input  logic [1:0]  read_count,
  output logic [1:0]  slot_req,
  output descriptor_t internal_descriptor,
  output descriptor_t response_descriptor
);

  logic [1:0] previous_req;
  logic [3:0] internal_work;
  logic [1:0] internal_asked;
  logic [1:0] response_asked;
  logic want_internal;
  logic want_response;
  logic prefer_response;
  logic [1:0] slot_req_next;
  descriptor_t internal_next;
  descriptor_t response_next;

  // work not yet covered by requests in flight
  assign internal_work = 4'(tag_count) + 4'(fill_count) + 4'(victim_available) + 4'(write_count);
  assign internal_asked = 2'(slot_req == SLOT_INTERNAL) + 2'(previous_req == SLOT_INTERNAL);
  assign response_asked = 2'(slot_req == SLOT_RESPONSE) + 2'(previous_req == SLOT_RESPONSE);
  assign want_internal = internal_work > 4'(internal_asked);
  assign want_response = read_count > response_asked;

  always_comb begin
    slot_req_next = SLOT_NONE;
    if (want_internal && want_response) begin
      slot_req_next = prefer_response ? SLOT_RESPONSE : SLOT_INTERNAL;
    end else if (want_internal) begin
      slot_req_next = SLOT_INTERNAL;
    end else if (want_response) begin
      slot_req_next = SLOT_RESPONSE;
    end
  end

  // operation for a grant at the next edge
  always_comb begin
    internal_next = '0;
    if (tag_available) begin
      internal_next = '{valid: 1'b1, kind: OP_TAG_WRITE, index: tag_index};
    end else if (fill_available) begin
      internal_next = '{valid: 1'b1, kind: OP_FILL, index: {1'b0, fill_entry}};
    end else if (victim_available) begin
      internal_next = '{valid: 1'b1, kind: OP_VICTIM, index: victim_index};
    end else if (write_available) begin
      internal_next = '{valid: 1'b1, kind: OP_WRITE, index: write_index};
    end
    response_next = '0;
    if (read_available) begin
      response_next = '{valid: 1'b1, kind: read_failed ? OP_ERROR : OP_READ, index: read_index};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_req <= SLOT_NONE;
      previous_req <= SLOT_NONE;
      prefer_response <= 1'b0;
      internal_descriptor <= '0;
      response_descriptor <= '0;
    end else begin
      slot_req <= slot_req_next;
      previous_req <= slot_req;
      if (want_internal && want_response) begin
        prefer_response <= !prefer_response;
      end
      internal_descriptor <= internal_next;
      response_descriptor <= response_next;
    end
  end

endmodule
