#!/usr/bin/env bash
# Landing checks

set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
failures=()

# Run one check and record its verdict
run_check() {
  local name=$1
  shift
  echo "ci: $name: $*"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name: pass in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAIL in $(( $(date +%s) - start )) s"
  fi
}

# Function checks at both levels
run_check slice-function signoff run signoff/sf_slice.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/sf_slice-function
run_check top-function signoff run signoff/snoop_filter.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/snoop_filter-function

# Slice flow through global placement, then its floorplan and scan targets
run_check slice-place make --no-print-directory -f flow/sf_slice/Makefile NUM_CORES="$jobs" flow
run_check slice-floorplan make --no-print-directory -f flow/sf_slice/Makefile NUM_CORES="$jobs" check
run_check slice-early signoff run signoff/sf_slice.toml --early build/sf_slice/results/asap7/sf_slice/base/3_3_place_gp.odb --out build/ci/sf_slice-early

# Top synthesis on views of the placed slice, then its constraints
run_check top-synth bash flow/snoop_filter/run.sh --early-views 1_synth
run_check top-early signoff run signoff/snoop_filter.toml --early build/snoop_filter/results/asap7/snoop_filter/base/1_2_yosys.v --out build/ci/snoop_filter-early

# Second stepping: its patch still applies and its configuration reads
run_check stepping-b-patch patch --dry-run --quiet -p1 -i eco/stepping_b.sdc.patch
run_check stepping-b-config signoff validate signoff/snoop_filter_b.toml

# Project checks that need no routed database, then every check on its bad input
run_check latency tclsh checks/latency.tcl build/ci/snoop_filter-function/bench/run.test=workload.log
run_check fourstate bash checks/fourstate.sh
run_check crossing env CROSSING_BUILD=build/ci/crossing bash tb/run_crossing.sh
run_check check-selftest bash checks/selftest.sh

echo "ci: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed checks: ${failures[*]}"
  exit 1
fi
