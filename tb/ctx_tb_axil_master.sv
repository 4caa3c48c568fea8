module ctx_tb_axil_master (
  input  logic        clk,
  input  logic        reset_n,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  localparam int TIMEOUT = 2000;

  int errors = 0;
  int max_gap = 0;
  int reset_count = 0;
  logic [31:0] random_state = 32'h0bad_cafe;
  semaphore write_lock = new(1);
  semaphore read_lock = new(1);

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
  end

  always @(negedge reset_n) reset_count++;

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (high <= low) return low;
    return low + int'(random_state % (high - low + 1));
  endfunction

  task automatic seed(int value);
    random_state = (value * 32'h2c1b3c6d) ^ 32'h5a5a_0001;
  endtask

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t axil master: %s", $time, message);
  endtask

  // Inputs change at the falling edge of the register clock and ready is sampled there, because the slave's
  // flops run on a clock derived inside the design and the simulator may order them after this process.
  // A handshake then takes place at the next rising edge unless reg_rst_n is low at that edge.
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] resp, output bit lost);
    int aw_gap;
    int w_gap;
    int b_gap;
    int start_reset;
    int waited;
    bit aw_done;
    bit w_done;
    bit b_done;
    bit aw_now;
    bit w_now;
    bit b_now;
    logic [1:0] b_value;
    write_lock.get();
    resp = 2'b11;
    lost = 1'b0;
    aw_gap = random_range(0, max_gap);
    w_gap = random_range(0, max_gap);
    b_gap = random_range(0, max_gap);
    aw_done = 1'b0;
    w_done = 1'b0;
    b_done = 1'b0;
    waited = 0;
    @(negedge clk);
    start_reset = reset_count;
    while (!b_done && waited < TIMEOUT) begin
      if (reset_count != start_reset) begin
        if (aw_done || w_done) begin
          lost = 1'b1;
          break;
        end
        start_reset = reset_count;
      end
      awvalid = !aw_done && waited >= aw_gap;
      awaddr = address;
      awprot = 3'b010;
      wvalid = !w_done && waited >= w_gap;
      wdata = data;
      wstrb = strobe;
      bready = aw_done && w_done && b_gap == 0;
      if (aw_done && w_done && b_gap > 0) b_gap--;
      #0.001;
      aw_now = awvalid && awready;
      w_now = wvalid && wready;
      b_now = bready && bvalid;
      b_value = bresp;
      @(posedge clk);
      if (reset_n) begin
        aw_done = aw_done || aw_now;
        w_done = w_done || w_now;
        if (b_now) begin
          b_done = 1'b1;
          resp = b_value;
        end
      end
      @(negedge clk);
      waited++;
    end
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    if (!lost && !b_done) report($sformatf("write of address %h not finished", address));
    write_lock.put();
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                      output bit lost);
    int ar_gap;
    int r_gap;
    int start_reset;
    int waited;
    bit ar_done;
    bit r_done;
    bit ar_now;
    bit r_now;
    logic [31:0] r_value;
    logic [1:0] r_resp;
    read_lock.get();
    data = '0;
    resp = 2'b11;
    lost = 1'b0;
    ar_gap = random_range(0, max_gap);
    r_gap = random_range(0, max_gap);
    ar_done = 1'b0;
    r_done = 1'b0;
    waited = 0;
    @(negedge clk);
    start_reset = reset_count;
    while (!r_done && waited < TIMEOUT) begin
      if (reset_count != start_reset) begin
        if (ar_done) begin
          lost = 1'b1;
          break;
        end
        start_reset = reset_count;
      end
      arvalid = !ar_done && waited >= ar_gap;
      araddr = address;
      arprot = 3'b001;
      rready = ar_done && r_gap == 0;
      if (ar_done && r_gap > 0) r_gap--;
      #0.001;
      ar_now = arvalid && arready;
      r_now = rready && rvalid;
      r_value = rdata;
      r_resp = rresp;
      @(posedge clk);
      if (reset_n) begin
        ar_done = ar_done || ar_now;
        if (r_now) begin
          r_done = 1'b1;
          data = r_value;
          resp = r_resp;
        end
      end
      @(negedge clk);
      waited++;
    end
    arvalid = 1'b0;
    rready = 1'b0;
    if (!lost && !r_done) report($sformatf("read of address %h not finished", address));
    read_lock.put();
  endtask

endmodule
