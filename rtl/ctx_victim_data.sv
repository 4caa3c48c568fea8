module ctx_victim_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat0_capture,
  input  logic         beat1_capture,
  input  logic [255:0] evict_data,
  input  logic         evict_write,
  input  logic [5:0]   evict_write_index,
  input  logic         hit_issue,
  input  logic [5:0]   hit_index,
  input  logic         drain_issue,
  input  logic [5:0]   drain_index,
  output logic [255:0] beat0_rdata,
  output logic [255:0] beat1_rdata
);

  logic         beat0_clk;
  logic         beat1_clk;
  logic [255:0] beat0_q;
  logic [255:0] beat1_q;
  logic         read_q;
  logic [5:0]   read_index_q;
  logic         enable0;
  logic         write0;
  logic [5:0]   address0;
  logic         enable1_q;
  logic         write1_q;
  logic [5:0]   address1_q;

  // eviction beat registers, each loaded once per eviction
  ctx_clock_gate u_beat0_gate (
    .clk      (clk),
    .enable   (beat0_capture),
    .scan_en  (scan_en),
    .gated_clk(beat0_clk)
  );

  ctx_clock_gate u_beat1_gate (
    .clk      (clk),
    .enable   (beat1_capture),
    .scan_en  (scan_en),
    .gated_clk(beat1_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0_q <= evict_data;
  end

  always_ff @(posedge beat1_clk) begin
    beat1_q <= evict_data;
  end

  // read issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= hit_issue || drain_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_index_q <= hit_issue ? hit_index : drain_index;
  end

  // macro 0 takes beat 0 of every access, macro 1 takes beat 1 one cycle later
  assign enable0 = evict_write || read_q;
  assign write0 = evict_write;
  assign address0 = evict_write ? evict_write_index : read_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable1_q <= 1'b0;
      write1_q <= 1'b0;
    end else begin
      enable1_q <= enable0;
      write1_q <= write0;
    end
  end

  always_ff @(posedge clk) begin
    address1_q <= address0;
  end

  ctx_sram_64x256 u_beat0_macro (
    .clk   (clk),
    .enable(enable0),
    .write (write0),
    .addr  (address0),
    .wdata (beat0_q),
    .rdata (beat0_rdata)
  );

  ctx_sram_64x256 u_beat1_macro (
    .clk   (clk),
    .enable(enable1_q),
    .write (write1_q),
    .addr  (address1_q),
    .wdata (beat1_q),
    .rdata (beat1_rdata)
  );

  // The assertions wait until rst_n has been low at three edges, so that the banks' reset stages have acted too. The
  // flag is cleared by its initializer, because after a random power-up the reset's retiming flops can start low.
  logic [2:0] reset_seen = 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[1:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[2]) begin
      assert (!(evict_write && read_q));
      assert (!(hit_issue && drain_issue));
    end
  end

endmodule
