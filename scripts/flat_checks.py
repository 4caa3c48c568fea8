#!/usr/bin/env python3
"""Flat timing, clock insertion delay and skew, and clock-tree slew of the whole hierarchy, from sign-off's runs."""

import argparse
import glob
import os
import statistics
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "flat_session.tcl"
KIT = "$FLOW_HOME/platforms/asap7/lib/NLDM"
KIT_LIBS = ["asap7sc7p5t_SEQ_{vt}_{corner}_nldm_*.lib", "asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib.gz"]
FLAVOURS = ["LVT", "RVT", "SLVT"]


class Failure(Exception):
    pass


def kit_libs(corner, macros):
    folder = os.path.expandvars(KIT)
    if "$" in folder or not os.path.isdir(folder):
        raise Failure(f"the kit's Liberty folder {folder} is missing (is FLOW_HOME set?)")
    libs = []
    for vt in FLAVOURS:
        for pattern in KIT_LIBS:
            libs += sorted(glob.glob(f"{folder}/{pattern.format(vt=vt, corner=corner)}"))
    if not libs:
        raise Failure(f"no kit Liberty for corner {corner}")
    for macro in macros:
        path = Path(folder) / f"{macro}.lib"
        if not path.exists():
            raise Failure(f"no Liberty for macro {macro}")
        libs.append(str(path))
    return libs


def level_files(folder, corner):
    folder = Path(folder)
    netlist, spef = folder / "layout" / "final.v", folder / "parasitics" / f"{corner}.spef"
    for path in (netlist, spef):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    return netlist, spef


def measure(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.tsv"):
        old.unlink()
    blocks = [entry.split("=", 1) for entry in args.block]
    modes = [entry.split("=", 1) for entry in args.mode]
    if not modes or not args.corner:
        raise Failure("name at least one mode and one corner")
    for mode, sdc in modes:
        for corner in args.corner:
            netlist, spef = level_files(args.level, corner)
            block_files = [(master, *level_files(folder, corner)) for master, folder in blocks]
            environment = dict(os.environ)
            environment.update({
                "FLAT_TOP": args.top,
                "FLAT_LIBS": " ".join(kit_libs(corner, args.macro)),
                "FLAT_NETLISTS": " ".join(str(path) for path in [netlist] + [one[1] for one in block_files]),
                "FLAT_TOP_SPEF": str(spef),
                "FLAT_BLOCKS": " ".join(f"{master} {block_spef}" for master, _, block_spef in block_files),
                "FLAT_SDC": " ".join(str(Path(one).resolve()) for one in sdc.split(",")),
                "FLAT_MODE": mode,
                "FLAT_CORNER": corner,
                "FLAT_OUT": str(out / f"{mode}_{corner}.tsv"),
            })
            log = out / f"{mode}_{corner}.log"
            with open(log, "w") as handle:
                try:
                    result = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION)], env=environment, stdout=handle,
                                            stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
                except subprocess.TimeoutExpired:
                    raise Failure(f"{mode} at {corner} timed out after {args.timeout} s; see {log}")
            rows = read_rows(out / f"{mode}_{corner}.tsv")
            if result.returncode != 0 or "end" not in rows:
                raise Failure(f"the session for {mode} at {corner} failed; see {log}")
            print(f"measured {mode} at {corner}")


def read_rows(path):
    if not path.is_file():
        return {}
    rows = {}
    for line in path.read_text().splitlines():
        kind, *fields = line.split("\t")
        rows.setdefault(kind, []).append(fields)
    return rows


def sessions(folder, modes=None):
    """{(mode, corner): rows} of every finished session; a folder with none, or a cut one, cannot be judged."""
    found = {}
    paths = sorted(Path(folder).glob("*.tsv"))
    if not paths:
        raise Failure(f"no measurements in {folder}; run 'measure' first")
    for path in paths:
        rows = read_rows(path)
        if "end" not in rows:
            raise Failure(f"{path} is cut off")
        mode, corner = rows["end"][0]
        if modes is None or mode in modes:
            found[mode, corner] = rows
    if not found:
        raise Failure(f"no measurements of the modes {', '.join(modes)} in {folder}")
    return found


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unreadable {what}: {text!r}")


def judge_timing(args):
    misses = []
    for (mode, corner), rows in sorted(sessions(args.measured).items()):
        slack = {side: (number(worst, "slack"), number(total, "total negative slack")) for side, worst, total in rows.get("slack", [])}
        if set(slack) != {"max", "min"}:
            raise Failure(f"{mode} at {corner}: the slack rows are missing")
        for side, label in (("max", "setup"), ("min", "hold")):
            worst, total = slack[side]
            if abs(worst) > 1e20:
                raise Failure(f"{mode} at {corner}: no {label} path was timed")
            print(f"FIGURE flat_{label}_slack_ps_{mode}_{corner} {worst:.1f}")
            print(f"FIGURE flat_{label}_tns_ps_{mode}_{corner} {total:.1f}")
            if worst < 0:
                worst_paths = [row for row in rows.get("path", []) if row[0] == side and number(row[3], "slack") < 0][:5]
                misses.append(f"{mode} at {corner}: {label} slack {worst:.1f} ps, total {total:.1f} ps")
                misses += [f"  {start} -> {end} {number(slack_text, 'slack'):.1f} ps" for _, start, end, slack_text in worst_paths]
    return misses


