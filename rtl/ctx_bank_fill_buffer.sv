module ctx_bank_fill_buffer
  import ctx_bank_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              clear_done,
  input  logic              fill_in_valid,
  input  logic [1:0]        fill_in_slot,
  input  logic              fill_in_beat,
  input  logic              fill_in_error,
  input  logic [255:0]      fill_in_data,
  input  op_t               stage1_op,
  input  op_t               stage2_op,
  output logic [1:0][1:0]   entry_slot,
  output logic [1:0]        entry_beat,
  output logic [1:0]        entry_error,
  output logic [255:0]      stage2_data,
  output logic              available,
  output logic              available_entry,
  output logic [1:0]        available_count,
  output logic              fill_credit
);

  logic [1:0] occupied;
  logic head;
  logic pop;
  logic push_entry;
  logic [1:0] load;
  logic [1:0] gated_clk;
  logic [1:0][255:0] data;
  logic [1:0] credits_owed;
  logic [2:0] credits_total;
  logic credit_pulse;

  // beats leave in arrival order
  assign pop = stage1_op.kind == OP_FILL;
  assign push_entry = occupied[0] != occupied[1] ? !head : head;
  assign available_count = 2'(occupied[0]) + 2'(occupied[1]) - 2'(pop);
  assign available = available_count != 2'd0;
  assign available_entry = pop ? !head : head;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      load[e] = fill_in_valid && push_entry == 1'(e);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 2'd0;
      head <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (load[e]) begin
          occupied[e] <= 1'b1;
        end else if (pop && stage1_op.fill_entry == 1'(e)) begin
          occupied[e] <= 1'b0;
        end
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (load[e]) begin
        entry_slot[e] <= fill_in_slot;
        entry_beat[e] <= fill_in_beat;
        entry_error[e] <= fill_in_error;
      end
    end
  end

  // beat data
  for (genvar e = 0; e < 2; e++) begin : g_entry
    ctx_clock_gate u_gate (
      .clk      (clk),
      .enable   (load[e]),
      .scan_en  (scan_en),
      .gated_clk(gated_clk[e])
    );

    logic [255:0] entry_data;

    always_ff @(posedge gated_clk[e]) begin
      entry_data <= fill_in_data;
    end

    assign data[e] = entry_data;
  end

  assign stage2_data = data[stage2_op.fill_entry];

  // credits
  assign credits_total = 3'(credits_owed) + 3'(pop) + (clear_done ? 3'd2 : 3'd0);
  assign credit_pulse = credits_total != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 2'd0;
      fill_credit <= 1'b0;
    end else begin
      credits_owed <= 2'(credits_total - 3'(credit_pulse));
      fill_credit <= credit_pulse;
    end
  end

endmodule
