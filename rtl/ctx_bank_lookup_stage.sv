module ctx_bank_lookup_stage
  import ctx_pkg::*;
  import ctx_bank_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               clearing,
  input  logic [5:0]                         clear_set,
  input  logic                               request_valid,
  input  logic                               request_write,
  input  logic [27:0]                        request_addr,
  input  logic [3:0]                         request_mask,
  input  logic [5:0]                         request_id,
  input  logic [1:0]                         grant,
  input  descriptor_t                        internal_descriptor,
  input  descriptor_t                        response_descriptor,
  input  logic [3:0]                         busy,
  input  logic [3:0]                         entry_valid,
  input  logic [3:0][27:0]                   entry_addr,
  input  logic [3:0][3:0]                    entry_mask,
  input  logic [3:0][5:0]                    entry_id,
  input  logic [3:0][1:0]                    entry_way,
  input  logic [3:0]                         entry_way_valid,
  input  logic [1:0][1:0]                    fill_slot,
  input  logic [1:0]                         fill_beat,
  input  logic [1:0]                         fill_error,
  input  logic [3:0]                         slot_pending,
  input  logic [3:0][5:0]                    slot_set,
  input  logic [3:0][3:0]                    slot_mask,
  input  logic [3:0][3:0][WORD_WIDTH-1:0]    slot_word,
  input  logic [3:0][3:0]                    slot_parity,
  input  logic [3:0][3:0]                    slot_bad,
  input  logic                               commit_inject,
  input  logic [2:0]                         lru_value,
  input  commit_t                            commit,
  output logic [5:0]                         lru_set,
  output op_t                                stage1_op,
  output logic [3:0]                         tag_enable,
  output logic [3:0]                         tag_write,
  output logic [5:0]                         tag_addr,
  output logic [3:0][TAG_WORD_WIDTH-1:0]     tag_wdata,
  output op_t                                stage2_op,
  output context_t                           stage2_context
);

  op_t op;
  descriptor_t descriptor;
  context_t context_next;
  op_t stage2_next;
  logic internal_grant;
  logic response_grant;
  logic [1:0] free_index;
  logic [1:0] entry_index;
  logic lookup;
  logic tag_write_op;
  logic [5:0] set;
  logic commit_same_set;
  logic [3:0] slot_hit;

  assign internal_grant = grant == SLOT_INTERNAL && internal_descriptor.valid;
  assign response_grant = grant == SLOT_RESPONSE && response_descriptor.valid;
  assign descriptor = internal_grant ? internal_descriptor : response_descriptor;
  assign entry_index = descriptor.kind == OP_FILL ? fill_slot[descriptor.index[0]] : descriptor.index;

  // lowest free miss-queue index
  always_comb begin
    free_index = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (!busy[i]) begin
        free_index = 2'(i);
      end
    end
  end

  // operation select
  always_comb begin
    op = '0;
    if (clearing) begin
      op.kind = OP_CLEAR;
      op.addr = {22'd0, clear_set};
    end else if (request_valid) begin
      op.kind = request_write ? OP_WRITE : OP_READ;
      op.index = free_index;
      op.addr = request_addr;
      op.mask = request_mask;
      op.id = request_id;
    end else if (internal_grant || response_grant) begin
      op.kind = descriptor.kind;
      op.replay = descriptor.kind == OP_READ || descriptor.kind == OP_WRITE;
      op.index = entry_index;
      op.addr = entry_addr[entry_index];
      op.mask = entry_mask[entry_index];
      op.id = entry_id[entry_index];
      op.way = entry_way[entry_index];
      op.own_way = entry_way_valid[entry_index];
      op.fill_entry = descriptor.index[0];
      op.beat = fill_beat[descriptor.index[0]];
      op.error = fill_error[descriptor.index[0]];
    end
  end

  assign stage1_op = op;
  assign lookup = op.kind == OP_READ || op.kind == OP_WRITE;
  assign tag_write_op = op.kind == OP_TAG_WRITE;
  assign set = op.addr[5:0];

  // tag macro inputs
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_write[w] = clearing || (tag_write_op && slot_mask[op.index][w]);
      tag_enable[w] = lookup || tag_write[w];
      tag_wdata[w] = '0;
      if (!clearing) begin
        tag_wdata[w] = {slot_parity[op.index][w], slot_word[op.index][w]};
      end
    end
  end

  assign tag_addr = tag_write_op ? slot_set[op.index] : set;

  // pending tag and lru updates of the same set
  assign commit_same_set = commit.set == set;
  assign lru_set = set;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_hit[j] = slot_pending[j] && slot_set[j] == set;
    end
  end

  always_comb begin
    context_next = '0;
    for (int w = 0; w < 4; w++) begin
      for (int j = 0; j < 4; j++) begin
        if (slot_hit[j] && slot_mask[j][w]) begin
          context_next.forward_valid[w] = 1'b1;
          context_next.forward_bad[w] = slot_bad[j][w];
          context_next.forward_word[w] = slot_word[j][w];
        end
      end
      if (commit.tag_update && commit_same_set && commit.tag_mask[w]) begin
        context_next.forward_valid[w] = 1'b1;
        context_next.forward_bad[w] = commit.tag_bad[w] || commit_inject;
        context_next.forward_word[w] = commit.tag_word[w];
      end
    end
    for (int i = 0; i < 4; i++) begin
      context_next.match[i] = entry_addr[i] == op.addr;
      if (entry_valid[i] && entry_way_valid[i] && entry_addr[i][5:0] == set) begin
        context_next.barred[entry_way[i]] = 1'b1;
      end
    end
    if (commit.allocate && commit_same_set) begin
      context_next.barred[commit.way] = 1'b1;
    end
    context_next.lru = lru_value;
    if (commit.lru_update && commit_same_set) begin
      context_next.lru = commit.lru_value;
    end
    context_next.set_ahead = stage2_op.kind != OP_NONE && stage2_op.addr[5:0] == set;
  end

  // tag writes and clears end here
  always_comb begin
    stage2_next = op;
    if (tag_write_op || op.kind == OP_CLEAR) begin
      stage2_next.kind = OP_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_op <= '0;
    end else begin
      stage2_op <= stage2_next;
    end
  end

  always_ff @(posedge clk) begin
    stage2_context <= context_next;
  end

endmodule
