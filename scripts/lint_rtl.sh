#!/usr/bin/env bash
# Lints the whole RTL of ctx_cache in Verilator and elaborates it in Yosys (read_slang).
# Usage: scripts/lint_rtl.sh [extra source files ...]
# Extra files, such as stand-ins for units that are not written yet, are read after the project's own.
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
out="build/lint"
mkdir -p "$out"

# packages first, the shared one ahead of the others, then the rest of the RTL, the macro models and the kit
# cell models
sources=(rtl/ctx_pkg.sv)
for file in rtl/*_pkg.sv; do
  if [ "$file" != rtl/ctx_pkg.sv ]; then
    sources+=("$file")
  fi
done
for file in rtl/*.sv; do
  case "$file" in
    *_pkg.sv) ;;
    *) sources+=("$file") ;;
  esac
done
sources+=(macros/*.sv sim/*.sv "$@")

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "lint: missing source $file"
    exit 1
  fi
done

echo "lint: verilator on ${#sources[@]} files"
if ! verilator --lint-only -Wall --top-module ctx_cache scripts/lint_rtl.vlt "${sources[@]}" \
    > "$out/verilator.log" 2>&1; then
  cat "$out/verilator.log"
  echo "lint: verilator FAILED"
  exit 1
fi
cat "$out/verilator.log"

echo "lint: yosys read_slang"
if ! yosys -q -l "$out/yosys.log" -p "read_slang ${sources[*]} --top ctx_cache; hierarchy -check -top ctx_cache" \
    > /dev/null 2>&1; then
  tail -n 30 "$out/yosys.log"
  echo "lint: yosys FAILED"
  exit 1
fi

echo "lint: PASS"
