#!/usr/bin/env bash
# Local testbench runs with Verilator

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
jobs=${JOBS:-4}
cd "$root"

runs=(
  "+test=workload"
  "+test=miss_stream"
  "+test=same_set"
  "+test=errors"
  "+test=reset_clk"
  "+test=reset_pclk"
  "+test=starve"
  "+test=binv"
  "+test=regs"
  "+test=probe_miss"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

# Collect the sources in the order that the packages need
sources=(rtl/sf_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/sf_pkg.sv ] || sources+=("$file")
done
sources+=(models/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv tb/sf_ref_model.sv tb/sf_tb.sv)

# Build
mkdir -p "$build/logs"
echo "build: verilator, $jobs jobs"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "$jobs" \
    --top-module sf_tb -Mdir "$build/obj" -o sf_tb "${sources[@]}" > "$build/logs/build.log" 2>&1; then
  tail -20 "$build/logs/build.log"
  echo "build: FAIL"
  exit 1
fi
echo "build: done"

# Keep only the runs named on the command line, if any
if [ $# -gt 0 ]; then
  chosen=()
  for args in "${runs[@]}"; do
    for want in "$@"; do
      case "$args" in *"test=$want"*) chosen+=("$args") ;; esac
    done
  done
  runs=("${chosen[@]}")
fi

# Run up to $jobs runs at once, timing each one
echo "runs: ${#runs[@]}, up to $jobs at once"
start=$(date +%s%N)
names=()
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  names+=("$name")
  (
    run_start=$(date +%s%N)
    "$build/obj/sf_tb" $args +period_ns=1.111 > "$build/logs/$name.log" 2>&1
    echo $(( ($(date +%s%N) - run_start) / 1000000 )) > "$build/logs/$name.ms"
  ) &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 0.05
  done
done
wait
elapsed_ms=$(( ($(date +%s%N) - start) / 1000000 ))

# Report each verdict and figure; Verilator's own closing lines start with "- "
failed=0
total_ms=0
for name in "${names[@]}"; do
  log="$build/logs/$name.log"
  run_ms=$(cat "$build/logs/$name.ms")
  total_ms=$((total_ms + run_ms))
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    verdict="BENCH FAIL"
    failed=$((failed + 1))
  fi
  printf '%-22s %-11s %6d ms\n' "$name" "$verdict" "$run_ms"
  grep '^FIGURE' "$log" | sed 's/^/    /'
  grep '^BENCH FAIL ' "$log" | head -3 | sed 's/^/    /'
done
printf 'runs: %d, failed: %d, wall time %d ms, run time %d ms in total\n' "${#names[@]}" "$failed" "$elapsed_ms" \
  "$total_ms"

# Sign-off repeats every run for each mutant, so the runs together must stay within the bench's budget
budget_ms=${BUDGET_MS:-40000}
if [ "$total_ms" -gt "$budget_ms" ]; then
  echo "run time: FAIL, over the budget of $budget_ms ms"
  failed=$((failed + 1))
fi
[ "$failed" -eq 0 ]
