module ctx_bank_data_stage
  import ctx_pkg::*;
  import ctx_bank_pkg::*;
(
  input  op_t             stage3_op,
  input  result_t         stage3_result,
  input  logic [3:0]      entry_install_wait,
  input  logic [3:0]      entry_fill_error,
  input  logic [3:0][21:0] entry_victim_tag,
  input  logic [3:0][3:0] entry_victim_mask,
  input  logic            evict_full,
  input  logic            victim_queue_empty,
  input  op_kind_t        stage1_kind,
  input  op_kind_t        stage2_kind,
  output commit_t         commit
);

  logic lookup;
  logic read;
  logic write;
  logic any_hit;
  logic any_parity_error;
  logic read_error;
  logic hit;
  logic hit_bad;
  logic retry;
  logic miss;
  logic allocate;
  logic full_write;
  logic victim_valid;
  logic victim_dirty;
  logic evict_free;
  logic evict_now;
  logic evict_deferred;
  logic install_now;
  logic fill_install;
  logic victim_install;
  logic dirty_change;
  logic [1:0] hit_way;
  logic [1:0] victim_way;
  logic [1:0] error_way;
  logic [1:0] lost_way;
  logic [3:0] own_way;
  logic [3:0] bad_way;
  logic [3:0] dirty_way;
  logic [3:0] clean_bad_way;
  logic [3:0] dirty_bad_way;
  logic [WORD_WIDTH-1:0] hit_word;
  logic [WORD_WIDTH-1:0] victim_word;
  logic [WORD_WIDTH-1:0] error_word;
  logic [WORD_WIDTH-1:0] install_word;
  logic [21:0] tag;
  logic [5:0] set;

  function automatic logic [2:0] count_ways(input logic [3:0] ways);
    return 3'(ways[0]) + 3'(ways[1]) + 3'(ways[2]) + 3'(ways[3]);
  endfunction

  function automatic logic [2:0] lru_touch(input logic [2:0] bits, input logic [1:0] way);
    logic [2:0] touched;
    touched = bits;
    touched[0] = !way[1];
    if (way[1]) begin
      touched[2] = !way[0];
    end else begin
      touched[1] = !way[0];
    end
    return touched;
  endfunction

  assign tag = stage3_op.addr[27:6];
  assign set = stage3_op.addr[5:0];
  assign read = stage3_op.kind == OP_READ;
  assign write = stage3_op.kind == OP_WRITE;
  assign lookup = read || write;

  assign hit_way = stage3_result.hit_way;
  assign victim_way = stage3_result.victim_way;

  // a replay reads its own way, which holds its fill, whatever the parity of its tag word, and the bad word
  // stays for the next lookup of a new request to find
  always_comb begin
    own_way = '0;
    if (stage3_op.replay && stage3_op.own_way) begin
      own_way[stage3_op.way] = 1'b1;
    end
  end

  assign bad_way = stage3_result.parity_error & ~own_way;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      dirty_way[w] = |stage3_result.word[w][26:23];
    end
  end

  assign clean_bad_way = bad_way & ~dirty_way;
  assign dirty_bad_way = bad_way & dirty_way;

  // The event address is that of the lowest dirty bad word, else of the lowest bad word, because a lost line is
  // captured ahead of a parity error of a clean word.
  always_comb begin
    error_way = 2'd0;
    lost_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (bad_way[w]) begin
        error_way = 2'(w);
      end
      if (dirty_bad_way[w]) begin
        lost_way = 2'(w);
      end
    end
    if (|dirty_bad_way) begin
      error_way = lost_way;
    end
  end

  assign hit_word = stage3_result.word[hit_way];
  assign victim_word = stage3_result.word[victim_way];
  assign error_word = stage3_result.word[error_way];
  assign install_word = {4'd0, 1'b1, tag};

  // outcome of a lookup
  assign any_hit = |stage3_result.hit;
  assign any_parity_error = |bad_way;
  assign read_error = read && any_parity_error;
  assign hit_bad = any_hit && bad_way[hit_way];
  assign hit = lookup && !read_error && !stage3_result.secondary && any_hit && !hit_bad;
  assign miss = lookup && !read_error && !stage3_result.secondary && !any_hit;

  // a write already sent to a way of bad parity waits in the miss queue and looks up again
  assign retry = write && !stage3_result.secondary && hit_bad;
  assign allocate = miss && !stage3_result.all_barred;
  assign full_write = write && stage3_op.mask == 4'hF;
  assign dirty_change = |(stage3_op.mask & ~hit_word[26:23]);

  // victim line
  assign victim_valid = victim_word[TAG_VALID_BIT] && !stage3_result.parity_error[victim_way];
  assign victim_dirty = victim_valid && (|victim_word[26:23]);
  assign evict_free = !evict_full && victim_queue_empty && stage1_kind != OP_VICTIM && stage2_kind != OP_VICTIM;
  assign evict_now = allocate && victim_dirty && evict_free;
  assign evict_deferred = allocate && victim_dirty && !evict_free;
  assign install_now = allocate && full_write && !evict_deferred;
  assign fill_install = stage3_op.kind == OP_FILL && stage3_op.beat && !stage3_op.error && !entry_fill_error[stage3_op.index];
  assign victim_install = stage3_op.kind == OP_VICTIM && entry_install_wait[stage3_op.index];

  always_comb begin
    commit = '0;
    commit.set = set;
    commit.index = stage3_op.index;

    // tag update
    if (lookup) begin
      commit.tag_mask = bad_way;
    end
    if (hit && write && dirty_change) begin
      commit.tag_mask[hit_way] = 1'b1;
      commit.tag_word[hit_way] = {hit_word[26:23] | stage3_op.mask, 1'b1, tag};
      commit.tag_bad[hit_way] = stage3_result.parity_error[hit_way];
    end
    if (install_now) begin
      commit.tag_mask[victim_way] = 1'b1;
      commit.tag_word[victim_way] = install_word;
    end else if (allocate && victim_valid) begin
      commit.tag_mask[victim_way] = 1'b1;
    end
    if (fill_install || victim_install) begin
      commit.tag_mask[stage3_op.way] = 1'b1;
      commit.tag_word[stage3_op.way] = install_word;
    end
    commit.tag_update = |commit.tag_mask;

    // lru
    commit.lru_update = hit || allocate;
    commit.lru_value = lru_touch(stage3_result.lru, hit ? hit_way : victim_way);

    // miss queue
    commit.create = !stage3_op.replay && (miss || retry || (lookup && !read_error && stage3_result.secondary));
    commit.allocate = allocate;
    commit.retire = stage3_op.replay || stage3_op.kind == OP_ERROR;
    commit.free = (stage3_op.replay && (hit || read_error)) || stage3_op.kind == OP_ERROR;
    commit.way = victim_way;
    commit.match = stage3_result.match;
    commit.full_write = full_write;
    commit.evict_needed = allocate && victim_dirty;
    commit.evict_deferred = evict_deferred;
    commit.victim_tag = victim_word[21:0];
    commit.victim_mask = victim_word[26:23];
    commit.fill = stage3_op.kind == OP_FILL;
    commit.fill_beat = stage3_op.beat;
    commit.fill_error = stage3_op.error;
    commit.victim_read = stage3_op.kind == OP_VICTIM;

    // eviction buffer
    commit.evict_load = evict_now || stage3_op.kind == OP_VICTIM;
    if (stage3_op.kind == OP_VICTIM) begin
      commit.evict_addr = {entry_victim_tag[stage3_op.index], set};
      commit.evict_mask = entry_victim_mask[stage3_op.index];
    end else if (evict_now) begin
      commit.evict_addr = {victim_word[21:0], set};
      commit.evict_mask = victim_word[26:23];
    end

    // response
    commit.respond = (read && (hit || read_error)) || stage3_op.kind == OP_ERROR;
    commit.respond_error = read_error || stage3_op.kind == OP_ERROR;
    if (commit.respond) begin
      commit.respond_id = stage3_op.id;
    end

    // events
    commit.read_hit = read && !stage3_op.replay && hit;
    commit.read_miss = read && !stage3_op.replay && !hit;
    commit.write_hit = write && !stage3_op.replay && hit;
    commit.write_miss = write && !stage3_op.replay && !hit;
    if (lookup && any_parity_error) begin
      commit.parity_error = count_ways(clean_bad_way);
      commit.lost_data = count_ways(dirty_bad_way);
      commit.event_addr = {error_word[21:0], set};
    end
  end

endmodule
