#!/usr/bin/env python3
"""Writes a two-level netlist in which half the cells of the block are SLVT."""

import sys
from pathlib import Path


def main(out):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "block.v").write_text("""module slvt_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;
  wire fast;
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk), .D(d), .QN(middle));
  BUFx2_ASAP7_75t_SL quick (.A(middle), .Y(fast));
  INVx1_ASAP7_75t_SL turn (.A(fast), .Y(q));
  TAPCELL_ASAP7_75t_L tap ();
endmodule
""")
    (out / "top.v").write_text("""module slvt_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire [1:0] inner;
  slvt_block u_block0 (.clk(clk), .d(d), .q(inner[0]));
  slvt_block u_block1 (.clk(clk), .d(inner[0]), .q(inner[1]));
  BUFx2_ASAP7_75t_L out (.A(inner[1]), .Y(q));
  fakeram7_64x28 u_macro (.clk(clk));
endmodule
""")
    print(f"case written to {out}")


if __name__ == "__main__":
    main(sys.argv[1])
