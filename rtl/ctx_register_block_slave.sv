module ctx_register_block_slave
  import ctx_pkg::*;
#(
  parameter int VB_DEPTH = 32,
  parameter int COUNTERS = 12,
  parameter int COUNT_WIDTH = 32
) (
  input  logic                                 reg_clk,
  input  logic                                 rst_n,
  input  logic                                 port_rst_n,
  input  logic                                 core_rst_n,

  input  logic                                 s_axil_awvalid,
  output logic                                 s_axil_awready,
  input  logic [AXIL_ADDR_WIDTH-1:0]           s_axil_awaddr,
  input  logic                                 s_axil_wvalid,
  output logic                                 s_axil_wready,
  input  logic [AXIL_DATA_WIDTH-1:0]           s_axil_wdata,
  input  logic [AXIL_DATA_WIDTH/8-1:0]         s_axil_wstrb,
  output logic                                 s_axil_bvalid,
  input  logic                                 s_axil_bready,
  output logic [1:0]                           s_axil_bresp,
  input  logic                                 s_axil_arvalid,
  output logic                                 s_axil_arready,
  input  logic [AXIL_ADDR_WIDTH-1:0]           s_axil_araddr,
  output logic                                 s_axil_rvalid,
  input  logic                                 s_axil_rready,
  output logic [AXIL_DATA_WIDTH-1:0]           s_axil_rdata,
  output logic [1:0]                           s_axil_rresp,
  output logic                                 s_axil_irq,

  input  logic [COUNTERS-1:0][COUNT_WIDTH-1:0] count,
  input  logic [7:0]                           occupancy,

  input  logic                                 capture_request,
  input  logic [2:0]                           capture_kind,
  input  logic [BANK_INDEX_WIDTH-1:0]          capture_bank,
  input  logic [LINE_ADDR_WIDTH-1:0]           capture_addr,
  input  logic                                 capture_overflow,
  output logic                                 capture_acknowledge,

  output logic                                 inject_toggle,
  output logic [BANK_INDEX_WIDTH-1:0]          inject_bank,
  input  logic                                 inject_seen,

  output logic [7:0]                           drain_threshold
);

  localparam int INDEX_WIDTH = AXIL_ADDR_WIDTH - 2;
  localparam logic [INDEX_WIDTH-1:0] INDEX_ID = 'h00;
  localparam logic [INDEX_WIDTH-1:0] INDEX_PARAMS = 'h01;
  localparam logic [INDEX_WIDTH-1:0] INDEX_DRAIN_THRESHOLD = 'h02;
  localparam logic [INDEX_WIDTH-1:0] INDEX_IRQ_ENABLE = 'h03;
  localparam logic [INDEX_WIDTH-1:0] INDEX_ERROR_STATUS = 'h04;
  localparam logic [INDEX_WIDTH-1:0] INDEX_ERROR_ADDR = 'h05;
  localparam logic [INDEX_WIDTH-1:0] INDEX_PARITY_INJECT = 'h06;
  localparam logic [INDEX_WIDTH-1:0] INDEX_VB_OCCUPANCY = 'h07;
  localparam logic [INDEX_WIDTH-1:0] INDEX_FIRST_COUNTER = 'h08;
  localparam logic [INDEX_WIDTH-1:0] INDEX_END = INDEX_FIRST_COUNTER + INDEX_WIDTH'(COUNTERS);
  localparam logic [AXIL_DATA_WIDTH-1:0] ID_VALUE = 32'h4354_5801;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic                          port_open;
  logic                          aw_accept;
  logic                          w_accept;
  logic                          b_done;
  logic                          ar_accept;
  logic                          r_done;
  logic                          do_write;
  logic                          aw_held_next;
  logic                          w_held_next;
  logic                          bvalid_next;
  logic                          rvalid_next;
  logic                          awready_q;
  logic                          wready_q;
  logic                          aw_held_q;
  logic                          w_held_q;
  logic                          bvalid_q;
  logic                          written_q;
  logic [1:0]                    bresp_q;
  logic [INDEX_WIDTH-1:0]        write_index_q;
  logic [7:0]                    write_byte_q;
  logic                          write_strobe_q;
  logic                          arready_q;
  logic                          read_pending_q;
  logic                          rvalid_q;
  logic [1:0]                    rresp_q;
  logic [INDEX_WIDTH-1:0]        read_index_q;
  logic [AXIL_DATA_WIDTH-1:0]    rdata_q;
  logic [AXIL_DATA_WIDTH-1:0]    read_data;
  logic                          write_listed;
  logic                          read_listed;
  logic                          write_byte0;
  logic                          clear;
  logic                          arm;
  logic                          transfer;
  logic                          held;
  logic                          capture;
  logic                          irq_kind_enabled;
  logic [7:0]                    drain_threshold_q;
  logic [3:0]                    irq_enable_q;
  logic                          captured_q;
  logic [2:0]                    kind_q;
  logic [BANK_INDEX_WIDTH-1:0]   bank_q;
  logic                          overflow_q;
  logic [LINE_ADDR_WIDTH-1:0]    error_addr_q;
  logic                          acknowledge_q;
  logic                          inject_toggle_q;
  logic [BANK_INDEX_WIDTH-1:0]   inject_bank_q;

  // The register clock may restart after the raw reset has been released, so the handshake outputs also wait for
  // the synchronized reset. A transfer taken inside while the gate hides it is cleared by that reset.
  assign port_open = port_rst_n & rst_n;
  assign s_axil_awready = awready_q & port_open;
  assign s_axil_wready = wready_q & port_open;
  assign s_axil_bvalid = bvalid_q & port_open;
  assign s_axil_arready = arready_q & port_open;
  assign s_axil_rvalid = rvalid_q & port_open;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  assign aw_accept = s_axil_awvalid & awready_q;
  assign w_accept = s_axil_wvalid & wready_q;
  assign b_done = bvalid_q & s_axil_bready;
  assign ar_accept = s_axil_arvalid & arready_q;
  assign r_done = rvalid_q & s_axil_rready;

  // write channel
  assign do_write = aw_held_q & w_held_q;
  assign aw_held_next = aw_accept | (aw_held_q & !do_write);
  assign w_held_next = w_accept | (w_held_q & !do_write);
  assign bvalid_next = written_q | (bvalid_q & !b_done);

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
      bvalid_q <= 1'b0;
      written_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      awready_q <= !aw_held_next & !do_write & !bvalid_next;
      wready_q <= !w_held_next & !do_write & !bvalid_next;
      written_q <= do_write;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
      bvalid_q <= bvalid_next;
      if (do_write) begin
        bresp_q <= write_listed ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // every writable field is in byte 0
  always_ff @(posedge reg_clk) begin
    if (aw_accept) begin
      write_index_q <= s_axil_awaddr[AXIL_ADDR_WIDTH-1:2];
    end
    if (w_accept) begin
      write_byte_q <= s_axil_wdata[7:0];
      write_strobe_q <= s_axil_wstrb[0];
    end
  end

  assign write_listed = write_index_q < INDEX_END;
  assign write_byte0 = do_write & write_strobe_q;
  assign clear = write_byte0 & (write_index_q == INDEX_ERROR_STATUS) & write_byte_q[0];
  assign arm = written_q & write_strobe_q & (write_index_q == INDEX_PARITY_INJECT) & write_byte_q[0];

  // configuration
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      drain_threshold_q <= 8'(VB_DEPTH / 2);
      irq_enable_q <= '0;
    end else begin
      if (write_byte0 && write_index_q == INDEX_DRAIN_THRESHOLD) begin
        drain_threshold_q <= write_byte_q;
      end
      if (write_byte0 && write_index_q == INDEX_IRQ_ENABLE) begin
        irq_enable_q <= write_byte_q[3:0];
      end
    end
  end

  assign drain_threshold = drain_threshold_q;

  // An arm takes effect one edge after the write, with its response, so that a write taken in the two edges
  // between the raw reset and the synchronized one never arms a bank, and so that the bank is armed before any
  // request that follows the response.
  always_ff @(posedge reg_clk) begin
    if (arm) begin
      inject_bank_q <= write_byte_q[5:4];
    end
  end

  // The toggle resets to the core half's value, so that a reset of one domain alone makes no pulse, and to zero
  // while both domains are in reset, so that the pair starts from a known state.
  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      inject_toggle_q <= inject_seen & core_rst_n;
    end else if (arm) begin
      inject_toggle_q <= !inject_toggle_q;
    end
  end

  assign inject_toggle = inject_toggle_q;
  assign inject_bank = inject_bank_q;

  // The acknowledge follows the request at every edge, in reset too, so that it resets to the core half's value
  // and a request seen while the register domain is in reset is dropped.
  always_ff @(posedge reg_clk) begin
    acknowledge_q <= capture_request;
  end

  assign capture_acknowledge = acknowledge_q;

  // error capture
  assign transfer = capture_request != acknowledge_q;
  assign held = captured_q & !clear;
  assign capture = transfer & (capture_kind != ERROR_NONE) & !held;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      captured_q <= 1'b0;
      kind_q <= ERROR_NONE;
      bank_q <= '0;
      overflow_q <= 1'b0;
      error_addr_q <= '0;
    end else begin
      if (capture) begin
        captured_q <= 1'b1;
        kind_q <= capture_kind;
        bank_q <= capture_bank;
        overflow_q <= capture_overflow;
        error_addr_q <= capture_addr;
      end else begin
        captured_q <= held;
        overflow_q <= (overflow_q & !clear) | (transfer & held);
        if (clear) begin
          kind_q <= ERROR_NONE;
          bank_q <= '0;
        end
      end
    end
  end

  // interrupt
  always_comb begin
    irq_kind_enabled = 1'b0;
    for (int k = 0; k < 4; k++) begin
      irq_kind_enabled = irq_kind_enabled | (irq_enable_q[k] & (kind_q == 3'(k + 1)));
    end
  end

  assign s_axil_irq = captured_q & irq_kind_enabled & port_open;

  // read channel
  assign rvalid_next = read_pending_q | (rvalid_q & !r_done);

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      read_pending_q <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      arready_q <= !ar_accept & !rvalid_next;
      read_pending_q <= ar_accept;
      rvalid_q <= rvalid_next;
      if (read_pending_q) begin
        rresp_q <= read_listed ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ar_accept) begin
      read_index_q <= s_axil_araddr[AXIL_ADDR_WIDTH-1:2];
    end
    if (read_pending_q) begin
      rdata_q <= read_data;
    end
  end

  // read data, counters sampled directly
  assign read_listed = read_index_q < INDEX_END;

  always_comb begin
    read_data = '0;
    case (read_index_q)
      INDEX_ID: read_data = ID_VALUE;
      INDEX_PARAMS: read_data = {16'd0, 4'(BANKS), 4'(MQ_DEPTH), 8'(VB_DEPTH)};
      INDEX_DRAIN_THRESHOLD: read_data = {24'd0, drain_threshold_q};
      INDEX_IRQ_ENABLE: read_data = {28'd0, irq_enable_q};
      INDEX_ERROR_STATUS: read_data = {23'd0, overflow_q, 2'd0, bank_q, kind_q, captured_q};
      INDEX_ERROR_ADDR: read_data = {2'd0, error_addr_q};
      INDEX_VB_OCCUPANCY: read_data = {24'd0, occupancy};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_index_q == INDEX_FIRST_COUNTER + INDEX_WIDTH'(i)) begin
            read_data = count[i];
          end
        end
      end
    endcase
  end

endmodule
