module ctx_cache_bus_merge
  import ctx_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [BANKS-1:0]                       bank_evict_valid,
  input  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0]  bank_evict_addr,
  input  logic [BANKS-1:0][SECTORS-1:0]          bank_evict_mask,
  input  logic [BANKS-1:0]                       bank_evict_beat,
  input  logic [BANKS-1:0][BEAT_WIDTH-1:0]       bank_evict_data,
  input  logic [BANKS-1:0]                       bank_miss_valid,
  input  logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0]  bank_miss_addr,
  input  logic [BANKS-1:0][MQ_INDEX_WIDTH-1:0]   bank_miss_slot,

  output logic                                   evict_valid,
  output logic [BANK_ADDR_WIDTH-1:0]             evict_addr,
  output logic [SECTORS-1:0]                     evict_mask,
  output logic                                   evict_beat,
  output logic [BEAT_WIDTH-1:0]                  evict_data,
  output logic                                   miss_valid,
  output logic [BANK_ADDR_WIDTH-1:0]             miss_addr,
  output logic [MQ_INDEX_WIDTH-1:0]              miss_slot
);

  // Each bank drives zeros while its message is invalid, so the buses are ORed as they run east.
  always_comb begin
    evict_valid = 1'b0;
    evict_addr = '0;
    evict_mask = '0;
    evict_beat = 1'b0;
    evict_data = '0;
    miss_valid = 1'b0;
    miss_addr = '0;
    miss_slot = '0;
    for (int b = 0; b < BANKS; b++) begin
      evict_valid = evict_valid | bank_evict_valid[b];
      evict_addr = evict_addr | bank_evict_addr[b];
      evict_mask = evict_mask | bank_evict_mask[b];
      evict_beat = evict_beat | bank_evict_beat[b];
      evict_data = evict_data | bank_evict_data[b];
      miss_valid = miss_valid | bank_miss_valid[b];
      miss_addr = miss_addr | bank_miss_addr[b];
      miss_slot = miss_slot | bank_miss_slot[b];
    end
  end

  // The assertions wait until rst_n has been low at three edges, so that the banks' reset stages have acted too. The
  // flag is cleared by its initializer, because after a random power-up the reset's retiming flops can start low.
  logic [2:0] reset_seen = 3'b000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= {reset_seen[1:0], 1'b1};
    end
  end

  // the victim buffer grants one bank at a time on each bus
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen[2]) begin
      assert ((bank_evict_valid & (bank_evict_valid - 1'b1)) == '0);
      assert ((bank_miss_valid & (bank_miss_valid - 1'b1)) == '0);
    end
  end

endmodule
