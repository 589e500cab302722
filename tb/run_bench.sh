#!/usr/bin/env bash
# Caprera-MLS testbench build and runs
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb}
mkdir -p "$build"
cd "$root"

# collect sources: package first, the other RTL, models, then the bench
rtl=(rtl/mls_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/mls_pkg.sv ] || rtl+=("$file")
done
models=(model/fakeram7_64x256.sv model/asap7_clock_cells.sv)
bench=(tb/mls_tb_pkg.sv tb/mls_device.sv tb/caprera_mls_tb.sv)

# Size the request pool for a trial build only. The package is copied into the build folder, so
# the RTL itself is never touched.
if [ -n "${REQ_QUEUE_ENTRIES:-}" ]; then
  sed -E "s/(REQ_QUEUE_ENTRIES *= *)[0-9]+;/\1$REQ_QUEUE_ENTRIES;/" rtl/mls_pkg.sv > "$build/mls_pkg.sv"
  grep -q "REQ_QUEUE_ENTRIES = $REQ_QUEUE_ENTRIES;" "$build/mls_pkg.sv" || {
    echo "REQ_QUEUE_ENTRIES=$REQ_QUEUE_ENTRIES could not be set in the package copy"
    exit 1
  }
  rtl[0]=$build/mls_pkg.sv
  echo "request pool trial: REQ_QUEUE_ENTRIES $REQ_QUEUE_ENTRIES"
fi

# The stall probe reads inside the design, so only diagnostic builds take it.
if [ "${BENCH_PROBE:-0}" = 1 ]; then
  bench+=(tb/mls_throughput_probe.sv)
  echo "stall probe bound into the bench"
fi

# build as sign-off does
echo "building the bench in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
  --top-module caprera_mls_tb -o bench --Mdir "$build/obj" \
  "${rtl[@]}" "${models[@]}" "${bench[@]}" > "$build/build.log" 2>&1 || {
  grep -m 5 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  exit 1
}

if [ "${1:-}" = --build-only ]; then
  exit 0
fi

runs=(workload compat reset_link reset_cclk reset_both stride errors tokens release backpressure registers stale interface)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# run each test from the repository root
passed=0
failed=0
for run in "${runs[@]}"; do
  log=$build/run.$run.log
  start=$(date +%s.%N)
  "$build/obj/bench" +verilator+seed+"${BENCH_SEED:-1}" "+test=$run" +period_ns=1.0 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -E '^- |^FIGURE ' "$log" | sed '/^\s*$/d' | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    printf '%-14s pass  %6.2f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-14s FAIL  %6.2f s  %s\n' "$run" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log" || echo "$verdict")"
  fi
  grep '^FIGURE ' "$log" || true
done
echo "$passed passed, $failed failed"
