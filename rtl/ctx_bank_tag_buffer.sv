module ctx_bank_tag_buffer
  import ctx_bank_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  commit_t                         commit,
  input  op_t                             stage1_op,
  input  logic                            inject,
  output logic [3:0]                      slot_pending,
  output logic [3:0][5:0]                 slot_set,
  output logic [3:0][3:0]                 slot_mask,
  output logic [3:0][3:0][WORD_WIDTH-1:0] slot_word,
  output logic [3:0][3:0]                 slot_parity,
  output logic [3:0][3:0]                 slot_bad,
  output logic [3:0]                      slot_pending_next,
  output logic                            commit_inject,
  output logic                            available,
  output logic [1:0]                      available_index,
  output logic [1:0]                      available_count
);

  logic [3:0] merge_hit;
  logic [3:0] issue;
  logic [3:0] waiting;
  logic [1:0] target;
  logic [3:0][3:0] mask_next;
  logic parity_armed;
  logic [3:0] bad;

  // a new update of a pending set joins its slot
  always_comb begin
    target = commit.index;
    for (int j = 3; j >= 0; j--) begin
      merge_hit[j] = slot_pending[j] && slot_set[j] == commit.set;
      if (merge_hit[j]) begin
        target = 2'(j);
      end
      issue[j] = stage1_op.kind == OP_TAG_WRITE && stage1_op.index == 2'(j);
    end
  end

  // a slot that takes an update while it is issued keeps only the new ways
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_pending_next[j] = slot_pending[j] && !issue[j];
      mask_next[j] = issue[j] ? 4'd0 : slot_mask[j];
      if (commit.tag_update && target == 2'(j)) begin
        slot_pending_next[j] = 1'b1;
        mask_next[j] = (issue[j] ? 4'd0 : slot_mask[j]) | commit.tag_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_pending <= '0;
      slot_mask <= '0;
    end else begin
      slot_pending <= slot_pending_next;
      slot_mask <= mask_next;
    end
  end

  // an armed parity flip goes to the next update that enters the buffer
  assign commit_inject = parity_armed && commit.tag_update;
  assign bad = commit.tag_bad | {4{commit_inject}};

  always_ff @(posedge clk) begin
    if (commit.tag_update) begin
      slot_set[target] <= commit.set;
      for (int w = 0; w < 4; w++) begin
        if (commit.tag_mask[w]) begin
          slot_word[target][w] <= commit.tag_word[w];
          slot_parity[target][w] <= ^commit.tag_word[w] ^ bad[w];
          slot_bad[target][w] <= bad[w];
        end
      end
    end
  end

  // next slot to issue
  assign waiting = slot_pending & ~issue;
  assign available = |waiting;

  always_comb begin
    available_index = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (waiting[j]) begin
        available_index = 2'(j);
      end
    end
  end

  always_comb begin
    available_count = 2'd0;
    for (int j = 0; j < 4; j++) begin
      if (waiting[j] && available_count != 2'd3) begin
        available_count = available_count + 2'd1;
      end
    end
  end

  // parity injection
  always_ff @(posedge clk) begin
    if (reset) begin
      parity_armed <= 1'b0;
    end else if (commit.tag_update) begin
      parity_armed <= inject;
    end else if (inject) begin
      parity_armed <= 1'b1;
    end
  end

endmodule
