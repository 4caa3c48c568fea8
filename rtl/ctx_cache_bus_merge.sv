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

  // Each bank drives zeros while its message is invalid, so the buses are ORed in as they run east. The stages
  // are kept through synthesis, because a merged four-input OR beside the victim buffer brings every bank's
  // whole eviction across the strip.
  (* keep *) logic [BANKS-1:0]                      chain_evict_valid;
  (* keep *) logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] chain_evict_addr;
  (* keep *) logic [BANKS-1:0][SECTORS-1:0]         chain_evict_mask;
  (* keep *) logic [BANKS-1:0]                      chain_evict_beat;
  (* keep *) logic [BANKS-1:0][BEAT_WIDTH-1:0]      chain_evict_data;
  (* keep *) logic [BANKS-1:0]                      chain_miss_valid;
  (* keep *) logic [BANKS-1:0][BANK_ADDR_WIDTH-1:0] chain_miss_addr;
  (* keep *) logic [BANKS-1:0][MQ_INDEX_WIDTH-1:0]  chain_miss_slot;

  always_comb begin
    chain_evict_valid[0] = bank_evict_valid[0];
    chain_evict_addr[0] = bank_evict_addr[0];
    chain_evict_mask[0] = bank_evict_mask[0];
    chain_evict_beat[0] = bank_evict_beat[0];
    chain_evict_data[0] = bank_evict_data[0];
    chain_miss_valid[0] = bank_miss_valid[0];
    chain_miss_addr[0] = bank_miss_addr[0];
    chain_miss_slot[0] = bank_miss_slot[0];
    for (int b = 1; b < BANKS; b++) begin
      chain_evict_valid[b] = chain_evict_valid[b-1] | bank_evict_valid[b];
      chain_evict_addr[b] = chain_evict_addr[b-1] | bank_evict_addr[b];
      chain_evict_mask[b] = chain_evict_mask[b-1] | bank_evict_mask[b];
      chain_evict_beat[b] = chain_evict_beat[b-1] | bank_evict_beat[b];
      chain_evict_data[b] = chain_evict_data[b-1] | bank_evict_data[b];
      chain_miss_valid[b] = chain_miss_valid[b-1] | bank_miss_valid[b];
      chain_miss_addr[b] = chain_miss_addr[b-1] | bank_miss_addr[b];
      chain_miss_slot[b] = chain_miss_slot[b-1] | bank_miss_slot[b];
    end
  end

  assign evict_valid = chain_evict_valid[BANKS-1];
  assign evict_addr = chain_evict_addr[BANKS-1];
  assign evict_mask = chain_evict_mask[BANKS-1];
  assign evict_beat = chain_evict_beat[BANKS-1];
  assign evict_data = chain_evict_data[BANKS-1];
  assign miss_valid = chain_miss_valid[BANKS-1];
  assign miss_addr = chain_miss_addr[BANKS-1];
  assign miss_slot = chain_miss_slot[BANKS-1];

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
