module ctx_bank_tag_stage
  import ctx_pkg::*;
  import ctx_bank_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  op_t                            stage2_op,
  input  context_t                       stage2_context,
  input  logic [3:0][TAG_WORD_WIDTH-1:0] tag_rdata,
  input  logic [3:0]                     entry_valid,
  input  commit_t                        commit,
  input  logic                           commit_inject,
  output logic [3:0]                     data_enable,
  output logic [3:0]                     data_write,
  output logic [7:0]                     data_addr,
  output op_t                            stage3_op,
  output result_t                        stage3_result
);

  result_t result;
  logic [21:0] tag;
  logic [3:0] alternate_valid;
  logic [3:0] alternate_bad;
  logic [3:0][WORD_WIDTH-1:0] alternate_word;
  logic [3:0] word_valid;
  logic [3:0] raw_hit;
  logic [3:0] alternate_hit;
  logic [3:0] barred;
  logic [3:0] free_way;
  logic [3:0] qualified;
  logic [2:0] lru;
  logic [1:0] hit_way;
  logic [1:0] free_first;
  logic [1:0] lru_way;
  logic [1:0] victim_way;
  logic [1:0] access_way;
  logic any_hit;
  logic any_free;

  function automatic logic [1:0] lru_choice(input logic [2:0] bits, input logic [3:0] excluded);
    logic right;
    logic [1:0] way;
    right = bits[0];
    if (excluded[0] && excluded[1]) begin
      right = 1'b1;
    end else if (excluded[2] && excluded[3]) begin
      right = 1'b0;
    end
    if (right) begin
      way = bits[2] ? 2'd3 : 2'd2;
    end else begin
      way = bits[1] ? 2'd1 : 2'd0;
    end
    if (excluded[way]) begin
      way[0] = !way[0];
    end
    return way;
  endfunction

  assign tag = stage2_op.addr[27:6];

  // the operation directly ahead commits in this cycle
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      alternate_valid[w] = stage2_context.forward_valid[w];
      alternate_bad[w] = stage2_context.forward_bad[w];
      alternate_word[w] = stage2_context.forward_word[w];
      if (stage2_context.set_ahead && commit.tag_update && commit.tag_mask[w]) begin
        alternate_valid[w] = 1'b1;
        alternate_bad[w] = commit.tag_bad[w] || commit_inject;
        alternate_word[w] = commit.tag_word[w];
      end
    end
    barred = stage2_context.barred;
    if (stage2_context.set_ahead && commit.allocate) begin
      barred[commit.way] = 1'b1;
    end
    lru = stage2_context.lru;
    if (stage2_context.set_ahead && commit.lru_update) begin
      lru = commit.lru_value;
    end
    for (int i = 0; i < 4; i++) begin
      qualified[i] = stage2_context.match[i] && (entry_valid[i] || (commit.create && commit.index == 2'(i)));
    end
  end

  // the forwarded word is compared apart, so that only one bit a way is selected after the macro, and parity
  // is checked beside the compare and acts one cycle later, off the data macro address path
  always_comb begin
    result = '0;
    for (int w = 0; w < 4; w++) begin
      raw_hit[w] = tag_rdata[w][TAG_VALID_BIT] && tag_rdata[w][21:0] == tag;
      alternate_hit[w] = alternate_word[w][TAG_VALID_BIT] && alternate_word[w][21:0] == tag;
      result.word[w] = alternate_valid[w] ? alternate_word[w] : tag_rdata[w][WORD_WIDTH-1:0];
      result.parity_error[w] = alternate_valid[w] ? alternate_bad[w] : ^tag_rdata[w];
      word_valid[w] = result.word[w][TAG_VALID_BIT];
      result.hit[w] = alternate_valid[w] ? alternate_hit[w] : raw_hit[w];
      free_way[w] = !word_valid[w] && !barred[w];
    end
    result.match = qualified;
    result.secondary = !stage2_op.replay && (|qualified);
    result.all_barred = &barred;
    result.lru = lru;
  end

  // way choice
  always_comb begin
    hit_way = 2'd0;
    free_first = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (result.hit[w]) begin
        hit_way = 2'(w);
      end
      if (free_way[w]) begin
        free_first = 2'(w);
      end
    end
  end

  assign any_hit = |result.hit;
  assign any_free = |free_way;
  assign lru_way = lru_choice(lru, barred);
  assign victim_way = any_free ? free_first : lru_way;
  assign access_way = any_hit ? hit_way : victim_way;

  // data macro inputs
  always_comb begin
    data_enable = '0;
    data_write = '0;
    data_addr = {stage2_op.addr[5:0], stage2_op.way};
    case (stage2_op.kind)
      OP_READ: begin
        data_enable = 4'hF;
        data_addr = {stage2_op.addr[5:0], access_way};
      end
      OP_WRITE: begin
        data_enable = 4'hF;
        data_addr = {stage2_op.addr[5:0], access_way};
        if (any_hit && !result.secondary) begin
          data_write = stage2_op.mask;
        end
      end
      OP_FILL: begin
        data_enable = stage2_op.beat ? 4'b1100 : 4'b0011;
        data_write = data_enable;
      end
      OP_VICTIM: begin
        data_enable = 4'hF;
      end
      default: begin
        data_enable = '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_op <= '0;
    end else begin
      stage3_op <= stage2_op;
    end
  end

  always_ff @(posedge clk) begin
    stage3_result <= result;
    stage3_result.hit_way <= hit_way;
    stage3_result.victim_way <= victim_way;
  end

endmodule
