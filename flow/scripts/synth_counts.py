import re
import sys

stat, out = sys.argv[1], sys.argv[2]
counts = {}
total = None
for line in open(stat):
    match = re.match(r"^\s+(\d+)\s+\S+\s+cells$", line)
    if match and total is None:
        total = int(match.group(1))
        continue
    match = re.match(r"^\s+(\d+)\s+\S+\s+(\S+)$", line)
    if match and total is not None:
        counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
if total is None:
    sys.exit(f"synth_counts: no cell count in {stat}")

groups = {"macros and partitions": 0, "flops": 0, "clock gates": 0, "buffers and inverters": 0, "other logic": 0}
for cell, count in counts.items():
    if not cell.endswith(("_L", "_R", "_SL")):
        groups["macros and partitions"] += count
    elif cell.startswith(("DFF", "SDF")):
        groups["flops"] += count
    elif cell.startswith("ICG"):
        groups["clock gates"] += count
    elif cell.startswith(("BUF", "INV")):
        groups["buffers and inverters"] += count
    else:
        groups["other logic"] += count
with open(out, "w") as handle:
    handle.write(f"all cells {total}\n")
    handle.write(f"standard cells {total - groups['macros and partitions']}\n")
    for name, count in groups.items():
        handle.write(f"{name} {count}\n")
print(open(out).read(), end="")
