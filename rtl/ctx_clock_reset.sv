module ctx_clock_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic reg_clk,
  output logic reg_clk_out,
  output logic core_reset_n,
  output logic reg_reset_n
);

  logic       core_sync_n;
  logic       reg_core_sync_n;
  logic       reg_sync_n;
  logic       divider_clear_n;
  logic       divider_q;
  logic       divided_clk;
  logic [1:0] core_retime_q;
  logic [1:0] reg_retime_q;

  // both resets seen on the core clock
  ctx_sync #(
    .STAGES(3)
  ) u_core_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .data_in (1'b1),
    .data_out(core_sync_n)
  );

  ctx_sync #(
    .STAGES(3)
  ) u_reg_core_sync (
    .clk     (clk),
    .clear_n (reg_rst_n),
    .data_in (1'b1),
    .data_out(reg_core_sync_n)
  );

  // divider
  assign divider_clear_n = core_sync_n | reg_core_sync_n;

  always_ff @(posedge clk or negedge divider_clear_n) begin
    if (!divider_clear_n) begin
      divider_q <= 1'b0;
    end else begin
      divider_q <= !divider_q;
    end
  end

  BUFx4_ASAP7_75t_L u_reg_clk_buffer (
    .A(divider_q),
    .Y(divided_clk)
  );

  ctx_clock_mux u_reg_clk_mux (
    .clk_func   (divided_clk),
    .clk_test   (clk),
    .select_test(test_mode),
    .clk_out    (reg_clk)
  );

  assign reg_clk_out = reg_clk;

  // core reset retiming
  always_ff @(posedge clk) begin
    core_retime_q <= {core_retime_q[0], core_sync_n};
  end

  // register reset synchronizer and retiming
  ctx_sync #(
    .STAGES(3)
  ) u_reg_sync (
    .clk     (reg_clk),
    .clear_n (reg_rst_n),
    .data_in (1'b1),
    .data_out(reg_sync_n)
  );

  // The register clock stops while the divider is cleared, so these two flops are cleared with it. The register
  // domain then starts in reset at the first edge of its restarted clock, whatever its power-up state.
  always_ff @(posedge reg_clk or negedge divider_clear_n) begin
    if (!divider_clear_n) begin
      reg_retime_q <= 2'b00;
    end else begin
      reg_retime_q <= {reg_retime_q[0], reg_sync_n};
    end
  end

  // test bypass
  assign core_reset_n = test_mode ? rst_n : core_retime_q[1];
  assign reg_reset_n = test_mode ? reg_rst_n : reg_retime_q[1];

endmodule
