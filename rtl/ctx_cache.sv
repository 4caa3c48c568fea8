module ctx_cache
  import ctx_pkg::*;
#(
  parameter int VB_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  output logic         reg_clk_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [29:0]  req_line_addr,
  input  logic [3:0]   req_sector_mask,
  input  logic [5:0]   req_id,
  input  logic [511:0] req_wdata,

  output logic         rsp_valid,
  output logic [5:0]   rsp_id,
  output logic [511:0] rsp_rdata,
  output logic         rsp_error,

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
  input  logic         m_axi_rlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int COUNTERS = 12;
  localparam int COUNT_WIDTH = 32;

  // clocks and resets
  logic                                  reg_clk;
  logic                                  core_reset_n;
  logic                                  reg_reset_n;
  logic                                  bank_rst_n_q;

  // request path
  logic                                  accept_enable;
  logic                                  pop;
  logic [BANKS-1:0]                      head_target;
  logic                                  head_write;
  logic [BANK_ADDR_WIDTH-1:0]            head_addr;
  logic [SECTORS-1:0]                    head_mask;
  logic [REQ_ID_WIDTH-1:0]               head_id;
  logic                                  head_failed;
  logic                                  error_ready;
  logic                                  error_load;
  logic                                  port_read_miss;
  logic                                  port_write_miss;
  logic [LINE_WIDTH-1:0]                 head_wdata;
  logic [BANKS-1:0]                      bank_req_valid;
  logic [BANKS-1:0]                      bank_req_credit;
  logic [BANKS-1:0][1:0]                 bank_slot_req;
  logic [BANKS-1:0][1:0]                 bank_slot_grant;

  // bank responses
  logic [BANKS-1:0]                      bank_rsp_valid;
  logic [BANKS-1:0][REQ_ID_WIDTH-1:0]    bank_rsp_id;
  logic [BANKS-1:0][LINE_WIDTH-1:0]      bank_rsp_data;
  logic [BANKS-1:0]                      bank_rsp_error;

  // misses and evictions
  logic [BANKS-1:0]                      bank_miss_req;
  logic [BANKS-1:0]                      miss_grant;
  logic [BANKS-1:0]                      bank_miss_valid;
  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_miss_addr;
  logic [BANKS-1:0][MQ_INDEX_WIDTH-1:0]  bank_miss_slot;
  logic [BANKS-1:0]                      bank_evict_req;
  logic [BANKS-1:0]                      evict_grant;
  logic [BANKS-1:0]                      bank_evict_valid;
  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_evict_addr;
  logic [BANKS-1:0][SECTORS-1:0]         bank_evict_mask;
  logic [BANKS-1:0]                      bank_evict_beat;
  logic [BANKS-1:0][BEAT_WIDTH-1:0]      bank_evict_data;
  logic                                  evict_valid;
  logic [BANK_ADDR_WIDTH-1:0]            evict_addr;
  logic [SECTORS-1:0]                    evict_mask;
  logic                                  evict_beat;
  logic [BEAT_WIDTH-1:0]                 evict_data;
  logic                                  miss_valid;
  logic [BANK_ADDR_WIDTH-1:0]            miss_addr;
  logic [MQ_INDEX_WIDTH-1:0]             miss_slot;

  // fills
  logic [BANKS-1:0]                      bank_fill_credit;
  logic [BANKS-1:0]                      fill_valid;
  logic [MQ_INDEX_WIDTH-1:0]             fill_slot;
  logic                                  fill_beat;
  logic                                  fill_error;
  logic [BEAT_WIDTH-1:0]                 fill_data;

  // events, configuration and scan
  logic [BANKS-1:0]                      bank_read_hit;
  logic [BANKS-1:0]                      bank_read_miss;
  logic [BANKS-1:0]                      bank_write_hit;
  logic [BANKS-1:0]                      bank_write_miss;
  logic [BANKS-1:0]                      bank_dirty_evict;
  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_parity_error;
  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_lost_data;
  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_event_addr;
  logic                                  victim_hit;
  logic                                  refill;
  logic                                  writeback;
  logic                                  read_error;
  logic                                  write_error;
  logic [BANK_INDEX_WIDTH-1:0]           error_bank;
  logic [LINE_ADDR_WIDTH-1:0]            error_addr;
  logic [BANKS-1:0]                      bank_read_hit_q;
  logic [BANKS-1:0]                      bank_read_miss_q;
  logic [BANKS-1:0]                      bank_write_hit_q;
  logic [BANKS-1:0]                      bank_write_miss_q;
  logic                                  port_read_miss_q;
  logic                                  port_write_miss_q;
  logic [BANKS-1:0]                      bank_dirty_evict_q;
  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_parity_error_q;
  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_lost_data_q;
  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_event_addr_q;
  logic                                  victim_hit_q;
  logic                                  refill_q;
  logic                                  writeback_q;
  logic                                  read_error_q;
  logic                                  write_error_q;
  logic [BANK_INDEX_WIDTH-1:0]           error_bank_q;
  logic [LINE_ADDR_WIDTH-1:0]            error_addr_q;
  logic [COUNTERS-1:0][COUNT_WIDTH-1:0]  count;
  logic [7:0]                            occupancy;
  logic [7:0]                            drain_threshold;
  logic [BANKS-1:0]                      inject_parity;
  logic [BANKS-1:0][3:0]                 bank_scan_out;

  ctx_clock_reset u_clock_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (test_mode),
    .reg_clk     (reg_clk),
    .reg_clk_out (reg_clk_out),
    .core_reset_n(core_reset_n),
    .reg_reset_n (reg_reset_n)
  );

  // bank reset stage, registered again at each bank's pin
  always_ff @(posedge clk) begin
    bank_rst_n_q <= core_reset_n;
  end

  ctx_request_port u_request_port (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_line_addr  (req_line_addr),
    .req_sector_mask(req_sector_mask),
    .req_id         (req_id),
    .req_wdata      (req_wdata),
    .fail_valid     (read_error),
    .fail_line      (error_addr),
    .accept_enable  (accept_enable),
    .pop            (pop),
    .head_target    (head_target),
    .head_failed    (head_failed),
    .head_write     (head_write),
    .head_addr      (head_addr),
    .head_mask      (head_mask),
    .head_id        (head_id),
    .head_wdata     (head_wdata)
  );

  ctx_steering u_steering (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .head_target     (head_target),
    .head_failed     (head_failed),
    .head_write      (head_write),
    .pop             (pop),
    .accept_enable   (accept_enable),
    .error_ready     (error_ready),
    .error_load      (error_load),
    .event_read_miss (port_read_miss),
    .event_write_miss(port_write_miss),
    .bank_req_valid  (bank_req_valid),
    .bank_req_credit (bank_req_credit),
    .bank_slot_req   (bank_slot_req),
    .bank_slot_grant (bank_slot_grant)
  );

  // banks, west to east
  ctx_bank u_bank0 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (bank_scan_out[0]),
    .req_valid         (bank_req_valid[0]),
    .req_write         (head_write),
    .req_addr          (head_addr),
    .req_mask          (head_mask),
    .req_id            (head_id),
    .req_wdata         (head_wdata),
    .req_credit        (bank_req_credit[0]),
    .slot_req          (bank_slot_req[0]),
    .slot_grant        (bank_slot_grant[0]),
    .rsp_valid         (bank_rsp_valid[0]),
    .rsp_id            (bank_rsp_id[0]),
    .rsp_data          (bank_rsp_data[0]),
    .rsp_error         (bank_rsp_error[0]),
    .miss_req          (bank_miss_req[0]),
    .miss_grant        (miss_grant[0]),
    .miss_valid        (bank_miss_valid[0]),
    .miss_addr         (bank_miss_addr[0]),
    .miss_slot         (bank_miss_slot[0]),
    .evict_req         (bank_evict_req[0]),
    .evict_grant       (evict_grant[0]),
    .evict_valid       (bank_evict_valid[0]),
    .evict_addr        (bank_evict_addr[0]),
    .evict_mask        (bank_evict_mask[0]),
    .evict_beat        (bank_evict_beat[0]),
    .evict_data        (bank_evict_data[0]),
    .fill_credit       (bank_fill_credit[0]),
    .fill_valid        (fill_valid[0]),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_error        (fill_error),
    .fill_data         (fill_data),
    .inject_parity     (inject_parity[0]),
    .event_read_hit    (bank_read_hit[0]),
    .event_read_miss   (bank_read_miss[0]),
    .event_write_hit   (bank_write_hit[0]),
    .event_write_miss  (bank_write_miss[0]),
    .event_dirty_evict (bank_dirty_evict[0]),
    .event_parity_error(bank_parity_error[0]),
    .event_lost_data   (bank_lost_data[0]),
    .event_addr        (bank_event_addr[0])
  );

  ctx_bank u_bank1 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (bank_scan_out[1]),
    .req_valid         (bank_req_valid[1]),
    .req_write         (head_write),
    .req_addr          (head_addr),
    .req_mask          (head_mask),
    .req_id            (head_id),
    .req_wdata         (head_wdata),
    .req_credit        (bank_req_credit[1]),
    .slot_req          (bank_slot_req[1]),
    .slot_grant        (bank_slot_grant[1]),
    .rsp_valid         (bank_rsp_valid[1]),
    .rsp_id            (bank_rsp_id[1]),
    .rsp_data          (bank_rsp_data[1]),
    .rsp_error         (bank_rsp_error[1]),
    .miss_req          (bank_miss_req[1]),
    .miss_grant        (miss_grant[1]),
    .miss_valid        (bank_miss_valid[1]),
    .miss_addr         (bank_miss_addr[1]),
    .miss_slot         (bank_miss_slot[1]),
    .evict_req         (bank_evict_req[1]),
    .evict_grant       (evict_grant[1]),
    .evict_valid       (bank_evict_valid[1]),
    .evict_addr        (bank_evict_addr[1]),
    .evict_mask        (bank_evict_mask[1]),
    .evict_beat        (bank_evict_beat[1]),
    .evict_data        (bank_evict_data[1]),
    .fill_credit       (bank_fill_credit[1]),
    .fill_valid        (fill_valid[1]),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_error        (fill_error),
    .fill_data         (fill_data),
    .inject_parity     (inject_parity[1]),
    .event_read_hit    (bank_read_hit[1]),
    .event_read_miss   (bank_read_miss[1]),
    .event_write_hit   (bank_write_hit[1]),
    .event_write_miss  (bank_write_miss[1]),
    .event_dirty_evict (bank_dirty_evict[1]),
    .event_parity_error(bank_parity_error[1]),
    .event_lost_data   (bank_lost_data[1]),
    .event_addr        (bank_event_addr[1])
  );

  ctx_bank u_bank2 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (bank_scan_out[2]),
    .req_valid         (bank_req_valid[2]),
    .req_write         (head_write),
    .req_addr          (head_addr),
    .req_mask          (head_mask),
    .req_id            (head_id),
    .req_wdata         (head_wdata),
    .req_credit        (bank_req_credit[2]),
    .slot_req          (bank_slot_req[2]),
    .slot_grant        (bank_slot_grant[2]),
    .rsp_valid         (bank_rsp_valid[2]),
    .rsp_id            (bank_rsp_id[2]),
    .rsp_data          (bank_rsp_data[2]),
    .rsp_error         (bank_rsp_error[2]),
    .miss_req          (bank_miss_req[2]),
    .miss_grant        (miss_grant[2]),
    .miss_valid        (bank_miss_valid[2]),
    .miss_addr         (bank_miss_addr[2]),
    .miss_slot         (bank_miss_slot[2]),
    .evict_req         (bank_evict_req[2]),
    .evict_grant       (evict_grant[2]),
    .evict_valid       (bank_evict_valid[2]),
    .evict_addr        (bank_evict_addr[2]),
    .evict_mask        (bank_evict_mask[2]),
    .evict_beat        (bank_evict_beat[2]),
    .evict_data        (bank_evict_data[2]),
    .fill_credit       (bank_fill_credit[2]),
    .fill_valid        (fill_valid[2]),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_error        (fill_error),
    .fill_data         (fill_data),
    .inject_parity     (inject_parity[2]),
    .event_read_hit    (bank_read_hit[2]),
    .event_read_miss   (bank_read_miss[2]),
    .event_write_hit   (bank_write_hit[2]),
    .event_write_miss  (bank_write_miss[2]),
    .event_dirty_evict (bank_dirty_evict[2]),
    .event_parity_error(bank_parity_error[2]),
    .event_lost_data   (bank_lost_data[2]),
    .event_addr        (bank_event_addr[2])
  );

  ctx_bank u_bank3 (
    .clk               (clk),
    .rst_n             (bank_rst_n_q),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (bank_scan_out[3]),
    .req_valid         (bank_req_valid[3]),
    .req_write         (head_write),
    .req_addr          (head_addr),
    .req_mask          (head_mask),
    .req_id            (head_id),
    .req_wdata         (head_wdata),
    .req_credit        (bank_req_credit[3]),
    .slot_req          (bank_slot_req[3]),
    .slot_grant        (bank_slot_grant[3]),
    .rsp_valid         (bank_rsp_valid[3]),
    .rsp_id            (bank_rsp_id[3]),
    .rsp_data          (bank_rsp_data[3]),
    .rsp_error         (bank_rsp_error[3]),
    .miss_req          (bank_miss_req[3]),
    .miss_grant        (miss_grant[3]),
    .miss_valid        (bank_miss_valid[3]),
    .miss_addr         (bank_miss_addr[3]),
    .miss_slot         (bank_miss_slot[3]),
    .evict_req         (bank_evict_req[3]),
    .evict_grant       (evict_grant[3]),
    .evict_valid       (bank_evict_valid[3]),
    .evict_addr        (bank_evict_addr[3]),
    .evict_mask        (bank_evict_mask[3]),
    .evict_beat        (bank_evict_beat[3]),
    .evict_data        (bank_evict_data[3]),
    .fill_credit       (bank_fill_credit[3]),
    .fill_valid        (fill_valid[3]),
    .fill_slot         (fill_slot),
    .fill_beat         (fill_beat),
    .fill_error        (fill_error),
    .fill_data         (fill_data),
    .inject_parity     (inject_parity[3]),
    .event_read_hit    (bank_read_hit[3]),
    .event_read_miss   (bank_read_miss[3]),
    .event_write_hit   (bank_write_hit[3]),
    .event_write_miss  (bank_write_miss[3]),
    .event_dirty_evict (bank_dirty_evict[3]),
    .event_parity_error(bank_parity_error[3]),
    .event_lost_data   (bank_lost_data[3]),
    .event_addr        (bank_event_addr[3])
  );

  ctx_response_merge u_response_merge (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .port_rst_n    (rst_n),
    .bank_rsp_valid(bank_rsp_valid),
    .bank_rsp_id   (bank_rsp_id),
    .bank_rsp_data (bank_rsp_data),
    .bank_rsp_error(bank_rsp_error),
    .error_load    (error_load),
    .error_id      (head_id),
    .error_ready   (error_ready),
    .rsp_valid     (rsp_valid),
    .rsp_id        (rsp_id),
    .rsp_rdata     (rsp_rdata),
    .rsp_error     (rsp_error)
  );

  ctx_cache_bus_merge u_bus_merge (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .bank_evict_valid(bank_evict_valid),
    .bank_evict_addr (bank_evict_addr),
    .bank_evict_mask (bank_evict_mask),
    .bank_evict_beat (bank_evict_beat),
    .bank_evict_data (bank_evict_data),
    .bank_miss_valid (bank_miss_valid),
    .bank_miss_addr  (bank_miss_addr),
    .bank_miss_slot  (bank_miss_slot),
    .evict_valid     (evict_valid),
    .evict_addr      (evict_addr),
    .evict_mask      (evict_mask),
    .evict_beat      (evict_beat),
    .evict_data      (evict_data),
    .miss_valid      (miss_valid),
    .miss_addr       (miss_addr),
    .miss_slot       (miss_slot)
  );

  ctx_victim_buffer #(
    .VB_DEPTH(VB_DEPTH)
  ) u_victim_buffer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .axi_rst_n        (rst_n),
    .scan_en          (scan_en),
    .evict_req        (bank_evict_req),
    .evict_grant      (evict_grant),
    .evict_valid      (evict_valid),
    .evict_addr       (evict_addr),
    .evict_mask       (evict_mask),
    .evict_beat       (evict_beat),
    .evict_data       (evict_data),
    .miss_req         (bank_miss_req),
    .miss_grant       (miss_grant),
    .miss_valid       (miss_valid),
    .miss_addr        (miss_addr),
    .miss_slot        (miss_slot),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_beat        (fill_beat),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .fill_credit      (bank_fill_credit),
    .drain_threshold  (drain_threshold),
    .occupancy        (occupancy),
    .event_victim_hit (victim_hit),
    .event_refill     (refill),
    .event_writeback  (writeback),
    .event_read_error (read_error),
    .event_write_error(write_error),
    .error_bank       (error_bank),
    .error_addr       (error_addr),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_awlock     (m_axi_awlock),
    .m_axi_awcache    (m_axi_awcache),
    .m_axi_awprot     (m_axi_awprot),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arlock     (m_axi_arlock),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast)
  );

  ctx_cache_event_pipeline u_event_pipeline (
    .clk                (clk),
    .bank_read_hit      (bank_read_hit),
    .bank_read_miss     (bank_read_miss),
    .bank_write_hit     (bank_write_hit),
    .bank_write_miss    (bank_write_miss),
    .bank_dirty_evict   (bank_dirty_evict),
    .bank_parity_error  (bank_parity_error),
    .bank_lost_data     (bank_lost_data),
    .bank_event_addr    (bank_event_addr),
    .port_read_miss     (port_read_miss),
    .port_write_miss    (port_write_miss),
    .victim_hit         (victim_hit),
    .refill             (refill),
    .writeback          (writeback),
    .read_error         (read_error),
    .write_error        (write_error),
    .error_bank         (error_bank),
    .error_addr         (error_addr),
    .bank_read_hit_q    (bank_read_hit_q),
    .bank_read_miss_q   (bank_read_miss_q),
    .bank_write_hit_q   (bank_write_hit_q),
    .bank_write_miss_q  (bank_write_miss_q),
    .bank_dirty_evict_q (bank_dirty_evict_q),
    .bank_parity_error_q(bank_parity_error_q),
    .bank_lost_data_q   (bank_lost_data_q),
    .bank_event_addr_q  (bank_event_addr_q),
    .port_read_miss_q   (port_read_miss_q),
    .port_write_miss_q  (port_write_miss_q),
    .victim_hit_q       (victim_hit_q),
    .refill_q           (refill_q),
    .writeback_q        (writeback_q),
    .read_error_q       (read_error_q),
    .write_error_q      (write_error_q),
    .error_bank_q       (error_bank_q),
    .error_addr_q       (error_addr_q)
  );

  ctx_counters #(
    .COUNTERS   (COUNTERS),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_counters (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .bank_read_hit    (bank_read_hit_q),
    .bank_read_miss   (bank_read_miss_q),
    .bank_write_hit   (bank_write_hit_q),
    .bank_write_miss  (bank_write_miss_q),
    .bank_dirty_evict (bank_dirty_evict_q),
    .bank_parity_error(bank_parity_error_q),
    .bank_lost_data   (bank_lost_data_q),
    .port_read_miss   (port_read_miss_q),
    .port_write_miss  (port_write_miss_q),
    .victim_hit       (victim_hit_q),
    .refill           (refill_q),
    .writeback        (writeback_q),
    .read_error       (read_error_q),
    .write_error      (write_error_q),
    .count            (count)
  );

  ctx_register_block #(
    .VB_DEPTH   (VB_DEPTH),
    .COUNTERS   (COUNTERS),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_register_block (
    .clk              (clk),
    .core_rst_n       (core_reset_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_reset_n),
    .port_reg_rst_n   (reg_rst_n),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_irq       (s_axil_irq),
    .count            (count),
    .occupancy        (occupancy),
    .bank_parity_error(bank_parity_error_q),
    .bank_lost_data   (bank_lost_data_q),
    .bank_event_addr  (bank_event_addr_q),
    .read_error       (read_error_q),
    .write_error      (write_error_q),
    .error_bank       (error_bank_q),
    .error_addr       (error_addr_q),
    .drain_threshold  (drain_threshold),
    .inject_parity    (inject_parity)
  );

  // Scan outputs are low in functional mode. Each chain enters its bank chain from its scan_in port, and the
  // flow adds the top's own segment between the bank chain's scan_out and the gate of the scan_out port.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      scan_out[4 * b +: 4] = bank_scan_out[b] & {4{scan_en}};
    end
  end

endmodule
