#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Scan shift simulation of the gate-level netlist
# ============================================================================

# Usage: scripts/scan_shift.sh [netlist]
# SCAN_BUILD names the folder for everything written (build/scan by default).

set -uo pipefail

cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME

netlist=${1:-build/flow/results/asap7/amasya_cdef/base/6_final.v}
build=${SCAN_BUILD:-build/scan}
bench=tb/scan/scan_shift_tb.sv

fail() {
  echo "scan_shift: $*" >&2
  echo "SCAN FAIL"
  exit 1
}

elapsed() {
  echo $(( $(date +%s) - $1 ))
}

# ============================================================================
# Tools and inputs
# ============================================================================

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

for file in "$netlist" "$bench" scripts/scan_chains.py scripts/cell_models.py; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build" || fail "cannot create $build"
rm -rf "$build/obj"
rm -f "$build"/{cell_models.v,macros.txt,chains.txt,chains.log,trace.log,compile.log,run.log}

# ============================================================================
# Chain trace and cell models
# ============================================================================

start=$(date +%s)
python3 scripts/scan_chains.py "$netlist" "$build" | tee "$build/trace.log"
trace_status=${PIPESTATUS[0]}
if [ "$trace_status" -gt 1 ] || [ ! -s "$build/chains.txt" ] || [ ! -s "$build/cell_models.v" ]; then
  fail "chain trace did not run (exit $trace_status), see $build/trace.log"
fi
echo "scan_shift: trace $(elapsed "$start") s"

# The SRAM macros take the project's own models.
macro_models=()
while read -r macro; do
  [ -f "tb/models/$macro.v" ] || fail "no model tb/models/$macro.v for macro $macro"
  macro_models+=("tb/models/$macro.v")
done < "$build/macros.txt"

# ============================================================================
# Compile
# ============================================================================

# The DFG pass is left out and the C++ is built at -O1, which takes about
# three minutes off the build of the full netlist. The run still takes
# seconds.
start=$(date +%s)
if ! timeout 1800 verilator --binary --timing --timescale 1ns/1ps --top-module scan_shift_tb \
     -Wno-fatal -Wno-lint -Wno-style -fno-dfg --x-assign unique --x-initial unique \
     -j 3 --threads 1 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
     -Mdir "$build/obj" "$build/cell_models.v" "${macro_models[@]}" "$netlist" "$bench" \
     > "$build/compile.log" 2>&1; then
  grep -E '%Error|error:' "$build/compile.log" | head -n 20 >&2
  fail "compile failed or timed out, see $build/compile.log"
fi
echo "scan_shift: compile $(elapsed "$start") s"

# ============================================================================
# Shift
# ============================================================================

# Every flip-flop starts from a random value, so that the lead of zeros
# must really flush the chains.
start=$(date +%s)
mapfile -t plusargs < "$build/chains.txt"
run_status=0
timeout 600 "$build/obj/Vscan_shift_tb" "${plusargs[@]}" +verilator+rand+reset+2 +verilator+seed+1 \
  > "$build/run.log" 2>&1 || run_status=$?
echo "scan_shift: run $(elapsed "$start") s"
grep '^SCAN' "$build/run.log"

# ============================================================================
# Verdict
# ============================================================================

chains=$(( $(wc -l < "$build/chains.txt") / 2 ))
passed=$(grep -c '^SCAN PASS chain' "$build/run.log")
failed=$(grep -c '^SCAN FAIL' "$build/run.log")

if [ "$run_status" -ne 0 ] || ! grep -q '^SCAN BENCH END' "$build/run.log"; then
  fail "simulation did not finish (exit $run_status), see $build/run.log"
fi
if [ "$trace_status" -ne 0 ] || [ "$failed" -ne 0 ] || [ "$passed" -ne "$chains" ]; then
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
