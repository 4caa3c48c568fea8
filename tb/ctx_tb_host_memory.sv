module ctx_tb_host_memory
  import ctx_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [35:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [35:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [3:0]  id;
    logic [29:0] line;
  } address_t;

  typedef struct {
    logic [3:0]  id;
    logic [29:0] line;
    logic [1:0]  resp;
    longint      due;
    bit          held;
  } response_t;

  typedef struct {
    logic [3:0]   id;
    logic [29:0]  line;
    logic [511:0] data;
    longint       due;
    int           beat;
    logic [1:0]   error_beats;
    logic [1:0]   error_resp;
    bit           error_seen;
  } refill_t;

  // stall and latency settings, changed by the tests
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int b_valid_percent = 100;
  int read_latency_min = 8;
  int read_latency_max = 8;
  int b_delay_min = 2;
  int b_delay_max = 2;
  bit r_interleave = 1'b0;
  int exokay_percent = 0;
  bit hold_b_all = 1'b0;
  bit hold_b_line_on = 1'b0;
  logic [29:0] hold_b_line = '0;

  // injected errors, one refill or one write each
  logic [1:0] r_error_resp [logic [29:0]];
  logic [1:0] r_error_beats [logic [29:0]];
  logic [1:0] b_error_resp [logic [29:0]];

  // contents and logs
  logic [511:0]  contents [logic [29:0]];
  write_record_t write_log [$];
  logic [29:0]   aw_lines [$];
  logic [3:0]    aw_ids [$];
  logic [29:0]   ar_lines [$];
  longint        ar_count = 0;
  longint        aw_count = 0;
  longint        write_count = 0;
  longint        r_error_count = 0;
  longint        b_error_count = 0;
  longint        cycle = 0;
  longint        write_done_cycle [logic [29:0]];
  longint        r_error_cycle = -1;
  longint        r_failure_cycle [logic [29:0]];

  address_t      aw_queue [$];
  logic [255:0]  w_queue [$];
  bit            w_last_queue [$];
  response_t     b_pending [$];
  refill_t       r_pending [$];

  logic          awready_q = 1'b0;
  logic          wready_q = 1'b0;
  logic          arready_q = 1'b0;
  logic          bvalid_q = 1'b0;
  logic [3:0]    bid_q = '0;
  logic [1:0]    bresp_q = '0;
  int            b_current = -1;
  logic          rvalid_q = 1'b0;
  logic [3:0]    rid_q = '0;
  logic [255:0]  rdata_q = '0;
  logic [1:0]    rresp_q = '0;
  logic          rlast_q = 1'b0;
  int            r_current = -1;
  logic [31:0]   random_state = 32'h1234_5678;

  assign awready = awready_q & rst_n;
  assign wready = wready_q & rst_n;
  assign arready = arready_q & rst_n;
  assign bvalid = bvalid_q & rst_n;
  assign bid = bid_q;
  assign bresp = bresp_q;
  assign rvalid = rvalid_q & rst_n;
  assign rid = rid_q;
  assign rdata = rdata_q;
  assign rresp = rresp_q;
  assign rlast = rlast_q;

  function automatic logic [511:0] read_line(logic [29:0] line);
    if (contents.exists(line)) return contents[line];
    return initial_line(line);
  endfunction

  function automatic int random_range(int low, int high);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    if (high <= low) return low;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  task automatic seed(int value);
    random_state = mix(value + 32'h1000) | 32'h1;
  endtask

  task automatic inject_r_error(logic [29:0] line, int beat, logic [1:0] resp);
    r_error_resp[line] = resp;
    r_error_beats[line] = 2'b01 << beat;
  endtask

  task automatic inject_r_error_beats(logic [29:0] line, logic [1:0] beats, logic [1:0] resp);
    r_error_resp[line] = resp;
    r_error_beats[line] = beats;
  endtask

  task automatic inject_b_error(logic [29:0] line, logic [1:0] resp);
    b_error_resp[line] = resp;
  endtask

  task automatic release_b_line(logic [29:0] line);
    for (int i = 0; i < b_pending.size(); i++)
      if (b_pending[i].line == line) begin
        b_pending[i].held = 1'b0;
        b_pending[i].due = cycle;
      end
  endtask

  task automatic release_b_all();
    for (int i = 0; i < b_pending.size(); i++)
      b_pending[i].held = 1'b0;
  endtask

  function automatic bit quiet();
    return aw_queue.size() == 0 && w_queue.size() == 0 && b_pending.size() == 0 && r_pending.size() == 0;
  endfunction

  function automatic int b_pending_count(logic [29:0] line);
    int n;
    n = 0;
    foreach (b_pending[i])
      if (b_pending[i].line == line) n++;
    return n;
  endfunction

  // the oldest entry of its id that is due
  function automatic bit b_eligible(int index);
    if (b_pending[index].held || b_pending[index].due > cycle) return 1'b0;
    for (int i = 0; i < index; i++)
      if (b_pending[i].id == b_pending[index].id) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit r_eligible(int index);
    if (r_pending[index].due > cycle) return 1'b0;
    for (int i = 0; i < index; i++)
      if (r_pending[i].id == r_pending[index].id) return 1'b0;
    return 1'b1;
  endfunction

  task automatic clear_state();
    aw_queue.delete();
    w_queue.delete();
    w_last_queue.delete();
    b_pending.delete();
    r_pending.delete();
    awready_q <= 1'b0;
    wready_q <= 1'b0;
    arready_q <= 1'b0;
    bvalid_q <= 1'b0;
    rvalid_q <= 1'b0;
    rlast_q <= 1'b0;
    b_current = -1;
    r_current = -1;
  endtask

  always @(posedge clk) begin
    int candidates [$];
    int pick;
    cycle <= cycle + 1;
    if (!rst_n) begin
      clear_state();
    end else begin

      // address and data intake
      if (awvalid && awready) begin
        aw_queue.push_back('{id: awid, line: awaddr[35:6]});
        aw_lines.push_back(awaddr[35:6]);
        aw_ids.push_back(awid);
        aw_count++;
      end
      if (wvalid && wready) begin
        w_queue.push_back(wdata);
        w_last_queue.push_back(wlast);
      end
      while (aw_queue.size() > 0 && w_queue.size() >= 2) begin
        address_t address;
        write_record_t record;
        response_t response;
        address = aw_queue.pop_front();
        record.line = address.line;
        record.data[255:0] = w_queue.pop_front();
        record.data[511:256] = w_queue.pop_front();
        record.last_ok = !w_last_queue.pop_front();
        record.last_ok = record.last_ok && w_last_queue.pop_front();
        record.resp = 2'b00;
        record.cycle = cycle;
        if (b_error_resp.exists(address.line)) begin
          record.resp = b_error_resp[address.line];
          b_error_resp.delete(address.line);
          b_error_count++;
        end
        if (record.resp == 2'b00) contents[address.line] = record.data;
        if (record.resp == 2'b00 && chance(exokay_percent)) record.resp = 2'b01;
        write_log.push_back(record);
        write_done_cycle[address.line] = cycle;
        write_count++;
        response.id = address.id;
        response.line = address.line;
        response.resp = record.resp;
        response.due = cycle + random_range(b_delay_min, b_delay_max);
        response.held = hold_b_all || (hold_b_line_on && address.line == hold_b_line);
        b_pending.push_back(response);
      end

      // write responses
      if (bvalid_q && bready) begin
        b_pending.delete(b_current);
        b_current = -1;
      end
      if (!(bvalid_q && !bready)) begin
        bvalid_q <= 1'b0;
        candidates.delete();
        foreach (b_pending[i])
          if (b_eligible(i)) candidates.push_back(i);
        if (candidates.size() > 0 && chance(b_valid_percent)) begin
          pick = candidates[random_range(0, candidates.size() - 1)];
          b_current = pick;
          bvalid_q <= 1'b1;
          bid_q <= b_pending[pick].id;
          bresp_q <= b_pending[pick].resp;
        end
      end

      // refills
      if (arvalid && arready) begin
        refill_t refill;
        refill.id = arid;
        refill.line = araddr[35:6];
        refill.data = read_line(araddr[35:6]);
        refill.due = cycle + random_range(read_latency_min, read_latency_max);
        refill.beat = 0;
        refill.error_beats = 2'b00;
        refill.error_resp = 2'b00;
        refill.error_seen = 1'b0;
        if (r_error_resp.exists(refill.line)) begin
          refill.error_beats = r_error_beats[refill.line];
          refill.error_resp = r_error_resp[refill.line];
          r_error_resp.delete(refill.line);
          r_error_count++;
        end
        r_pending.push_back(refill);
        ar_lines.push_back(refill.line);
        ar_count++;
      end
      if (rvalid_q && rready) begin
        if (rresp_q[1]) r_error_cycle = cycle;
        if (rresp_q[1] && !r_pending[r_current].error_seen) begin
          r_pending[r_current].error_seen = 1'b1;
          r_failure_cycle[r_pending[r_current].line] = cycle;
        end
        r_pending[r_current].beat++;
        if (r_pending[r_current].beat == 2) begin
          r_pending.delete(r_current);
          r_current = -1;
        end
      end
      if (!(rvalid_q && !rready)) begin
        rvalid_q <= 1'b0;
        rlast_q <= 1'b0;
        pick = -1;
        if (r_current >= 0 && !r_interleave) begin
          pick = r_current;
        end else begin
          candidates.delete();
          foreach (r_pending[i])
            if (r_eligible(i)) candidates.push_back(i);
          if (candidates.size() > 0) pick = candidates[random_range(0, candidates.size() - 1)];
        end
        if (pick >= 0 && chance(r_valid_percent)) begin
          r_current = pick;
          rvalid_q <= 1'b1;
          rid_q <= r_pending[pick].id;
          rdata_q <= r_pending[pick].data[256*r_pending[pick].beat +: 256];
          rlast_q <= (r_pending[pick].beat == 1);
          rresp_q <= r_pending[pick].error_beats[r_pending[pick].beat] ? r_pending[pick].error_resp :
                     (chance(exokay_percent) ? 2'b01 : 2'b00);
        end else if (pick >= 0) begin
          r_current = pick;
        end
      end

      awready_q <= chance(aw_ready_percent);
      wready_q <= chance(w_ready_percent);
      arready_q <= chance(ar_ready_percent);
    end
  end

endmodule
