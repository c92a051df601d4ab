#!/bin/bash
# pia_top in four-state simulation, no control output unknown after reset
set -o pipefail

rtl=${RTL:-rtl}
out=${OUT:-build/checks/four_state}
export TMPDIR=/tmp

fail() {
  echo "four_state: FAIL: $*" >&2
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool not found"
done
sources=("$rtl"/top/*.v "$rtl"/tile/*.v sim/fakeram_*.v checks/icg_model.v checks/four_state_tb.v)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "$file not found"
done

mkdir -p "$out"
iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb "${sources[@]}" >"$out/compile.log" 2>&1 \
  || fail "iverilog failed, see $out/compile.log"
vvp -n "$out/sim.vvp" >"$out/run.log" 2>&1 || fail "vvp exited with $?, see $out/run.log"

grep 'FOUR_STATE FAIL' "$out/run.log" >&2 && fail "unknown control outputs, see $out/run.log"
grep '^four_state:' "$out/run.log" || fail "no summary line in $out/run.log"
grep -qx 'FOUR_STATE PASS' "$out/run.log" || fail "no FOUR_STATE PASS in $out/run.log"
echo "four_state: PASS"
