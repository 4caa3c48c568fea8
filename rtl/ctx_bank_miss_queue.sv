module ctx_bank_miss_queue
  import ctx_bank_pkg::*;
(
  input  logic             clk,
  input  logic             reset,
  input  logic             clear_done,
  input  op_t              stage1_op,
  input  op_t              stage2_op,
  input  commit_t          commit,
  input  logic [3:0]       slot_pending_next,
  input  logic             evict_full,
  input  logic             evict_sent,
  input  logic             miss_grant_q,
  output logic [3:0]       entry_valid,
  output logic [3:0][27:0] entry_addr,
  output logic [3:0][3:0]  entry_mask,
  output logic [3:0][5:0]  entry_id,
  output logic [3:0][1:0]  entry_way,
  output logic [3:0]       entry_way_valid,
  output logic [3:0]       entry_install_wait,
  output logic [3:0]       entry_fill_error,
  output logic [3:0][21:0] entry_victim_tag,
  output logic [3:0][3:0]  entry_victim_mask,
  output logic [3:0]       busy,
  output logic             victim_queue_empty,
  output logic             victim_available,
  output logic [1:0]       victim_index,
  output logic             write_available,
  output logic [1:0]       write_index,
  output logic [1:0]       write_count,
  output logic             read_available,
  output logic [1:0]       read_index,
  output logic             read_failed,
  output logic [1:0]       read_count,
  output logic             req_credit,
  output logic             miss_req,
  output logic             miss_valid,
  output logic [27:0]      miss_addr,
  output logic [1:0]       miss_slot
);

  // entry state
  logic [3:0] write;
  logic [3:0] fill_wait;
  logic [3:0] failed;
  logic [3:0] replaying;
  logic [3:0][3:0] predecessor;
  logic [3:0][2:0] evictions_ahead;

  // eviction order and miss message order
  logic [3:0][1:0] victim_queue;
  logic [1:0] victim_head;
  logic [2:0] victim_count;
  logic [3:0][1:0] miss_queue;
  logic [1:0] miss_head;
  logic [2:0] miss_count;
  logic [2:0] evictions_pending;
  logic [2:0] credits_owed;

  logic [3:0] valid_next;
  logic [3:0][27:0] addr_next;
  logic [3:0] write_next;
  logic [3:0][3:0] mask_next;
  logic [3:0][5:0] id_next;
  logic [3:0][1:0] way_next;
  logic [3:0] way_valid_next;
  logic [3:0] fill_wait_next;
  logic [3:0] install_wait_next;
  logic [3:0] fill_error_next;
  logic [3:0] failed_next;
  logic [3:0] replaying_next;
  logic [3:0][3:0] predecessor_next;
  logic [3:0][2:0] evictions_ahead_next;
  logic [3:0][21:0] victim_tag_next;
  logic [3:0][3:0] victim_mask_next;
  logic [3:0][1:0] victim_queue_next;
  logic [1:0] victim_head_next;
  logic [2:0] victim_count_next;
  logic [3:0][1:0] miss_queue_next;
  logic [1:0] miss_head_next;
  logic [2:0] miss_count_next;
  logic [2:0] evictions_pending_next;
  logic [3:0] busy_next;
  logic [3:0] released;
  logic [3:0] free;
  logic [3:0] consumed;
  logic [3:0] ready;
  logic [3:0] write_ready;
  logic [3:0] read_ready;
  logic [3:0] way_shared;
  logic [1:0] way_copy;
  logic new_request;
  logic fill_failed;
  logic miss_eligible;
  logic send_miss;
  logic miss_req_next;
  logic [2:0] credits_total;
  logic credit_pulse;
  logic [1:0] k;

  assign new_request = (stage1_op.kind == OP_READ || stage1_op.kind == OP_WRITE) && !stage1_op.replay;
  assign k = commit.index;
  assign fill_failed = commit.fill && commit.fill_beat && (commit.fill_error || entry_fill_error[k]);
  assign miss_eligible = miss_count != 3'd0 && evictions_ahead[miss_queue[miss_head]] == 3'd0;
  assign send_miss = miss_grant_q && miss_eligible;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      consumed[i] = (stage1_op.replay || stage1_op.kind == OP_ERROR) && stage1_op.index == 2'(i);
    end
  end

  // entries that leave
  always_comb begin
    free = '0;
    if (commit.free) begin
      free[k] = 1'b1;
    end
    for (int i = 0; i < 4; i++) begin
      if (entry_valid[i] && failed[i] && write[i] && !replaying[i]) begin
        free[i] = 1'b1;
      end
    end
  end

  // way shared by the entries of a line
  always_comb begin
    way_shared = '0;
    way_copy = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (commit.match[i] && entry_valid[i] && entry_way_valid[i]) begin
        way_shared[i] = 1'b1;
        way_copy = way_copy | entry_way[i];
      end
    end
  end

  always_comb begin
    valid_next = entry_valid & ~free;
    addr_next = entry_addr;
    write_next = write;
    mask_next = entry_mask;
    id_next = entry_id;
    way_next = entry_way;
    way_valid_next = entry_way_valid;
    fill_wait_next = fill_wait;
    install_wait_next = entry_install_wait;
    fill_error_next = entry_fill_error;
    failed_next = failed;
    replaying_next = replaying | consumed;
    victim_tag_next = entry_victim_tag;
    victim_mask_next = entry_victim_mask;
    victim_queue_next = victim_queue;
    victim_head_next = victim_head;
    victim_count_next = victim_count;
    miss_queue_next = miss_queue;
    miss_head_next = miss_head;
    miss_count_next = miss_count;
    evictions_pending_next = evictions_pending;
    evictions_ahead_next = evictions_ahead;
    for (int j = 0; j < 4; j++) begin
      predecessor_next[j] = predecessor[j] & ~free;
    end

    // request fields, written while the request looks up its tags
    if (new_request) begin
      addr_next[stage1_op.index] = stage1_op.addr;
      write_next[stage1_op.index] = stage1_op.kind == OP_WRITE;
      mask_next[stage1_op.index] = stage1_op.mask;
      id_next[stage1_op.index] = stage1_op.id;
    end

    // deferred victim read leaves the eviction order
    if (stage1_op.kind == OP_VICTIM) begin
      victim_head_next = victim_head + 2'd1;
      victim_count_next = victim_count - 3'd1;
    end

    // eviction counters
    if (evict_sent) begin
      evictions_pending_next = evictions_pending_next - 3'd1;
      for (int i = 0; i < 4; i++) begin
        if (evictions_ahead[i] != 3'd0) begin
          evictions_ahead_next[i] = evictions_ahead[i] - 3'd1;
        end
      end
    end
    if (commit.evict_needed) begin
      evictions_pending_next = evictions_pending_next + 3'd1;
    end

    // miss message
    if (send_miss) begin
      miss_head_next = miss_head + 2'd1;
      miss_count_next = miss_count_next - 3'd1;
    end

    // new entry of a request
    if (commit.create) begin
      valid_next[k] = 1'b1;
      replaying_next[k] = 1'b0;
      fill_wait_next[k] = 1'b0;
      install_wait_next[k] = 1'b0;
      failed_next[k] = 1'b0;
      predecessor_next[k] = commit.match & entry_valid & ~free;
      way_valid_next[k] = |way_shared;
      way_next[k] = way_copy;
    end

    // replay done
    if (commit.retire) begin
      replaying_next[k] = 1'b0;
    end

    // primary miss
    if (commit.allocate) begin
      way_next[k] = commit.way;
      way_valid_next[k] = 1'b1;
      fill_wait_next[k] = !commit.full_write;
      install_wait_next[k] = commit.full_write && commit.evict_deferred;
      fill_error_next[k] = 1'b0;
      victim_tag_next[k] = commit.victim_tag;
      victim_mask_next[k] = commit.victim_mask;
      evictions_ahead_next[k] = evictions_pending_next;
      if (commit.evict_deferred) begin
        victim_queue_next[2'(victim_head + 2'(victim_count))] = k;
        victim_count_next = victim_count_next + 3'd1;
      end
      if (!commit.full_write) begin
        miss_queue_next[2'(miss_head + 2'(miss_count))] = k;
        miss_count_next = miss_count_next + 3'd1;
      end
      for (int j = 0; j < 4; j++) begin
        if (predecessor[j][k]) begin
          way_next[j] = commit.way;
          way_valid_next[j] = 1'b1;
        end
      end
    end

    // fill beats
    if (commit.fill) begin
      if (commit.fill_error) begin
        fill_error_next[k] = 1'b1;
      end
      if (commit.fill_beat) begin
        fill_wait_next[k] = 1'b0;
      end
    end
    if (fill_failed) begin
      for (int j = 0; j < 4; j++) begin
        if (j == int'(k) || predecessor[j][k]) begin
          failed_next[j] = 1'b1;
        end
      end
    end

    // deferred victim read done
    if (commit.victim_read) begin
      install_wait_next[k] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      replaying <= '0;
      fill_wait <= '0;
      entry_install_wait <= '0;
      failed <= '0;
      predecessor <= '0;
      entry_way_valid <= '0;
      evictions_ahead <= '0;
      victim_head <= '0;
      victim_count <= '0;
      miss_head <= '0;
      miss_count <= '0;
      evictions_pending <= '0;
    end else begin
      entry_valid <= valid_next;
      replaying <= replaying_next;
      fill_wait <= fill_wait_next;
      entry_install_wait <= install_wait_next;
      failed <= failed_next;
      predecessor <= predecessor_next;
      entry_way_valid <= way_valid_next;
      evictions_ahead <= evictions_ahead_next;
      victim_head <= victim_head_next;
      victim_count <= victim_count_next;
      miss_head <= miss_head_next;
      miss_count <= miss_count_next;
      evictions_pending <= evictions_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_addr <= addr_next;
    write <= write_next;
    entry_mask <= mask_next;
    entry_id <= id_next;
    entry_way <= way_next;
    entry_fill_error <= fill_error_next;
    entry_victim_tag <= victim_tag_next;
    entry_victim_mask <= victim_mask_next;
    victim_queue <= victim_queue_next;
    miss_queue <= miss_queue_next;
  end

  // miss message output
  assign miss_req_next = miss_count_next != 3'd0 && evictions_ahead_next[miss_queue_next[miss_head_next]] == 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_req <= 1'b0;
      miss_valid <= 1'b0;
      miss_addr <= '0;
      miss_slot <= '0;
    end else begin
      miss_req <= miss_req_next;
      miss_valid <= send_miss;
      miss_addr <= send_miss ? entry_addr[miss_queue[miss_head]] : 28'd0;
      miss_slot <= send_miss ? miss_queue[miss_head] : 2'd0;
    end
  end

  // replays
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      ready[i] = entry_valid[i] && !fill_wait[i] && !entry_install_wait[i] && !replaying[i] && !consumed[i];
      write_ready[i] = ready[i] && write[i] && !failed[i] && predecessor[i] == 4'd0;
      read_ready[i] = ready[i] && !write[i] && (failed[i] || predecessor[i] == 4'd0);
    end
  end

  assign write_available = |write_ready;
  assign read_available = |read_ready;
  assign read_failed = failed[read_index];

  always_comb begin
    write_index = 2'd0;
    read_index = 2'd0;
    write_count = 2'd0;
    read_count = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (write_ready[i]) begin
        write_index = 2'(i);
      end
      if (read_ready[i]) begin
        read_index = 2'(i);
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (write_ready[i] && write_count != 2'd3) begin
        write_count = write_count + 2'd1;
      end
      if (read_ready[i] && read_count != 2'd3) begin
        read_count = read_count + 2'd1;
      end
    end
  end

  // deferred victim reads, one at a time
  assign victim_queue_empty = victim_count == 3'd0;
  assign victim_index = victim_queue[victim_head];
  assign victim_available = !victim_queue_empty && !evict_full && !commit.evict_load && stage1_op.kind != OP_VICTIM && stage2_op.kind != OP_VICTIM;

  // request credits
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      busy_next[i] = valid_next[i] || slot_pending_next[i];
      if (new_request && stage1_op.index == 2'(i)) begin
        busy_next[i] = 1'b1;
      end
      if ((stage2_op.kind == OP_READ || stage2_op.kind == OP_WRITE) && !stage2_op.replay && stage2_op.index == 2'(i)) begin
        busy_next[i] = 1'b1;
      end
    end
  end

  assign released = busy & ~busy_next;
  assign credits_total = credits_owed + 3'(released[0]) + 3'(released[1]) + 3'(released[2]) + 3'(released[3]) + (clear_done ? 3'd4 : 3'd0);
  assign credit_pulse = credits_total != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      credits_owed <= '0;
      req_credit <= 1'b0;
    end else begin
      busy <= busy_next;
      credits_owed <= credits_total - 3'(credit_pulse);
      req_credit <= credit_pulse;
    end
  end

endmodule
