#!/bin/bash
# mesh channel edge to edge, held to the specification's 10 cycles
set -o pipefail

limit=10
bench=${BENCH:-tb/pia_tb.sv}
out=${OUT:-build/checks/mesh_latency}
export TMPDIR=/tmp

fail() {
  echo "mesh_latency: FAIL: $*" >&2
  exit 1
}

for tool in verilator make; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$bench" ] || fail "$bench not found"

# latency that the bench compares against
line=$(grep -E '^\s*localparam\s+int\s+MESH_LATENCY\s*=' "$bench")
[ -n "$line" ] || fail "no MESH_LATENCY constant in $bench"
[ "$(echo "$line" | wc -l)" -eq 1 ] || fail "more than one MESH_LATENCY constant in $bench"
latency=$(echo "$line" | sed -nE 's/.*MESH_LATENCY\s*=\s*([0-9]+)\s*;.*/\1/p')
[ -n "$latency" ] || fail "can't parse: $line"
[ "$(grep -c 'MESH_LATENCY' "$bench")" -ge 2 ] || fail "$bench declares MESH_LATENCY but never compares with it"
echo "mesh_latency: edge-to-edge latency in the bench $latency cycles, limit $limit"
[ "$latency" -le "$limit" ] || fail "latency $latency cycles is above $limit"

# one bench run, whose mesh check compares every output with the input that many cycles back
mkdir -p "$out"
verilator --binary --timing --assert -Wno-fatal -j 4 --top-module pia_tb -Mdir "$out/obj" \
  "$bench" rtl/top/*.v rtl/tile/*.v sim/*.v checks/icg_model.v >"$out/verilate.log" 2>&1 \
  || fail "verilator failed, see $out/verilate.log"
"$out/obj/Vpia_tb" +test=hazards +period_ns=0.8888 >"$out/run.log" 2>&1
status=$?
grep -q 'BENCH FAIL' "$out/run.log" && fail "bench run failed: $(grep -m1 'BENCH FAIL' "$out/run.log")"
[ $status -eq 0 ] || fail "bench run exited with $status, see $out/run.log"
grep -v '^- ' "$out/run.log" | tail -n 1 | grep -qx 'BENCH PASS' || fail "bench run did not end with BENCH PASS"
echo "mesh_latency: bench run test=hazards passed ($(grep -m1 'answers checked' "$out/run.log"))"
echo "mesh_latency: PASS"
