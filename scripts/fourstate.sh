#!/bin/bash
# Four-state reset check of douai_age in Icarus Verilog
# Usage: scripts/fourstate.sh [RTL_DIR [OUT_DIR]]

set -uo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${1:-rtl}
out=${2:-build/fourstate}
mkdir -p "$out"

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp jq; do
  command -v $tool > /dev/null || fail "$tool not found"
done

files=()
for file in $(jq -r '.files[]' design.json); do
  files+=("$rtl_dir/${file#rtl/}")
done
[ ${#files[@]} -gt 0 ] || fail "no RTL files in design.json"
models=(tb/models/*.sv)
for file in "${files[@]}" "${models[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done

# Icarus lists every always_comb with a constant bit select as only partly
# supported. They are harmless here, so they are kept out of the shown log.
iverilog -g2012 -o "$out/fourstate.vvp" -s douai_age_fourstate_tb \
  "${files[@]}" "${models[@]}" scripts/fourstate/douai_age_fourstate_tb.sv \
  > "$out/compile.log" 2>&1
status=$?
grep -v 'constant selects in always_\* processes' "$out/compile.log" | head -n 40
[ $status -eq 0 ] || fail "Icarus could not build the design, see $out/compile.log"

vvp -n "$out/fourstate.vvp" > "$out/simulation.log" 2>&1
status=$?
grep '^fourstate:' "$out/simulation.log"
summary=$(grep -m 1 '^FOURSTATE ' "$out/simulation.log")
if [ $status -ne 0 ] || [[ $summary != "FOURSTATE PASS:"* ]]; then
  fail "${summary#FOURSTATE FAIL: }, simulation exit status $status, see $out/simulation.log"
fi
echo "$summary"
