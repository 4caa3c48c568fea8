// runs of the bench, included into ctx_cache_tb

// stimulus and expected results written by the reference model
localparam int OP_READ = 0;
localparam int OP_WRITE = 1;
localparam int OP_QUIESCE = 2;
localparam int OP_EXPECT_REG = 3;
localparam int OP_EXPECT_SUM = 4;
localparam int OP_REG_WRITE = 5;
localparam int OP_MEMORY = 6;
localparam int OP_FIGURES = 7;
localparam int OP_END = 15;

logic [79:0] stimulus [16384];

task automatic set_memory_parameter(int index, int value);
  case (index)
    0: u_memory.aw_ready_percent = value;
    1: u_memory.w_ready_percent = value;
    2: u_memory.ar_ready_percent = value;
    3: u_memory.r_valid_percent = value;
    4: u_memory.b_valid_percent = value;
    5: u_memory.read_latency_min = value;
    6: u_memory.read_latency_max = value;
    7: u_memory.b_delay_min = value;
    8: u_memory.b_delay_max = value;
    9: u_memory.r_interleave = value[0];
    10: u_requester.bubble_percent = value;
    default: fail($sformatf("unknown memory parameter %0d", index));
  endcase
endtask

task automatic print_figures();
  real hits_gbps;
  real misses_gbps;
  longint hit_cycles;
  longint miss_cycles;
  wait_quiet();
  hit_cycles = u_requester.window_end[1] - u_requester.window_start[1] + 1;
  miss_cycles = u_requester.window_end[2] - u_requester.window_start[2] + 1;
  if (u_requester.window_start[1] < 0 || u_requester.window_end[1] < 0 || hit_cycles <= 0) begin
    fail("hit window not measured");
  end else begin
    hits_gbps = 64.0 * u_requester.window_count[1] / (hit_cycles * period_ns);
    $display("FIGURE throughput_gbps %0.2f", hits_gbps);
    $display("FIGURE read_hit_latency_cycles %0d", u_requester.window_max_latency[1]);
    $display("workload: %0d requests (%0d reads) in %0d cycles", u_requester.window_count[1],
             u_requester.window_reads[1], hit_cycles);
  end
  if (u_requester.window_start[2] >= 0 && u_requester.window_end[2] >= 0 && miss_cycles > 0) begin
    misses_gbps = 64.0 * u_requester.window_count[2] / (miss_cycles * period_ns);
    $display("FIGURE throughput_misses_gbps %0.2f", misses_gbps);
    $display("FIGURE read_latency_misses_cycles %0d", u_requester.window_max_latency[2]);
  end
endtask

task automatic test_file(string stimulus_file, string expected_file);
  int index;
  int read_index;
  logic [7:0] op;
  logic [3:0] flags;
  logic [3:0] mask;
  logic [29:0] line;
  logic [31:0] address;
  logic [31:0] value;
  logic [31:0] data;
  logic [31:0] other;
  request_t request;
  for (int i = 0; i < 16384; i++) stimulus[i] = {8'(OP_END), 72'h0};
  $readmemh(stimulus_file, stimulus);
  u_requester.load_expected(expected_file);
  index = 0;
  read_index = 0;
  forever begin
    op = stimulus[index][79:72];
    flags = stimulus[index][71:68];
    mask = stimulus[index][67:64];
    address = stimulus[index][63:32];
    value = stimulus[index][31:0];
    line = address[29:0];
    if (op == OP_END) break;
    case (op)
      OP_READ, OP_WRITE: begin
        request.write = (op == OP_WRITE);
        request.mask = request.write ? mask : 4'h0;
        request.line = line;
        request.data = request.write ? seed_line(value) : '0;
        request.expect_mode = EXPECT_DATA;
        request.has_alternate = 1'b0;
        request.alternate = '0;
        request.file_index = request.write ? -1 : read_index;
        request.window = flags[0] ? 1 : (flags[1] ? 2 : 0);
        request.window_first = flags[2];
        request.window_last = flags[3];
        if (!request.write) read_index++;
        void'(u_requester.push(request));
      end
      OP_QUIESCE: wait_quiet();
      OP_EXPECT_REG: begin
        wait_quiet();
        reg_read(address[11:0], data);
        if (data != value) fail($sformatf("register %h reads %0d, the reference model expects %0d", address[11:0],
                                          data, value));
      end
      OP_EXPECT_SUM: begin
        wait_quiet();
        reg_read(address[11:0], data);
        reg_read(address[23:12], other);
        if (data + other != value)
          fail($sformatf("registers %h and %h sum to %0d, the reference model expects %0d", address[11:0],
                         address[23:12], data + other, value));
      end
      OP_REG_WRITE: reg_write(address[11:0], value);
      OP_MEMORY: set_memory_parameter(address, value);
      OP_FIGURES: print_figures();
      default: fail($sformatf("unknown stimulus operation %0d at %0d", op, index));
    endcase
    index++;
  end
  wait_quiet();
  check_counters(stimulus_file);
endtask

// random mix over colliding lines with random host memory stalls
task automatic threshold_process(int count);
  int choices [9];
  choices = '{0, 1, 2, 4, 8, vb_depth / 2, vb_depth - 1, vb_depth, 255};
  repeat (count) begin
    wait_cycles(random_range(200, 700));
    set_threshold(choices[random_range(0, 8)]);
  end
endtask

