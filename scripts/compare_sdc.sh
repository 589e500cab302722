#!/bin/bash
# Constraint comparison between two revisions

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
base=${1:-}
if [ -z "$base" ]; then
  echo "usage: scripts/compare_sdc.sh REVISION [MODE ...]" >&2
  exit 2
fi
shift
modes=${*:-FULL COMPAT SHIFT}
flow_dir=$(cd "${FLOW_DIR:-$root/build/flow}" 2>/dev/null && pwd)
out=$root/${BUILD:-build}/sdc_compare
spef=${SDC_SPEF:-$root/${BUILD:-build}/sdc_time/final_ss.spef}
fault=${FAULT:-0}

if [ -z "$flow_dir" ] || [ ! -f "$flow_dir/final.odb" ]; then
  echo "compare_sdc: FAIL, no final.odb in ${FLOW_DIR:-$root/build/flow}"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/base" "$out/new"

# Take the constraints of the revision, and those of the worktree
if ! git -C "$root" archive "$base" constraints | tar -x -C "$out/base"; then
  echo "compare_sdc: FAIL, cannot read the constraints of $base"
  exit 1
fi
cp -r "$root/constraints" "$out/new/"

# Narrow the link PHY budget to 39% of the period when FAULT is 1, to show the comparison failing
if [ "$fault" = 1 ]; then
  sed -i 's/ 0\.40 / 0.39 /' "$out/new/constraints/caprera_mls_ports.sdc"
  if cmp -s "$root/constraints/caprera_mls_ports.sdc" "$out/new/constraints/caprera_mls_ports.sdc"; then
    echo "compare_sdc: FAIL, FAULT=1 changed no constraint"
    exit 1
  fi
  echo "compare_sdc: FAULT=1, the link PHY budget narrowed from 40% to 39% in the new constraints"
fi

# Write each mode's constraints as the timer holds them, one session each
status=0
for mode in $modes; do
  lower=$(echo "$mode" | tr A-Z a-z)
  for side in base new; do
    log=$out/${side}_$lower.log
    echo "compare_sdc: reading $mode from $side, log in $log"
    ( cd "$out/$side" && SDC_MODE=$mode SDC_ODB=$flow_dir/final.odb SDC_SPEF=$spef SDC_WRITE=$out/${side}_$lower.sdc \
        openroad -no_init -exit -threads 1 "$root/scripts/time_sdc.tcl" ) > "$log" 2>&1
    grep -E '^sdc_time: .*read in' "$log"
    if [ ! -s "$out/${side}_$lower.sdc" ]; then
      echo "compare_sdc: FAIL, $mode from $side wrote no constraints"
      status=1
    fi
  done
  if [ ! -s "$out/base_$lower.sdc" ] || [ ! -s "$out/new_$lower.sdc" ]; then
    continue
  fi

  # Compare the written commands in any order, each joined onto one line
  for side in base new; do
    sed -e ':join' -e '/\\$/{N; s/\\\n//; b join' -e '}' "$out/${side}_$lower.sdc" | sort > "$out/${side}_$lower.sorted"
  done
  lines=$(wc -l < "$out/base_$lower.sorted")
  if diff "$out/base_$lower.sorted" "$out/new_$lower.sorted" > "$out/$lower.diff"; then
    echo "compare_sdc: $mode PASS, $lines lines alike"
  else
    echo "compare_sdc: $mode FAIL, $(grep -c '^[<>]' "$out/$lower.diff") lines differ (first below, all in $out/$lower.diff)"
    grep '^[<>]' "$out/$lower.diff" | head -4
    status=1
  fi
done
exit $status
