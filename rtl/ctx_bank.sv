module ctx_bank
  import ctx_pkg::*;
  import ctx_bank_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [27:0]  req_addr,
  input  logic [3:0]   req_mask,
  input  logic [5:0]   req_id,
  input  logic [511:0] req_wdata,
  output logic         req_credit,
  output logic [1:0]   slot_req,
  input  logic [1:0]   slot_grant,
  output logic         rsp_valid,
  output logic [5:0]   rsp_id,
  output logic [511:0] rsp_data,
  output logic         rsp_error,
  output logic         miss_req,
  input  logic         miss_grant,
  output logic         miss_valid,
  output logic [27:0]  miss_addr,
  output logic [1:0]   miss_slot,
  output logic         evict_req,
  input  logic         evict_grant,
  output logic         evict_valid,
  output logic [27:0]  evict_addr,
  output logic [3:0]   evict_mask,
  output logic         evict_beat,
  output logic [255:0] evict_data,
  output logic         fill_credit,
  input  logic         fill_valid,
  input  logic [1:0]   fill_slot,
  input  logic         fill_beat,
  input  logic         fill_error,
  input  logic [255:0] fill_data,
  input  logic         inject_parity,
  output logic         event_read_hit,
  output logic         event_read_miss,
  output logic         event_write_hit,
  output logic         event_write_miss,
  output logic         event_dirty_evict,
  output logic [2:0]   event_parity_error,
  output logic [2:0]   event_lost_data,
  output logic [27:0]  event_addr
);

  // pin registers
  logic reset;
  logic request_valid;
  logic request_write;
  logic [27:0] request_addr;
  logic [3:0] request_mask;
  logic [5:0] request_id;
  logic [511:0] request_wdata;
  logic [1:0] grant;
  logic miss_grant_q;
  logic evict_grant_q;
  logic fill_in_valid;
  logic [1:0] fill_in_slot;
  logic fill_in_beat;
  logic fill_in_error;
  logic [255:0] fill_in_data;
  logic inject_q;

  // clear after reset
  logic clearing;
  logic [5:0] clear_set;
  logic clear_done;

  // pipeline
  op_t stage1_op;
  op_t stage2_op;
  op_t stage3_op;
  context_t stage2_context;
  result_t stage3_result;
  commit_t commit;
  descriptor_t internal_descriptor;
  descriptor_t response_descriptor;

  // macros
  logic [3:0] tag_enable;
  logic [3:0] tag_write;
  logic [5:0] tag_addr;
  logic [3:0][TAG_WORD_WIDTH-1:0] tag_wdata;
  logic [3:0][TAG_WORD_WIDTH-1:0] tag_rdata;
  logic [3:0] data_enable;
  logic [3:0] data_write;
  logic [7:0] data_addr;
  logic [3:0][SECTOR_WIDTH-1:0] data_wdata;
  logic [3:0][SECTOR_WIDTH-1:0] data_rdata;

  // miss queue
  logic [3:0] entry_valid;
  logic [3:0][27:0] entry_addr;
  logic [3:0][3:0] entry_mask;
  logic [3:0][5:0] entry_id;
  logic [3:0][1:0] entry_way;
  logic [3:0] entry_way_valid;
  logic [3:0] entry_install_wait;
  logic [3:0] entry_fill_error;
  logic [3:0][21:0] entry_victim_tag;
  logic [3:0][3:0] entry_victim_mask;
  logic [3:0] busy;
  logic victim_queue_empty;
  logic victim_available;
  logic [1:0] victim_index;
  logic write_available;
  logic [1:0] write_index;
  logic [1:0] write_count;
  logic read_available;
  logic [1:0] read_index;
  logic read_failed;
  logic [1:0] read_count;

  // tag write buffer
  logic [3:0] slot_pending;
  logic [3:0][5:0] slot_set;
  logic [3:0][3:0] slot_mask;
  logic [3:0][3:0][WORD_WIDTH-1:0] slot_word;
  logic [3:0][3:0] slot_parity;
  logic [3:0][3:0] slot_bad;
  logic [3:0] slot_pending_next;
  logic commit_inject;
  logic tag_available;
  logic [1:0] tag_index;
  logic [1:0] tag_count;

  // lru
  logic [5:0] lru_set;
  logic [2:0] lru_value;

  // fill buffer
  logic [1:0][1:0] fill_entry_slot;
  logic [1:0] fill_entry_beat;
  logic [1:0] fill_entry_error;
  logic [255:0] fill_stage2_data;
  logic fill_available;
  logic fill_entry;
  logic [1:0] fill_count;

  // eviction buffer
  logic evict_full;
  logic evict_sent;

  assign scan_out = 4'd0;

  ctx_bank_input u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_write    (req_write),
    .req_addr     (req_addr),
    .req_mask     (req_mask),
    .req_id       (req_id),
    .req_wdata    (req_wdata),
    .slot_grant   (slot_grant),
    .miss_grant   (miss_grant),
    .evict_grant  (evict_grant),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_beat    (fill_beat),
    .fill_error   (fill_error),
    .fill_data    (fill_data),
    .inject_parity(inject_parity),
    .reset        (reset),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_addr (request_addr),
    .request_mask (request_mask),
    .request_id   (request_id),
    .request_wdata(request_wdata),
    .grant        (grant),
    .miss_grant_q (miss_grant_q),
    .evict_grant_q(evict_grant_q),
    .fill_in_valid(fill_in_valid),
    .fill_in_slot (fill_in_slot),
    .fill_in_beat (fill_in_beat),
    .fill_in_error(fill_in_error),
    .fill_in_data (fill_in_data),
    .inject_q     (inject_q)
  );

  ctx_bank_clear u_clear (
    .clk       (clk),
    .reset     (reset),
    .clearing  (clearing),
    .clear_set (clear_set),
    .clear_done(clear_done)
  );

  ctx_bank_lookup_stage u_lookup_stage (
    .clk                (clk),
    .reset              (reset),
    .clearing           (clearing),
    .clear_set          (clear_set),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_addr       (request_addr),
    .request_mask       (request_mask),
    .request_id         (request_id),
    .grant              (grant),
    .internal_descriptor(internal_descriptor),
    .response_descriptor(response_descriptor),
    .busy               (busy),
    .entry_valid        (entry_valid),
    .entry_addr         (entry_addr),
    .entry_mask         (entry_mask),
    .entry_id           (entry_id),
    .entry_way          (entry_way),
    .entry_way_valid    (entry_way_valid),
    .fill_slot          (fill_entry_slot),
    .fill_beat          (fill_entry_beat),
    .fill_error         (fill_entry_error),
    .slot_pending       (slot_pending),
    .slot_set           (slot_set),
    .slot_mask          (slot_mask),
    .slot_word          (slot_word),
    .slot_parity        (slot_parity),
    .slot_bad           (slot_bad),
    .commit_inject      (commit_inject),
    .lru_value          (lru_value),
    .commit             (commit),
    .lru_set            (lru_set),
    .stage1_op          (stage1_op),
    .tag_enable         (tag_enable),
    .tag_write          (tag_write),
    .tag_addr           (tag_addr),
    .tag_wdata          (tag_wdata),
    .stage2_op          (stage2_op),
    .stage2_context     (stage2_context)
  );

  // tag macros, one per way
  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    ctx_sram_64x28 u_tag (
      .clk   (clk),
      .enable(tag_enable[w]),
      .write (tag_write[w]),
      .addr  (tag_addr),
      .wdata (tag_wdata[w]),
      .rdata (tag_rdata[w])
    );
  end

  ctx_bank_tag_stage u_tag_stage (
    .clk           (clk),
    .reset         (reset),
    .stage2_op     (stage2_op),
    .stage2_context(stage2_context),
    .tag_rdata     (tag_rdata),
    .entry_valid   (entry_valid),
    .commit        (commit),
    .commit_inject (commit_inject),
    .data_enable   (data_enable),
    .data_write    (data_write),
    .data_addr     (data_addr),
    .stage3_op     (stage3_op),
    .stage3_result (stage3_result)
  );

  ctx_bank_write_data u_write_data (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage1_op    (stage1_op),
    .request_wdata(request_wdata),
    .stage2_op    (stage2_op),
    .fill_data    (fill_stage2_data),
    .data_wdata   (data_wdata)
  );

  // data macros, one per sector
  for (genvar s = 0; s < SECTORS; s++) begin : g_data
    ctx_sram_256x128 u_data (
      .clk   (clk),
      .enable(data_enable[s]),
      .write (data_write[s]),
      .addr  (data_addr),
      .wdata (data_wdata[s]),
      .rdata (data_rdata[s])
    );
  end

  ctx_bank_data_stage u_data_stage (
    .stage3_op         (stage3_op),
    .stage3_result     (stage3_result),
    .entry_install_wait(entry_install_wait),
    .entry_fill_error  (entry_fill_error),
    .entry_victim_tag  (entry_victim_tag),
    .entry_victim_mask (entry_victim_mask),
    .evict_full        (evict_full),
    .victim_queue_empty(victim_queue_empty),
    .stage1_kind       (stage1_op.kind),
    .stage2_kind       (stage2_op.kind),
    .commit            (commit)
  );

  ctx_bank_miss_queue u_miss_queue (
    .clk               (clk),
    .reset             (reset),
    .clear_done        (clear_done),
    .stage1_op         (stage1_op),
    .stage2_op         (stage2_op),
    .commit            (commit),
    .slot_pending_next (slot_pending_next),
    .evict_full        (evict_full),
    .evict_sent        (evict_sent),
    .miss_grant_q      (miss_grant_q),
    .entry_valid       (entry_valid),
    .entry_addr        (entry_addr),
    .entry_mask        (entry_mask),
    .entry_id          (entry_id),
    .entry_way         (entry_way),
    .entry_way_valid   (entry_way_valid),
    .entry_install_wait(entry_install_wait),
    .entry_fill_error  (entry_fill_error),
    .entry_victim_tag  (entry_victim_tag),
    .entry_victim_mask (entry_victim_mask),
    .busy              (busy),
    .victim_queue_empty(victim_queue_empty),
    .victim_available  (victim_available),
    .victim_index      (victim_index),
    .write_available   (write_available),
    .write_index       (write_index),
    .write_count       (write_count),
    .read_available    (read_available),
    .read_index        (read_index),
    .read_failed       (read_failed),
    .read_count        (read_count),
    .req_credit        (req_credit),
    .miss_req          (miss_req),
    .miss_valid        (miss_valid),
    .miss_addr         (miss_addr),
    .miss_slot         (miss_slot)
  );

  ctx_bank_tag_buffer u_tag_buffer (
    .clk              (clk),
    .reset            (reset),
    .commit           (commit),
    .stage1_op        (stage1_op),
    .inject           (inject_q),
    .slot_pending     (slot_pending),
    .slot_set         (slot_set),
    .slot_mask        (slot_mask),
    .slot_word        (slot_word),
    .slot_parity      (slot_parity),
    .slot_bad         (slot_bad),
    .slot_pending_next(slot_pending_next),
    .commit_inject    (commit_inject),
    .available        (tag_available),
    .available_index  (tag_index),
    .available_count  (tag_count)
  );

  ctx_bank_lru u_lru (
    .clk       (clk),
    .clearing  (clearing),
    .clear_set (clear_set),
    .commit    (commit),
    .read_set  (lru_set),
    .read_value(lru_value)
  );

  ctx_bank_fill_buffer u_fill_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .clear_done     (clear_done),
    .fill_in_valid  (fill_in_valid),
    .fill_in_slot   (fill_in_slot),
    .fill_in_beat   (fill_in_beat),
    .fill_in_error  (fill_in_error),
    .fill_in_data   (fill_in_data),
    .stage1_op      (stage1_op),
    .stage2_op      (stage2_op),
    .entry_slot     (fill_entry_slot),
    .entry_beat     (fill_entry_beat),
    .entry_error    (fill_entry_error),
    .stage2_data    (fill_stage2_data),
    .available      (fill_available),
    .available_entry(fill_entry),
    .available_count(fill_count),
    .fill_credit    (fill_credit)
  );

  ctx_bank_evict_buffer u_evict_buffer (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .commit           (commit),
    .data_rdata       (data_rdata),
    .evict_grant_q    (evict_grant_q),
    .evict_full       (evict_full),
    .evict_sent       (evict_sent),
    .evict_req        (evict_req),
    .evict_valid      (evict_valid),
    .evict_addr       (evict_addr),
    .evict_mask       (evict_mask),
    .evict_beat       (evict_beat),
    .evict_data       (evict_data),
    .event_dirty_evict(event_dirty_evict)
  );

  ctx_bank_slot_requester u_slot_requester (
    .clk                (clk),
    .reset              (reset),
    .tag_available      (tag_available),
    .tag_index          (tag_index),
    .tag_count          (tag_count),
    .fill_available     (fill_available),
    .fill_entry         (fill_entry),
    .fill_count         (fill_count),
    .victim_available   (victim_available),
    .victim_index       (victim_index),
    .write_available    (write_available),
    .write_index        (write_index),
    .write_count        (write_count),
    .read_available     (read_available),
    .read_index         (read_index),
    .read_failed        (read_failed),
    .read_count         (read_count),
    .slot_req           (slot_req),
    .internal_descriptor(internal_descriptor),
    .response_descriptor(response_descriptor)
  );

  ctx_bank_response u_response (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .commit    (commit),
    .data_rdata(data_rdata),
    .rsp_valid (rsp_valid),
    .rsp_id    (rsp_id),
    .rsp_data  (rsp_data),
    .rsp_error (rsp_error)
  );

  ctx_bank_events u_events (
    .clk               (clk),
    .reset             (reset),
    .commit            (commit),
    .event_read_hit    (event_read_hit),
    .event_read_miss   (event_read_miss),
    .event_write_hit   (event_write_hit),
    .event_write_miss  (event_write_miss),
    .event_parity_error(event_parity_error),
    .event_lost_data   (event_lost_data),
    .event_addr        (event_addr)
  );

endmodule
