import re
import sys

# the front end gives each black-box instance of the partition the loop variables of the partition's
# RTL as parameters, which no netlist reader of the flow accepts; they carry nothing and are dropped
source, target, block = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
pattern = re.compile(r"(\n\s*" + re.escape(block) + r")\s*#\((?:[^()]|\([^()]*\))*\)\s*(\w+\s*\()")
text, count = pattern.subn(r"\1 \2", text)
open(target, "w").write(text)
print(f"block_instances: {count} instances of {block} without parameters")
