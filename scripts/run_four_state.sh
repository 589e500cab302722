#!/usr/bin/env bash
# Four-state reset simulation in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${NETLIST:-}
fault=${FAULT:-0}

# pick the variant: NETLIST names a gate-level netlist, FAULT=1 forces eg_last unknown
variant=rtl
model_args=()
if [ -n "$netlist" ]; then
  variant=netlist
  model_args=(--netlist "$netlist")
fi
run_args=()
if [ "$fault" = 1 ]; then
  run_args=(+fault)
  variant=${variant}_fault
fi
build=build/ownsim/four_state_$variant
mkdir -p "$build"
echo "four-state: $variant variant in $build"

# build the design sources
scripts/build_sim_model.sh "$build/model" "${model_args[@]}"

# compile the bench
echo "four-state: compiling"
start=$(date +%s)
iverilog -g2012 -I tests -o "$build/four_state.vvp" -s four_state_tb \
  -c "$build/model/sources.f" tests/four_state_tb.sv > "$build/compile.log" 2>&1 || {
  grep -m 10 -i error "$build/compile.log" || tail -20 "$build/compile.log"
  echo "four-state: compile FAILED"
  exit 1
}

# run
echo "four-state: compiled in $(( $(date +%s) - start )) s, running"
start=$(date +%s)
status=0
vvp -n "$build/four_state.vvp" "${run_args[@]}" > "$build/run.log" 2>&1 || status=$?
grep -E '^four-state|FATAL' "$build/run.log" || true
echo "four-state: ran in $(( $(date +%s) - start )) s, log in $build/run.log"
if [ $status -ne 0 ] || ! grep -q '^four-state PASS' "$build/run.log"; then
  echo "four-state: FAILED (exit $status)"
  exit 1
fi
