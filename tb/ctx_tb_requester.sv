module ctx_tb_requester
  import ctx_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  output logic         req_valid,
  input  logic         req_ready,
  output logic         req_write,
  output logic [29:0]  req_line_addr,
  output logic [3:0]   req_sector_mask,
  output logic [5:0]   req_id,
  output logic [511:0] req_wdata,
  input  logic         rsp_valid,
  input  logic [5:0]   rsp_id,
  input  logic [511:0] rsp_rdata,
  input  logic         rsp_error
);

  localparam int HISTORY_LIMIT = 256;
  localparam int EXPECTED_WORDS = 8192;

  typedef struct {
    logic [511:0] expected;
    int           expect_mode;
    bit           has_alternate;
    logic [511:0] alternate;
    logic [3:0]   uncertain;
    logic [511:0] uncertain_value;
    int           file_index;
    longint       accept_cycle;
    logic [29:0]  line;
    int           window;
    int           number;
  } outstanding_t;

  int errors = 0;
  int bubble_percent = 0;
  longint cycle = 0;
  logic [31:0] random_state = 32'h2468_ace1;

  // request stream
  request_t     queue [$];
  int           next_sequence = 0;
  bit           presented = 1'b0;
  logic [5:0]   presented_id = '0;
  logic [5:0]   id_pointer = '0;
  outstanding_t outstanding [64];
  bit           outstanding_valid [64];

  // line contents by the order rules
  logic [511:0] shadow [logic [29:0]];
  logic [511:0] history [logic [29:0]][$];
  int           history_written [logic [29:0]];
  logic [511:0] host_copy [logic [29:0]];

  // after a write error, sectors not written since read as the failed burst's data or host memory's
  logic [3:0]   uncertain [logic [29:0]];
  logic [511:0] uncertain_value [logic [29:0]];
  bit           write_failed [logic [29:0]];

  // results by request number number
  bit           response_seen [int];
  bit           response_error [int];
  logic [511:0] response_data [int];
  longint       response_latency [int];
  longint       accept_cycle_of [int];

  // counts since the last rst_n
  longint reads_accepted = 0;
  longint writes_accepted = 0;
  longint responses = 0;
  longint error_responses = 0;
  longint total_accepted = 0;
  longint last_accept_cycle = 0;
  longint last_response_cycle = 0;

  // workload windows
  longint window_start [4];
  longint window_end [4];
  longint window_count [4];
  longint window_max_latency [4];
  longint window_reads [4];

  // expected read results from the reference model
  logic [519:0] expected_words [EXPECTED_WORDS];

  initial begin
    req_valid = 1'b0;
    req_write = 1'b0;
    req_line_addr = '0;
    req_sector_mask = '0;
    req_id = '0;
    req_wdata = '0;
    for (int i = 0; i < 64; i++) outstanding_valid[i] = 1'b0;
    for (int i = 0; i < 4; i++) begin
      window_start[i] = -1;
      window_end[i] = -1;
      window_count[i] = 0;
      window_max_latency[i] = 0;
      window_reads[i] = 0;
    end
    for (int i = 0; i < EXPECTED_WORDS; i++) expected_words[i] = '0;
  end

  task automatic report(string message);
    errors++;
    if (errors <= 30) $display("ERROR %0t requests: %s", $time, message);
  endtask

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (high <= low) return low;
    return low + int'(random_state % (high - low + 1));
  endfunction

  task automatic seed(int value);
    random_state = mix(value + 32'h2000) | 32'h1;
  endtask

  task automatic load_expected(string file);
    $readmemh(file, expected_words);
  endtask

  // contents of host memory as the bench has seen them written
  function automatic logic [511:0] host_line(logic [29:0] line);
    if (host_copy.exists(line)) return host_copy[line];
    return initial_line(line);
  endfunction

  function automatic logic [511:0] line_value(logic [29:0] line);
    if (!shadow.exists(line)) begin
      shadow[line] = host_line(line);
      history[line].push_back(shadow[line]);
      history_written[line] = 0;
    end
    return shadow[line];
  endfunction

  // a directed test states a line's contents after an error lost data
  task automatic set_line(logic [29:0] line, logic [511:0] value);
    void'(line_value(line));
    uncertain.delete(line);
    shadow[line] = value;
    history[line].push_back(value);
  endtask

  function automatic int push(request_t request);
    request.number = next_sequence;
    next_sequence++;
    queue.push_back(request);
    return request.number;
  endfunction

  function automatic int push_read(logic [29:0] line, int expect_mode);
    request_t request;
    request.write = 1'b0;
    request.mask = 4'h0;
    request.line = line;
    request.data = '0;
    request.expect_mode = expect_mode;
    request.has_alternate = 1'b0;
    request.alternate = '0;
    request.file_index = -1;
    request.window = 0;
    request.window_first = 1'b0;
    request.window_last = 1'b0;
    return push(request);
  endfunction

  // a read whose result may also be the given older contents, after an error lost the newer ones
  function automatic int push_read_or(logic [29:0] line, logic [511:0] alternate);
    request_t request;
    request.write = 1'b0;
    request.mask = 4'h0;
    request.line = line;
    request.data = '0;
    request.expect_mode = EXPECT_DATA;
    request.has_alternate = 1'b1;
    request.alternate = alternate;
    request.file_index = -1;
    request.window = 0;
    request.window_first = 1'b0;
    request.window_last = 1'b0;
    return push(request);
  endfunction

  function automatic int push_write(logic [29:0] line, logic [3:0] mask, logic [511:0] data);
    request_t request;
    request.write = 1'b1;
    request.mask = mask;
    request.line = line;
    request.data = data;
    request.expect_mode = EXPECT_DATA;
    request.has_alternate = 1'b0;
    request.alternate = '0;
    request.file_index = -1;
    request.window = 0;
    request.window_first = 1'b0;
    request.window_last = 1'b0;
    return push(request);
  endfunction

  function automatic int outstanding_count();
    int n;
    n = 0;
    for (int i = 0; i < 64; i++)
      if (outstanding_valid[i]) n++;
    return n;
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && outstanding_count() == 0;
  endfunction

  // every read in flight is lost to a core reset, and the lines lose what the banks held
  task automatic core_reset();
    for (int i = 0; i < 64; i++)
      if (outstanding_valid[i]) begin
        outstanding_valid[i] = 1'b0;
      end
    shadow.delete();
    history.delete();
    history_written.delete();
    uncertain.delete();
    uncertain_value.delete();
    write_failed.delete();
    reads_accepted = 0;
    writes_accepted = 0;
    responses = 0;
    error_responses = 0;
    presented = 1'b0;
  endtask

  function automatic bit sector_known(logic [29:0] line, int s, logic [127:0] value);
    if (uncertain.exists(line) && uncertain[line][s] && uncertain_value[line][128*s +: 128] == value) return 1'b1;
    foreach (history[line][i])
      if (history[line][i][128*s +: 128] == value) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_writeback(write_record_t record);
    int found;
    int older;
    logic [511:0] value;
    logic [511:0] host;
    if (!record.last_ok) report($sformatf("write burst of line %h has wlast on the wrong beat", record.line));
    if (!history.exists(record.line)) begin
      report($sformatf("write of line %h, which was not written since reset", record.line));
    end else if (write_failed.exists(record.line)) begin
      for (int s = 0; s < 4; s++)
        if (!sector_known(record.line, s, record.data[128*s +: 128]))
          report($sformatf("write of line %h carries sector %0d data that it never held", record.line, s));
    end else begin
      found = -1;
      older = -1;
      for (int i = 0; i < history[record.line].size(); i++)
        if (history[record.line][i] == record.data) begin
          if (i >= history_written[record.line] && found < 0) found = i;
          else if (i < history_written[record.line]) older = i;
        end
      if (found >= 0) history_written[record.line] = found;
      else if (older >= 0) report($sformatf("write of line %h carries older data than its previous write", record.line));
      else report($sformatf("write of line %h carries data that the line never held", record.line));
    end
    if (history.exists(record.line)) begin
      value = line_value(record.line);
      host = host_line(record.line);
      if (record.resp[1]) begin
        if (!uncertain.exists(record.line)) begin
          uncertain[record.line] = 4'h0;
          uncertain_value[record.line] = '0;
        end
        for (int s = 0; s < 4; s++)
          if (value[128*s +: 128] == record.data[128*s +: 128]) begin
            uncertain[record.line][s] = 1'b1;
            uncertain_value[record.line][128*s +: 128] = host[128*s +: 128];
          end
        write_failed[record.line] = 1'b1;
      end else if (uncertain.exists(record.line)) begin
        for (int s = 0; s < 4; s++)
          if (uncertain[record.line][s]) value[128*s +: 128] = record.data[128*s +: 128];
        uncertain.delete(record.line);
        shadow[record.line] = value;
        history[record.line].push_back(value);
      end
    end
    if (!record.resp[1]) host_copy[record.line] = record.data;
  endtask

  task automatic accept(request_t request, logic [5:0] id);
    logic [511:0] value;
    total_accepted++;
    last_accept_cycle = cycle;
    accept_cycle_of[request.number] = cycle;
    if (request.window > 0) begin
      window_count[request.window]++;
      if (request.window_first) window_start[request.window] = cycle;
      if (request.window_last) window_end[request.window] = cycle;
    end
    if (request.write) begin
      writes_accepted++;
      value = line_value(request.line);
      for (int s = 0; s < 4; s++)
        if (request.mask[s]) value[128*s +: 128] = request.data[128*s +: 128];
      if (uncertain.exists(request.line)) uncertain[request.line] &= ~request.mask;
      if (request.mask != 4'h0) begin
        shadow[request.line] = value;
        history[request.line].push_back(value);
        if (history[request.line].size() > HISTORY_LIMIT) begin
          void'(history[request.line].pop_front());
          if (history_written[request.line] > 0) history_written[request.line]--;
        end
      end
    end else begin
      reads_accepted++;
      if (outstanding_valid[id]) report($sformatf("bench reused id %0d", id));
      outstanding_valid[id] = 1'b1;
      outstanding[id].expected = line_value(request.line);
      outstanding[id].expect_mode = request.expect_mode;
      outstanding[id].has_alternate = request.has_alternate;
      outstanding[id].alternate = request.alternate;
      outstanding[id].uncertain = uncertain.exists(request.line) ? uncertain[request.line] : 4'h0;
      outstanding[id].uncertain_value = uncertain.exists(request.line) ? uncertain_value[request.line] : '0;
      outstanding[id].file_index = request.file_index;
      outstanding[id].accept_cycle = cycle;
      outstanding[id].line = request.line;
      outstanding[id].window = request.window;
      outstanding[id].number = request.number;
      if (request.window > 0) window_reads[request.window]++;
    end
  endtask

  task automatic respond();
    outstanding_t record;
    longint latency;
    logic [519:0] word;
    bit good;
    bit data_good;
    if (!outstanding_valid[rsp_id]) begin
      report($sformatf("response with id %0d and no read outstanding", rsp_id));
      return;
    end
    record = outstanding[rsp_id];
    outstanding_valid[rsp_id] = 1'b0;
    responses++;
    last_response_cycle = cycle;
    if (rsp_error) error_responses++;
    latency = cycle - record.accept_cycle;
    data_good = 1'b1;
    for (int s = 0; s < 4; s++)
      if (rsp_rdata[128*s +: 128] != record.expected[128*s +: 128] &&
          !(record.uncertain[s] && rsp_rdata[128*s +: 128] == record.uncertain_value[128*s +: 128]))
        data_good = 1'b0;
    case (record.expect_mode)
      EXPECT_ERROR: good = rsp_error && rsp_rdata == '0;
      EXPECT_EITHER: good = (rsp_error && rsp_rdata == '0) || (!rsp_error && data_good);
      default: good = !rsp_error && data_good;
    endcase
    if (record.has_alternate && !rsp_error && rsp_rdata == record.alternate) good = 1'b1;
    if (!good) begin
      int differing;
      differing = 0;
      for (int s = 3; s >= 0; s--)
        if (rsp_rdata[128*s +: 128] != record.expected[128*s +: 128]) differing = s;
      report($sformatf("read %0d of line %h (id %0d): error %0d, sector %0d %h, expected mode %0d sector %h",
                       record.number, record.line, rsp_id, rsp_error, differing, rsp_rdata[128*differing +: 128],
                       record.expect_mode, record.expected[128*differing +: 128]));
    end
    if (record.file_index >= 0) begin
      word = expected_words[record.file_index];
      if (rsp_error != word[512] || rsp_rdata != word[511:0])
        report($sformatf("read %0d of line %h differs from the reference model's result %0d (error %0d, data %h...)",
                         record.number, record.line, record.file_index, word[512], word[511:448]));
    end
    if (record.window > 0 && latency > window_max_latency[record.window])
      window_max_latency[record.window] = latency;
    response_seen[record.number] = 1'b1;
    response_error[record.number] = rsp_error;
    response_data[record.number] = rsp_rdata;
    response_latency[record.number] = latency;
  endtask

  function automatic int free_id();
    for (int i = 0; i < 64; i++) begin
      logic [5:0] candidate;
      candidate = id_pointer + i[5:0];
      if (!outstanding_valid[candidate]) begin
        id_pointer = candidate + 6'd1;
        return candidate;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int id;
    cycle <= cycle + 1;

    // acceptance at this edge
    if (enable && !rst_n && req_ready) report("req_ready high during rst_n");
    if (req_valid && req_ready) begin
      if (queue.size() == 0) begin
        report("request accepted with an empty queue");
      end else begin
        accept(queue[0], presented_id);
        void'(queue.pop_front());
      end
      presented = 1'b0;
    end

    // responses
    if (rsp_valid) begin
      respond();
    end else if (enable && (rsp_id != '0 || rsp_rdata != '0 || rsp_error)) begin
      report("response bus not zero while rsp_valid is low");
    end

    // next request
    if (queue.size() > 0 && !(bubble_percent > 0 && random_range(0, 99) < bubble_percent)) begin
      if (!queue[0].write && !presented) begin
        id = free_id();
        if (id >= 0) begin
          presented = 1'b1;
          presented_id = id[5:0];
        end
      end
      if (queue[0].write || presented) begin
        if (queue[0].write) presented = 1'b1;
        req_valid <= 1'b1;
        req_write <= queue[0].write;
        req_line_addr <= queue[0].line;
        req_sector_mask <= queue[0].mask;
        req_id <= queue[0].write ? 6'd0 : presented_id;
        req_wdata <= queue[0].write ? queue[0].data : '0;
      end else begin
        req_valid <= 1'b0;
      end
    end else begin
      req_valid <= 1'b0;
    end
  end

  // the response bus is zero from the assertion of reset
  always @(negedge rst_n) begin
    #0.001;
    if (enable && (req_ready || rsp_valid))
      report("req_ready or rsp_valid high just after rst_n was asserted");
    if (enable && (rsp_id != '0 || rsp_rdata != '0 || rsp_error))
      report("response bus not zero just after rst_n was asserted");
  end

endmodule
