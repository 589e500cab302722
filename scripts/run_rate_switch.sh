#!/usr/bin/env bash
# Rate-switch simulation in Icarus
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${NETLIST:-}
fault=${FAULT:-0}

# pick the variant: NETLIST names a gate-level netlist, FAULT=1 breaks the clock mux
if [ -n "$netlist" ]; then
  variant=netlist
  lclk_root='dut.\u_lclk_test_mux.u_ao .Y'
elif [ "$fault" = 1 ]; then
  variant=fault
  lclk_root=dut.lclk_root
else
  variant=rtl
  lclk_root=dut.lclk_root
fi
build=build/ownsim/rate_switch_$variant
mkdir -p "$build"
echo "rate-switch: $variant variant in $build"

# build the design sources
model_args=()
if [ -n "$netlist" ]; then
  model_args=(--netlist "$netlist")
elif [ "$fault" = 1 ]; then
  # Open each gate on the rate select alone, so that both gates can be open together.
  sed -e 's/assign request_a = ~sel & ~active_b;/assign request_a = ~sel;/' \
      -e 's/assign request_b = sel & ~active_a;/assign request_b = sel;/' \
      rtl/mls_clock_mux.sv > "$build/mls_clock_mux.sv"
  if cmp -s rtl/mls_clock_mux.sv "$build/mls_clock_mux.sv"; then
    echo "rate-switch: the mutation no longer applies to rtl/mls_clock_mux.sv"
    exit 1
  fi
  model_args=(--replace "rtl/mls_clock_mux.sv=$build/mls_clock_mux.sv")
fi
scripts/build_sim_model.sh "$build/model" "${model_args[@]}"

# compile the bench
echo "rate-switch: compiling"
start=$(date +%s)
iverilog -g2012 -I tests -o "$build/rate_switch.vvp" -s rate_switch_tb "-DLCLK_ROOT=$lclk_root" \
  -c "$build/model/sources.f" tests/rate_switch_tb.sv > "$build/compile.log" 2>&1 || {
  grep -m 10 -i error "$build/compile.log" || tail -20 "$build/compile.log"
  echo "rate-switch: compile FAILED"
  exit 1
}

# run
echo "rate-switch: compiled in $(( $(date +%s) - start )) s, running"
start=$(date +%s)
status=0
vvp -n "$build/rate_switch.vvp" > "$build/run.log" 2>&1 || status=$?
grep '^rate-switch' "$build/run.log" || true
echo "rate-switch: ran in $(( $(date +%s) - start )) s, log in $build/run.log"
if [ $status -ne 0 ] || ! grep -q '^rate-switch PASS' "$build/run.log"; then
  echo "rate-switch: FAILED (exit $status)"
  exit 1
fi
