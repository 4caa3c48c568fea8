module ctx_victim_grant #(
  parameter int VB_DEPTH = 32
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] evict_req,
  input  logic [3:0] miss_req,
  input  logic [7:0] occupancy,
  output logic [3:0] evict_grant,
  output logic [3:0] miss_grant,
  output logic       evict_waiting,
  output logic       beat0_capture,
  output logic       beat1_capture,
  output logic [1:0] evict_bank,
  output logic [1:0] miss_bank
);

  // grant pipelines, stage k holds the grant made k edges ago
  localparam int STAGES = 5;

  logic [3:0] evict_req_q;
  logic [3:0] miss_req_q;
  logic [STAGES-1:0] evict_stage_valid_q;
  logic [STAGES-1:0][1:0] evict_stage_bank_q;
  logic [STAGES-1:0] miss_stage_valid_q;
  logic [STAGES-1:0][1:0] miss_stage_bank_q;
  logic [3:0] evict_grant_q;
  logic [3:0] miss_grant_q;

  logic [3:0] evict_recent;
  logic [3:0] miss_recent;
  logic [3:0] evict_candidates;
  logic [3:0] miss_candidates;
  logic [3:0] evict_choice;
  logic [3:0] miss_choice;
  logic [1:0] evict_choice_index;
  logic [1:0] miss_choice_index;
  logic [2:0] reserved;
  logic       evict_room;
  logic       evict_allowed;

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_req_q <= '0;
      miss_req_q <= '0;
    end else begin
      evict_req_q <= evict_req;
      miss_req_q <= miss_req;
    end
  end

  // a bank granted in the last three edges has not yet shown its new request
  always_comb begin
    evict_recent = '0;
    miss_recent = '0;
    for (int stage = 0; stage < 3; stage++) begin
      if (evict_stage_valid_q[stage]) begin
        evict_recent[evict_stage_bank_q[stage]] = 1'b1;
      end
      if (miss_stage_valid_q[stage]) begin
        miss_recent[miss_stage_bank_q[stage]] = 1'b1;
      end
    end
  end

  // entries promised to evictions whose outcome is not yet known
  always_comb begin
    reserved = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      reserved = reserved + 3'(evict_stage_valid_q[stage]);
    end
  end

  assign evict_room = (9'(occupancy) + 9'(reserved)) < 9'(VB_DEPTH);
  assign evict_allowed = evict_room && !evict_stage_valid_q[0];
  assign evict_candidates = evict_req_q & ~evict_recent;
  assign miss_candidates = miss_req_q & ~miss_recent;

  ctx_victim_round_robin u_evict_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (evict_candidates),
    .advance    (evict_allowed),
    .grant      (evict_choice),
    .grant_index(evict_choice_index)
  );

  ctx_victim_round_robin u_miss_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (miss_candidates),
    .advance    (1'b1),
    .grant      (miss_choice),
    .grant_index(miss_choice_index)
  );

  // grant flops and their pipelines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_grant_q <= '0;
      miss_grant_q <= '0;
      evict_stage_valid_q <= '0;
      miss_stage_valid_q <= '0;
    end else begin
      evict_grant_q <= evict_allowed ? evict_choice : 4'd0;
      miss_grant_q <= miss_choice;
      evict_stage_valid_q <= {evict_stage_valid_q[STAGES-2:0], evict_allowed && |evict_candidates};
      miss_stage_valid_q <= {miss_stage_valid_q[STAGES-2:0], |miss_candidates};
    end
  end

  always_ff @(posedge clk) begin
    evict_stage_bank_q <= {evict_stage_bank_q[STAGES-2:0], evict_choice_index};
    miss_stage_bank_q <= {miss_stage_bank_q[STAGES-2:0], miss_choice_index};
  end

  assign evict_grant = evict_grant_q;
  assign miss_grant = miss_grant_q;
  // an eviction waits when it has no room, which makes the buffer drain
  assign evict_waiting = |evict_req_q && !evict_room;

  // beats of a grant made at edge G are captured at G+3 and G+4
  assign beat0_capture = evict_stage_valid_q[2];
  assign beat1_capture = evict_stage_valid_q[3];
  assign evict_bank = evict_stage_bank_q[3];
  assign miss_bank = miss_stage_bank_q[3];

endmodule