task automatic test_random();
  int requests;
  memory_random();
  u_requester.bubble_percent = 10;
  u_axil.max_gap = 3;
  if (threshold_setting >= 0) begin
    $display("cover COVER_L5: threshold %0d", threshold_setting);
    make_pool(2, 12, 20);
    set_threshold(threshold_setting);
    check_reg(REG_DRAIN_THRESHOLD, 32'hff, threshold_setting, "DRAIN_THRESHOLD");
    requests = 2500;
  end else begin
    make_pool(2, 7, 20);
    requests = 3000;
    fork
      threshold_process(8);
    join_none
  end
  for (int i = 0; i < requests; i++) begin
    while (u_requester.queue.size() > 8) @(posedge clk);
    random_request();
    if (random_range(0, 99) < 3) wait_cycles(random_range(1, 30));
  end
  wait_quiet();
  check_counters("random mix");
  if (threshold_setting >= 0) check_reg(REG_DRAIN_THRESHOLD, 32'hff, threshold_setting, "DRAIN_THRESHOLD");
  read_back_pool();
  drain_all();
  memory_defaults();
  u_requester.bubble_percent = 0;
  read_back_pool();
  check_counters("random mix after drain");
endtask

// register map
task automatic test_register_map();
  logic [11:0] unlisted [4];
  logic [31:0] data;
  logic [1:0] resp;
  bit lost;
  u_axil.max_gap = 3;
  check_reg(REG_ID + 1, 32'hffff_ffff, ID_VALUE, "ID at offset 1");
  check_reg(REG_ID + 3, 32'hffff_ffff, ID_VALUE, "ID at offset 3");
  check_reg(REG_DRAIN_THRESHOLD, 32'hff, vb_depth / 2, "DRAIN_THRESHOLD after reset");
  check_reg(REG_IRQ_ENABLE, 32'hf, 0, "IRQ_ENABLE after reset");
  check_reg(REG_ERROR_STATUS, 32'h1ff, 0, "ERROR_STATUS after reset");
  check_reg(REG_ERROR_ADDR, 32'h3fff_ffff, 0, "ERROR_ADDR after reset");
  check_reg(REG_PARITY_INJECT, 32'hffff_ffff, 0, "PARITY_INJECT");
  check_reg(REG_VB_OCCUPANCY, 32'hff, 0, "VB_OCCUPANCY after reset");
  for (int offset = REG_READ_HITS; offset <= REG_LOST_DATA; offset += 4)
    check_reg(offset, 32'hffff_ffff, 0, $sformatf("counter %h after reset", offset));

  // byte strobes
  reg_write(REG_DRAIN_THRESHOLD, 32'h5a);
  check_reg(REG_DRAIN_THRESHOLD, 32'hff, 32'h5a, "DRAIN_THRESHOLD written");
  u_axil.write(REG_DRAIN_THRESHOLD, 32'hffff_ff11, 4'b1110, resp, lost);
  check_reg(REG_DRAIN_THRESHOLD, 32'hff, 32'h5a, "DRAIN_THRESHOLD after a write without byte 0");
  reg_write(REG_IRQ_ENABLE, 32'hf);
  check_reg(REG_IRQ_ENABLE, 32'hf, 32'hf, "IRQ_ENABLE written");
  reg_write(REG_IRQ_ENABLE, 32'h0);

  // addresses not listed
  unlisted = '{12'h050, 12'h100, 12'h7fc, 12'hffc};
  for (int i = 0; i < 4; i++) begin
    logic [11:0] address;
    address = unlisted[i];
    u_axil.read(address, data, resp, lost);
    if (lost || resp != 2'b10) fail($sformatf("read of unlisted %h answered %0d", address, resp));
    u_axil.write(address, 32'h0000_0003, 4'hf, resp, lost);
    if (lost || resp != 2'b10) fail($sformatf("write of unlisted %h answered %0d", address, resp));
  end
  check_reg(REG_DRAIN_THRESHOLD, 32'hff, 32'h5a, "DRAIN_THRESHOLD after writes of unlisted addresses");
  check_reg(REG_IRQ_ENABLE, 32'hf, 0, "IRQ_ENABLE after writes of unlisted addresses");

  // read-only registers answer OKAY and keep their values
  reg_write(REG_ID, 32'h0);
  check_reg(REG_ID, 32'hffff_ffff, ID_VALUE, "ID after a write");
  reg_write(REG_READ_HITS, 32'h55);
  check_reg(REG_READ_HITS, 32'hffff_ffff, 0, "READ_HITS after a write");
  reg_write(REG_ERROR_STATUS, 32'h0);
  check_reg(REG_ERROR_STATUS, 32'h1ff, 0, "ERROR_STATUS after writing 0");
  set_threshold(vb_depth / 2);
  u_axil.max_gap = 0;
endtask

task automatic check_irq(bit expected, string name);
  wait_cycles(8);
  if (s_axil_irq != expected) fail($sformatf("%s: s_axil_irq %0d, expected %0d", name, s_axil_irq, expected));
endtask

task automatic check_parity_counts();
  wait_quiet(60);
  check_reg(REG_PARITY_ERRORS, 32'hffff_ffff, parity_expected, "PARITY_ERRORS");
  check_reg(REG_LOST_DATA, 32'hffff_ffff, lost_expected, "LOST_DATA");
endtask

task automatic test_errors();
  logic [29:0] line_p, line_q, line_d, line_m, line_m2, line_m3, line_m4, line_m5, line_n;
  int set;
  int number;
  logic [31:0] data;

  $display("cover register map");
  test_register_map();

  // refill error under a write miss and two reads
  $display("cover COVER_L4");
  u_memory.read_latency_min = 30;
  u_memory.read_latency_max = 30;
  line_p = fresh_line(2, fresh_set(2));
  u_memory.inject_r_error(line_p, 1, 2'b10);
  void'(write_line(line_p, 4'b0001));
  void'(read_line(line_p, EXPECT_ERROR));
  void'(read_line(line_p, EXPECT_ERROR));
  wait_quiet();
  u_requester.set_line(line_p, u_requester.host_line(line_p));
  check_capture(KIND_READ, 2, line_p, 1'b0, "refill error");
  check_irq(1'b0, "refill error, interrupt disabled");
  reg_write(REG_IRQ_ENABLE, 32'h1);
  check_irq(1'b1, "refill error, read errors enabled");
  reg_write(REG_IRQ_ENABLE, 32'he);
  check_irq(1'b0, "refill error, other kinds enabled");
  read_spaced(line_p);

  // a second refill error while the capture is held
  line_q = fresh_line(1, fresh_set(1));
  u_memory.inject_r_error(line_q, 0, 2'b11);
  void'(read_line(line_q, EXPECT_ERROR));
  wait_quiet();
  check_capture(KIND_READ, 2, line_p, 1'b1, "second refill error");
  read_spaced(line_q);
  reg_write(REG_IRQ_ENABLE, 32'h1);
  check_irq(1'b1, "overflow");
  clear_capture();
  check_irq(1'b0, "after clear");
  check_reg(REG_READ_ERRORS, 32'hffff_ffff, 2, "READ_ERRORS");
  memory_defaults();

  // a refill error on either beat in every bank, with good refills of the other banks on the fill bus beside it
  for (int bank = 0; bank < 4; bank++) begin
    for (int beat = 0; beat < 2; beat++) begin
      line_q = fresh_line(bank, fresh_set(bank));
      u_memory.inject_r_error(line_q, beat, 2'b10);
      void'(read_line(line_q, EXPECT_ERROR));
      for (int other = 1; other < 4; other++) begin
        int neighbour;
        neighbour = (bank + other) % 4;
        void'(read_line(fresh_line(neighbour, fresh_set(neighbour))));
      end
      wait_quiet();
      check_capture(KIND_READ, bank, line_q, 1'b0, $sformatf("refill error on beat %0d in bank %0d", beat, bank));
      clear_capture();
      read_spaced(line_q);
    end
  end
  check_reg(REG_READ_ERRORS, 32'hffff_ffff, 10, "READ_ERRORS after the errors in every bank");

  // reads accepted around a failed refill either fail with it or wait for its entries and fetch the line again
  u_memory.read_latency_min = 20;
  u_memory.read_latency_max = 20;
  for (int delay = 0; delay < 12; delay++) begin
    longint error_cycle;
    line_q = fresh_line(0, fresh_set(0));
    u_memory.inject_r_error(line_q, delay % 2, 2'b10);
    error_cycle = u_memory.r_error_cycle;
    void'(read_line(line_q, EXPECT_ERROR));
    while (u_memory.r_error_cycle == error_cycle) @(posedge clk);
    wait_cycles(delay);
    void'(read_line(line_q, EXPECT_EITHER));
    void'(read_line(line_q, EXPECT_EITHER));
    wait_quiet();
    check_capture(KIND_READ, 0, line_q, 1'b0, $sformatf("refill error with reads %0d cycles behind", delay));
    clear_capture();
    read_spaced(line_q);
  end
  memory_defaults();

  // write error of a drained line
  set_threshold(1);
  set = fresh_set(3);
  line_d = fresh_line(3, set);
  u_memory.inject_b_error(line_d, 2'b10);
  write_spaced(line_d, 4'hf);
  flush_set(3, set, 7);
  wait_quiet();
  check_capture(KIND_WRITE, 3, line_d, 1'b0, "write error");
  reg_write(REG_IRQ_ENABLE, 32'h2);
  check_irq(1'b1, "write error enabled");
  reg_write(REG_IRQ_ENABLE, 32'h0);
  check_irq(1'b0, "write error disabled");
  clear_capture();
  check_reg(REG_WRITE_ERRORS, 32'hffff_ffff, 1, "WRITE_ERRORS");
  read_spaced(line_d);
  read_spaced(line_d);
  set_threshold(vb_depth / 2);

  // parity error of a clean line, found by its own read
  $display("cover COVER_L3");
  wait_quiet();
  reg_write(REG_IRQ_ENABLE, 32'h4);
  line_m = fresh_line(1, fresh_set(1));
  wait_quiet(60);
  reg_write(REG_PARITY_INJECT, 32'h1 | (1 << 4));
  read_spaced(line_m);
  void'(read_line(line_m, EXPECT_ERROR));
  wait_quiet();
  parity_expected++;
  check_parity_counts();
  check_capture(KIND_PARITY, 1, line_m, 1'b0, "parity error");
  check_irq(1'b1, "parity error enabled");
  clear_capture();
  check_irq(1'b0, "parity error cleared");
  read_spaced(line_m);

  // parity error found by a read of another line of the set
  set = fresh_set(1);
  line_m2 = fresh_line(1, set);
  line_m3 = fresh_line(1, set);
  wait_quiet(60);
  reg_write(REG_PARITY_INJECT, 32'h1 | (1 << 4));
  read_spaced(line_m2);
  void'(read_line(line_m3, EXPECT_ERROR));
  wait_quiet();
  parity_expected++;
  check_parity_counts();
  reg_read(REG_ERROR_STATUS, data);
  if (data[8:0] != capture_value(KIND_PARITY, 1, 1'b0))
    fail($sformatf("parity error of another line: ERROR_STATUS %h", data));
  check_reg(REG_ERROR_ADDR, 32'h3fff_ffff, line_m2, "parity error of another line: ERROR_ADDR");
  clear_capture();
  check_reg(REG_ERROR_ADDR, 32'h3fff_ffff, line_m2, "ERROR_ADDR kept after a clear");
  read_spaced(line_m3);
  read_spaced(line_m2);

  // a write whose set held the bad word goes on
  set = fresh_set(1);
  line_m2 = fresh_line(1, set);
  line_m3 = fresh_line(1, set);
  wait_quiet(60);
  reg_write(REG_PARITY_INJECT, 32'h1 | (1 << 4));
  read_spaced(line_m2);
  write_spaced(line_m3, 4'b1001);
  parity_expected++;
  check_parity_counts();
  check_capture(KIND_PARITY, 1, line_m2, 1'b0, "parity error found by a write");
  clear_capture();
  read_spaced(line_m3);
  read_spaced(line_m2);

  // a second arm before the first is used has no effect
  line_m4 = fresh_line(1, fresh_set(1));
  line_m5 = fresh_line(1, fresh_set(1));
  wait_quiet(60);
  reg_write(REG_PARITY_INJECT, 32'h1 | (1 << 4));
  reg_write(REG_PARITY_INJECT, 32'h1 | (1 << 4));
  read_spaced(line_m4);
  wait_quiet(60);
  check_reg(REG_ERROR_STATUS, 32'h1ff, 0, "ERROR_STATUS after the install under a double arm");
  read_spaced(line_m5);
  read_spaced(line_m5);
  wait_quiet(60);
  check_reg(REG_ERROR_STATUS, 32'h1ff, 0, "ERROR_STATUS after the second line under a double arm");
  void'(read_line(line_m4, EXPECT_ERROR));
  wait_quiet();
  parity_expected++;
  check_capture(KIND_PARITY, 1, line_m4, 1'b0, "double arm");
  check_parity_counts();
  clear_capture();
  read_spaced(line_m4);
  wait_quiet(60);
  check_reg(REG_ERROR_STATUS, 32'h1ff, 0, "ERROR_STATUS after the refill of the bad line");
  check_parity_counts();

  // parity errors of two banks close together: one is captured and the other sets the overflow
  for (int gap = 0; gap < 3; gap++) begin
    for (int pair = 0; pair < 4; pair++) begin
      int banks [2];
      logic [29:0] lines [2];
      banks[0] = pair;
      banks[1] = (pair + 1 + gap) % 4;
      foreach (lines[i]) lines[i] = fresh_line(banks[i], fresh_set(banks[i]));
      wait_quiet(60);
      foreach (banks[i]) reg_write(REG_PARITY_INJECT, 32'h1 | (banks[i] << 4));
      foreach (lines[i]) read_spaced(lines[i]);
      void'(read_line(lines[0], EXPECT_ERROR));
      wait_cycles(gap);
      void'(read_line(lines[1], EXPECT_ERROR));
      wait_quiet();
      parity_expected += 2;
      check_parity_counts();
      reg_read(REG_ERROR_STATUS, data);
      if (data[8:0] != capture_value(KIND_PARITY, banks[0], 1'b1) &&
          data[8:0] != capture_value(KIND_PARITY, banks[1], 1'b1))
        fail($sformatf("parity errors of banks %0d and %0d %0d cycles apart: ERROR_STATUS %h", banks[0], banks[1],
                       gap, data));
      check_reg(REG_ERROR_ADDR, 32'h3fff_ffff, lines[data[5:4] == banks[0][1:0] ? 0 : 1],
                "parity errors of two banks: ERROR_ADDR");
      clear_capture();
      foreach (lines[i]) read_spaced(lines[i]);
    end
  end

  // parity error of a dirty line loses its data
  reg_write(REG_IRQ_ENABLE, 32'h8);
  line_n = fresh_line(3, fresh_set(3));
  write_spaced(line_n, 4'b0001);
  wait_quiet(60);
  reg_write(REG_PARITY_INJECT, 32'h1 | (3 << 4));
  write_spaced(line_n, 4'b0010);
  void'(read_line(line_n, EXPECT_ERROR));
  wait_quiet();
  // PARITY_ERRORS counts every bad tag word found, dirty or clean
  parity_expected++;
  lost_expected++;
  check_parity_counts();
  check_capture(KIND_LOST, 3, line_n, 1'b0, "lost data");
  check_irq(1'b1, "lost data enabled");
  clear_capture();
  u_requester.set_line(line_n, u_requester.host_line(line_n));
  read_spaced(line_n);
  reg_write(REG_IRQ_ENABLE, 32'h0);

  check_counters("errors");
endtask

// the victim buffer: drains, victim hits, merges and the write response rules
task automatic test_drain_threshold();
  logic [29:0] first_lines [4];
  logic [29:0] lines [4];
  longint aw_start;
  int aw_index;
  int sets [4];
  bit found;
  logic [31:0] data;
  drain_all();
  set_threshold(4);
  aw_start = u_memory.aw_count;
  aw_index = u_memory.aw_lines.size();
  for (int i = 0; i < 4; i++) begin
    sets[i] = fresh_set(i);
    fill_set_dirty(i, sets[i], lines);
    if (i == 0) first_lines = lines;
    write_spaced(fresh_line(i, sets[i]), 4'hf);
    wait_quiet(60);
    if (i < 3) begin
      check_reg(REG_VB_OCCUPANCY, 32'hff, i + 1, "VB_OCCUPANCY below the threshold");
      if (u_memory.aw_count != aw_start) fail($sformatf("write burst below the drain threshold (%0d entries)", i + 1));
    end
  end
  if (u_memory.aw_count == aw_start) begin
    fail("no write burst when the occupancy reached the drain threshold");
  end else begin
    found = 1'b0;
    foreach (first_lines[i])
      if (u_memory.aw_lines[aw_index] == first_lines[i]) found = 1'b1;
    if (!found) fail($sformatf("first drain wrote line %h, not the oldest entry", u_memory.aw_lines[aw_index]));
  end
  reg_read(REG_VB_OCCUPANCY, data);
  if (data[7:0] > 3) fail($sformatf("VB_OCCUPANCY %0d after draining at threshold 4", data[7:0]));
endtask

task automatic test_victim_hit_and_merge();
  logic [29:0] lines [4];
  logic [29:0] line_x;
  longint ar_start;
  logic [31:0] hits_before, hits_after;
  int set;
  int aw_index;
  int writes_of_x;
  logic [511:0] last_data;

  // victim hits need no refill
  set_threshold(255);
  set = fresh_set(1);
  fill_set_dirty(1, set, lines);
  write_spaced(fresh_line(1, set), 4'hf);
  wait_quiet();
  reg_read(REG_VICTIM_HITS, hits_before);
  ar_start = u_memory.ar_count;
  foreach (lines[i]) read_spaced(lines[i]);
  wait_quiet();
  reg_read(REG_VICTIM_HITS, hits_after);
  if (u_memory.ar_count != ar_start) fail("refill issued for a line held in the victim buffer");
  if (hits_after < hits_before + 1) fail("VICTIM_HITS did not count the victim hit");

  // a repeat eviction merges into its entry
  set = fresh_set(2);
  line_x = fresh_line(2, set);
  write_spaced(line_x, 4'hf);
  flush_set(2, set, 7);
  read_spaced(line_x);
  write_spaced(line_x, 4'b0100);
  flush_set(2, set);
  wait_quiet();
  aw_index = u_memory.aw_lines.size();
  drain_all();
  writes_of_x = 0;
  for (int i = aw_index; i < u_memory.aw_lines.size(); i++)
    if (u_memory.aw_lines[i] == line_x) writes_of_x++;
  if (writes_of_x != 1) fail($sformatf("line %h written %0d times after its merge, expected once", line_x, writes_of_x));
  if (u_requester.host_line(line_x) != u_requester.line_value(line_x))
    fail("merged line in host memory differs from its last write");
  read_spaced(line_x);
endtask

// a hit read of a draining entry while its write response arrives
task automatic test_hit_across_response(int delay, bit error);
  logic [29:0] line_x;
  logic [29:0] churn [4];
  int set;
  int churn_set;
  int number;
  set = 40 + (delay % 4);
  line_x = fresh_line(1, set);
  write_spaced(line_x, 4'hf);
  u_memory.hold_b_line = line_x;
  u_memory.hold_b_line_on = 1'b1;
  if (error) u_memory.inject_b_error(line_x, 2'b10);
  flush_set(1, set);
  wait_write_done(line_x);
  churn_set = 44 + (delay % 4);
  void'(read_line(fresh_line(1, fresh_set(1))));
  void'(read_line(fresh_line(1, fresh_set(1))));
  // a write error that frees the entry before the lookup loses the line, so the host copy is also right
  if (error) number = u_requester.push_read_or(line_x, u_requester.host_line(line_x));
  else number = read_line(line_x);
  for (int i = 0; i < 4; i++) void'(write_line(fresh_line(3, churn_set), 4'hf));
  wait_accepted(number);
  wait_cycles(delay);
  u_memory.hold_b_line_on = 1'b0;
  u_memory.release_b_line(line_x);
  wait_quiet();
  write_spaced(line_x, 4'hf);
endtask

// a repeat eviction of a line whose burst is out, around its write response
task automatic test_merge_across_response(int delay, bit error);
  logic [29:0] line_x;
  int set;
  int number;
  set = 32 + (delay % 8);
  line_x = fresh_line(0, set);
  write_spaced(line_x, 4'hf);
  u_memory.hold_b_line = line_x;
  u_memory.hold_b_line_on = 1'b1;
  if (error) u_memory.inject_b_error(line_x, 2'b10);
  flush_set(0, set);
  wait_write_done(line_x);
  read_spaced(line_x);
  write_spaced(line_x, 4'b0010);
  for (int i = 0; i < 3; i++) write_spaced(fresh_line(0, set), 4'hf);
  number = write_line(fresh_line(0, set), 4'hf);
  wait_accepted(number);
  wait_cycles(delay);
  u_memory.hold_b_line_on = 1'b0;
  u_memory.release_b_line(line_x);
  wait_quiet(60);
  if (u_requester.host_line(line_x) != u_requester.line_value(line_x))
    fail($sformatf("merge %0d cycles before the write response (error %0d): host memory lacks the last write of %h",
                   delay, error, line_x));
  read_spaced(line_x);
endtask

// every write identifier in use at once, each taken lowest free first and free again after its response
task automatic test_write_ids();
  logic [29:0] lines [4];
  longint aw_start;
  int id_start;
  int set;
  int waited;
  bit [15:0] used;
  set = fresh_set(3);
  fill_set_dirty(3, set, lines);
  drain_all();
  set_threshold(1);
  for (int count = 1; count <= 16; count++) begin
    u_memory.hold_b_all = 1'b1;
    aw_start = u_memory.aw_count;
    id_start = u_memory.aw_ids.size();
    for (int i = 0; i < count; i++) void'(write_line(fresh_line(3, set), 4'hf));
    waited = 0;
    while (u_memory.aw_count - aw_start < count && waited < 3000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    if (u_memory.aw_count - aw_start != count)
      fail($sformatf("%0d write bursts issued for %0d evictions with write responses held",
                     u_memory.aw_count - aw_start, count));
    used = '0;
    for (int i = id_start; i < u_memory.aw_ids.size(); i++) used[u_memory.aw_ids[i]] = 1'b1;
    if (used != 16'((32'h1 << count) - 1))
      fail($sformatf("write identifiers %b used for %0d bursts from idle, expected the lowest %0d", used, count,
                     count));
    u_memory.hold_b_all = 1'b0;
    u_memory.release_b_all();
    wait_quiet();
  end
  drain_all();
  foreach (lines[i]) read_spaced(lines[i]);
  set_threshold(vb_depth / 2);
endtask

task automatic test_review_victim();
  $display("cover write identifiers");
  test_write_ids();
  $display("cover drain threshold");
  test_drain_threshold();
  $display("cover victim hit and merge");
  test_victim_hit_and_merge();
  set_threshold(1);
  u_memory.read_latency_min = 3;
  u_memory.read_latency_max = 3;
  $display("cover COVER_O1 COVER_I4 COVER_M2 COVER_M3: hit read across the write response");
  for (int delay = 0; delay < 12; delay++) begin
    test_hit_across_response(delay, 1'b0);
    test_hit_across_response(delay, 1'b1);
  end
  $display("cover COVER_O1 COVER_I4: merge across the write response");
  for (int delay = 0; delay < 16; delay++) begin
    test_merge_across_response(delay, 1'b0);
    test_merge_across_response(delay, 1'b1);
  end
  memory_defaults();
  drain_all();
  check_counters("victim buffer");
endtask

// ordering cases with the victim buffer full and write responses held
task automatic release_later(int cycles);
  wait_cycles(cycles);
  u_memory.hold_b_all = 1'b0;
  u_memory.release_b_all();
endtask

task automatic fill_victim_buffer();
  logic [31:0] data;
  logic [29:0] lines [4];
  int needed;
  int bank;
  int set;
  reg_read(REG_VB_OCCUPANCY, data);
  needed = vb_depth - data[7:0];
  bank = 1;
  set = fresh_set(bank);
  fill_set_dirty(bank, set, lines);
  for (int i = 0; i < needed; i++) begin
    if (i > 0 && i % 12 == 0) begin
      bank = bank == 3 ? 1 : bank + 1;
      set = fresh_set(bank);
      fill_set_dirty(bank, set, lines);
    end
    void'(write_line(fresh_line(bank, set), 4'hf));
  end
  wait_requests();
  wait_occupancy(vb_depth, 200);
endtask

task automatic test_full_buffer_order();
  logic [29:0] set_a [4];
  logic [29:0] set_b [4];
  logic [29:0] dirty_first [2];
  logic [29:0] clean [2][3];
  logic [29:0] new_e, new_f, new_p [2];
  int sets [4];
  set_threshold(255);
  wait_quiet();
  for (int i = 0; i < 4; i++) sets[i] = fresh_set(0);
  fill_set_dirty(0, sets[0], set_a);
  fill_set_dirty(0, sets[1], set_b);
  for (int k = 0; k < 2; k++) begin
    dirty_first[k] = fresh_line(0, sets[2 + k]);
    write_spaced(dirty_first[k], 4'hf);
    for (int i = 0; i < 3; i++) begin
      clean[k][i] = fresh_line(0, sets[2 + k]);
      read_spaced(clean[k][i]);
    end
  end
  for (int i = 0; i < 3; i++) read_spaced(clean[1][i]);
  wait_quiet();

  u_memory.hold_b_all = 1'b1;
  fill_victim_buffer();
  fork
    release_later(300);
  join_none
  new_e = fresh_line(0, sets[0]);
  new_f = fresh_line(0, sets[1]);
  void'(write_line(new_e, 4'hf));
  void'(write_line(new_f, 4'hf));
  for (int k = 0; k < 2; k++) begin
    new_p[k] = fresh_line(0, sets[2 + k]);
    void'(read_line(new_p[k]));
    void'(read_line(dirty_first[k]));
  end
  foreach (set_a[i]) void'(read_line(set_a[i]));
  foreach (set_b[i]) void'(read_line(set_b[i]));
  void'(read_line(new_e));
  void'(read_line(new_f));
  wait_quiet(60, 40000);
  drain_all();
  foreach (set_a[i]) void'(read_line(set_a[i]));
  foreach (set_b[i]) void'(read_line(set_b[i]));
  for (int k = 0; k < 2; k++) begin
    void'(read_line(dirty_first[k]));
    void'(read_line(new_p[k]));
    foreach (clean[k][i]) void'(read_line(clean[k][i]));
  end
  wait_quiet();
endtask

// a way whose miss-queue entry still waits must not be chosen again
task automatic test_way_in_use();
  logic [29:0] lines [4];
  logic [29:0] line_a, line_c, line_d;
  int set;
  u_memory.read_latency_min = 60;
  u_memory.read_latency_max = 60;
  for (int variant = 0; variant < 2; variant++) begin
    set = fresh_set(2);
    fill_set_dirty(2, set, lines);
    wait_quiet();
    line_a = fresh_line(2, set);
    line_c = fresh_line(2, set);
    line_d = fresh_line(2, set);
    void'(read_line(line_a));
    if (variant == 1) void'(write_line(line_a, 4'b0010));
    void'(read_line(lines[3]));
    if (variant == 0) void'(write_line(line_c, 4'hf));
    void'(read_line(lines[3]));
    void'(read_line(line_d));
    if (variant == 0) void'(read_line(line_c));
    void'(read_line(line_d));
    void'(read_line(line_a));
    foreach (lines[i]) void'(read_line(lines[i]));
    wait_quiet();
  end
  memory_defaults();
endtask

// all four banks evicting while the victim buffer is near full
task automatic test_four_bank_evictions();
  logic [29:0] recent [4][$];
  logic [29:0] lines [4];
  int sets [4];
  int bank;
  int pick;
  set_threshold(255);
  memory_random();
  u_memory.b_delay_min = 20;
  u_memory.b_delay_max = 80;
  for (int b = 0; b < 4; b++) begin
    sets[b] = fresh_set(b);
    fill_set_dirty(b, sets[b], lines);
    foreach (lines[i]) recent[b].push_back(lines[i]);
  end
  for (int i = 0; i < 1200; i++) begin
    while (u_requester.queue.size() > 8) @(posedge clk);
    bank = i % 4;
    pick = random_range(0, 99);
    if (pick < 70 || recent[bank].size() < 8) begin
      logic [29:0] line;
      line = fresh_line(bank, sets[bank]);
      void'(write_line(line, 4'hf));
      recent[bank].push_back(line);
      if (recent[bank].size() > 24) void'(recent[bank].pop_front());
    end else if (pick < 85) begin
      void'(read_line(recent[bank][random_range(0, recent[bank].size() - 1)]));
    end else begin
      void'(write_line(recent[bank][random_range(0, recent[bank].size() - 1)], random_mask()));
    end
  end
  wait_quiet(60, 40000);
  memory_defaults();
  drain_all();
  for (int b = 0; b < 4; b++)
    foreach (recent[b][i]) void'(read_line(recent[b][i]));
  wait_quiet();
endtask

// the protocol models' counterexamples that the ports can show
task automatic test_model_cases();
  logic [29:0] lines [4];
  logic [29:0] line_a, line_b;
  int set;
  u_memory.read_latency_min = 4;
  u_memory.read_latency_max = 4;

  // a second request of a missing line one cycle behind the first
  $display("cover COVER_M1");
  for (int variant = 0; variant < 4; variant++) begin
    set = fresh_set(variant);
    line_a = fresh_line(variant, set);
    void'(read_line(line_a));
    if (variant[0]) void'(write_line(line_a, 4'b0100));
    else void'(read_line(line_a));
    void'(write_line(line_a, 4'b0001));
    void'(read_line(line_a));
    wait_quiet();
    flush_set(variant, set);
    read_spaced(line_a);
  end

  // tag words still waiting in the tag write buffer
  for (int gap = 0; gap < 6; gap++) begin
    set = fresh_set(gap % 4);
    line_a = fresh_line(gap % 4, set);
    line_b = fresh_line(gap % 4, set);
    void'(write_line(line_a, 4'b0011));
    void'(read_line(line_b));
    wait_cycles(gap);
    void'(read_line(line_b));
    void'(write_line(line_a, 4'b1000));
    void'(read_line(line_a));
    void'(write_line(line_b, 4'b0100));
    void'(read_line(line_b));
    wait_quiet();
    flush_set(gap % 4, set);
    read_spaced(line_a);
    read_spaced(line_b);
  end

  // a write miss of one sector, then the rest of the line from its fill
  for (int mask = 1; mask < 15; mask++) begin
    line_a = fresh_line(mask % 4, fresh_set(mask % 4));
    void'(write_line(line_a, mask));
    void'(read_line(line_a));
  end
  wait_quiet();

  // a lookup of an evicted line in the cycles around its allocation in the victim buffer
  for (int gap = 0; gap < 8; gap++) begin
    set = fresh_set(gap % 4);
    fill_set_dirty(gap % 4, set, lines);
    foreach (lines[i]) void'(read_line(lines[i]));
    wait_quiet();
    line_b = fresh_line(gap % 4, set);
    void'(read_line(line_b));
    wait_cycles(gap);
    foreach (lines[i]) void'(read_line(lines[i]));
    wait_quiet();
  end

  // a read or a write of a line held at the port when the line's refill fails
  $display("cover port_held_fails port_held_drops");
  fork
    held_trace_process();
  join_none
  for (int beats = 1; beats < 4; beats++)
    for (int bank = 0; bank < 4; bank++) begin
      model_held_case(1'b0, bank, beats[1:0]);
      model_held_case(1'b1, bank, beats[1:0]);
    end
  memory_defaults();
endtask

// way choice by the pseudo-LRU bits, in the first sets of every bank
function automatic logic [2:0] lru_touch(logic [2:0] bits, int way);
  logic [2:0] result;
  result = bits;
  result[0] = !way[1];
  if (way[1]) result[2] = !way[0];
  else result[1] = !way[0];
  return result;
endfunction

function automatic int lru_victim(logic [2:0] bits);
  if (bits[0]) return bits[2] ? 3 : 2;
  return bits[1] ? 1 : 0;
endfunction

task automatic test_replacement();
  logic [29:0] lines [4][4];
  logic [29:0] newcomer [4];
  int touches [4][$];
  logic [2:0] bits;
  int victim;
  longint ar_start;
  touches[0] = {};
  touches[1] = {0};
  touches[2] = {0, 3};
  touches[3] = {2, 0};
  for (int pattern = 0; pattern < 4; pattern++) begin
    for (int b = 0; b < 4; b++) begin
      int set;
      set = fresh_set(b);
      for (int i = 0; i < 4; i++) lines[b][i] = fresh_line(b, set);
      newcomer[b] = fresh_line(b, set);
    end

    // installs into the invalid ways in way order, then hits
    bits = 3'd0;
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 4; b++) void'(read_line(lines[b][i]));
      wait_requests();
      wait_cycles(12);
      bits = lru_touch(bits, i);
    end
    foreach (touches[pattern][k]) begin
      for (int b = 0; b < 4; b++) void'(read_line(lines[b][touches[pattern][k]]));
      wait_requests();
      wait_cycles(12);
      bits = lru_touch(bits, touches[pattern][k]);
    end
    victim = lru_victim(bits);

    // the newcomer replaces the named way and keeps the other three
    for (int b = 0; b < 4; b++) void'(read_line(newcomer[b]));
    wait_quiet();
    ar_start = u_memory.ar_count;
    for (int i = 0; i < 4; i++)
      if (i != victim)
        for (int b = 0; b < 4; b++) void'(read_line(lines[b][i]));
    wait_quiet();
    if (u_memory.ar_count != ar_start)
      fail($sformatf("replacement pattern %0d: %0d refills for lines that should have stayed, way %0d named",
                     pattern, u_memory.ar_count - ar_start, victim));
    for (int b = 0; b < 4; b++) void'(read_line(lines[b][victim]));
    wait_quiet();
    if (u_memory.ar_count != ar_start + 4)
      fail($sformatf("replacement pattern %0d: way %0d line not refilled", pattern, victim));
  end
endtask

task automatic test_review_order();
  $display("cover replacement order");
  test_replacement();
  test_model_cases();
  $display("cover COVER_O4 COVER_I1: victim buffer full");
  test_full_buffer_order();
  $display("cover COVER_I2: way in use");
  test_way_in_use();
  $display("cover COVER_O3 COVER_O2: four banks evicting");
  test_four_bank_evictions();
  check_counters("ordering reviews");
endtask

// resets of the core alone
task automatic start_traffic(int sets_per_bank, int tags);
  make_pool(sets_per_bank, tags, 50);
  traffic_on = 1'b1;
endtask

task automatic core_reset_with_access(real length_ns, real phase_ns);
  void'(read_line(traffic_lines[random_range(0, traffic_lines.size() - 1)]));
  core_reset_pulse(length_ns, phase_ns);
  wait_ready(300);
endtask

task automatic test_reset_in_transfer(bit refill, int offset);
  logic [29:0] line_x;
  int set;
  int waited;
  wait_quiet();
  set_threshold(1);
  u_memory.w_ready_percent = 50;
  u_memory.aw_ready_percent = 60;
  u_memory.r_valid_percent = 50;
  u_memory.b_delay_min = 3;
  u_memory.b_delay_max = 3;
  set = fresh_set(offset % 4);
  line_x = fresh_line(offset % 4, set);
  if (refill) begin
    void'(read_line(line_x));
    waited = 0;
    while (!m_axi_arvalid && waited < 200) begin
      @(posedge clk);
      waited++;
    end
  end else begin
    write_spaced(line_x, 4'hf);
    for (int i = 0; i < 3; i++) write_spaced(fresh_line(offset % 4, set), 4'hf);
    void'(write_line(fresh_line(offset % 4, set), 4'hf));
    waited = 0;
    while (!m_axi_awvalid && waited < 400) begin
      @(posedge clk);
      waited++;
    end
  end
  if (waited >= 200) fail("no transfer to reset in");
  wait_cycles(offset);
  void'(read_line(line_x));
  core_reset_pulse(8.0 * period_ns, random_phase());
  wait_ready(300);
  wait_quiet();
  memory_defaults();
  read_spaced(line_x);
endtask

task automatic test_reset_core();
  logic [31:0] data;
  logic [31:0] value;
  logic [29:0] line;
  int number;

  // mid-traffic at the minimum length, the first at mid-cycle with a request offered
  $display("cover COVER_I5 and core resets in mid-traffic");
  memory_random();
  set_threshold(2);
  start_traffic(3, 6);
  for (int i = 0; i < 6; i++) begin
    wait_cycles(random_range(150, 400));
    core_reset_with_access(8.0 * period_ns, i == 0 ? 0.5 * period_ns : random_phase());
  end
  traffic_on = 1'b0;
  wait_quiet();
  memory_defaults();
  check_counters("after core resets");

  // in each beat of a write burst and of a refill
  $display("cover COVER_L1");
  for (int offset = 0; offset < 8; offset++) test_reset_in_transfer(1'b0, offset);
  for (int offset = 0; offset < 6; offset++) test_reset_in_transfer(1'b1, offset);

  // the capture survives, counters read 0 and a parity arm is lost
  line = fresh_line(2, fresh_set(2));
  u_memory.inject_r_error(line, 0, 2'b10);
  void'(read_line(line, EXPECT_ERROR));
  wait_quiet();
  check_capture(KIND_READ, 2, line, 1'b0, "before core reset");
  wait_quiet(60);
  reg_write(REG_PARITY_INJECT, 32'h1);
  fork
    core_reset_pulse(40.0 * period_ns, random_phase());
    begin
      wait_cycles(12);
      check_reg(REG_READ_ERRORS, 32'hffff_ffff, 0, "READ_ERRORS during core reset");
      check_reg(REG_READ_MISSES, 32'hffff_ffff, 0, "READ_MISSES during core reset");
      check_capture(KIND_READ, 2, line, 1'b0, "during core reset");
      check_reg(REG_DRAIN_THRESHOLD, 32'hff, 1, "DRAIN_THRESHOLD during core reset");
    end
  join
  wait_ready(300);
  check_capture(KIND_READ, 2, line, 1'b0, "after core reset");
  line = fresh_line(0, fresh_set(0));
  read_spaced(line);
  read_spaced(line);
  check_reg(REG_PARITY_ERRORS, 32'hffff_ffff, 0, "PARITY_ERRORS after an arm lost to core reset");
  clear_capture();

  // a counter read crossing from the core
  for (int offset = 0; offset < 8; offset++) begin
    logic [1:0] resp;
    bit lost;
    line = fresh_line(1, fresh_set(1));
    read_spaced(line);
    read_spaced(line);
    wait_quiet();
    reg_read(REG_READ_HITS, value);
    fork
      u_axil.read(REG_READ_HITS, data, resp, lost);
      begin
        while (!s_axil_arvalid) @(posedge clk);
        wait_cycles(offset);
        core_reset_pulse(8.0 * period_ns, random_phase());
      end
    join
    if (lost || (data != value && data != 0))
      fail($sformatf("READ_HITS read across a core reset gave %0d (lost %0d), expected %0d or 0", data, lost, value));
    wait_ready(300);
  end

  // a register write crossing to the core
  for (int offset = 0; offset < 8; offset++) begin
    logic [29:0] lines [4];
    longint aw_start;
    int set;
    set_threshold(255);
    fork
      reg_write(REG_DRAIN_THRESHOLD, 1);
      begin
        while (!s_axil_awvalid) @(posedge clk);
        wait_cycles(offset);
        core_reset_pulse(8.0 * period_ns, random_phase());
      end
    join
    wait_ready(300);
    check_reg(REG_DRAIN_THRESHOLD, 32'hff, 1, "DRAIN_THRESHOLD written across a core reset");
    aw_start = u_memory.aw_count;
    set = fresh_set(3);
    fill_set_dirty(3, set, lines);
    write_spaced(fresh_line(3, set), 4'hf);
    wait_quiet(100);
    if (u_memory.aw_count == aw_start) fail("threshold written across a core reset not used by the core");
  end

  // an error capture crossing from the core
  for (int offset = 0; offset < 10; offset++) begin
    longint error_cycle;
    line = fresh_line(2, fresh_set(2));
    u_memory.inject_r_error(line, 1, 2'b10);
    error_cycle = u_memory.r_error_cycle;
    void'(read_line(line, EXPECT_ERROR));
    while (u_memory.r_error_cycle == error_cycle) @(posedge clk);
    wait_cycles(offset);
    core_reset_pulse(8.0 * period_ns, random_phase());
    wait_ready(300);
    reg_read(REG_ERROR_STATUS, data);
    if (data[0] ? data[8:0] != capture_value(KIND_READ, 2, 1'b0) : data[8])
      fail($sformatf("ERROR_STATUS %h after a core reset in an error transfer", data));
    if (data[0]) check_reg(REG_ERROR_ADDR, 32'h3fff_ffff, line, "ERROR_ADDR after a core reset in an error transfer");
    check_reg(REG_READ_ERRORS, 32'hffff_ffff, 0, "READ_ERRORS after a core reset");
    reg_write(REG_ERROR_STATUS, 32'h1);
  end
  memory_defaults();
  check_counters("core reset");
endtask

// resets of the register block, and of both
task automatic test_reset_reg();
  logic [31:0] data;
  logic [31:0] hits_before;
  logic [31:0] value;
  logic [29:0] line;
  logic [1:0] resp;
  bit lost;

  // alone in mid-traffic, two of them a picosecond before a register clock edge
  $display("cover COVER_I3 COVER_L2 and register resets in mid-traffic");
  memory_random();
  start_traffic(3, 6);
  for (int i = 0; i < 6; i++) begin
    longint accepted;
    wait_cycles(random_range(100, 300));
    set_threshold(3);
    reg_write(REG_IRQ_ENABLE, 32'hf);
    reg_read(REG_READ_HITS, hits_before);
    accepted = u_requester.total_accepted;
    if (i < 2) begin
      @(posedge reg_clk_out);
      #(2.0 * period_ns - 0.001);
      reg_rst_n = 1'b0;
    end else begin
      @(posedge clk);
      #(random_phase());
      reg_rst_n = 1'b0;
    end
    fork
      begin
        #(16.0 * period_ns);
        reg_rst_n = 1'b1;
      end
      begin
        u_axil.read(REG_ID, data, resp, lost);
        if (lost || resp != 2'b00 || data != ID_VALUE)
          fail($sformatf("ID read offered through a register reset gave %h (resp %0d, lost %0d)", data, resp, lost));
      end
    join
    wait_cycles(40);
    if (u_requester.total_accepted == accepted) fail("requests stopped during a register reset");
    check_reg(REG_DRAIN_THRESHOLD, 32'hff, vb_depth / 2, "DRAIN_THRESHOLD after register reset");
    check_reg(REG_IRQ_ENABLE, 32'hf, 0, "IRQ_ENABLE after register reset");
    check_reg(REG_ERROR_STATUS, 32'h1ff, 0, "ERROR_STATUS after register reset");
    reg_read(REG_READ_HITS, data);
    if (data < hits_before) fail("READ_HITS went back across a register reset");
  end
  traffic_on = 1'b0;
  wait_quiet();
  memory_defaults();
  check_counters("after register resets");

  // errors during a register reset are counted, not captured
  begin
    longint error_cycle;
    logic [31:0] errors_before;
    reg_read(REG_READ_ERRORS, errors_before);
    u_memory.read_latency_min = 20;
    u_memory.read_latency_max = 20;
    line = fresh_line(1, fresh_set(1));
    u_memory.inject_r_error(line, 0, 2'b10);
    error_cycle = u_memory.r_error_cycle;
    @(posedge clk);
    #(random_phase());
    reg_rst_n = 1'b0;
    void'(read_line(line, EXPECT_ERROR));
    while (u_memory.r_error_cycle == error_cycle) @(posedge clk);
    wait_cycles(20);
    reg_rst_n = 1'b1;
    wait_quiet();
    check_reg(REG_ERROR_STATUS, 32'h1ff, 0, "ERROR_STATUS after an error during register reset");
    check_reg(REG_READ_ERRORS, 32'hffff_ffff, errors_before + 1, "READ_ERRORS after an error during register reset");
    memory_defaults();
  end

  // both together at the minimum length from mid-traffic, accesses offered through
  memory_random();
  start_traffic(3, 6);
  for (int i = 0; i < 4; i++) begin
    wait_cycles(random_range(150, 350));
    void'(read_line(traffic_lines[random_range(0, traffic_lines.size() - 1)]));
    fork
      begin
        if (i == 3) begin
          @(posedge clk);
          #(random_phase());
          rst_n = 1'b0;
          #(3.0 * period_ns);
          reg_rst_n = 1'b0;
          #(16.0 * period_ns);
          reg_rst_n = 1'b1;
          #(5.0 * period_ns);
          rst_n = 1'b1;
        end else begin
          both_reset_pulse(16.0 * period_ns, random_phase());
        end
      end
      begin
        wait (!reg_rst_n);
        u_axil.read(REG_DRAIN_THRESHOLD, data, resp, lost);
        if (lost || resp != 2'b00 || data[7:0] != vb_depth / 2)
          fail($sformatf("DRAIN_THRESHOLD read offered through both resets gave %h (lost %0d)", data, lost));
      end
    join
    wait_ready(300);
  end
  traffic_on = 1'b0;
  wait_quiet();
  memory_defaults();
  check_counters("after both resets");

  // a register write crossing to the core
  for (int offset = 0; offset < 16; offset++) begin
    realtime release_time;
    realtime done_time;
    set_threshold(vb_depth / 2);
    fork
      begin
        u_axil.write(REG_DRAIN_THRESHOLD, 7, 4'hf, resp, lost);
        done_time = $realtime;
      end
      begin
        while (!s_axil_awvalid) @(posedge clk);
        wait_cycles(offset);
        @(posedge clk);
        #(random_phase());
        reg_rst_n = 1'b0;
        #(16.0 * period_ns);
        reg_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    reg_read(REG_DRAIN_THRESHOLD, data);
    if (!lost && done_time > release_time) value = 7;
    else value = vb_depth / 2;
    if (data[7:0] != value)
      fail($sformatf("DRAIN_THRESHOLD %0d after a register reset %0d cycles into its write, expected %0d", data[7:0],
                     offset, value));
  end

  // a counter read crossing from the core
  line = fresh_line(0, fresh_set(0));
  read_spaced(line);
  read_spaced(line);
  wait_quiet();
  reg_read(REG_READ_HITS, value);
  for (int offset = 0; offset < 12; offset++) begin
    fork
      u_axil.read(REG_READ_HITS, data, resp, lost);
      begin
        while (!s_axil_arvalid) @(posedge clk);
        wait_cycles(offset);
        reg_reset_pulse(16.0 * period_ns, random_phase());
      end
    join
    if (!lost && data != value)
      fail($sformatf("READ_HITS read across a register reset gave %0d, expected %0d", data, value));
  end

  // an error capture crossing from the core
  for (int offset = 0; offset < 12; offset++) begin
    longint error_cycle;
    logic [31:0] errors_before;
    reg_read(REG_READ_ERRORS, errors_before);
    line = fresh_line(2, fresh_set(2));
    u_memory.inject_r_error(line, 1, 2'b10);
    error_cycle = u_memory.r_error_cycle;
    void'(read_line(line, EXPECT_ERROR));
    while (u_memory.r_error_cycle == error_cycle) @(posedge clk);
    wait_cycles(offset);
    reg_reset_pulse(16.0 * period_ns, random_phase());
    wait_quiet();
    reg_read(REG_ERROR_STATUS, data);
    if (data[0] ? data[8:0] != capture_value(KIND_READ, 2, 1'b0) : data[8])
      fail($sformatf("ERROR_STATUS %h after a register reset in an error transfer", data));
    if (data[0]) check_reg(REG_ERROR_ADDR, 32'h3fff_ffff, line, "ERROR_ADDR after a register reset in an error transfer");
    check_reg(REG_READ_ERRORS, 32'hffff_ffff, errors_before + 1, "READ_ERRORS across a register reset");
    reg_write(REG_ERROR_STATUS, 32'h1);
  end
  check_counters("register reset");
endtask

// tag parity flips that land on invalidations and on tag writes of several ways

// a flip on the invalidation of a clean victim leaves an empty word with bad parity until the fill
task automatic test_flip_on_invalidation();
  logic [29:0] lines [4];
  logic [29:0] newcomer;
  int set;
  int number;
  for (int gap = 0; gap < 8; gap++) begin
    set = fresh_set(0);
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line(0, set);
      read_spaced(lines[i]);
    end
    newcomer = fresh_line(0, set);
    wait_quiet(60);
    u_memory.read_latency_min = 40;
    u_memory.read_latency_max = 40;
    reg_write(REG_PARITY_INJECT, 32'h1);
    number = read_line(newcomer);
    wait_accepted(number);
    wait_cycles(gap);
    void'(read_line(lines[1], EXPECT_ERROR));
    wait_quiet();
    parity_expected++;
    check_parity_counts();
    check_reg(REG_ERROR_STATUS, 32'h1ff, capture_value(KIND_PARITY, 0, 1'b0),
              $sformatf("flip on an invalidation, read %0d cycles behind: ERROR_STATUS", gap));

    // an empty word is captured with tag 0
    check_reg(REG_ERROR_ADDR, 32'h3fff_ffff, {2'b0, make_line(0, set, 0)},
              $sformatf("flip on an invalidation, read %0d cycles behind: ERROR_ADDR", gap));
    clear_capture();
    memory_defaults();
    foreach (lines[i]) read_spaced(lines[i]);
    read_spaced(newcomer);
    wait_quiet(60);
    check_reg(REG_ERROR_STATUS, 32'h1ff, 0, "ERROR_STATUS after the fill of the invalidated way");
    check_parity_counts();
  end
endtask

// A second arm that reaches the bank in the cycle in which the first flip is used may or may not arm a new flip,
// so that offset may go either way. Earlier arms must have no effect and later ones must arm a new flip.
task automatic test_second_arm();
  bit armed_again [$];
  logic [29:0] line_x, line_y;
  int number;
  int switches;
  for (int offset = 0; offset < 24; offset++) begin
    line_x = fresh_line(1, fresh_set(1));
    line_y = fresh_line(1, fresh_set(1));
    read_spaced(line_x);
    wait_quiet(60);
    reg_write(REG_PARITY_INJECT, 32'h1 | (1 << 4));

    // first flip on a write hit of line x, second arm offered at a fixed register clock phase
    @(posedge reg_clk_out);
    fork
      reg_write(REG_PARITY_INJECT, 32'h1 | (1 << 4));
      begin
        wait_cycles(offset);
        @(negedge clk);
        void'(write_line(line_x, 4'b0001));
      end
    join
    wait_quiet();

    // a second flip, if armed, lands on the install of line y
    read_spaced(line_y);
    number = read_line(line_y, EXPECT_EITHER);
    void'(read_line(line_x, EXPECT_ERROR));
    wait_quiet();
    armed_again.push_back(u_requester.response_error[number]);
    parity_expected += armed_again[offset] ? 2 : 1;
    lost_expected++;
    check_parity_counts();
    if (armed_again[offset]) check_capture(KIND_PARITY, 1, line_y, 1'b1, $sformatf("second arm at offset %0d", offset));
    else check_capture(KIND_LOST, 1, line_x, 1'b0, $sformatf("second arm at offset %0d", offset));
    clear_capture();
    u_requester.set_line(line_x, u_requester.host_line(line_x));
    read_spaced(line_x);
    read_spaced(line_y);
  end

  // the outcome changes once, from a new flip for arms after the use to none for arms before it
  switches = 0;
  for (int offset = 1; offset < 24; offset++) begin
    if (armed_again[offset] && !armed_again[offset - 1])
      fail($sformatf("second arm at offset %0d armed a flip, but the one at offset %0d did not", offset, offset - 1));
    if (armed_again[offset] != armed_again[offset - 1]) switches++;
  end
  if (!armed_again[0] || armed_again[23] || switches != 1)
    fail("second arm: offsets 0 to 23 do not span the use of the first flip");
  for (int offset = 1; offset < 24; offset++)
    if (armed_again[offset - 1] && !armed_again[offset])
      $display("second arm: the last offset that arms a new flip is %0d", offset - 1);
endtask

// The write of line b finds line a's bad word, so the second flip lands on a tag write of two ways, the empty word
// of way 0 and the dirty word of line b in way 1. The next lookup finds both bad words.
task automatic test_flip_on_two_ways();
  logic [29:0] line_a, line_b;
  int set;
  set = fresh_set(2);
  line_a = fresh_line(2, set);
  line_b = fresh_line(2, set);
  read_spaced(line_a);
  read_spaced(line_b);
  wait_quiet(60);

  // first flip on the dirty word of line a
  reg_write(REG_PARITY_INJECT, 32'h1 | (2 << 4));
  write_spaced(line_a, 4'b0001);
  wait_quiet(60);

  // second flip on the tag write of both ways
  reg_write(REG_PARITY_INJECT, 32'h1 | (2 << 4));
  write_spaced(line_b, 4'b0010);
  parity_expected++;
  lost_expected++;
  check_parity_counts();
  check_capture(KIND_LOST, 2, line_a, 1'b0, "lost data found by a write");
  clear_capture();
  u_requester.set_line(line_a, u_requester.host_line(line_a));

  // both words count, and the lost data of line b comes first in the capture order
  void'(read_line(line_b, EXPECT_ERROR));
  wait_quiet();
  parity_expected += 2;
  lost_expected++;
  check_parity_counts();
  check_capture(KIND_LOST, 2, line_b, 1'b1, "two bad ways");
  clear_capture();
  u_requester.set_line(line_b, u_requester.host_line(line_b));
  read_spaced(line_a);
  read_spaced(line_b);
endtask

task automatic test_parity_ways();
  $display("cover parity flip on an invalidation");
  test_flip_on_invalidation();
  $display("cover second parity arm around the use of the first");
  test_second_arm();
  check_counters("parity flips of one way");
  $display("cover parity flip on a tag write of two ways");
  test_flip_on_two_ways();
endtask

// way choice in every set of every bank, judged by a model of the pseudo-LRU rule of the specification
typedef struct {
  logic [29:0] line [4];
  bit          valid [4];
  logic [2:0]  bits;
  logic [29:0] gone [$];
} set_model_t;

set_model_t set_model [4][64];

function automatic bit model_access(int bank, int set, logic [29:0] line);
  int way;
  way = -1;
  for (int w = 0; w < 4; w++)
    if (set_model[bank][set].valid[w] && set_model[bank][set].line[w] == line) way = w;
  if (way >= 0) begin
    set_model[bank][set].bits = lru_touch(set_model[bank][set].bits, way);
    return 1'b0;
  end
  for (int w = 3; w >= 0; w--)
    if (!set_model[bank][set].valid[w]) way = w;
  if (way < 0) begin
    way = lru_victim(set_model[bank][set].bits);
    set_model[bank][set].gone.push_back(set_model[bank][set].line[way]);
  end
  set_model[bank][set].line[way] = line;
  set_model[bank][set].valid[way] = 1'b1;
  set_model[bank][set].bits = lru_touch(set_model[bank][set].bits, way);
  return 1'b1;
endfunction

task automatic test_replacement_all_sets();
  bit expected_miss [logic [29:0]];
  int ar_index;
  int missing;
  for (int b = 0; b < 4; b++)
    for (int s = 0; s < 64; s++) begin
      set_model[b][s].bits = 3'd0;
      set_model[b][s].gone.delete();
      for (int w = 0; w < 4; w++) set_model[b][s].valid[w] = 1'b0;
    end

  // One read per set and step, so that the accesses of a set never overlap, and four steps at the end that read
  // every line that the rule keeps. Bubbles between the requests vary the cycle of each access.
  u_requester.bubble_percent = 20;
  for (int step = 0; step < 20; step++) begin
    expected_miss.delete();
    ar_index = u_memory.ar_lines.size();
    for (int s = 0; s < 64; s++)
      for (int b = 0; b < 4; b++) begin
        logic [29:0] line;
        int pick;
        pick = random_range(0, 99);
        if (step >= 16) begin
          line = set_model[b][s].line[step - 16];
        end else if (step < 4 || pick < 25) begin
          line = make_line(b, s, fresh_tag());
        end else if (pick < 40 && set_model[b][s].gone.size() > 0) begin
          line = set_model[b][s].gone[random_range(0, set_model[b][s].gone.size() - 1)];
        end else begin
          line = set_model[b][s].line[random_range(0, 3)];
        end
        if (model_access(b, s, line)) expected_miss[line] = 1'b1;
        void'(read_line(line));
      end
    wait_quiet();
    missing = expected_miss.size();
    for (int i = ar_index; i < u_memory.ar_lines.size(); i++) begin
      if (expected_miss.exists(u_memory.ar_lines[i])) begin
        expected_miss.delete(u_memory.ar_lines[i]);
      end else begin
        fail($sformatf("way choice step %0d: refill of line %h, which the replacement rule keeps", step,
                       u_memory.ar_lines[i]));
      end
    end
    foreach (expected_miss[line])
      fail($sformatf("way choice step %0d: no refill of line %h, which the replacement rule evicts", step, line));
    if (step == 15) $display("way choice: %0d misses in the last random step, all as expected", missing);
  end
  u_requester.bubble_percent = 0;
endtask

// With no other traffic, a read miss takes the same time in every bank and at every phase, except for the cycle
// that the turn between internal and response slots can add to its replay.
task automatic test_idle_miss_latency();
  longint fastest;
  longint slowest;
  longint latency;
  int number;
  memory_defaults();
  fastest = -1;
  slowest = -1;
  for (int i = 0; i < 48; i++) begin
    number = read_line(fresh_line(i % 4, fresh_set(i % 4)));
    wait_quiet(0);
    wait_cycles(random_range(1, 9));
    latency = u_requester.response_latency[number];
    if (fastest < 0 || latency < fastest) fastest = latency;
    if (slowest < 0 || latency > slowest) slowest = latency;
  end
  $display("idle read miss: %0d to %0d cycles from acceptance to response", fastest, slowest);
  if (slowest - fastest > 1) fail($sformatf("idle read misses took %0d to %0d cycles", fastest, slowest));
endtask

// a failed refill fails its own line only, while the other entries of the bank wait for good fills
task automatic test_fill_error_beside_misses();
  logic [29:0] lines [4];
  u_memory.read_latency_min = 24;
  u_memory.read_latency_max = 24;
  for (int bank = 0; bank < 4; bank++)
    for (int failing = 0; failing < 4; failing++) begin
      for (int i = 0; i < 4; i++) lines[i] = fresh_line(bank, fresh_set(bank));
      u_memory.inject_r_error(lines[failing], (bank + failing) % 2, 2'b10);
      for (int i = 0; i < 4; i++) void'(read_line(lines[i], i == failing ? EXPECT_ERROR : EXPECT_DATA));
      wait_quiet();
      check_capture(KIND_READ, bank, lines[failing], 1'b0,
                    $sformatf("refill error of entry %0d in bank %0d", failing, bank));
      clear_capture();
      read_spaced(lines[failing]);
    end
  memory_defaults();
endtask

// The eviction of line x waits in bank 0 for room in the full victim buffer, while a write hit takes a
// miss-queue index between the miss that evicts x and the read of x. That read must not look up the victim buffer
// before x has reached it.
task automatic test_miss_behind_eviction();
  logic [29:0] set_lines [4];
  logic [29:0] clean_line, newcomer;
  int set;
  for (int variant = 0; variant < 2; variant++) begin
    set_threshold(255);
    wait_quiet();
    set = fresh_set(0);
    fill_set_dirty(0, set, set_lines);
    clean_line = fresh_line(0, fresh_set(0));
    read_spaced(clean_line);
    u_memory.hold_b_all = 1'b1;
    fill_victim_buffer();
    fork
      release_later(300);
    join_none
    newcomer = fresh_line(0, set);
    if (variant == 0) begin
      void'(read_line(newcomer));
      void'(write_line(clean_line, 4'b0001));
    end else begin
      void'(write_line(clean_line, 4'b0001));
      void'(read_line(newcomer));
    end
    void'(read_line(set_lines[0]));
    wait_quiet(60, 40000);
    drain_all();
    foreach (set_lines[i]) void'(read_line(set_lines[i]));
    void'(read_line(newcomer));
    void'(read_line(clean_line));
    wait_quiet();
  end
endtask

// a miss that no eviction of its own or of an earlier miss holds is sent while a later miss's eviction waits
task automatic test_miss_before_waiting_eviction();
  logic [29:0] set_lines [4];
  logic [29:0] early_line;
  int number;
  int waited;
  int set;
  set_threshold(255);
  wait_quiet();
  set = fresh_set(0);
  fill_set_dirty(0, set, set_lines);
  early_line = fresh_line(0, fresh_set(0));
  u_memory.hold_b_all = 1'b1;
  fill_victim_buffer();
  fork
    release_later(400);
  join_none
  number = read_line(early_line);
  void'(read_line(fresh_line(0, set)));
  waited = 0;
  while (!u_requester.response_seen.exists(number) && waited < 200) begin
    @(posedge clk);
    waited++;
  end
  if (waited >= 200) fail("a read miss waited for the eviction of a later miss of its bank");
  wait_quiet(60, 40000);
  drain_all();
  foreach (set_lines[i]) void'(read_line(set_lines[i]));
  wait_quiet();
endtask

// four misses of one bank are outstanding together
task automatic check_four_misses(int bank, string name);
  longint ar_start;
  u_memory.read_latency_min = 150;
  u_memory.read_latency_max = 150;
  wait_quiet(20);
  ar_start = u_memory.ar_count;
  for (int i = 0; i < 4; i++) void'(read_line(fresh_line(bank, fresh_set(bank))));
  wait_cycles(80);
  if (u_memory.ar_count - ar_start != 4)
    fail($sformatf("%s: %0d refills of bank %0d outstanding, expected 4", name, u_memory.ar_count - ar_start, bank));
  wait_quiet();
  memory_defaults();
endtask

// tag writes of write hits close together, after which every miss-queue index is free again
task automatic test_tag_write_crowd();
  logic [29:0] lines [4];
  for (int gap = 0; gap < 8; gap++)
    for (int order = 0; order < 2; order++) begin
      int bank;
      bank = (gap + order) % 4;
      for (int i = 0; i < 4; i++) begin
        lines[i] = fresh_line(bank, fresh_set(bank));
        void'(read_line(lines[i]));
      end
      wait_quiet(20);
      if (order == 0) begin
        void'(write_line(lines[0], 4'b0001));
        void'(read_line(lines[1]));
        void'(write_line(lines[2], 4'b0010));
      end else begin
        void'(read_line(lines[1]));
        void'(write_line(lines[0], 4'b0001));
        void'(write_line(lines[2], 4'b0010));
      end
      wait_cycles(gap);
      void'(write_line(lines[3], 4'b0100));
      check_four_misses(bank, $sformatf("tag writes with gap %0d, order %0d", gap, order));
    end
endtask

// The reads that wait on failed refills of several banks at once are all ready together, and the banks compete
// for response slots. Each read gets exactly one error response.
task automatic test_failed_refill_crowd();
  logic [29:0] lines [4];
  for (int round = 0; round < 12; round++) begin
    u_memory.read_latency_min = 16 + round % 3;
    u_memory.read_latency_max = 16 + round % 3;
    for (int b = 0; b < 4; b++) begin
      lines[b] = fresh_line(b, fresh_set(b));
      u_memory.inject_r_error(lines[b], (round + b) % 2, 2'b10);
    end
    for (int i = 0; i < 4; i++)
      for (int b = 0; b < 4; b++) void'(read_line(lines[b], EXPECT_ERROR));
    wait_quiet();
    check_reg(REG_ERROR_STATUS, 32'h10f, 32'h103, $sformatf("ERROR_STATUS after failed refills of round %0d", round));
    clear_capture();
    foreach (lines[b]) void'(read_line(lines[b]));
    wait_quiet();
  end
  memory_defaults();
endtask

task automatic test_bank_rules();
  $display("cover way choice in every set");
  test_replacement_all_sets();
  check_counters("way choice in every set");
  wait_quiet();
  core_reset_pulse(8.0 * period_ns, random_phase());
  wait_ready(300);
  $display("cover idle miss latency");
  test_idle_miss_latency();
  $display("cover refill error beside other misses");
  test_fill_error_beside_misses();
  check_counters("refill errors beside other misses");
  $display("cover miss before a waiting eviction");
  test_miss_before_waiting_eviction();
  $display("cover miss behind the eviction of its line");
  test_miss_behind_eviction();
  $display("cover tag writes close together");
  test_tag_write_crowd();
  $display("cover failed refills of four banks together");
  test_failed_refill_crowd();
  check_counters("bank rules");
endtask

// requests of a line held at the request port when the line's refill fails
localparam int HELD_SEQUENCE = 0;
localparam int HELD_WRITE = 1;
localparam int HELD_LATE_WRITE = 2;
localparam int HELD_COUNTERS = 6;

logic [11:0] held_counter_address [HELD_COUNTERS] = '{REG_READ_HITS, REG_READ_MISSES, REG_WRITE_HITS,
                                                      REG_WRITE_MISSES, REG_REFILLS, REG_READ_ERRORS};
string       held_counter_name [HELD_COUNTERS] = '{"READ_HITS", "READ_MISSES", "WRITE_HITS", "WRITE_MISSES",
                                                   "REFILLS", "READ_ERRORS"};
string       held_trace [$];
string       held_messages [$];
bit          held_trace_on = 1'b0;

function automatic int error_total();
  return errors + u_requester.errors + u_axi_checker.errors + u_axil_checker.errors + u_axil.errors;
endfunction

// acceptances, refill transfers and responses of one case, printed when the case fails
task automatic held_trace_process();
  forever begin
    @(posedge clk);
    if (held_trace_on) begin
      if (req_valid && req_ready)
        held_trace.push_back($sformatf("%0d accept %s line %h mask %b id %0d", cycle, req_write ? "write" : "read",
                                       req_line_addr, req_sector_mask, req_id));
      if (m_axi_arvalid && m_axi_arready)
        held_trace.push_back($sformatf("%0d AR line %h arid %h", cycle, m_axi_araddr[35:6], m_axi_arid));
      if (m_axi_rvalid && m_axi_rready)
        held_trace.push_back($sformatf("%0d R rid %h rlast %0d rresp %0d", cycle, m_axi_rid, m_axi_rlast,
                                       m_axi_rresp));
      if (rsp_valid)
        held_trace.push_back($sformatf("%0d response id %0d error %0d data %h", cycle, rsp_id, rsp_error,
                                       rsp_rdata[511:448]));
    end
  end
endtask

task automatic read_held_counters(output logic [31:0] values [HELD_COUNTERS]);
  for (int i = 0; i < HELD_COUNTERS; i++) reg_read(held_counter_address[i], values[i]);
endtask

task automatic held_fail(string message);
  held_messages.push_back(message);
  fail(message);
endtask

task automatic check_held_counters(logic [31:0] base [HELD_COUNTERS], int expected [HELD_COUNTERS], string name);
  logic [31:0] values [HELD_COUNTERS];
  read_held_counters(values);
  for (int i = 0; i < HELD_COUNTERS; i++)
    if (values[i] - base[i] != expected[i])
      held_fail($sformatf("%s: %s stepped by %0d, expected %0d", name, held_counter_name[i],
                          values[i] - base[i], expected[i]));
endtask

function automatic int refills_of(logic [29:0] line, int from);
  int count;
  count = 0;
  for (int i = from; i < u_memory.ar_lines.size(); i++)
    if (u_memory.ar_lines[i] == line) count++;
  return count;
endfunction

// In shape HELD_SEQUENCE the requests are write A, read X, read Y, write A and read A. The first four take the
// four request credits of the bank, so read A waits at the port. HELD_WRITE reads a line of A's set before X and Y,
// so that the second write of A waits at the port too. HELD_LATE_WRITE adds a write of A whose acceptance falls
// at the given offset from the handshake of the failing beat on R.
task automatic held_failure_case(int shape, int bank, logic [1:0] beats, bit spread, int late = 0);
  logic [29:0] line_a;
  logic [29:0] lines [$];
  bit write_of [$];
  logic [3:0] masks [$];
  int numbers [$];
  int read_a;
  int late_write;
  int later_read;
  int ar_index;
  int start_errors;
  int set_a;
  int late_offset;
  bit late_applied;
  longint failure;
  longint ar_cycle;
  logic [31:0] base [HELD_COUNTERS];
  int expected [HELD_COUNTERS];
  logic [511:0] late_data;
  logic [511:0] host_a;
  string name;
  string accepted;

  name = $sformatf("held failure, shape %0d, bank %0d, error beats %b", shape, bank, beats);
  if (spread) name = {name, ", spread"};
  u_memory.read_latency_min = spread ? 300 : 40;
  u_memory.read_latency_max = spread ? 300 : 40;
  wait_quiet();
  read_held_counters(base);
  start_errors = error_total();
  held_trace.delete();
  held_messages.delete();
  held_trace_on = 1'b1;

  // lines and requests
  set_a = fresh_set(bank);
  line_a = fresh_line(bank, set_a);
  lines.push_back(line_a);
  write_of.push_back(1'b1);
  masks.push_back(4'b0111);
  if (shape == HELD_WRITE) begin
    lines.push_back(fresh_line(bank, set_a));
    write_of.push_back(1'b0);
    masks.push_back(4'b0000);
  end
  for (int i = 0; i < 2; i++) begin
    lines.push_back(fresh_line(bank, fresh_set(bank)));
    write_of.push_back(1'b0);
    masks.push_back(4'b0000);
  end
  lines.push_back(line_a);
  write_of.push_back(1'b1);
  masks.push_back(4'b1110);
  lines.push_back(line_a);
  write_of.push_back(1'b0);
  masks.push_back(4'b0000);
  host_a = u_requester.host_line(line_a);
  u_memory.inject_r_error_beats(line_a, beats, random_range(0, 1) ? 2'b10 : 2'b11);

  // offered back to back, or 12 to 18 cycles apart
  ar_index = u_memory.ar_lines.size();
  foreach (lines[i]) begin
    if (write_of[i]) numbers.push_back(write_line(lines[i], masks[i]));
    else numbers.push_back(read_line(lines[i], lines[i] == line_a ? EXPECT_ERROR : EXPECT_DATA));
    if (spread) wait_cycles(random_range(12, 18));
  end
  read_a = numbers[numbers.size() - 1];

  // The late write is offered so that its acceptance falls near the failing beat. The memory model sends beat 0
  // one cycle after the refill's latency has passed, and beat 1 in the next cycle.
  late_write = -1;
  late_data = random_line();
  if (shape == HELD_LATE_WRITE) begin
    int waited;
    waited = 0;
    while (refills_of(line_a, ar_index) == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    ar_cycle = cycle;
    while (cycle < ar_cycle + u_memory.read_latency_max + (beats[0] ? 1 : 2) + late - 2) @(posedge clk);
    late_write = u_requester.push_write(line_a, 4'b1000, late_data);
  end
  wait_quiet();

  // every request of A accepted up to the failing beat is failed, the read with its error response
  failure = u_memory.r_failure_cycle.exists(line_a) ? u_memory.r_failure_cycle[line_a] : -1;
  if (failure < 0) held_fail($sformatf("%s: no beat with an error on R for line %h", name, line_a));
  accepted = "";
  foreach (numbers[i])
    if (lines[i] == line_a) begin
      accepted = {accepted, $sformatf(" %0d", u_requester.accept_cycle_of[numbers[i]] - failure)};
      if (u_requester.accept_cycle_of[numbers[i]] > failure)
        held_fail($sformatf("%s: request %0d of line %h accepted at %0d, after the failing beat at %0d", name,
                            numbers[i], line_a, u_requester.accept_cycle_of[numbers[i]], failure));
    end
  if (!u_requester.response_seen.exists(read_a))
    held_fail($sformatf("%s: no response to the read of line %h", name, line_a));
  else if (!u_requester.response_error[read_a])
    held_fail($sformatf("%s: read of line %h accepted at %0d, before the failing beat at %0d, answered at %0d %s",
                        name, line_a, u_requester.accept_cycle_of[read_a], failure,
                        u_requester.accept_cycle_of[read_a] + u_requester.response_latency[read_a],
                        "without rsp_error"));

  // A late write accepted within one cycle of the handshake is accepted before the beat leaves the read buffer,
  // so it must be dropped. A later one may be dropped or applied, and applying it fetches the line again.
  late_applied = 1'b0;
  late_offset = 0;
  if (late_write >= 0) begin
    late_offset = int'(u_requester.accept_cycle_of[late_write] - failure);
    accepted = {accepted, $sformatf(", late write %0d", late_offset)};
    late_applied = refills_of(line_a, ar_index) > 1;
    if (late_applied && late_offset <= 1)
      held_fail($sformatf("%s: write of line %h accepted %0d cycles after the failing beat was applied", name,
                          line_a, late_offset));
  end
  if (refills_of(line_a, ar_index) != (late_applied ? 2 : 1))
    held_fail($sformatf("%s: %0d refills of line %h before its next read, expected %0d", name,
                        refills_of(line_a, ar_index), line_a, late_applied ? 2 : 1));

  // counters and capture
  expected = '{0, lines.size() - 2, 0, 2, lines.size() - 2, 1};
  if (late_write >= 0) begin
    expected[3]++;
    expected[4] += late_applied;
  end
  check_held_counters(base, expected, {name, ", before the next read"});
  check_capture(KIND_READ, bank, line_a, 1'b0, name);
  clear_capture();

  // the next read fetches A again and returns host memory's data without the dropped writes
  if (late_applied) host_a[384 +: 128] = late_data[384 +: 128];
  u_requester.set_line(line_a, host_a);
  later_read = read_line(line_a);
  wait_quiet();
  if (!u_requester.response_seen.exists(later_read)) begin
    held_fail($sformatf("%s: no response to the next read of line %h", name, line_a));
  end else if (u_requester.response_error[later_read]) begin
    held_fail($sformatf("%s: next read of line %h answered with rsp_error", name, line_a));
  end else begin
    for (int s = 0; s < 4; s++)
      if (u_requester.response_data[later_read][128*s +: 128] != host_a[128*s +: 128])
        held_fail($sformatf("%s: next read of line %h returned sector %0d %h, expected %h", name, line_a, s,
                            u_requester.response_data[later_read][128*s +: 128], host_a[128*s +: 128]));
  end
  if (refills_of(line_a, ar_index) != 2)
    held_fail($sformatf("%s: %0d refills of line %h after its next read, expected 2", name,
                        refills_of(line_a, ar_index), line_a));
  expected[0] += late_applied;
  expected[1] += !late_applied;
  expected[4] += !late_applied;
  check_held_counters(base, expected, {name, ", after the next read"});

  held_trace_on = 1'b0;
  if (error_total() != start_errors) begin
    $display("%s: requests of line %h accepted at%s relative to the failing beat at %0d", name, line_a, accepted,
             failure);
    foreach (held_messages[i]) $display("  failed: %s", held_messages[i]);
    foreach (held_trace[i]) $display("  %s", held_trace[i]);
  end else if (shape == HELD_LATE_WRITE) begin
    $display("%s: late write accepted at offset %0d from the failing beat, %s", name, late_offset,
             late_applied ? "applied" : "dropped");
  end
endtask

task automatic test_port_held_failure();
  fork
    held_trace_process();
  join_none
  $display("cover requests held at the request port when their refill fails");
  for (int spread = 0; spread < 2; spread++)
    for (int shape = HELD_SEQUENCE; shape <= HELD_WRITE; shape++)
      for (int beats = 1; beats < 4; beats++)
        for (int bank = 0; bank < 4; bank++)
          held_failure_case(shape, bank, beats[1:0], spread[0]);
  $display("cover a write of the line accepted around the failing beat");
  for (int late = -3; late < 13; late++)
    held_failure_case(HELD_LATE_WRITE, (late + 3) % 4, 2'((late + 3) % 3 + 1), 1'b0, late);
  memory_defaults();
  check_counters("port held failure");
endtask

// Four reads of A take the four request credits of its bank, and a fifth read of A, or a write of A's sector 0,
// waits at the port while A's refill fails. Every read of A gets rsp_error, the write is dropped, and the next
// read fetches A again.
task automatic model_held_case(bit held_write, int bank, logic [1:0] beats);
  logic [29:0] line_a;
  logic [511:0] host_a;
  logic [511:0] held_data;
  logic [31:0] base [HELD_COUNTERS];
  int expected [HELD_COUNTERS];
  int numbers [$];
  int later_read;
  int ar_index;
  int start_errors;
  longint failure;
  string name;

  name = $sformatf("%s, bank %0d, error beats %b", held_write ? "port_held_drops" : "port_held_fails", bank, beats);
  u_memory.read_latency_min = 40;
  u_memory.read_latency_max = 40;
  wait_quiet();
  read_held_counters(base);
  start_errors = error_total();
  held_trace.delete();
  held_messages.delete();
  held_trace_on = 1'b1;

  // four reads, then the held request, back to back
  line_a = fresh_line(bank, fresh_set(bank));
  host_a = u_requester.host_line(line_a);
  u_memory.inject_r_error_beats(line_a, beats, 2'b10);
  ar_index = u_memory.ar_lines.size();
  for (int i = 0; i < 4; i++) numbers.push_back(read_line(line_a, EXPECT_ERROR));
  held_data = random_line();
  if (held_write) numbers.push_back(u_requester.push_write(line_a, 4'b0001, held_data));
  else numbers.push_back(read_line(line_a, EXPECT_ERROR));
  wait_quiet();

  // every read fails and only one refill is issued
  failure = u_memory.r_failure_cycle.exists(line_a) ? u_memory.r_failure_cycle[line_a] : -1;
  if (failure < 0) held_fail($sformatf("%s: no beat with an error on R for line %h", name, line_a));
  foreach (numbers[i]) begin
    if (u_requester.accept_cycle_of[numbers[i]] > failure)
      held_fail($sformatf("%s: request %0d accepted at %0d, after the failing beat at %0d", name, numbers[i],
                          u_requester.accept_cycle_of[numbers[i]], failure));
    if (held_write && i == 4) continue;
    if (!u_requester.response_seen.exists(numbers[i]))
      held_fail($sformatf("%s: no response to read %0d", name, i));
    else if (!u_requester.response_error[numbers[i]])
      held_fail($sformatf("%s: read %0d accepted at %0d answered without rsp_error", name, i,
                          u_requester.accept_cycle_of[numbers[i]]));
  end
  if (refills_of(line_a, ar_index) != 1)
    held_fail($sformatf("%s: %0d refills of line %h before its next read, expected 1", name,
                        refills_of(line_a, ar_index), line_a));
  expected = held_write ? '{0, 4, 0, 1, 1, 1} : '{0, 5, 0, 0, 1, 1};
  check_held_counters(base, expected, {name, ", before the next read"});
  check_capture(KIND_READ, bank, line_a, 1'b0, name);
  clear_capture();

  // the next read fetches A again, without the dropped write
  u_requester.set_line(line_a, host_a);
  later_read = read_line(line_a);
  wait_quiet();
  if (!u_requester.response_seen.exists(later_read)) begin
    held_fail($sformatf("%s: no response to the next read of line %h", name, line_a));
  end else if (u_requester.response_error[later_read]) begin
    held_fail($sformatf("%s: next read of line %h answered with rsp_error", name, line_a));
  end else begin
    for (int s = 0; s < 4; s++)
      if (u_requester.response_data[later_read][128*s +: 128] != host_a[128*s +: 128])
        held_fail($sformatf("%s: next read of line %h returned sector %0d %h, expected %h%s", name, line_a, s,
                            u_requester.response_data[later_read][128*s +: 128], host_a[128*s +: 128],
                            s == 0 && held_write && u_requester.response_data[later_read][127:0] == held_data[127:0]
                            ? ", the held write's data" : ""));
  end
  if (refills_of(line_a, ar_index) != 2)
    held_fail($sformatf("%s: %0d refills of line %h after its next read, expected 2", name,
                        refills_of(line_a, ar_index), line_a));
  expected[1]++;
  expected[4]++;
  check_held_counters(base, expected, {name, ", after the next read"});

  held_trace_on = 1'b0;
  if (error_total() != start_errors) begin
    $display("%s: requests of line %h, failing beat at %0d", name, line_a, failure);
    foreach (held_messages[i]) $display("  failed: %s", held_messages[i]);
    foreach (held_trace[i]) $display("  %s", held_trace[i]);
  end
endtask
