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

  // Each bank drives zeros while its message is invalid, so the buses are ORed in as they run east, one stage
  // beside each bank.
  localparam int EVICT_WIDTH = 1 + BANK_ADDR_WIDTH + SECTORS + 1 + BEAT_WIDTH;
  localparam int MISS_WIDTH = 1 + BANK_ADDR_WIDTH + MQ_INDEX_WIDTH;

  logic [BANKS-1:0][EVICT_WIDTH-1:0] bank_evict;
  logic [BANKS-1:0][MISS_WIDTH-1:0]  bank_miss;
  logic [BANKS-1:0][EVICT_WIDTH-1:0] evict_chain;
  logic [BANKS-1:0][MISS_WIDTH-1:0]  miss_chain;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign bank_evict[b] = {bank_evict_valid[b], bank_evict_addr[b], bank_evict_mask[b], bank_evict_beat[b],
                            bank_evict_data[b]};
    assign bank_miss[b] = {bank_miss_valid[b], bank_miss_addr[b], bank_miss_slot[b]};
  end

  assign evict_chain[0] = bank_evict[0];
  assign miss_chain[0] = bank_miss[0];

  for (genvar b = 1; b < BANKS; b++) begin : gen_stage
    ctx_bus_or #(
      .WIDTH(EVICT_WIDTH)
    ) u_evict_stage (
      .a(evict_chain[b-1]),
      .b(bank_evict[b]),
      .y(evict_chain[b])
    );

    ctx_bus_or #(
      .WIDTH(MISS_WIDTH)
    ) u_miss_stage (
      .a(miss_chain[b-1]),
      .b(bank_miss[b]),
      .y(miss_chain[b])
    );
  end

  assign {evict_valid, evict_addr, evict_mask, evict_beat, evict_data} = evict_chain[BANKS-1];
  assign {miss_valid, miss_addr, miss_slot} = miss_chain[BANKS-1];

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
