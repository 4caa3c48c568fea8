module ctx_bank_evict_buffer
  import ctx_bank_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  commit_t             commit,
  input  logic [3:0][127:0]   data_rdata,
  input  logic                evict_grant_q,
  output logic                evict_full,
  output logic                evict_sent,
  output logic                evict_req,
  output logic                evict_valid,
  output logic [27:0]         evict_addr,
  output logic [3:0]          evict_mask,
  output logic                evict_beat,
  output logic [255:0]        evict_data,
  output logic                event_dirty_evict
);

  logic [511:0] line;
  logic [27:0] line_addr;
  logic [3:0] line_mask;
  logic second_beat;
  logic start;
  logic sending;
  logic full_next;
  logic line_clk;
  logic out_clk;
  logic out_enable;

  assign start = evict_grant_q && evict_full && !second_beat;
  assign sending = start || second_beat;
  assign evict_sent = start;
  assign full_next = commit.evict_load || (evict_full && !second_beat);

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_full <= 1'b0;
      second_beat <= 1'b0;
      evict_req <= 1'b0;
      evict_valid <= 1'b0;
      evict_beat <= 1'b0;
      evict_addr <= '0;
      evict_mask <= '0;
      event_dirty_evict <= 1'b0;
    end else begin
      evict_full <= full_next;
      second_beat <= start;
      evict_req <= full_next && !sending;
      evict_valid <= sending;
      evict_beat <= second_beat;
      evict_addr <= sending ? line_addr : 28'd0;
      evict_mask <= sending ? line_mask : 4'd0;
      event_dirty_evict <= start;
    end
  end

  // victim line
  ctx_clock_gate u_line_gate (
    .clk      (clk),
    .enable   (commit.evict_load),
    .scan_en  (scan_en),
    .gated_clk(line_clk)
  );

  always_ff @(posedge line_clk) begin
    line <= data_rdata;
    line_addr <= commit.evict_addr;
    line_mask <= commit.evict_mask;
  end

  // beat output register, zero while idle
  assign out_enable = sending || evict_valid || reset;

  ctx_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_enable),
    .scan_en  (scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset || !sending) begin
      evict_data <= '0;
    end else if (second_beat) begin
      evict_data <= line[511:256];
    end else begin
      evict_data <= line[255:0];
    end
  end

endmodule
