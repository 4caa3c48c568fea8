#!/usr/bin/env python3
"""Writes a two-level case with a setup miss, a skewed clock and a slow clock edge, as sign-off run folders."""

import sys
from pathlib import Path

BUFFER = "BUFx2_ASAP7_75t_L"
FLOP = "DFFHQNx1_ASAP7_75t_L"


def spef(design, nets):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "0"', '*VENDOR "0"', '*PROGRAM "0"', '*VERSION "0"',
             '*DESIGN_FLOW "0"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]
    for net, driver, load, farads in nets:
        lines += [f"*D_NET {net} {farads}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP", f"1 {driver} {farads / 2}",
                  f"2 {load} {farads / 2}", "*RES", f"1 {driver} {load} 20", "*END", ""]
    return "\n".join(lines)


def main(out):
    out = Path(out)
    top, block = out / "flat_top", out / "flat_block"
    for level in (top, block):
        (level / "layout").mkdir(parents=True, exist_ok=True)
        (level / "parasitics").mkdir(parents=True, exist_ok=True)

    # the block: two flops in a row
    (block / "layout" / "final.v").write_text(f"""module flat_block (clk, d, q);
  input clk;
  input d;
  output q;
  wire middle;
  {FLOP} first (.CLK(clk), .D(d), .QN(middle));
  {FLOP} second (.CLK(clk), .D(middle), .QN(q));
endmodule
""")
    (block / "parasitics" / "SS.spef").write_text(spef("flat_block", [("middle", "first:QN", "second:D", 1.0)]))

    # the top: block 1 clocked through twelve buffers, one of them heavily loaded, and a long data path
    clock = [f"  {BUFFER} clock_{k} (.A({'clk' if k == 0 else f'clock_net_{k - 1}'}), .Y(clock_net_{k}));" for k in range(12)]
    data = [f"  {BUFFER} data_{k} (.A({'launch' if k == 0 else f'data_net_{k - 1}'}), .Y(data_net_{k}));" for k in range(10)]
    (top / "layout" / "final.v").write_text(f"""module flat_top (clk, d, q0, q1);
  input clk;
  input d;
  output q0;
  output q1;
  wire launch;
  wire {', '.join([f'clock_net_{k}' for k in range(12)] + [f'data_net_{k}' for k in range(10)])};
  {FLOP} source (.CLK(clk), .D(d), .QN(launch));
{chr(10).join(clock + data)}
  flat_block u_block0 (.clk(clk), .d(data_net_9), .q(q0));
  flat_block u_block1 (.clk(clock_net_11), .d(data_net_9), .q(q1));
endmodule
""")
    (top / "parasitics" / "SS.spef").write_text(spef("flat_top", [("clock_net_5", "clock_5:Y", "clock_6:A", 40.0)]))
    print(f"case written to {out}")


if __name__ == "__main__":
    main(sys.argv[1])
