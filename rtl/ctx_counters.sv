module ctx_counters
  import ctx_pkg::*;
#(
  parameter int COUNTERS = 12,
  parameter int COUNT_WIDTH = 32
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [BANKS-1:0]                      bank_read_hit,
  input  logic [BANKS-1:0]                      bank_read_miss,
  input  logic [BANKS-1:0]                      bank_write_hit,
  input  logic [BANKS-1:0]                      bank_write_miss,
  input  logic [BANKS-1:0]                      bank_dirty_evict,
  input  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_parity_error,
  input  logic [BANKS-1:0][WORD_COUNT_WIDTH-1:0] bank_lost_data,
  input  logic                                  port_read_miss,
  input  logic                                  port_write_miss,
  input  logic                                  victim_hit,
  input  logic                                  refill,
  input  logic                                  writeback,
  input  logic                                  read_error,
  input  logic                                  write_error,

  output logic [COUNTERS-1:0][COUNT_WIDTH-1:0]  count
);

  // PARITY_ERRORS can step by 16 in one cycle, four bad words in each bank
  localparam int STEP_WIDTH = 5;

  logic [COUNTERS-1:0][STEP_WIDTH-1:0]  step;
  logic [COUNTERS-1:0][COUNT_WIDTH-1:0] count_q;

  // events of this cycle, in register order
  always_comb begin
    step = '0;
    step[1] = STEP_WIDTH'(port_read_miss);
    step[3] = STEP_WIDTH'(port_write_miss);
    for (int b = 0; b < BANKS; b++) begin
      step[0] = step[0] + STEP_WIDTH'(bank_read_hit[b]);
      step[1] = step[1] + STEP_WIDTH'(bank_read_miss[b]);
      step[2] = step[2] + STEP_WIDTH'(bank_write_hit[b]);
      step[3] = step[3] + STEP_WIDTH'(bank_write_miss[b]);
      step[4] = step[4] + STEP_WIDTH'(bank_dirty_evict[b]);
      step[10] = step[10] + STEP_WIDTH'(bank_parity_error[b]) + STEP_WIDTH'(bank_lost_data[b]);
      step[11] = step[11] + STEP_WIDTH'(bank_lost_data[b]);
    end
    step[5] = STEP_WIDTH'(victim_hit);
    step[6] = STEP_WIDTH'(refill);
    step[7] = STEP_WIDTH'(writeback);
    step[8] = STEP_WIDTH'(read_error);
    step[9] = STEP_WIDTH'(write_error);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        count_q[i] <= count_q[i] + COUNT_WIDTH'(step[i]);
      end
    end
  end

  assign count = count_q;

endmodule
