#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh  Trace, build and run one scan flush
# ============================================================================

# Usage: scan_flush.sh WORK_DIR TOP NETLIST... with CELLS and JOBS set
set -o pipefail

work=$1
top=$2
shift 2
netlists=("$@")
jobs=${JOBS:-2}
start=$SECONDS

fail() {
  echo "FAIL scan flush $top: $*"
  exit 1
}

for file in "$CELLS" "${netlists[@]}"; do
  [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# ============================================================================
# Chain trace
# ============================================================================

python3 scripts/scan_flush_trace.py --cells "$CELLS" --top "$top" \
  --header "$work/scan_flush_chains.svh" --wrapper "$work/scan_flush_dut.sv" \
  "${netlists[@]}" > "$work/trace.log" 2>&1
status=$?
cat "$work/trace.log"
[ $status -eq 0 ] || fail "the chain trace stopped"

# ============================================================================
# Verilator build
# ============================================================================

# The build is kept while every input is unchanged, because the top takes
# about two minutes to compile and its run a fraction of a second.
sources=("$CELLS" "${netlists[@]}" "$work/scan_flush_dut.sv" scripts/scan_flush_tb.sv)
md5sum "${sources[@]}" "$work/scan_flush_chains.svh" > "$work/inputs.md5.new"
if ! cmp -s "$work/inputs.md5.new" "$work/inputs.md5" || [ ! -x "$work/obj/Vscan_flush_tb" ]; then
  rm -rf "$work/obj" "$work/inputs.md5"
  build_start=$SECONDS
  timeout 1200 verilator --binary --timing -j "$jobs" --top-module scan_flush_tb --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -I"$work" -Mdir "$work/obj" "${sources[@]}" > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; fail "the Verilator build failed or timed out"; }
  echo "scan flush $top: built in $((SECONDS - build_start)) s"
  mv "$work/inputs.md5.new" "$work/inputs.md5"
fi

# ============================================================================
# Flush
# ============================================================================

# Flops start from random values, as after power-up
timeout 600 "$work/obj/Vscan_flush_tb" +seed=1 +verilator+seed+1 +verilator+rand+reset+2 \
  > "$work/flush.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/flush.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status"
grep -q '^PASS scan flush:' "$work/flush.log" || fail "the simulation gave no verdict"
echo "scan flush $top: $((SECONDS - start)) s"
