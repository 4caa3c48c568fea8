module ctx_victim_tags #(
  parameter int VB_DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       lookup_valid,
  input  logic [29:0]                lookup_line,
  input  logic [1:0]                 lookup_slot,
  input  logic                       evict_valid,
  input  logic [29:0]                evict_line,
  input  logic                       drain_issue,
  input  logic [5:0]                 drain_index,
  input  logic                       hit_issue,
  input  logic [5:0]                 hit_index,
  input  logic                       response_valid,
  input  logic [5:0]                 response_index,
  input  logic [VB_DEPTH-1:0]        response_onehot,
  output logic                       hit_push,
  output logic [1:0]                 hit_push_bank,
  output logic [5:0]                 hit_push_index,
  output logic [1:0]                 hit_push_slot,
  output logic                       refill_push,
  output logic [29:0]                refill_push_line,
  output logic [1:0]                 refill_push_slot,
  output logic                       evict_write,
  output logic [5:0]                 evict_write_index,
  output logic                       drain_push_first,
  output logic [5:0]                 drain_push_first_index,
  output logic                       drain_push_second,
  output logic [5:0]                 drain_push_second_index,
  output logic [VB_DEPTH-1:0][29:0]  entry_line,
  output logic [7:0]                 occupancy,
  output logic                       event_victim_hit
);

  // entry state
  logic [VB_DEPTH-1:0][29:0] line_q;
  logic [VB_DEPTH-1:0] valid_q;
  logic [VB_DEPTH-1:0] speculative_q;
  logic [VB_DEPTH-1:0] queued_q;
  logic [VB_DEPTH-1:0] in_burst_q;
  logic [VB_DEPTH-1:0] remerge_q;
  logic [VB_DEPTH-1:0] hit_pending_q;

  // registered compare results
  logic                lookup_valid_q;
  logic [VB_DEPTH-1:0] lookup_match_q;
  logic                lookup_hit_q;
  logic                lookup_bypass_q;
  logic [5:0]          lookup_index_q;
  logic [29:0]         lookup_line_q;
  logic [1:0]          lookup_slot_q;
  logic                speculative_valid_q;
  logic [5:0]          speculative_index_q;
  logic [VB_DEPTH-1:0] merge_match_q;
  logic                merge_hit_q;
  logic [5:0]          merge_index_q;

  // allocation choice
  logic [VB_DEPTH-1:0] allocate_onehot_q;
  logic [5:0]          allocate_index_q;
  logic [VB_DEPTH-1:0] allocate_candidates;
  logic [VB_DEPTH-1:0] allocate_prefix;
  logic [VB_DEPTH-1:0] allocate_onehot;
  logic [5:0]          allocate_index;

  logic [7:0]          occupancy_q;

  logic [VB_DEPTH-1:0] free_now;
  logic [VB_DEPTH-1:0] visible;
  logic [VB_DEPTH-1:0] lookup_equal;
  logic [VB_DEPTH-1:0] merge_equal;
  logic [5:0]          lookup_index;
  logic [5:0]          merge_index;
  logic                lookup_bypass;
  logic [VB_DEPTH-1:0] tag_write;
  logic                commit;
  logic                hit_on_allocation;
  logic [VB_DEPTH-1:0] hit_onehot;
  logic [VB_DEPTH-1:0] drain_onehot;
  logic [VB_DEPTH-1:0] hit_done_onehot;
  logic [VB_DEPTH-1:0] push_first_onehot;
  logic [VB_DEPTH-1:0] push_second_onehot;
  logic [VB_DEPTH-1:0] free_by_response;
  logic [VB_DEPTH-1:0] free_other;
  logic [7:0]          free_count;

  // free and visibility from registered state only
  always_comb begin
    for (int entry = 0; entry < VB_DEPTH; entry++) begin
      free_now[entry] = valid_q[entry]
                        && !queued_q[entry]
                        && (!in_burst_q[entry] || response_onehot[entry])
                        && !remerge_q[entry]
                        && !merge_match_q[entry]
                        && !hit_pending_q[entry]
                        && !lookup_match_q[entry];
      visible[entry] = (valid_q[entry] && !free_now[entry]) || (speculative_q[entry] && !merge_hit_q);
    end
  end

  // compare and reduce
  always_comb begin
    lookup_index = '0;
    merge_index = '0;
    for (int entry = 0; entry < VB_DEPTH; entry++) begin
      lookup_equal[entry] = visible[entry] && (line_q[entry] == lookup_line);
      merge_equal[entry] = visible[entry] && (line_q[entry] == evict_line);
      if (lookup_equal[entry]) begin
        lookup_index = lookup_index | 6'(entry);
      end
      if (merge_equal[entry]) begin
        merge_index = merge_index | 6'(entry);
      end
    end
  end

  assign lookup_bypass = evict_valid && (lookup_line == evict_line);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      lookup_match_q <= '0;
      lookup_hit_q <= 1'b0;
      lookup_bypass_q <= 1'b0;
      merge_match_q <= '0;
      merge_hit_q <= 1'b0;
      speculative_valid_q <= 1'b0;
      speculative_q <= '0;
    end else begin
      lookup_valid_q <= lookup_valid;
      lookup_match_q <= lookup_valid ? lookup_equal : '0;
      lookup_hit_q <= lookup_valid && (|lookup_equal || lookup_bypass);
      lookup_bypass_q <= lookup_valid && lookup_bypass;
      merge_match_q <= evict_valid ? merge_equal : '0;
      merge_hit_q <= evict_valid && |merge_equal;
      speculative_valid_q <= evict_valid;
      speculative_q <= tag_write;
    end
  end

  always_ff @(posedge clk) begin
    lookup_index_q <= lookup_index;
    lookup_line_q <= lookup_line;
    lookup_slot_q <= lookup_slot;
    merge_index_q <= merge_index;
    speculative_index_q <= allocate_index_q;
  end

  // lowest entry that is neither valid nor just written
  always_comb begin
    allocate_candidates = ~valid_q & ~speculative_q;
    allocate_prefix = allocate_candidates;
    for (int step = 1; step < VB_DEPTH; step = step * 2) begin
      allocate_prefix = allocate_prefix | (allocate_prefix << step);
    end
    allocate_onehot = allocate_candidates & ~(allocate_prefix << 1);
    allocate_index = '0;
    for (int entry = 0; entry < VB_DEPTH; entry++) begin
      if (allocate_onehot[entry]) begin
        allocate_index = allocate_index | 6'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_onehot_q <= '0;
    end else begin
      allocate_onehot_q <= allocate_onehot;
    end
  end

  always_ff @(posedge clk) begin
    allocate_index_q <= allocate_index;
  end

  // an eviction writes its tag into the chosen entry at once and is withdrawn next cycle if it merged
  assign tag_write = evict_valid ? allocate_onehot_q : '0;

  for (genvar entry = 0; entry < VB_DEPTH; entry++) begin : gen_tag
    logic        tag_clk;
    logic [29:0] tag_q;

    ctx_clock_gate u_gate (
      .clk      (clk),
      .enable   (tag_write[entry]),
      .scan_en  (scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q <= evict_line;
    end

    assign line_q[entry] = tag_q;
  end

  // lookup outcome
  assign hit_on_allocation = lookup_bypass_q && !merge_hit_q;
  assign hit_push = lookup_hit_q;
  assign hit_push_bank = lookup_line_q[1:0];
  assign hit_push_index = hit_on_allocation ? speculative_index_q : lookup_index_q;
  assign hit_push_slot = lookup_slot_q;
  assign refill_push = lookup_valid_q && !lookup_hit_q;
  assign refill_push_line = lookup_line_q;
  assign refill_push_slot = lookup_slot_q;
  assign hit_onehot = lookup_match_q | (hit_on_allocation ? speculative_q : '0);

  // data write of the eviction, beat 0 now
  assign commit = speculative_valid_q && !merge_hit_q;
  assign evict_write = speculative_valid_q;
  assign evict_write_index = merge_hit_q ? merge_index_q : speculative_index_q;

  // drain queue pushes: a new entry or a merge into a written entry, and a redrain at the write response
  assign push_first_onehot = (commit ? speculative_q : '0) | (merge_match_q & ~queued_q & ~in_burst_q);
  assign push_second_onehot = response_onehot & (remerge_q | merge_match_q);
  assign drain_push_first = |push_first_onehot;
  assign drain_push_first_index = evict_write_index;
  assign drain_push_second = response_valid && |push_second_onehot;
  assign drain_push_second_index = response_index;

  always_comb begin
    for (int entry = 0; entry < VB_DEPTH; entry++) begin
      drain_onehot[entry] = drain_issue && (drain_index == 6'(entry));
      hit_done_onehot[entry] = hit_issue && (hit_index == 6'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      queued_q <= '0;
      in_burst_q <= '0;
      remerge_q <= '0;
      hit_pending_q <= '0;
    end else begin
      valid_q <= (valid_q | (merge_hit_q ? '0 : speculative_q)) & ~free_now;
      queued_q <= (queued_q & ~drain_onehot) | push_first_onehot | push_second_onehot;
      in_burst_q <= (in_burst_q & ~response_onehot) | drain_onehot;
      remerge_q <= (remerge_q | (merge_match_q & in_burst_q)) & ~response_onehot;
      hit_pending_q <= (hit_pending_q & ~hit_done_onehot) | hit_onehot;
    end
  end

  // at most one free by a write response and one after a hit read in each cycle
  assign free_by_response = free_now & response_onehot;
  assign free_other = free_now & ~response_onehot;
  assign free_count = 8'(|free_by_response) + 8'(|free_other);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_q + 8'(commit) - free_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_victim_hit <= 1'b0;
    end else begin
      event_victim_hit <= lookup_hit_q;
    end
  end

  assign entry_line = line_q;
  assign occupancy = occupancy_q;

  // The assertions wait until rst_n has been low at three edges, so that the banks' reset stages have acted too. The
  // flag is cleared by its initializer, because after a random power-up the reset's retiming flops can start low.
  logic [2:0] reset_seen = 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[2]) begin
      assert ((free_other & (free_other - 1'b1)) == '0);
      assert (!(evict_valid && allocate_onehot_q == '0));
      assert (!(speculative_valid_q && evict_valid));
      assert ((lookup_match_q & (lookup_match_q - 1'b1)) == '0);
      assert ((merge_match_q & (merge_match_q - 1'b1)) == '0);
      assert ((hit_onehot & hit_pending_q) == '0);
    end
  end

endmodule
