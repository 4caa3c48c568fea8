#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import sim_library  # noqa: E402
from sim_library import Failure  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "scripts" / "four_state_reset_tb.sv"
MACRO_MODELS = [ROOT / "macros" / name for name in ("fakeram7_64x256.sv", "fakeram7_64x28.sv", "fakeram_256x128.sv")]
LOCAL_MODELS = [ROOT / "sim" / name for name in ("ICGx1_ASAP7_75t_L.sv", "BUFx4_ASAP7_75t_L.sv", "OR2x2_ASAP7_75t_R.sv")]


def reset_length(interface):
    """Cycles of clk that the interface manual asks for when both resets are asserted together."""
    path = Path(interface)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    for index, line in enumerate(lines):
        if re.fullmatch(r"\s*\* - both\s*", line):
            match = re.fullmatch(r"\s*- (\d+) cycles of ``clk``\s*", lines[index + 1])
            if match:
                return int(match[1])
            raise Failure(f"{path}: the minimum length of both resets is not in cycles of clk: {lines[index + 1].strip()}")
    raise Failure(f"{path}: no row for both resets in the table of resets")


def rtl_model(args, out):
    # Icarus 13 reads neither named assignment patterns nor variable indexes into arrays of packed structs, so the
    # RTL passes the flow's own front end (read_slang) and proc alone, with no optimization or mapping
    design = Path(args.design)
    if not design.is_file():
        raise Failure(f"{design} is missing")
    rtl_dir = Path(args.rtl_dir).resolve()
    sources = []
    for name in json.loads(design.read_text())["files"]:
        path = rtl_dir / Path(name).name if name.startswith("rtl/") else ROOT / name
        if not path.is_file():
            raise Failure(f"RTL file {path} is missing")
        sources.append(str(path))
    model = out / "rtl_model.v"
    script = out / "rtl_model.ys"
    script.write_text(
        f"read_verilog -sv -lib {' '.join(str(Path(name).resolve()) for name in MACRO_MODELS + LOCAL_MODELS)}\n"
        f"read_slang --keep-hierarchy --ignore-assertions --top ctx_cache {' '.join(sources)}\n"
        "hierarchy -top ctx_cache\n"
        "proc\n"
        "bwmuxmap\n"
        f"write_verilog -noattr {model}\n"
    )
    sim_library.run(["yosys", "-q", "-s", str(script)], out / "logs" / "yosys.log", args.timeout)
    return [model] + [Path(name).resolve() for name in MACRO_MODELS + LOCAL_MODELS]


def netlist_sources(args, out):
    sources = []
    for netlist in args.netlist:
        path = Path(netlist)
        if not path.is_file():
            raise Failure(f"netlist {path} is missing")
        sources.append(path.resolve())
    cells = sim_library.write_cell_models(out / "cells" / "asap7_cells.v")
    return sources + [Path(name).resolve() for name in MACRO_MODELS] + [cells]


def verdict(log):
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("four_state: FAIL")]
    final = [line for line in lines if line in ("FOUR_STATE PASS", "FOUR_STATE FAIL")]
    summary = [line for line in lines if line.startswith("four_state:") and "FAIL" not in line]
    if len(final) != 1:
        raise Failure(f"the simulation gave no verdict (see {log})")
    if final[0] == "FOUR_STATE PASS" and failures:
        raise Failure(f"the simulation passed with failures listed (see {log})")
    return final[0] == "FOUR_STATE PASS", failures, summary


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of ctx_cache in Icarus Verilog")
    parser.add_argument("--form", required=True, help="name of the run, such as rtl, synth or final")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level netlist; none means the RTL")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--design", default="designs/ctx_cache.json")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--check-cycles", type=int, default=200)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    out = Path(args.out)
    name = f"four_state_reset {args.form}"
    try:
        if out.exists():
            shutil.rmtree(out)
        out.mkdir(parents=True)
        cycles = reset_length(args.interface)
        sources = netlist_sources(args, out) if args.netlist else rtl_model(args, out)
        binary = out / "four_state.vvp"
        compile_seconds = sim_library.run(
            ["iverilog", "-g2012", "-o", str(binary), "-s", "four_state_reset_tb", str(TESTBENCH)] + [str(path) for path in sources],
            out / "logs" / "iverilog.log", args.timeout)
        log = out / "logs" / "vvp.log"
        run_seconds = sim_library.run(
            ["vvp", "-n", str(binary), f"+reset_cycles={cycles}", f"+check_cycles={args.check_cycles}"], log, args.timeout)
        passed, failures, summary = verdict(log)
    except Failure as failure:
        print(f"{name}: FAIL {failure}")
        return 1
    for line in summary + failures:
        print(line)
    print(f"{name}: compile {compile_seconds:.0f} s, simulation {run_seconds:.0f} s")
    if not passed:
        signals = ", ".join(re.match(r"four_state: FAIL (\S+)", line)[1] for line in failures)
        print(f"{name}: FAIL control outputs unknown or not low around reset: {signals}")
        return 1
    print(f"{name}: PASS no control output unknown after both resets of {cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
