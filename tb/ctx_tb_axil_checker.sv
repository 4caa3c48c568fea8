module ctx_tb_axil_checker (
  input logic        clk,
  input logic        reset_n,
  input logic        enable,
  input logic        awvalid,
  input logic        awready,
  input logic        wvalid,
  input logic        wready,
  input logic        bvalid,
  input logic        bready,
  input logic [1:0]  bresp,
  input logic        arvalid,
  input logic        arready,
  input logic        rvalid,
  input logic        rready,
  input logic [31:0] rdata,
  input logic [1:0]  rresp,
  input logic        irq
);

  int errors = 0;
  int writes_open = 0;
  int addresses_open = 0;
  int data_open = 0;
  int reads_open = 0;
  bit b_pending = 1'b0;
  bit r_pending = 1'b0;
  logic [1:0]  last_bresp = '0;
  logic [31:0] last_rdata = '0;
  logic [1:0]  last_rresp = '0;

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t axil: %s", $time, message);
  endtask

  task automatic clear_state();
    writes_open = 0;
    addresses_open = 0;
    data_open = 0;
    reads_open = 0;
    b_pending = 1'b0;
    r_pending = 1'b0;
  endtask

  always @(negedge reset_n) begin
    #0.001;
    if (enable && (awready || wready || bvalid || arready || rvalid || irq))
      report("ready, valid or irq output high just after reg_rst_n was asserted");
  end

  // sampled at the falling edge, where the values that the next rising edge takes are stable
  always @(negedge clk) begin
    if (!enable) begin
      clear_state();
    end else if (!reset_n) begin
      if (awready || wready || bvalid || arready || rvalid || irq)
        report("ready, valid or irq output high during reg_rst_n");
      clear_state();
    end else begin
      if (b_pending && (!bvalid || bresp != last_bresp))
        report("bvalid or bresp changed before bready");
      if (r_pending && (!rvalid || rdata != last_rdata || rresp != last_rresp))
        report("rvalid or R payload changed before rready");
      if (bvalid && !b_pending && writes_open == 0)
        report("bvalid without a complete write");
      if (rvalid && !r_pending && reads_open == 0)
        report("rvalid without a read address");
      if (awvalid && awready) addresses_open++;
      if (wvalid && wready) data_open++;
      while (addresses_open > 0 && data_open > 0) begin
        addresses_open--;
        data_open--;
        writes_open++;
      end
      if (arvalid && arready) reads_open++;
      if (bvalid && bready) writes_open--;
      if (rvalid && rready) reads_open--;
      b_pending = bvalid && !bready;
      r_pending = rvalid && !rready;
      last_bresp = bresp;
      last_rdata = rdata;
      last_rresp = rresp;
    end
  end

endmodule
