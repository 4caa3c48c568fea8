module ctx_bank_events
  import ctx_bank_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  commit_t     commit,
  output logic        event_read_hit,
  output logic        event_read_miss,
  output logic        event_write_hit,
  output logic        event_write_miss,
  output logic [2:0]  event_parity_error,
  output logic [2:0]  event_lost_data,
  output logic [27:0] event_addr
);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_read_hit <= 1'b0;
      event_read_miss <= 1'b0;
      event_write_hit <= 1'b0;
      event_write_miss <= 1'b0;
      event_parity_error <= '0;
      event_lost_data <= '0;
      event_addr <= '0;
    end else begin
      event_read_hit <= commit.read_hit;
      event_read_miss <= commit.read_miss;
      event_write_hit <= commit.write_hit;
      event_write_miss <= commit.write_miss;
      event_parity_error <= commit.parity_error;
      event_lost_data <= commit.lost_data;
      event_addr <= commit.event_addr;
    end
  end

endmodule
