module ctx_bank_write_data
  import ctx_bank_pkg::*;
(
  input  logic              clk,
  input  logic              scan_en,
  input  op_t               stage1_op,
  input  logic [511:0]      request_wdata,
  input  op_t               stage2_op,
  input  logic [255:0]      fill_data,
  output logic [3:0][127:0] data_wdata
);

  logic [3:0] load;
  logic [3:0] gated_clk;
  logic [3:0][511:0] store;
  logic [3:0][127:0] line;

  // each request owns the data entry of its miss-queue index
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      load[i] = stage1_op.kind == OP_WRITE && !stage1_op.replay && stage1_op.index == 2'(i);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    ctx_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[i]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[i])
    );

    logic [511:0] entry_data;

    always_ff @(posedge gated_clk[i]) begin
      entry_data <= request_wdata;
    end

    assign store[i] = entry_data;
  end

  assign line = store[stage2_op.index];

  // fill beats carry the lower sector on their low half
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      data_wdata[s] = line[s];
      if (stage2_op.kind == OP_FILL) begin
        data_wdata[s] = fill_data[128*(s%2) +: 128];
      end
    end
  end

endmodule
