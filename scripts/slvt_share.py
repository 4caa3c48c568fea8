#!/usr/bin/env python3
"""Share of SLVT cells in each level and in the whole hierarchy, from the final netlists."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.M)
INSTANCE = re.compile(r"^\s*(\\?[\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


class Failure(Exception):
    pass


def modules(paths):
    """{module: Counter of the cells and modules that it instantiates}."""
    found = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"{path} is missing")
        text = re.sub(r"//.*", "", Path(path).read_text())
        bodies = re.split(r"^\s*endmodule\b", text, flags=re.M)
        for body in bodies:
            name = MODULE.search(body)
            if not name:
                continue
            body = body[name.end():]
            found[name[1]] = Counter(master for master, _ in INSTANCE.findall(body) if master not in KEYWORDS)
    if not found:
        raise Failure("no module was read")
    return found


def flatten(name, table, seen=()):
    """Counter of leaf cells under one module, every instance of a module counted."""
    if name in seen:
        raise Failure(f"module {name} instantiates itself")
    total = Counter()
    for master, count in table[name].items():
        if master in table:
            for leaf, number in flatten(master, table, seen + (name,)).items():
                total[leaf] += number * count
        else:
            total[master] += count
    return total


def share(cells):
    standard = {cell: count for cell, count in cells.items() if CELL.search(cell) and not PHYSICAL.match(cell)}
    total = sum(standard.values())
    if not total:
        raise Failure("no standard cell was found")
    slvt = sum(count for cell, count in standard.items() if cell.endswith("_SL"))
    return slvt, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--limit", type=float, required=True, help="percent of the cells")
    args = parser.parse_args()
    misses = []
    try:
        table = modules(args.netlist)
        if args.top not in table:
            raise Failure(f"no module {args.top} in the netlists")
        levels = [args.top] + sorted(name for name in table if name != args.top)
        for name in levels:
            own = Counter({cell: count for cell, count in table[name].items() if cell not in table})
            slvt, total = share(own)
            percent = 100.0 * slvt / total
            print(f"FIGURE slvt_pct_{name} {percent:.2f}")
            print(f"  {name}: {slvt} SLVT of {total} cells")
            if percent > args.limit:
                misses.append(f"{name}: {percent:.2f}% SLVT (at most {args.limit:g}%)")
        slvt, total = share(flatten(args.top, table))
        percent = 100.0 * slvt / total
        print(f"FIGURE slvt_pct_all {percent:.2f}")
        print(f"  whole hierarchy: {slvt} SLVT of {total} cells")
        if percent > args.limit:
            misses.append(f"whole hierarchy: {percent:.2f}% SLVT (at most {args.limit:g}%)")
    except Failure as failure:
        print(f"FAIL slvt: {failure}")
        return 1
    for line in misses:
        print(line)
    print(f"{'FAIL' if misses else 'PASS'} slvt")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
