module ctx_victim_buffer #(
  parameter int VB_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   evict_req,
  output logic [3:0]   evict_grant,
  input  logic         evict_valid,
  input  logic [27:0]  evict_addr,
  input  logic [3:0]   evict_mask,
  input  logic         evict_beat,
  input  logic [255:0] evict_data,
  input  logic [3:0]   miss_req,
  output logic [3:0]   miss_grant,
  input  logic         miss_valid,
  input  logic [27:0]  miss_addr,
  input  logic [1:0]   miss_slot,
  output logic [3:0]   fill_valid,
  output logic [1:0]   fill_slot,
  output logic         fill_beat,
  output logic         fill_error,
  output logic [255:0] fill_data,
  input  logic [3:0]   fill_credit,
  input  logic [7:0]   drain_threshold,
  output logic [7:0]   occupancy,
  output logic         event_victim_hit,
  output logic         event_refill,
  output logic         event_writeback,
  output logic         event_read_error,
  output logic         event_write_error,
  output logic [1:0]   error_bank,
  output logic [29:0]  error_addr,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [35:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [35:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  // bank message registers
  logic        evict_valid_q;
  logic        evict_beat_q;
  logic [27:0] evict_addr_q;
  logic        miss_valid_q;
  logic [27:0] miss_addr_q;
  logic [1:0]  miss_slot_q;

  logic        evict_waiting;
  logic        beat0_capture;
  logic        beat1_capture;
  logic [1:0]  evict_bank;
  logic [1:0]  miss_bank;
  logic        evict_beat0_valid;
  logic [29:0] evict_line;
  logic [29:0] miss_line;

  logic                      hit_push;
  logic [1:0]                hit_push_bank;
  logic [5:0]                hit_push_index;
  logic [1:0]                hit_push_slot;
  logic                      refill_push;
  logic [29:0]               refill_push_line;
  logic [1:0]                refill_push_slot;
  logic                      evict_write;
  logic [5:0]                evict_write_index;
  logic                      drain_push_first;
  logic [5:0]                drain_push_first_index;
  logic                      drain_push_second;
  logic [5:0]                drain_push_second_index;
  logic [VB_DEPTH-1:0][29:0] entry_line;

  logic                      hit_issue;
  logic [5:0]                hit_index;
  logic                      drain_slot_free;
  logic                      drain_issue;
  logic [5:0]                drain_index;
  logic                      response_valid;
  logic [5:0]                response_index;
  logic [VB_DEPTH-1:0]       response_onehot;
  logic                      write_error_block;
  logic [29:0]               write_error_addr;
  logic [29:0]               read_error_addr;

  logic [255:0]              beat0_rdata;
  logic [255:0]              beat1_rdata;

  logic                      refill_valid;
  logic [1:0]                refill_bank;
  logic [1:0]                refill_slot;
  logic                      refill_beat;
  logic                      refill_error;
  logic                      refill_error_event;
  logic [255:0]              refill_data;
  logic                      refill_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid_q <= 1'b0;
      miss_valid_q <= 1'b0;
    end else begin
      evict_valid_q <= evict_valid;
      miss_valid_q <= miss_valid;
    end
  end

  always_ff @(posedge clk) begin
    evict_beat_q <= evict_beat;
    evict_addr_q <= evict_addr;
    miss_addr_q <= miss_addr;
    miss_slot_q <= miss_slot;
  end

  assign evict_beat0_valid = evict_valid_q && !evict_beat_q;
  assign evict_line = {evict_addr_q, evict_bank};
  assign miss_line = {miss_addr_q, miss_bank};

  ctx_victim_grant #(
    .VB_DEPTH(VB_DEPTH)
  ) u_grant (
    .clk          (clk),
    .rst_n        (rst_n),
    .evict_req    (evict_req),
    .miss_req     (miss_req),
    .occupancy    (occupancy),
    .evict_grant  (evict_grant),
    .miss_grant   (miss_grant),
    .evict_waiting(evict_waiting),
    .beat0_capture(beat0_capture),
    .beat1_capture(beat1_capture),
    .evict_bank   (evict_bank),
    .miss_bank    (miss_bank)
  );

  ctx_victim_tags #(
    .VB_DEPTH(VB_DEPTH)
  ) u_tags (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .lookup_valid           (miss_valid_q),
    .lookup_line            (miss_line),
    .lookup_slot            (miss_slot_q),
    .evict_valid            (evict_beat0_valid),
    .evict_line             (evict_line),
    .drain_issue            (drain_issue),
    .drain_index            (drain_index),
    .hit_issue              (hit_issue),
    .hit_index              (hit_index),
    .response_valid         (response_valid),
    .response_index         (response_index),
    .response_onehot        (response_onehot),
    .hit_push               (hit_push),
    .hit_push_bank          (hit_push_bank),
    .hit_push_index         (hit_push_index),
    .hit_push_slot          (hit_push_slot),
    .refill_push            (refill_push),
    .refill_push_line       (refill_push_line),
    .refill_push_slot       (refill_push_slot),
    .evict_write            (evict_write),
    .evict_write_index      (evict_write_index),
    .drain_push_first       (drain_push_first),
    .drain_push_first_index (drain_push_first_index),
    .drain_push_second      (drain_push_second),
    .drain_push_second_index(drain_push_second_index),
    .entry_line             (entry_line),
    .occupancy              (occupancy),
    .event_victim_hit       (event_victim_hit)
  );

  ctx_victim_data u_data (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .beat0_capture    (beat0_capture),
    .beat1_capture    (beat1_capture),
    .evict_data       (evict_data),
    .evict_write      (evict_write),
    .evict_write_index(evict_write_index),
    .hit_issue        (hit_issue),
    .hit_index        (hit_index),
    .drain_issue      (drain_issue),
    .drain_index      (drain_index),
    .beat0_rdata      (beat0_rdata),
    .beat1_rdata      (beat1_rdata)
  );

  ctx_victim_fill u_fill (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fill_credit       (fill_credit),
    .hit_push          (hit_push),
    .hit_push_bank     (hit_push_bank),
    .hit_push_index    (hit_push_index),
    .hit_push_slot     (hit_push_slot),
    .evict_write_next  (evict_beat0_valid),
    .refill_valid      (refill_valid),
    .refill_bank       (refill_bank),
    .refill_slot       (refill_slot),
    .refill_beat       (refill_beat),
    .refill_error      (refill_error),
    .refill_error_event(refill_error_event),
    .refill_data       (refill_data),
    .refill_event_block(write_error_block),
    .refill_pop        (refill_pop),
    .beat0_rdata       (beat0_rdata),
    .beat1_rdata       (beat1_rdata),
    .hit_issue         (hit_issue),
    .hit_index         (hit_index),
    .drain_slot_free   (drain_slot_free),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_error        (fill_error),
    .fill_data         (fill_data)
  );

  ctx_write_combiner #(
    .VB_DEPTH(VB_DEPTH)
  ) u_write_combiner (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .axi_rst_n              (axi_rst_n),
    .scan_en                (scan_en),
    .drain_push_first       (drain_push_first),
    .drain_push_first_index (drain_push_first_index),
    .drain_push_second      (drain_push_second),
    .drain_push_second_index(drain_push_second_index),
    .occupancy              (occupancy),
    .drain_threshold        (drain_threshold),
    .evict_waiting          (evict_waiting),
    .drain_slot_free        (drain_slot_free),
    .entry_line             (entry_line),
    .beat0_rdata            (beat0_rdata),
    .beat1_rdata            (beat1_rdata),
    .drain_issue            (drain_issue),
    .drain_index            (drain_index),
    .response_valid         (response_valid),
    .response_index         (response_index),
    .response_onehot        (response_onehot),
    .write_error_block      (write_error_block),
    .event_writeback        (event_writeback),
    .event_write_error      (event_write_error),
    .write_error_addr       (write_error_addr),
    .m_axi_awvalid          (m_axi_awvalid),
    .m_axi_awready          (m_axi_awready),
    .m_axi_awid             (m_axi_awid),
    .m_axi_awaddr           (m_axi_awaddr),
    .m_axi_awlen            (m_axi_awlen),
    .m_axi_awsize           (m_axi_awsize),
    .m_axi_awburst          (m_axi_awburst),
    .m_axi_awlock           (m_axi_awlock),
    .m_axi_awcache          (m_axi_awcache),
    .m_axi_awprot           (m_axi_awprot),
    .m_axi_wvalid           (m_axi_wvalid),
    .m_axi_wready           (m_axi_wready),
    .m_axi_wdata            (m_axi_wdata),
    .m_axi_wstrb            (m_axi_wstrb),
    .m_axi_wlast            (m_axi_wlast),
    .m_axi_bvalid           (m_axi_bvalid),
    .m_axi_bready           (m_axi_bready),
    .m_axi_bid              (m_axi_bid),
    .m_axi_bresp            (m_axi_bresp)
  );

  ctx_host_master u_host_master (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (scan_en),
    .refill_push       (refill_push),
    .refill_push_line  (refill_push_line),
    .refill_push_slot  (refill_push_slot),
    .refill_valid      (refill_valid),
    .refill_bank       (refill_bank),
    .refill_slot       (refill_slot),
    .refill_beat       (refill_beat),
    .refill_error      (refill_error),
    .refill_error_event(refill_error_event),
    .refill_data       (refill_data),
    .refill_pop        (refill_pop),
    .event_refill      (event_refill),
    .event_read_error  (event_read_error),
    .read_error_addr   (read_error_addr),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arlock      (m_axi_arlock),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast)
  );

  // the two error reports never fall in one cycle
  assign error_addr = read_error_addr | write_error_addr;
  assign error_bank = error_addr[1:0];

endmodule
