module ctx_bank_clear (
  input  logic       clk,
  input  logic       reset,
  output logic       clearing,
  output logic [5:0] clear_set,
  output logic       clear_done
);

  assign clear_done = clearing && clear_set == 6'd63;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing <= 1'b1;
      clear_set <= 6'd0;
    end else if (clearing) begin
      clearing <= !clear_done;
      clear_set <= clear_set + 6'd1;
    end
  end

endmodule
