module ctx_register_block_capture
  import ctx_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  reg_rst_n,

  input  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_parity_error,
  input  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_lost_data,
  input  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] bank_event_addr,
  input  logic                                  read_error,
  input  logic                                  write_error,
  input  logic [BANK_INDEX_WIDTH-1:0]           error_bank,
  input  logic [LINE_ADDR_WIDTH-1:0]            error_addr,

  output logic                                  capture_request,
  output logic [2:0]                            capture_kind,
  output logic [BANK_INDEX_WIDTH-1:0]           capture_bank,
  output logic [LINE_ADDR_WIDTH-1:0]            capture_addr,
  output logic                                  capture_overflow,
  input  logic                                  capture_acknowledge
);

  localparam int SOURCES = 2 + 2 * BANKS;

  logic [SOURCES-1:0]                          source_valid;
  logic [SOURCES-1:0]                          source_several;
  logic [SOURCES-1:0][2:0]                     source_kind;
  logic [SOURCES-1:0][BANK_INDEX_WIDTH-1:0]    source_bank;
  logic [SOURCES-1:0][LINE_ADDR_WIDTH-1:0]     source_addr;
  logic                                        found;
  logic                                        extra;
  logic [2:0]                                  first_kind;
  logic [BANK_INDEX_WIDTH-1:0]                 first_bank;
  logic [LINE_ADDR_WIDTH-1:0]                  first_addr;
  logic                                        idle;
  logic                                        send;
  logic                                        request_q;
  logic                                        later_q;
  logic [2:0]                                  kind_q;
  logic [BANK_INDEX_WIDTH-1:0]                 bank_q;
  logic [LINE_ADDR_WIDTH-1:0]                  addr_q;
  logic                                        overflow_q;

  // error sources in capture order
  always_comb begin
    source_several = '0;
    source_valid[0] = read_error;
    source_kind[0] = ERROR_READ;
    source_bank[0] = error_bank;
    source_addr[0] = error_addr;
    source_valid[1] = write_error;
    source_kind[1] = ERROR_WRITE;
    source_bank[1] = error_bank;
    source_addr[1] = error_addr;
    for (int b = 0; b < BANKS; b++) begin
      source_valid[2 + 2 * b] = bank_lost_data[b] != '0;
      source_several[2 + 2 * b] = bank_lost_data[b] > WORD_COUNT_WIDTH'(1);
      source_kind[2 + 2 * b] = ERROR_LOST_DATA;
      source_bank[2 + 2 * b] = BANK_INDEX_WIDTH'(b);
      source_addr[2 + 2 * b] = {bank_event_addr[b], BANK_INDEX_WIDTH'(b)};
      source_valid[3 + 2 * b] = bank_parity_error[b] != '0;
      source_several[3 + 2 * b] = bank_parity_error[b] > WORD_COUNT_WIDTH'(1);
      source_kind[3 + 2 * b] = ERROR_PARITY;
      source_bank[3 + 2 * b] = BANK_INDEX_WIDTH'(b);
      source_addr[3 + 2 * b] = {bank_event_addr[b], BANK_INDEX_WIDTH'(b)};
    end
  end

  // The first error of the cycle is captured and any further one is an overflow, including the second bad word of
  // one source.
  always_comb begin
    found = 1'b0;
    extra = 1'b0;
    first_kind = ERROR_NONE;
    first_bank = '0;
    first_addr = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (source_valid[i] && found) begin
        extra = 1'b1;
      end
      if (source_valid[i] && !found) begin
        first_kind = source_kind[i];
        first_bank = source_bank[i];
        first_addr = source_addr[i];
        extra = extra | source_several[i];
        found = 1'b1;
      end
    end
  end

  // An error that comes while a transfer is under way is sent later as an overflow without a capture.
  assign idle = request_q == capture_acknowledge;
  assign send = idle & (found | later_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= capture_acknowledge & reg_rst_n;
      later_q <= 1'b0;
    end else if (send) begin
      request_q <= !request_q;
      later_q <= 1'b0;
    end else if (found) begin
      later_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      kind_q <= first_kind;
      bank_q <= first_bank;
      addr_q <= first_addr;
      overflow_q <= extra | later_q;
    end
  end

  assign capture_request = request_q;
  assign capture_kind = kind_q;
  assign capture_bank = bank_q;
  assign capture_addr = addr_q;
  assign capture_overflow = overflow_q;

endmodule
