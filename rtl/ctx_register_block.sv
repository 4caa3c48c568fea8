module ctx_register_block
  import ctx_pkg::*;
#(
  parameter int VB_DEPTH = 32,
  parameter int COUNTERS = 12,
  parameter int COUNT_WIDTH = 32
) (
  input  logic                                  clk,
  input  logic                                  core_rst_n,
  input  logic                                  reg_clk,
  input  logic                                  reg_rst_n,
  input  logic                                  port_reg_rst_n,

  input  logic                                  s_axil_awvalid,
  output logic                                  s_axil_awready,
  input  logic [AXIL_ADDR_WIDTH-1:0]            s_axil_awaddr,
  input  logic                                  s_axil_wvalid,
  output logic                                  s_axil_wready,
  input  logic [AXIL_DATA_WIDTH-1:0]            s_axil_wdata,
  input  logic [AXIL_DATA_WIDTH/8-1:0]          s_axil_wstrb,
  output logic                                  s_axil_bvalid,
  input  logic                                  s_axil_bready,
  output logic [1:0]                            s_axil_bresp,
  input  logic                                  s_axil_arvalid,
  output logic                                  s_axil_arready,
  input  logic [AXIL_ADDR_WIDTH-1:0]            s_axil_araddr,
  output logic                                  s_axil_rvalid,
  input  logic                                  s_axil_rready,
  output logic [AXIL_DATA_WIDTH-1:0]            s_axil_rdata,
  output logic [1:0]                            s_axil_rresp,
  output logic                                  s_axil_irq,

  input  logic [COUNTERS-1:0][COUNT_WIDTH-1:0]  count,
  input  logic [7:0]                            occupancy,
  input  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_parity_error,
  input  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_lost_data,
  input  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_event_addr,
  input  logic                                  read_error,
  input  logic                                  write_error,
  input  logic [BANK_INDEX_WIDTH-1:0]           error_bank,
  input  logic [LINE_ADDR_WIDTH-1:0]            error_addr,

  output logic [7:0]                            drain_threshold,
  output logic [BANKS-1:0]                      inject_parity
);

  logic                        capture_request;
  logic [2:0]                  capture_kind;
  logic [BANK_INDEX_WIDTH-1:0] capture_bank;
  logic [LINE_ADDR_WIDTH-1:0]  capture_addr;
  logic                        capture_overflow;
  logic                        capture_acknowledge;
  logic                        inject_toggle;
  logic [BANK_INDEX_WIDTH-1:0] inject_bank;
  logic                        inject_seen;

  ctx_register_block_slave #(
    .VB_DEPTH   (VB_DEPTH),
    .COUNTERS   (COUNTERS),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_slave (
    .reg_clk            (reg_clk),
    .rst_n              (reg_rst_n),
    .port_rst_n         (port_reg_rst_n),
    .core_rst_n         (core_rst_n),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_irq         (s_axil_irq),
    .count              (count),
    .occupancy          (occupancy),
    .capture_request    (capture_request),
    .capture_kind       (capture_kind),
    .capture_bank       (capture_bank),
    .capture_addr       (capture_addr),
    .capture_overflow   (capture_overflow),
    .capture_acknowledge(capture_acknowledge),
    .inject_toggle      (inject_toggle),
    .inject_bank        (inject_bank),
    .inject_seen        (inject_seen),
    .drain_threshold    (drain_threshold)
  );

  ctx_register_block_capture u_capture (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .reg_rst_n          (reg_rst_n),
    .bank_parity_error  (bank_parity_error),
    .bank_lost_data     (bank_lost_data),
    .bank_event_addr    (bank_event_addr),
    .read_error         (read_error),
    .write_error        (write_error),
    .error_bank         (error_bank),
    .error_addr         (error_addr),
    .capture_request    (capture_request),
    .capture_kind       (capture_kind),
    .capture_bank       (capture_bank),
    .capture_addr       (capture_addr),
    .capture_overflow   (capture_overflow),
    .capture_acknowledge(capture_acknowledge)
  );

  ctx_register_block_inject u_inject (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .inject_toggle(inject_toggle),
    .inject_bank  (inject_bank),
    .inject_seen  (inject_seen),
    .inject_parity(inject_parity)
  );

endmodule
