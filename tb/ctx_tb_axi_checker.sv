module ctx_tb_axi_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         enable,
  input logic         awvalid,
  input logic         awready,
  input logic [3:0]   awid,
  input logic [35:0]  awaddr,
  input logic [7:0]   awlen,
  input logic [2:0]   awsize,
  input logic [1:0]   awburst,
  input logic         awlock,
  input logic [3:0]   awcache,
  input logic [2:0]   awprot,
  input logic         wvalid,
  input logic         wready,
  input logic [255:0] wdata,
  input logic [31:0]  wstrb,
  input logic         wlast,
  input logic         bvalid,
  input logic         bready,
  input logic [3:0]   bid,
  input logic         arvalid,
  input logic         arready,
  input logic [3:0]   arid,
  input logic [35:0]  araddr,
  input logic [7:0]   arlen,
  input logic [2:0]   arsize,
  input logic [1:0]   arburst,
  input logic         arlock,
  input logic [3:0]   arcache,
  input logic [2:0]   arprot,
  input logic         rvalid,
  input logic         rready,
  input logic [3:0]   rid,
  input logic         rlast
);

  typedef struct {
    logic [3:0]  id;
    logic [29:0] line;
    bit          accepted;
    bit          b_seen;
  } write_t;

  int errors = 0;
  write_t writes [$];
  bit     read_busy [16];
  int     read_beats [16];
  int     w_beat = 0;
  int     aw_accepted = 0;
  int     w_accepted = 0;
  bit     aw_pending = 1'b0;
  bit     w_pending = 1'b0;
  bit     ar_pending = 1'b0;
  bit     b_pending = 1'b0;
  logic [3:0]   last_awid = '0;
  logic [35:0]  last_awaddr = '0;
  logic [255:0] last_wdata = '0;
  logic         last_wlast = 1'b0;
  logic [3:0]   last_arid = '0;
  logic [35:0]  last_araddr = '0;

  task automatic report(string message);
    errors++;
    if (errors <= 20) $display("ERROR %0t axi: %s", $time, message);
  endtask

  task automatic clear_state();
    writes.delete();
    for (int i = 0; i < 16; i++) begin
      read_busy[i] = 1'b0;
      read_beats[i] = 0;
    end
    w_beat = 0;
    aw_accepted = 0;
    w_accepted = 0;
    aw_pending = 1'b0;
    w_pending = 1'b0;
    ar_pending = 1'b0;
    b_pending = 1'b0;
  endtask

  initial clear_state();

  // outputs low from the assertion of reset
  always @(negedge rst_n) begin
    #0.001;
    if (enable && (awvalid || wvalid || arvalid || bready || rready))
      report("valid or ready output high just after rst_n was asserted");
  end

  always @(posedge clk) begin
    if (!enable) begin
      clear_state();
    end else if (!rst_n) begin
      if (awvalid || wvalid || arvalid || bready || rready)
        report("valid or ready output high during rst_n");
      clear_state();
    end else begin

      // valid held until ready, payload stable
      if (aw_pending && (!awvalid || awid != last_awid || awaddr != last_awaddr))
        report("awvalid or AW payload changed before awready");
      if (w_pending && (!wvalid || wdata != last_wdata || wlast != last_wlast))
        report("wvalid or W payload changed before wready");
      if (ar_pending && (!arvalid || arid != last_arid || araddr != last_araddr))
        report("arvalid or AR payload changed before arready");

      // burst form
      if (awvalid && (awlen != 8'd1 || awsize != 3'd5 || awburst != 2'd1 || awlock || awcache != 4'b0011 ||
                      awprot != 3'b000 || awaddr[5:0] != 6'd0))
        report($sformatf("AW burst form wrong (len %0d size %0d burst %0d addr %h)", awlen, awsize, awburst, awaddr));
      if (arvalid && (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1 || arlock || arcache != 4'b0011 ||
                      arprot != 3'b000 || araddr[5:0] != 6'd0))
        report($sformatf("AR burst form wrong (len %0d size %0d burst %0d addr %h)", arlen, arsize, arburst, araddr));
      if (wvalid && wstrb != '1)
        report($sformatf("wstrb %h is not all ones", wstrb));

      // a new write address: one write of a line at a time
      if (awvalid && !aw_pending) begin
        if (w_accepted < 2 * aw_accepted)
          report("AW issued before both W beats of the previous burst were accepted");
        foreach (writes[i])
          if (writes[i].line == awaddr[35:6])
            report($sformatf("second write of line %h while one is outstanding", awaddr[35:6]));
        writes.push_back('{id: awid, line: awaddr[35:6], accepted: 1'b0, b_seen: 1'b0});
      end
      if (awvalid && awready) begin
        aw_accepted++;
        foreach (writes[i])
          if (!writes[i].accepted && writes[i].line == awaddr[35:6]) begin
            writes[i].accepted = 1'b1;
            break;
          end
      end

      // a new refill: id form, id reuse, no write of the line outstanding
      if (arvalid && !ar_pending) begin
        if (arid[3:2] != araddr[7:6])
          report($sformatf("arid %h does not carry the bank of line %h", arid, araddr[35:6]));
        if (read_busy[arid])
          report($sformatf("arid %h reused before both beats of its refill were received", arid));
        foreach (writes[i])
          if (writes[i].line == araddr[35:6] && !writes[i].b_seen)
            report($sformatf("refill of line %h issued while a write of it is outstanding", araddr[35:6]));
      end
      if (arvalid && arready) begin
        read_busy[arid] = 1'b1;
        read_beats[arid] = 0;
      end

      // W beats
      if (wvalid && wready) begin
        w_accepted++;
        if (wlast != (w_beat == 1))
          report($sformatf("wlast %0d on beat %0d of a burst", wlast, w_beat));
        w_beat = (w_beat == 1) ? 0 : 1;
      end

      // write responses end a write
      if (bvalid && !b_pending) begin
        bit found;
        found = 1'b0;
        foreach (writes[i])
          if (!found && writes[i].accepted && !writes[i].b_seen && writes[i].id == bid) begin
            writes[i].b_seen = 1'b1;
            found = 1'b1;
          end
        if (!found) report($sformatf("bvalid with bid %h and no write outstanding", bid));
      end
      if (bvalid && bready) begin
        foreach (writes[i])
          if (writes[i].b_seen && writes[i].id == bid) begin
            writes.delete(i);
            break;
          end
      end

      // read data
      if (rvalid && rready) begin
        if (!read_busy[rid]) report($sformatf("R beat for rid %h with no refill outstanding", rid));
        read_beats[rid]++;
        if (rlast != (read_beats[rid] == 2)) report("rlast not on the second beat");
        if (rlast) read_busy[rid] = 1'b0;
      end

      aw_pending = awvalid && !awready;
      w_pending = wvalid && !wready;
      ar_pending = arvalid && !arready;
      b_pending = bvalid && !bready;
      last_awid = awid;
      last_awaddr = awaddr;
      last_wdata = wdata;
      last_wlast = wlast;
      last_arid = arid;
      last_araddr = araddr;
    end
  end

endmodule