def judge_insertion(args):
    limits = {}
    for entry in args.clock:
        name, limit = entry.split("=")
        limits[name] = float(limit)
    misses = []
    for (mode, corner), rows in sorted(sessions(args.measured, args.mode).items()):
        if "clock" not in rows:
            raise Failure(f"{mode} at {corner}: no clock rows; measure again with the present session")
        # A generated clock's registers count for it alone, and a register behind its source (the divider) is part
        # of the tree, as a clock generator, and no leaf of the master clock.
        generated = {name for name, flag in rows["clock"] if flag == "1"}
        generators = {cell for _, cell in rows.get("generator", [])}
        generated_pins = {pin for clock, pin, *_ in rows.get("sink", []) if clock in generated}
        arrivals = {}
        for clock, pin, cell, early, late in rows.get("sink", []):
            if clock not in generated and (pin in generated_pins or pin.rsplit("/", 1)[0] in generators):
                continue
            arrivals.setdefault(clock, []).append((number(early, "arrival") + number(late, "arrival")) / 2)
        for cell in sorted(generators):
            print(f"  {mode} at {corner}: {cell} is a clock generator, outside the skew of its master clock")
        for clock, limit in limits.items():
            times = arrivals.get(clock)
            if not times:
                raise Failure(f"{mode} at {corner}: clock {clock} reaches no register")
            latest, earliest, mean = max(times), min(times), statistics.mean(times)
            skew = latest - earliest
            insertion = max(latest, mean + skew / 2)
            print(f"FIGURE flat_insertion_ps_{clock}_{corner} {insertion:.1f}")
            print(f"FIGURE flat_skew_ps_{clock}_{corner} {skew:.1f}")
            print(f"  {clock} at {corner}: {len(times)} sinks, earliest {earliest:.1f}, mean {mean:.1f}, latest {latest:.1f} ps")
            if insertion > limit:
                misses.append(f"{mode} at {corner}: {clock} insertion delay {insertion:.1f} ps (at most {limit:g})")
            if skew > args.skew:
                misses.append(f"{mode} at {corner}: {clock} skew {skew:.1f} ps (at most {args.skew:g})")
    return misses


def judge_slew(args):
    misses = []
    for (mode, corner), rows in sorted(sessions(args.measured).items()):
        pins = rows.get("slew", [])
        if not pins:
            raise Failure(f"{mode} at {corner}: no clock tree pin was found")
        over = []
        worst = 0.0
        for pin, cell, rise, fall in pins:
            slew = max(number(rise, "slew"), number(fall, "slew"))
            worst = max(worst, slew)
            if slew > args.limit:
                over.append((slew, pin, cell))
        print(f"FIGURE flat_clock_slew_ps_{mode}_{corner} {worst:.1f}")
        print(f"  {mode} at {corner}: {len(pins)} clock tree pins")
        if over:
            misses.append(f"{mode} at {corner}: {len(over)} clock tree pins over {args.limit:g} ps")
            misses += [f"  {pin} ({cell}) {slew:.1f} ps" for slew, pin, cell in sorted(over, reverse=True)[:10]]
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("measure")
    one.add_argument("--top", required=True)
    one.add_argument("--level", required=True, help="the top's sign-off run folder")
    one.add_argument("--block", action="append", default=[], help="MASTER=FOLDER of a hardened block's run")
    one.add_argument("--mode", action="append", default=[], help="MODE=SDC[,SDC...]")
    one.add_argument("--corner", action="append", default=[])
    one.add_argument("--macro", action="append", default=[], help="a kit macro whose Liberty is read")
    one.add_argument("--timeout", type=int, default=3600)
    one.add_argument("--out", required=True)
    one = commands.add_parser("timing")
    one.add_argument("--measured", required=True)
    one = commands.add_parser("insertion")
    one.add_argument("--measured", required=True)
    one.add_argument("--mode", action="append", default=[], required=True)
    one.add_argument("--clock", action="append", default=[], required=True, help="CLOCK=PS, the insertion delay limit")
    one.add_argument("--skew", type=float, required=True)
    one = commands.add_parser("slew")
    one.add_argument("--measured", required=True)
    one.add_argument("--limit", type=float, required=True)
    args = parser.parse_args()
    try:
        if args.command == "measure":
            measure(args)
            return 0
        misses = {"timing": judge_timing, "insertion": judge_insertion, "slew": judge_slew}[args.command](args)
    except Failure as failure:
        print(f"FAIL {args.command}: {failure}")
        return 1
    for line in misses:
        print(line)
    print(f"{'FAIL' if misses else 'PASS'} {args.command}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
