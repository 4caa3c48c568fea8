module ctx_victim_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   fill_credit,
  input  logic         hit_push,
  input  logic [1:0]   hit_push_bank,
  input  logic [5:0]   hit_push_index,
  input  logic [1:0]   hit_push_slot,
  input  logic         evict_write_next,
  input  logic         refill_valid,
  input  logic [1:0]   refill_bank,
  input  logic [1:0]   refill_slot,
  input  logic         refill_beat,
  input  logic         refill_error,
  input  logic         refill_error_event,
  input  logic [255:0] refill_data,
  input  logic         refill_event_block,
  output logic         refill_pop,
  input  logic [255:0] beat0_rdata,
  input  logic [255:0] beat1_rdata,
  output logic         hit_issue,
  output logic [5:0]   hit_index,
  output logic         drain_slot_free,
  output logic [3:0]   fill_valid,
  output logic [1:0]   fill_slot,
  output logic         fill_beat,
  output logic         fill_error,
  output logic [255:0] fill_data
);

  // one hit read per miss-queue entry of a bank
  localparam int QUEUE_DEPTH = 4;

  logic [3:0]       fill_credit_q;
  logic [3:0][1:0]  credit_q;
  logic [3:0][QUEUE_DEPTH-1:0][5:0] queue_index_q;
  logic [3:0][QUEUE_DEPTH-1:0][1:0] queue_slot_q;
  logic [3:0][1:0]  queue_write_q;
  logic [3:0][1:0]  queue_read_q;
  logic [3:0][2:0]  queue_count_q;

  logic [3:0]       hit_eligible;
  logic             hit_allowed;
  logic [3:0]       hit_choice;
  logic [1:0]       hit_bank;
  logic [1:0]       hit_slot;
  logic [3:0]       queue_pop;

  // hit read beats reach the fill register three and four edges after the issue
  logic             hit_stage1_q;
  logic             hit_stage2_q;
  logic             hit_stage3_q;
  logic [1:0]       hit_stage1_bank_q;
  logic [1:0]       hit_stage2_bank_q;
  logic [1:0]       hit_stage3_bank_q;
  logic [1:0]       hit_stage1_slot_q;
  logic [1:0]       hit_stage2_slot_q;
  logic [1:0]       hit_stage3_slot_q;

  logic [3:0]       fill_valid_q;
  logic [1:0]       fill_slot_q;
  logic             fill_beat_q;
  logic             fill_error_q;
  logic [255:0]     fill_data_q;
  logic             fill_data_clk;
  logic             fill_load;
  logic [255:0]     fill_data_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_credit_q <= '0;
    end else begin
      fill_credit_q <= fill_credit;
    end
  end

  // hit read queues by bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      hit_eligible[bank] = (queue_count_q[bank] != '0) && (credit_q[bank] == 2'd2);
    end
  end

  assign hit_allowed = !hit_stage1_q && !evict_write_next;

  ctx_victim_round_robin u_hit_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (hit_eligible),
    .advance    (hit_allowed),
    .grant      (hit_choice),
    .grant_index(hit_bank)
  );

  assign hit_issue = hit_allowed && |hit_eligible;
  assign hit_index = queue_index_q[hit_bank][queue_read_q[hit_bank]];
  assign hit_slot = queue_slot_q[hit_bank][queue_read_q[hit_bank]];
  assign queue_pop = hit_issue ? hit_choice : 4'd0;
  assign drain_slot_free = !evict_write_next && !hit_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (hit_push && hit_push_bank == 2'(bank)) begin
          queue_write_q[bank] <= queue_write_q[bank] + 2'd1;
        end
        if (queue_pop[bank]) begin
          queue_read_q[bank] <= queue_read_q[bank] + 2'd1;
        end
        queue_count_q[bank] <= queue_count_q[bank] + 3'(hit_push && hit_push_bank == 2'(bank)) - 3'(queue_pop[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hit_push) begin
      queue_index_q[hit_push_bank][queue_write_q[hit_push_bank]] <= hit_push_index;
      queue_slot_q[hit_push_bank][queue_write_q[hit_push_bank]] <= hit_push_slot;
    end
  end

  // refill beats take fill cycles and credits that hit reads leave
  assign refill_pop = refill_valid
                      && credit_q[refill_bank] != '0
                      && !(hit_issue && hit_bank == refill_bank)
                      && !hit_stage2_q
                      && !hit_stage3_q
                      && !(refill_error_event && refill_event_block);

  // credits are spent at the issue
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        credit_q[bank] <= credit_q[bank]
                          + 2'(fill_credit_q[bank])
                          - ((hit_issue && hit_bank == 2'(bank)) ? 2'd2 : 2'd0)
                          - 2'(refill_pop && refill_bank == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_stage1_q <= 1'b0;
      hit_stage2_q <= 1'b0;
      hit_stage3_q <= 1'b0;
    end else begin
      hit_stage1_q <= hit_issue;
      hit_stage2_q <= hit_stage1_q;
      hit_stage3_q <= hit_stage2_q;
    end
  end

  always_ff @(posedge clk) begin
    hit_stage1_bank_q <= hit_bank;
    hit_stage2_bank_q <= hit_stage1_bank_q;
    hit_stage3_bank_q <= hit_stage2_bank_q;
    hit_stage1_slot_q <= hit_slot;
    hit_stage2_slot_q <= hit_stage1_slot_q;
    hit_stage3_slot_q <= hit_stage2_slot_q;
  end

  // fill bus register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
      fill_slot_q <= '0;
      fill_beat_q <= 1'b0;
      fill_error_q <= 1'b0;
    end else begin
      fill_valid_q <= '0;
      if (hit_stage2_q) begin
        fill_valid_q[hit_stage2_bank_q] <= 1'b1;
        fill_slot_q <= hit_stage2_slot_q;
        fill_beat_q <= 1'b0;
        fill_error_q <= 1'b0;
      end else if (hit_stage3_q) begin
        fill_valid_q[hit_stage3_bank_q] <= 1'b1;
        fill_slot_q <= hit_stage3_slot_q;
        fill_beat_q <= 1'b1;
        fill_error_q <= 1'b0;
      end else if (refill_pop) begin
        fill_valid_q[refill_bank] <= 1'b1;
        fill_slot_q <= refill_slot;
        fill_beat_q <= refill_beat;
        fill_error_q <= refill_error;
      end
    end
  end

  assign fill_load = hit_stage2_q || hit_stage3_q || refill_pop;

  always_comb begin
    if (hit_stage2_q) begin
      fill_data_next = beat0_rdata;
    end else if (hit_stage3_q) begin
      fill_data_next = beat1_rdata;
    end else begin
      fill_data_next = refill_data;
    end
  end

  ctx_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_load),
    .scan_en  (scan_en),
    .gated_clk(fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    fill_data_q <= fill_data_next;
  end

  assign fill_valid = fill_valid_q;
  assign fill_slot = fill_slot_q;
  assign fill_beat = fill_beat_q;
  assign fill_error = fill_error_q;
  assign fill_data = fill_data_q;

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
      for (int bank = 0; bank < 4; bank++) begin
        assert (!(hit_push && hit_push_bank == 2'(bank) && queue_count_q[bank] == 3'(QUEUE_DEPTH)));
        assert (credit_q[bank] != 2'd3);
      end
      assert (!(hit_stage2_q && hit_stage3_q));
    end
  end

endmodule
