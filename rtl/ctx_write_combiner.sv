module ctx_write_combiner #(
  parameter int VB_DEPTH = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      axi_rst_n,
  input  logic                      scan_en,
  input  logic                      drain_push_first,
  input  logic [5:0]                drain_push_first_index,
  input  logic                      drain_push_second,
  input  logic [5:0]                drain_push_second_index,
  input  logic [7:0]                occupancy,
  input  logic [7:0]                drain_threshold,
  input  logic                      evict_waiting,
  input  logic                      drain_slot_free,
  input  logic [VB_DEPTH-1:0][29:0] entry_line,
  input  logic [255:0]              beat0_rdata,
  input  logic [255:0]              beat1_rdata,
  output logic                      drain_issue,
  output logic [5:0]                drain_index,
  output logic                      response_valid,
  output logic [5:0]                response_index,
  output logic [VB_DEPTH-1:0]       response_onehot,
  output logic                      write_error_block,
  output logic                      event_writeback,
  output logic                      event_write_error,
  output logic [29:0]               write_error_addr,
  output logic                      m_axi_awvalid,
  input  logic                      m_axi_awready,
  output logic [3:0]                m_axi_awid,
  output logic [35:0]               m_axi_awaddr,
  output logic [7:0]                m_axi_awlen,
  output logic [2:0]                m_axi_awsize,
  output logic [1:0]                m_axi_awburst,
  output logic                      m_axi_awlock,
  output logic [3:0]                m_axi_awcache,
  output logic [2:0]                m_axi_awprot,
  output logic                      m_axi_wvalid,
  input  logic                      m_axi_wready,
  output logic [255:0]              m_axi_wdata,
  output logic [31:0]               m_axi_wstrb,
  output logic                      m_axi_wlast,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready,
  input  logic [3:0]                m_axi_bid,
  input  logic [1:0]                m_axi_bresp
);

  localparam int POINTER_WIDTH = 6;
  localparam int IDS = 16;

  // drain queue in allocation order
  logic [VB_DEPTH-1:0][5:0]      queue_q;
  logic [POINTER_WIDTH-1:0]      queue_write_q;
  logic [POINTER_WIDTH-1:0]      queue_read_q;
  logic [POINTER_WIDTH:0]        queue_count_q;
  logic [POINTER_WIDTH-1:0]      queue_write_second;

  logic [7:0]                    threshold_q;
  logic                          drain_wanted_q;

  // write identifiers
  logic [IDS-1:0]                id_busy_q;
  logic [IDS-1:0][5:0]           id_entry_q;
  logic [3:0]                    id_next_q;
  logic                          id_available_q;
  logic [IDS-1:0]                id_free;
  logic [IDS-1:0]                id_prefix;
  logic [IDS-1:0]                id_onehot;
  logic [3:0]                    id_next;

  // write address channel
  logic                          aw_valid_q;
  logic [3:0]                    aw_id_q;
  logic [29:0]                   aw_line_q;

  // write data channel, output register and one beat behind it
  logic                          drain_stage1_q;
  logic                          drain_stage2_q;
  logic                          drain_stage3_q;
  logic                          w_valid_q;
  logic                          w_last_q;
  logic [255:0]                  w_data_q;
  logic                          hold_valid_q;
  logic [255:0]                  hold_data_q;
  logic                          w_accept;
  logic                          w_load;
  logic                          hold_load;
  logic [255:0]                  w_data_next;
  logic                          w_data_clk;
  logic                          hold_data_clk;
  logic                          w_idle;

  // write response pipeline
  logic                          b_valid_q;
  logic [3:0]                    b_id_q;
  logic                          b_error_q;
  logic                          response_valid_q;
  logic [5:0]                    response_index_q;
  logic [VB_DEPTH-1:0]           response_onehot_q;
  logic                          response_error_q;
  logic [3:0]                    response_id_q;
  logic                          bready_q;
  logic                          error_report;
  logic [5:0]                    line_index;
  logic [29:0]                   selected_line;

  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    next_pointer = (pointer == POINTER_WIDTH'(VB_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // drain condition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_q <= 8'(VB_DEPTH);
      drain_wanted_q <= 1'b0;
    end else begin
      threshold_q <= (drain_threshold > 8'(VB_DEPTH)) ? 8'(VB_DEPTH) : drain_threshold;
      drain_wanted_q <= (occupancy >= threshold_q) || evict_waiting;
    end
  end

  assign w_idle = !drain_stage1_q && !drain_stage2_q && !drain_stage3_q && !w_valid_q && !hold_valid_q;
  assign drain_index = queue_q[queue_read_q];
  assign drain_issue = (queue_count_q != '0)
                       && !error_report
                       && drain_wanted_q
                       && w_idle
                       && !aw_valid_q
                       && id_available_q
                       && drain_slot_free;

  // one read port on the entry lines, a write error report takes it before a drain
  assign error_report = response_valid_q && response_error_q;
  assign line_index = error_report ? response_index_q : drain_index;
  assign selected_line = entry_line[line_index];

  // queue pointers, up to two pushes per cycle
  assign queue_write_second = drain_push_first ? next_pointer(queue_write_q) : queue_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (drain_push_second) begin
        queue_write_q <= next_pointer(queue_write_second);
      end else if (drain_push_first) begin
        queue_write_q <= next_pointer(queue_write_q);
      end
      if (drain_issue) begin
        queue_read_q <= next_pointer(queue_read_q);
      end
      queue_count_q <= queue_count_q + (POINTER_WIDTH + 1)'(drain_push_first)
                       + (POINTER_WIDTH + 1)'(drain_push_second) - (POINTER_WIDTH + 1)'(drain_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_push_first) begin
      queue_q[queue_write_q] <= drain_push_first_index;
    end
    if (drain_push_second) begin
      queue_q[queue_write_second] <= drain_push_second_index;
    end
  end

  // lowest free identifier, chosen one cycle ahead
  always_comb begin
    id_free = ~id_busy_q;
    id_prefix = id_free;
    for (int step = 1; step < IDS; step = step * 2) begin
      id_prefix = id_prefix | (id_prefix << step);
    end
    id_onehot = id_free & ~(id_prefix << 1);
    id_next = '0;
    for (int id = 0; id < IDS; id++) begin
      if (id_onehot[id]) begin
        id_next = id_next | 4'(id);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_busy_q <= '0;
      id_available_q <= 1'b0;
      id_next_q <= '0;
    end else begin
      for (int id = 0; id < IDS; id++) begin
        if (drain_issue && id_next_q == 4'(id)) begin
          id_busy_q[id] <= 1'b1;
        end else if (response_valid_q && response_id_q == 4'(id)) begin
          id_busy_q[id] <= 1'b0;
        end
      end
      id_available_q <= |id_free;
      id_next_q <= id_next;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_issue) begin
      id_entry_q[id_next_q] <= drain_index;
    end
  end

  // write address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q <= 1'b0;
      aw_id_q <= '0;
      aw_line_q <= '0;
    end else if (drain_issue) begin
      aw_valid_q <= 1'b1;
      aw_id_q <= id_next_q;
      aw_line_q <= selected_line;
    end else if (m_axi_awready) begin
      aw_valid_q <= 1'b0;
    end
  end

  // write data: beat 0 from macro 0 three edges after the issue, beat 1 from macro 1 one edge later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_stage1_q <= 1'b0;
      drain_stage2_q <= 1'b0;
      drain_stage3_q <= 1'b0;
    end else begin
      drain_stage1_q <= drain_issue;
      drain_stage2_q <= drain_stage1_q;
      drain_stage3_q <= drain_stage2_q;
    end
  end

  assign w_accept = w_valid_q && m_axi_wready;
  assign w_load = drain_stage2_q || ((drain_stage3_q || hold_valid_q) && (!w_valid_q || m_axi_wready));
  assign hold_load = drain_stage3_q && w_valid_q && !m_axi_wready;

  always_comb begin
    if (drain_stage2_q) begin
      w_data_next = beat0_rdata;
    end else if (drain_stage3_q) begin
      w_data_next = beat1_rdata;
    end else begin
      w_data_next = hold_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
      w_last_q <= 1'b0;
      hold_valid_q <= 1'b0;
    end else begin
      if (w_load) begin
        w_valid_q <= 1'b1;
        w_last_q <= !drain_stage2_q;
      end else if (w_accept) begin
        w_valid_q <= 1'b0;
      end
      if (hold_load) begin
        hold_valid_q <= 1'b1;
      end else if (w_accept) begin
        hold_valid_q <= 1'b0;
      end
    end
  end

  ctx_clock_gate u_w_data_gate (
    .clk      (clk),
    .enable   (w_load),
    .scan_en  (scan_en),
    .gated_clk(w_data_clk)
  );

  ctx_clock_gate u_hold_data_gate (
    .clk      (clk),
    .enable   (hold_load),
    .scan_en  (scan_en),
    .gated_clk(hold_data_clk)
  );

  always_ff @(posedge w_data_clk) begin
    w_data_q <= w_data_next;
  end

  always_ff @(posedge hold_data_clk) begin
    hold_data_q <= beat1_rdata;
  end

  // write response: identifier to entry, then entry update and error report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
      response_valid_q <= 1'b0;
      response_onehot_q <= '0;
      response_error_q <= 1'b0;
      event_write_error <= 1'b0;
      write_error_addr <= '0;
      event_writeback <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      b_valid_q <= m_axi_bvalid && bready_q;
      response_valid_q <= b_valid_q;
      response_error_q <= b_valid_q && b_error_q;
      for (int entry = 0; entry < VB_DEPTH; entry++) begin
        response_onehot_q[entry] <= b_valid_q && id_entry_q[b_id_q] == 6'(entry);
      end
      event_write_error <= error_report;
      write_error_addr <= error_report ? selected_line : '0;
      event_writeback <= aw_valid_q && m_axi_awready;
    end
  end

  always_ff @(posedge clk) begin
    b_id_q <= m_axi_bid;
    b_error_q <= m_axi_bresp[1];
    response_index_q <= id_entry_q[b_id_q];
    response_id_q <= b_id_q;
  end

  assign response_valid = response_valid_q;
  assign response_index = response_index_q;
  assign response_onehot = response_onehot_q;
  assign write_error_block = error_report;

  // AXI outputs
  assign m_axi_awvalid = aw_valid_q && axi_rst_n;
  assign m_axi_awid = aw_id_q;
  assign m_axi_awaddr = {aw_line_q, 6'b0};
  assign m_axi_awlen = 8'd1;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_wvalid = w_valid_q && axi_rst_n;
  assign m_axi_wdata = w_data_q;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = w_last_q;
  assign m_axi_bready = bready_q && axi_rst_n;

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
      assert (!(drain_push_first && drain_push_second && drain_push_first_index == drain_push_second_index));
      assert (queue_count_q <= (POINTER_WIDTH + 1)'(VB_DEPTH));
      assert (!(drain_issue && drain_stage1_q));
      assert (!(response_valid_q && !id_busy_q[response_id_q]));
      assert (!(drain_issue && id_busy_q[id_next_q]));
    end
  end

endmodule
