module ctx_host_master (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic         refill_push,
  input  logic [29:0]  refill_push_line,
  input  logic [1:0]   refill_push_slot,
  output logic         refill_valid,
  output logic [1:0]   refill_bank,
  output logic [1:0]   refill_slot,
  output logic         refill_beat,
  output logic         refill_error,
  output logic         refill_error_event,
  output logic [255:0] refill_data,
  input  logic         refill_pop,
  output logic         event_refill,
  output logic         event_read_error,
  output logic [29:0]  read_error_addr,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [35:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast
);

  // every read identifier {bank, slot} can wait at once
  localparam int IDS = 16;

  logic [IDS-1:0][27:0] line_q;
  logic [IDS-1:0]       error_seen_q;
  logic [IDS-1:0][3:0]  queue_q;
  logic [3:0]           queue_write_q;
  logic [3:0]           queue_read_q;
  logic [4:0]           queue_count_q;
  logic [3:0]           push_id;
  logic [3:0]           head_id;
  logic                 ar_load;

  logic                 ar_valid_q;
  logic [3:0]           ar_id_q;
  logic [29:0]          ar_line_q;

  // read data, a head register and one beat behind it, so that rready can come from a flop
  logic                 head_valid_q;
  logic [255:0]         head_data_q;
  logic [3:0]           head_id_q;
  logic                 head_error_q;
  logic                 head_last_q;
  logic                 second_valid_q;
  logic [255:0]         second_data_q;
  logic [3:0]           second_id_q;
  logic                 second_error_q;
  logic                 second_last_q;
  logic                 head_clk;
  logic                 second_clk;
  logic                 rready_q;
  logic                 r_accept;
  logic                 head_load;
  logic                 second_load;

  // line address by identifier, written when the refill is queued
  assign push_id = {refill_push_line[1:0], refill_push_slot};

  for (genvar id = 0; id < IDS; id++) begin : gen_line
    logic        line_clk;
    logic [27:0] stored_q;

    ctx_clock_gate u_gate (
      .clk      (clk),
      .enable   (refill_push && push_id == 4'(id)),
      .scan_en  (scan_en),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored_q <= refill_push_line[29:2];
    end

    assign line_q[id] = stored_q;
  end

  // refill queue
  assign head_id = queue_q[queue_read_q];
  assign ar_load = (queue_count_q != '0) && (!ar_valid_q || m_axi_arready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      if (refill_push) begin
        queue_write_q <= queue_write_q + 4'd1;
      end
      if (ar_load) begin
        queue_read_q <= queue_read_q + 4'd1;
      end
      queue_count_q <= queue_count_q + 5'(refill_push) - 5'(ar_load);
    end
  end

  always_ff @(posedge clk) begin
    if (refill_push) begin
      queue_q[queue_write_q] <= push_id;
    end
  end

  // read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid_q <= 1'b0;
      ar_id_q <= '0;
      ar_line_q <= '0;
      event_refill <= 1'b0;
    end else begin
      if (ar_load) begin
        ar_valid_q <= 1'b1;
        ar_id_q <= head_id;
        ar_line_q <= {line_q[head_id], head_id[3:2]};
      end else if (m_axi_arready) begin
        ar_valid_q <= 1'b0;
      end
      event_refill <= ar_valid_q && m_axi_arready;
    end
  end

  // read data
  assign r_accept = m_axi_rvalid && rready_q;
  assign head_load = refill_pop ? (second_valid_q || r_accept) : (!head_valid_q && r_accept);
  assign second_load = r_accept && head_valid_q && (second_valid_q || !refill_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      rready_q <= 1'b0;
    end else begin
      head_valid_q <= refill_pop ? (second_valid_q || r_accept) : (head_valid_q || r_accept);
      second_valid_q <= second_load || (second_valid_q && !refill_pop);
      // a beat is assumed to arrive at every edge with rready high
      rready_q <= (3'(head_valid_q) + 3'(second_valid_q) + 3'(rready_q) - 3'(refill_pop)) < 3'd2;
    end
  end

  ctx_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_load),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  ctx_clock_gate u_second_gate (
    .clk      (clk),
    .enable   (second_load),
    .scan_en  (scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge head_clk) begin
    if (second_valid_q) begin
      head_data_q <= second_data_q;
      head_id_q <= second_id_q;
      head_error_q <= second_error_q;
      head_last_q <= second_last_q;
    end else begin
      head_data_q <= m_axi_rdata;
      head_id_q <= m_axi_rid;
      head_error_q <= m_axi_rresp[1];
      head_last_q <= m_axi_rlast;
    end
  end

  always_ff @(posedge second_clk) begin
    second_data_q <= m_axi_rdata;
    second_id_q <= m_axi_rid;
    second_error_q <= m_axi_rresp[1];
    second_last_q <= m_axi_rlast;
  end

  assign refill_valid = head_valid_q;
  assign refill_bank = head_id_q[3:2];
  assign refill_slot = head_id_q[1:0];
  assign refill_beat = head_last_q;
  assign refill_error = head_error_q || error_seen_q[head_id_q];
  assign refill_error_event = head_error_q && !error_seen_q[head_id_q];
  assign refill_data = head_data_q;

  // a failed refill is reported once, at its first beat with an error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen_q <= '0;
      event_read_error <= 1'b0;
      read_error_addr <= '0;
    end else begin
      if (refill_pop) begin
        if (refill_beat) begin
          error_seen_q[head_id_q] <= 1'b0;
        end else if (head_error_q) begin
          error_seen_q[head_id_q] <= 1'b1;
        end
      end
      event_read_error <= refill_pop && refill_error_event;
      read_error_addr <= (refill_pop && refill_error_event) ? {line_q[head_id_q], head_id_q[3:2]} : '0;
    end
  end

  // AXI outputs
  assign m_axi_arvalid = ar_valid_q && axi_rst_n;
  assign m_axi_arid = ar_id_q;
  assign m_axi_araddr = {ar_line_q, 6'b0};
  assign m_axi_arlen = 8'd1;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_rready = rready_q && axi_rst_n;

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
      assert (!(refill_push && queue_count_q == 5'(IDS)));
      assert (!(r_accept && second_valid_q && !refill_pop));
      assert (!(refill_pop && !head_valid_q));
    end
  end

endmodule
