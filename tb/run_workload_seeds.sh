#!/usr/bin/env bash
# Caprera-MLS workload over many seeds
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/tb_seeds}
first_seed=${FIRST_SEED:-1}
last_seed=${LAST_SEED:-32}
cells=${WORKLOAD_CELLS:-100000}
quiet=${WORKLOAD_QUIET_TIME:-256}
jobs=${JOBS:-6}
cd "$root"

# at most six simulations at once on the shared machine
if [ "$jobs" -gt 6 ]; then
  jobs=6
fi

# build the bench, with the pool trial and the probe if asked for, and run every seed
# TABULATE_ONLY=1 reads the logs of an earlier run again.
if [ "${TABULATE_ONLY:-0}" != 1 ]; then
  BENCH_BUILD=$build bash tb/run_bench.sh --build-only
  echo "workload: seeds $first_seed to $last_seed, $cells cells each at QUIET_TIME $quiet, $jobs at a time"
  mkdir -p "$build/seeds"
  export build cells quiet
  seq "$first_seed" "$last_seed" | xargs -P "$jobs" -I{} bash -c '
    "$build/obj/bench" +verilator+seed+{} +test=workload +workload_cells=$cells +workload_quiet_time=$quiet +period_ns=1.0 \
      > "$build/seeds/seed{}.log" 2>&1 || true
    echo "seed {} done: $(grep -h "^FIGURE write_cell_interval" "$build/seeds/seed{}.log" || echo no figure)"
  '
fi

# tabulate
table=$build/workload_seeds.txt
printf '%-6s %-10s %-10s %-8s %-8s %-6s %-6s %s\n' seed write read lost cycles pool tags verdict > "$table"
failed=0
for seed in $(seq "$first_seed" "$last_seed"); do
  log=$build/seeds/seed$seed.log
  if [ ! -f "$log" ]; then
    failed=$((failed + 1))
    printf '%-6s %-10s %-10s %-8s %-8s %-6s %-6s %s\n' "$seed" - - - - - - "no log" >> "$table"
    continue
  fi
  write=$(sed -n 's/.*workload: write interval \([0-9.]*\),.*/\1/p' "$log")
  read=$(sed -n 's/.*, read interval \([0-9.]*\) over.*/\1/p' "$log")
  lost=$(sed -n 's/.*workload: \([0-9]*\) of \([0-9]*\) lclk cycles lost.*/\1/p' "$log")
  total=$(sed -n 's/.*workload: \([0-9]*\) of \([0-9]*\) lclk cycles lost.*/\2/p' "$log")
  pool=$(sed -n 's/^PROBE blocked_by pool \([0-9]*\) tags \([0-9]*\).*/\1/p' "$log")
  tags=$(sed -n 's/^PROBE blocked_by pool \([0-9]*\) tags \([0-9]*\).*/\2/p' "$log")
  if grep -q 'BENCH FAIL' "$log"; then
    verdict=$(grep -m 1 'BENCH FAIL' "$log" | sed 's/BENCH FAIL at [0-9.]* ns: //')
  elif grep -q '^BENCH PASS' "$log"; then
    verdict="BENCH PASS"
  else
    verdict="no verdict: $(tail -1 "$log")"
  fi
  if [ -z "$write" ] || [ -z "$read" ]; then
    verdict="no figure: $verdict"
  fi
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
  printf '%-6s %-10s %-10s %-8s %-8s %-6s %-6s %s\n' "$seed" "${write:--}" "${read:--}" "${lost:--}" "${total:--}" \
    "${pool:--}" "${tags:--}" "$verdict" >> "$table"
done
cat "$table"

# spread between seeds, in percent of the best
awk 'NR > 1 && $2 != "-" {
       if (best == "" || $2 < best) best = $2; if ($2 > worst) worst = $2
       if ($3 < best) best = $3; if ($3 > worst) worst = $3
       sum += $2; count++; lost += $4; cycles += $5
     }
     END {
       if (best == "") { print "no seed gave a figure"; exit 1 }
       printf "workload: intervals %.5f to %.5f lclk cycles, mean %.5f, seeds differ by %.3f%%\n", best, worst, sum / count, 100 * (worst - best) / best
       printf "workload: %d of %d lclk cycles lost over all seeds (%.4f%%)\n", lost, cycles, 100 * lost / cycles
     }' "$table"
echo "$failed of $((last_seed - first_seed + 1)) seeds failed"
[ "$failed" -eq 0 ]
