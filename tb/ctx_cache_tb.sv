`timescale 1ns/1ps

module ctx_cache_tb;
  import ctx_tb_pkg::*;

  // clocks and resets
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_clk_out;

  // request and response port
  logic         req_valid;
  logic         req_ready;
  logic         req_write;
  logic [29:0]  req_line_addr;
  logic [3:0]   req_sector_mask;
  logic [5:0]   req_id;
  logic [511:0] req_wdata;
  logic         rsp_valid;
  logic [5:0]   rsp_id;
  logic [511:0] rsp_rdata;
  logic         rsp_error;

  // host memory master
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [35:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [35:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  // register port
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_irq;

  // test
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  bit checks_on = 1'b0;

  ctx_cache dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .reg_clk_out    (reg_clk_out),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_line_addr  (req_line_addr),
    .req_sector_mask(req_sector_mask),
    .req_id         (req_id),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_id         (rsp_id),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awlock   (m_axi_awlock),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_irq     (s_axil_irq),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  ctx_tb_requester u_requester (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (checks_on),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_line_addr  (req_line_addr),
    .req_sector_mask(req_sector_mask),
    .req_id         (req_id),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_id         (rsp_id),
    .rsp_rdata      (rsp_rdata),
    .rsp_error      (rsp_error)
  );

  ctx_tb_host_memory u_memory (
    .clk    (clk),
    .rst_n  (rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid   (m_axi_awid),
    .awaddr (m_axi_awaddr),
    .wvalid (m_axi_wvalid),
    .wready (m_axi_wready),
    .wdata  (m_axi_wdata),
    .wlast  (m_axi_wlast),
    .bvalid (m_axi_bvalid),
    .bready (m_axi_bready),
    .bid    (m_axi_bid),
    .bresp  (m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid   (m_axi_arid),
    .araddr (m_axi_araddr),
    .rvalid (m_axi_rvalid),
    .rready (m_axi_rready),
    .rid    (m_axi_rid),
    .rdata  (m_axi_rdata),
    .rresp  (m_axi_rresp),
    .rlast  (m_axi_rlast)
  );

  ctx_tb_axi_checker u_axi_checker (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checks_on),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid   (m_axi_awid),
    .awaddr (m_axi_awaddr),
    .awlen  (m_axi_awlen),
    .awsize (m_axi_awsize),
    .awburst(m_axi_awburst),
    .awlock (m_axi_awlock),
    .awcache(m_axi_awcache),
    .awprot (m_axi_awprot),
    .wvalid (m_axi_wvalid),
    .wready (m_axi_wready),
    .wdata  (m_axi_wdata),
    .wstrb  (m_axi_wstrb),
    .wlast  (m_axi_wlast),
    .bvalid (m_axi_bvalid),
    .bready (m_axi_bready),
    .bid    (m_axi_bid),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid   (m_axi_arid),
    .araddr (m_axi_araddr),
    .arlen  (m_axi_arlen),
    .arsize (m_axi_arsize),
    .arburst(m_axi_arburst),
    .arlock (m_axi_arlock),
    .arcache(m_axi_arcache),
    .arprot (m_axi_arprot),
    .rvalid (m_axi_rvalid),
    .rready (m_axi_rready),
    .rid    (m_axi_rid),
    .rlast  (m_axi_rlast)
  );

  ctx_tb_axil_master u_axil (
    .clk    (reg_clk_out),
    .reset_n(reg_rst_n),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .awaddr (s_axil_awaddr),
    .awprot (s_axil_awprot),
    .wvalid (s_axil_wvalid),
    .wready (s_axil_wready),
    .wdata  (s_axil_wdata),
    .wstrb  (s_axil_wstrb),
    .bvalid (s_axil_bvalid),
    .bready (s_axil_bready),
    .bresp  (s_axil_bresp),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .araddr (s_axil_araddr),
    .arprot (s_axil_arprot),
    .rvalid (s_axil_rvalid),
    .rready (s_axil_rready),
    .rdata  (s_axil_rdata),
    .rresp  (s_axil_rresp)
  );

  ctx_tb_axil_checker u_axil_checker (
    .clk    (reg_clk_out),
    .reset_n(reg_rst_n),
    .enable (checks_on),
    .awvalid(s_axil_awvalid),
    .awready(s_axil_awready),
    .wvalid (s_axil_wvalid),
    .wready (s_axil_wready),
    .bvalid (s_axil_bvalid),
    .bready (s_axil_bready),
    .bresp  (s_axil_bresp),
    .arvalid(s_axil_arvalid),
    .arready(s_axil_arready),
    .rvalid (s_axil_rvalid),
    .rready (s_axil_rready),
    .rdata  (s_axil_rdata),
    .rresp  (s_axil_rresp),
    .irq    (s_axil_irq)
  );

  // run settings
  real    period_ns = 1.0;
  string  test_name = "workload";
  int     seed = 1;
  int     threshold_setting = -1;
  int     errors = 0;
  longint cycle = 0;
  int     vb_depth = 32;
  logic [31:0] random_state = 32'h1357_9bdf;

  // state kept for the counter checks since the last rst_n
  longint ar_base = 0;
  longint aw_base = 0;
  longint r_error_base = 0;
  longint b_error_base = 0;
  int     parity_expected = 0;
  int     lost_expected = 0;
  longint core_reset_count = 0;

  // tags and sets handed out to directed tests
  int next_tag = 16'h100;
  int next_set [4];

  // background traffic
  bit traffic_on = 1'b0;
  logic [29:0] traffic_lines [$];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t bench: %s", $time, message);
  endtask

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (high <= low) return low;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic logic [511:0] random_line();
    return seed_line(random_range(0, 32'h7fff_ffff) ^ (random_range(0, 65535) << 15));
  endfunction

  function automatic int fresh_tag();
    next_tag++;
    return int'(spread_tag(next_tag));
  endfunction

  function automatic int fresh_set(int bank);
    int set;
    set = next_set[bank];
    next_set[bank] = (next_set[bank] + 1) % 48;
    return set;
  endfunction

  function automatic logic [29:0] fresh_line(int bank, int set);
    return make_line(bank, set, fresh_tag());
  endfunction

  // writebacks seen by the memory model are checked against the line history
  task automatic check_write_log();
    while (u_memory.write_log.size() > 0)
      u_requester.check_writeback(u_memory.write_log.pop_front());
  endtask

  always @(posedge clk) check_write_log();

  always @(negedge rst_n) begin
    check_write_log();
    u_requester.core_reset();
    ar_base = u_memory.ar_count;
    aw_base = u_memory.aw_count;
    r_error_base = u_memory.r_error_count;
    b_error_base = u_memory.b_error_count;
    parity_expected = 0;
    lost_expected = 0;
    core_reset_count++;
  end

  // the register clock runs unless both resets are asserted
  int     both_quiet = 0;
  int     both_held = 0;
  logic   last_reg_clock = 1'b0;
  always @(negedge clk) begin
    if (checks_on && both_quiet >= 8 && (rst_n || reg_rst_n) && reg_clk_out == last_reg_clock)
      fail("reg_clk_out did not toggle on a clk edge while a domain was out of reset");
    if (checks_on && both_held >= 8 && reg_clk_out)
      fail("reg_clk_out high while both resets are asserted");
    last_reg_clock = reg_clk_out;
    both_quiet = (!rst_n && !reg_rst_n) ? 0 : both_quiet + 1;
    both_held = (!rst_n && !reg_rst_n) ? both_held + 1 : 0;
  end

  // outputs that are constant in functional mode
  always @(posedge clk)
    if (checks_on && scan_out != '0) fail("scan_out not low while scan_en is low");

  // register access
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    logic [1:0] resp;
    bit lost;
    u_axil.write(address, data, 4'hf, resp, lost);
    if (lost) fail($sformatf("register write %h lost", address));
    else if (resp != 2'b00) fail($sformatf("register write %h answered %0d", address, resp));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    bit lost;
    u_axil.read(address, data, resp, lost);
    if (lost) fail($sformatf("register read %h lost", address));
    else if (resp != 2'b00) fail($sformatf("register read %h answered %0d", address, resp));
  endtask

  task automatic check_reg(logic [11:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  function automatic logic [31:0] capture_value(int kind, int bank, bit overflow);
    return {23'h0, overflow, 2'b0, bank[1:0], kind[2:0], 1'b1};
  endfunction

  task automatic clear_capture();
    reg_write(REG_ERROR_STATUS, 32'h1);
    check_reg(REG_ERROR_STATUS, 32'h1ff, 32'h0, "ERROR_STATUS after clear");
  endtask

  task automatic check_capture(int kind, int bank, logic [29:0] line, bit overflow, string name);
    check_reg(REG_ERROR_STATUS, 32'h1ff, capture_value(kind, bank, overflow), {name, " ERROR_STATUS"});
    check_reg(REG_ERROR_ADDR, 32'h3fff_ffff, {2'b0, line}, {name, " ERROR_ADDR"});
  endtask

  task automatic set_threshold(int value);
    reg_write(REG_DRAIN_THRESHOLD, value);
  endtask

  // waiting
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_requests(int limit = 20000);
    int waited;
    waited = 0;
    while (!u_requester.idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("requests not finished after %0d cycles (%0d queued, %0d reads outstanding)", limit,
                     u_requester.queue.size(), u_requester.outstanding_count()));
  endtask

  task automatic wait_quiet(int extra = 40, int limit = 20000);
    int waited;
    wait_requests(limit);
    waited = 0;
    while (!u_memory.quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail("host memory transactions not finished");
    wait_cycles(extra);
    while (!u_memory.quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (!req_ready && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("req_ready not high %0d cycles after reset", limit));
  endtask

  task automatic wait_accepted(int number, int limit = 5000);
    int waited;
    waited = 0;
    while (!u_requester.accept_cycle_of.exists(number) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("request %0d not accepted", number));
  endtask

  task automatic wait_write_done(logic [29:0] line, int limit = 3000);
    int waited;
    waited = 0;
    while (!u_memory.write_done_cycle.exists(line) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("no write burst of line %h", line));
  endtask

  task automatic wait_occupancy(int value, int limit);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_VB_OCCUPANCY, data);
      tries++;
    end while (data[7:0] != value && tries < limit);
    if (data[7:0] != value) fail($sformatf("VB_OCCUPANCY stays %0d, expected %0d", data[7:0], value));
  endtask

  // requests
  function automatic int read_line(logic [29:0] line, int mode = EXPECT_DATA);
    return u_requester.push_read(line, mode);
  endfunction

  function automatic int write_line(logic [29:0] line, logic [3:0] mask);
    return u_requester.push_write(line, mask, random_line());
  endfunction

  // requests spaced so that each one finishes before the next
  task automatic write_spaced(logic [29:0] line, logic [3:0] mask, int gap = 24);
    void'(write_line(line, mask));
    wait_requests();
    wait_cycles(gap);
  endtask

  task automatic read_spaced(logic [29:0] line, int gap = 24);
    void'(read_line(line));
    wait_requests();
    wait_cycles(gap);
  endtask

  // a set of four dirty lines written one at a time into invalid ways
  task automatic fill_set_dirty(int bank, int set, output logic [29:0] lines [4]);
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line(bank, set);
      write_spaced(lines[i], 4'hf);
    end
  endtask

  // four installs with no other access to the set replace every way
  task automatic flush_set(int bank, int set, int count = 4);
    for (int i = 0; i < count; i++) write_spaced(fresh_line(bank, set), 4'hf);
  endtask

  task automatic memory_defaults();
    u_memory.aw_ready_percent = 100;
    u_memory.w_ready_percent = 100;
    u_memory.ar_ready_percent = 100;
    u_memory.r_valid_percent = 100;
    u_memory.b_valid_percent = 100;
    u_memory.read_latency_min = 8;
    u_memory.read_latency_max = 8;
    u_memory.b_delay_min = 2;
    u_memory.b_delay_max = 2;
    u_memory.r_interleave = 1'b0;
    u_memory.exokay_percent = 0;
    u_memory.hold_b_all = 1'b0;
    u_memory.hold_b_line_on = 1'b0;
  endtask

  task automatic memory_random();
    u_memory.aw_ready_percent = random_range(40, 100);
    u_memory.w_ready_percent = random_range(40, 100);
    u_memory.ar_ready_percent = random_range(40, 100);
    u_memory.r_valid_percent = random_range(40, 100);
    u_memory.b_valid_percent = random_range(40, 100);
    u_memory.read_latency_min = random_range(1, 10);
    u_memory.read_latency_max = random_range(10, 60);
    u_memory.b_delay_min = random_range(0, 5);
    u_memory.b_delay_max = random_range(5, 60);
    u_memory.r_interleave = 1'b1;
    u_memory.exokay_percent = 10;
  endtask

  // counter sums that hold whatever the timing
  task automatic check_counters(string name);
    logic [31:0] read_hits, read_misses, write_hits, write_misses, refills, writebacks;
    logic [31:0] read_errors, write_errors, parity_errors, lost_data, occupancy;
    longint reads, writes;
    wait_quiet();
    reg_read(REG_READ_HITS, read_hits);
    reg_read(REG_READ_MISSES, read_misses);
    reg_read(REG_WRITE_HITS, write_hits);
    reg_read(REG_WRITE_MISSES, write_misses);
    reg_read(REG_REFILLS, refills);
    reg_read(REG_WRITEBACKS, writebacks);
    reg_read(REG_READ_ERRORS, read_errors);
    reg_read(REG_WRITE_ERRORS, write_errors);
    reg_read(REG_PARITY_ERRORS, parity_errors);
    reg_read(REG_LOST_DATA, lost_data);
    reg_read(REG_VB_OCCUPANCY, occupancy);
    reads = u_requester.reads_accepted;
    writes = u_requester.writes_accepted;
    if (read_hits + read_misses != reads)
      fail($sformatf("%s: READ_HITS %0d + READ_MISSES %0d != %0d reads", name, read_hits, read_misses, reads));
    if (write_hits + write_misses != writes)
      fail($sformatf("%s: WRITE_HITS %0d + WRITE_MISSES %0d != %0d writes", name, write_hits, write_misses,
                     writes));
    if (refills != u_memory.ar_count - ar_base)
      fail($sformatf("%s: REFILLS %0d, host memory saw %0d", name, refills, u_memory.ar_count - ar_base));
    if (writebacks != u_memory.aw_count - aw_base)
      fail($sformatf("%s: WRITEBACKS %0d, host memory saw %0d", name, writebacks, u_memory.aw_count - aw_base));
    if (read_errors != u_memory.r_error_count - r_error_base)
      fail($sformatf("%s: READ_ERRORS %0d, injected %0d", name, read_errors, u_memory.r_error_count - r_error_base));
    if (write_errors != u_memory.b_error_count - b_error_base)
      fail($sformatf("%s: WRITE_ERRORS %0d, injected %0d", name, write_errors,
                     u_memory.b_error_count - b_error_base));
    if (lost_data != lost_expected)
      fail($sformatf("%s: LOST_DATA %0d, expected %0d", name, lost_data, lost_expected));
    if (parity_errors != parity_expected)
      fail($sformatf("%s: PARITY_ERRORS %0d, expected %0d", name, parity_errors, parity_expected));
    if (occupancy > vb_depth) fail($sformatf("%s: VB_OCCUPANCY %0d above VB_DEPTH", name, occupancy));
  endtask

  // resets
  task automatic core_reset_pulse(real length_ns, real phase_ns);
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(real length_ns, real phase_ns);
    @(posedge clk);
    #(phase_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns, real phase_ns);
    @(posedge clk);
    #(phase_ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  function automatic real random_phase();
    return (random_range(50, 950) / 1000.0) * period_ns;
  endfunction

  // random requests over a small set of lines that collide in their sets
  task automatic make_pool(int sets_per_bank, int tags, int first_set);
    traffic_lines.delete();
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < sets_per_bank; s++)
        for (int t = 0; t < tags; t++)
          traffic_lines.push_back(make_line(b, first_set + s, int'(spread_tag(16'h800 + t))));
  endtask

  function automatic logic [3:0] random_mask();
    int pick;
    pick = random_range(0, 99);
    if (pick < 20) return 4'hf;
    if (pick < 25) return 4'h0;
    return random_range(1, 14);
  endfunction

  task automatic random_request();
    logic [29:0] line;
    line = traffic_lines[random_range(0, traffic_lines.size() - 1)];
    if (random_range(0, 99) < 50) void'(read_line(line));
    else void'(write_line(line, random_mask()));
  endtask

  task automatic traffic_process();
    forever begin
      @(posedge clk);
      if (traffic_on && u_requester.queue.size() < 6) random_request();
    end
  endtask

  task automatic read_back_pool();
    foreach (traffic_lines[i]) void'(read_line(traffic_lines[i]));
    wait_quiet();
  endtask

  // drain the whole victim buffer and check that it empties
  task automatic drain_all();
    set_threshold(0);
    wait_quiet(60);
    wait_occupancy(0, 50);
  endtask

  `include "ctx_cache_tb_tests.svh"

  // start, run and finish
  initial begin
    string text;
    if ($value$plusargs("period_ns=%f", period_ns)) ;
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("threshold=%d", threshold_setting)) ;
    random_state = mix(seed + 32'h77) | 32'h1;
    u_memory.seed(seed);
    u_requester.seed(seed);
    u_axil.seed(seed);
    for (int b = 0; b < 4; b++) next_set[b] = 0;
    memory_defaults();
    fork
      forever #(period_ns / 2.0) clk = !clk;
      traffic_process();
    join_none
    power_up();
    case (test_name)
      "workload": test_file("tests/cases/workload.stim", "tests/cases/workload.expect");
      "ordering": test_file("tests/cases/ordering.stim", "tests/cases/ordering.expect");
      "random": test_random();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_reg": test_reset_reg();
      "review_victim": test_review_victim();
      "review_order": test_review_order();
      "parity_ways": test_parity_ways();
      "bank_rules": test_bank_rules();
      "port_held_failure": test_port_held_failure();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    #(2000000.0 * period_ns);
    fail("watchdog: the run did not finish");
    finish_run_now();
  end

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(3.0 * period_ns);
    checks_on = 1'b1;
    #(13.0 * period_ns + random_phase());
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_ready(300);
    check_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID");
    begin
      logic [31:0] params;
      reg_read(REG_PARAMS, params);
      vb_depth = params[7:0];
      if (vb_depth < 16 || vb_depth > 64) fail($sformatf("PARAMS VB_DEPTH %0d outside 16 to 64", vb_depth));
      if (params[11:8] != 4 || params[15:12] != 4) fail($sformatf("PARAMS %h: MQ_DEPTH or banks not 4", params));
    end
  endtask

  task automatic finish_run_now();
    int total;
    total = errors + u_requester.errors + u_axi_checker.errors + u_axil_checker.errors + u_axil.errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors (bench %0d, requests %0d, axi %0d, axil %0d, axil master %0d)", total,
                  errors, u_requester.errors, u_axi_checker.errors, u_axil_checker.errors, u_axil.errors);
    $finish;
  endtask

  task automatic finish_run();
    traffic_on = 1'b0;
    wait_quiet();
    finish_run_now();
  endtask

endmodule
