module ctx_cache_event_pipeline
  import ctx_pkg::*;
(
  input  logic                                   clk,

  input  logic [BANKS-1:0]                       bank_read_hit,
  input  logic [BANKS-1:0]                       bank_read_miss,
  input  logic [BANKS-1:0]                       bank_write_hit,
  input  logic [BANKS-1:0]                       bank_write_miss,
  input  logic [BANKS-1:0]                       bank_dirty_evict,
  input  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_parity_error,
  input  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_lost_data,
  input  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0]  bank_event_addr,
  input  logic                                   port_read_miss,
  input  logic                                   port_write_miss,
  input  logic                                   victim_hit,
  input  logic                                   refill,
  input  logic                                   writeback,
  input  logic                                   read_error,
  input  logic                                   write_error,
  input  logic [BANK_INDEX_WIDTH-1:0]            error_bank,
  input  logic [LINE_ADDR_WIDTH-1:0]             error_addr,

  output logic [BANKS-1:0]                       bank_read_hit_q,
  output logic [BANKS-1:0]                       bank_read_miss_q,
  output logic [BANKS-1:0]                       bank_write_hit_q,
  output logic [BANKS-1:0]                       bank_write_miss_q,
  output logic [BANKS-1:0]                       bank_dirty_evict_q,
  output logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_parity_error_q,
  output logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_lost_data_q,
  output logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0]  bank_event_addr_q,
  output logic                                   port_read_miss_q,
  output logic                                   port_write_miss_q,
  output logic                                   victim_hit_q,
  output logic                                   refill_q,
  output logic                                   writeback_q,
  output logic                                   read_error_q,
  output logic                                   write_error_q,
  output logic [BANK_INDEX_WIDTH-1:0]            error_bank_q,
  output logic [LINE_ADDR_WIDTH-1:0]             error_addr_q
);

  // These registers need no reset, because their sources are reset before the counters and the capture leave theirs.
  always_ff @(posedge clk) begin
    bank_read_hit_q <= bank_read_hit;
    bank_read_miss_q <= bank_read_miss;
    bank_write_hit_q <= bank_write_hit;
    bank_write_miss_q <= bank_write_miss;
    bank_dirty_evict_q <= bank_dirty_evict;
    bank_parity_error_q <= bank_parity_error;
    bank_lost_data_q <= bank_lost_data;
    bank_event_addr_q <= bank_event_addr;
    port_read_miss_q <= port_read_miss;
    port_write_miss_q <= port_write_miss;
    victim_hit_q <= victim_hit;
    refill_q <= refill;
    writeback_q <= writeback;
    read_error_q <= read_error;
    write_error_q <= write_error;
    error_bank_q <= error_bank;
    error_addr_q <= error_addr;
  end

endmodule
