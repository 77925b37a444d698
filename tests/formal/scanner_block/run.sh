#!/usr/bin/env bash
# Block scanner mutant proof
set -euo pipefail

usage() {
  echo "usage: run.sh [--bad | --copy] [--work DIR]" >&2
  echo "  --bad   bit 2 flipped in SCAN_NEXT alone; must fail" >&2
  echo "  --copy  unmutated copy, a check of the harness itself" >&2
  echo "  MUTATION=bit2|next_only|copy and WORK=DIR do the same" >&2
}

verdict() {
  echo "PROOF $1: $2"
  [ "$1" = PASS ]
}

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
repo=$(cd "$here/../../.." && pwd)
mutation=${MUTATION:-bit2}
work=${WORK:-$repo/build/formal/scanner_block}

# Arguments
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) mutation=next_only ;;
    --copy) mutation=copy ;;
    --work) work=${2:?--work needs a folder}; shift ;;
    -h|--help) usage; exit 0 ;;
    *) usage; verdict FAIL "unknown argument $1" || exit 1 ;;
  esac
  shift
done

case "$mutation" in
  bit2|next_only|copy) ;;
  *) verdict FAIL "unknown mutation $mutation" || exit 1 ;;
esac

# Tools
for tool in python3 sby yosys yosys-smtbmc yices-smt2; do
  if ! command -v "$tool" > /dev/null; then
    verdict FAIL "$tool not found" || exit 1
  fi
done

# Mutant
mkdir -p "$work"
mutant="$work/age_block_scanner_mutant.sv"
rm -f "$mutant"
if ! python3 "$here/make_mutant.py" --rtl "$repo/rtl/age_block_scanner.sv" \
    --out "$mutant" --mutation "$mutation"; then
  verdict FAIL "mutant generator failed ($mutation)" || exit 1
fi

# Proof
# sby stops itself at the timeout in the .sby file and reports it as a
# failure; the outer limit only catches a hung sby.
export SCANNER_RTL="$repo/rtl"
export SCANNER_MUTANT="$mutant"
export SCANNER_MITER="$here/scanner_miter.sv"
proof="$work/proof_$mutation"
log="$work/sby_$mutation.log"
start=$SECONDS
status=0
timeout --kill-after=10 590 sby -f -d "$proof" "$here/scanner_block.sby" > "$log" 2>&1 || status=$?
elapsed=$((SECONDS - start))

# Verdict
grep -E "summary:|DONE" "$log" | sed -E 's/^SBY [0-9:]+ \[[^]]*\] //' || true
result=$(grep -oE "DONE \([A-Z]+, rc=[0-9]+\)" "$log" | tail -n 1 || true)
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  verdict FAIL "$mutation: sby hung and was stopped after ${elapsed} s (log $log)" || exit 1
fi
if grep -q "Reached TIMEOUT" "$log"; then
  verdict FAIL "$mutation: sby timeout after ${elapsed} s (log $log)" || exit 1
fi
if [ "$status" -ne 0 ] || [ "$result" != "DONE (PASS, rc=0)" ]; then
  failed=$(grep -oE "failed assertion [^ ]+ at [^ ]+ step [0-9]+" "$log" \
    | sed -E 's/failed assertion [^ ]*\.([^. ]+) at [^ ]+ step ([0-9]+)/\1 at step \2/' \
    | sort -t' ' -k4,4n | awk '!seen[$1]++' | paste -sd ',' - | sed 's/,/, /g' || true)
  detail=${failed:+; counterexample ${failed}, traces in $proof/engine_0}
  verdict FAIL "$mutation: sby ${result:-gave no result} after ${elapsed} s${detail} (log $log)" || exit 1
fi
if ! grep -q "successful proof by k-induction" "$log"; then
  verdict FAIL "$mutation: sby passed without a k-induction proof (log $log)" || exit 1
fi

step=$(grep -oE "Trying induction in step [0-9]+" "$log" | tail -n 1 | grep -oE "[0-9]+$")
depth=$(awk '$1 == "depth" { print $2 }' "$here/scanner_block.sby")
verdict PASS "$mutation: k-induction proof complete, k = $((depth - step)) (depth $depth), ${elapsed} s"
