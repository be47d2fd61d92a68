#!/usr/bin/env bash
# Project checks beside sign-off
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CHECK_STAGE=${CHECK_STAGE:-final}
export CHECK_THREADS=${CHECK_THREADS:-2}
export TOP_VARIANT=${TOP_VARIANT:-base}
openroad="openroad -no_init -no_splash -exit -threads $CHECK_THREADS"
passed=0
failed=0
failures=()
echo "checks: databases at stage '$CHECK_STAGE', top variant '$TOP_VARIANT'"

# Take the second stepping's constraints with its database
if [ "$TOP_VARIANT" = stepping_b ]; then
  export SDC=build/snoop_filter_b/constraints/snoop_filter.sdc
fi

# Run one check and count its verdict
check() {
  if bash checks/run.sh "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

# Layout
check slice-utilization $openroad checks/utilization.tcl
check top-channels $openroad checks/slice_channels.tcl
check top-aspect env LEVEL=top $openroad checks/aspect_ratio.tcl
check slice-aspect env LEVEL=slice $openroad checks/aspect_ratio.tcl
check top-slvt env LEVEL=top $openroad checks/slvt_share.tcl
check slice-slvt env LEVEL=slice $openroad checks/slvt_share.tcl

# Pins of the second stepping against the first
if [ "$TOP_VARIANT" = stepping_b ]; then
  check pin-offset env FIRST_ODB=build/snoop_filter/results/asap7/snoop_filter/base/6_final.odb \
    SECOND_ODB=build/snoop_filter/results/asap7/snoop_filter/stepping_b/6_final.odb $openroad checks/pin_offset.tcl
fi

# Find the workload run's log: sign-off's, else the local bench's, else run the bench
log=${LATENCY_LOG:-}
for candidate in build/signoff-full/snoop_filter/bench/run.test=workload.log build/bench/logs/test=workload.log; do
  if [ -z "$log" ] && [ -f "$candidate" ]; then
    log=$candidate
  fi
done
if [ -z "$log" ]; then
  echo "checks: no workload log, running the bench's workload"
  bash tb/run_local.sh workload > /dev/null
  log=build/bench/logs/test=workload.log
fi
check latency tclsh checks/latency.tcl "$log"

# Simulation
check fourstate bash checks/fourstate.sh
check scan bash checks/scan_shift.sh slice top

# Timing
check flat-timing bash checks/flat_timing.sh

echo "checks: $passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "checks: failed: ${failures[*]}"
  exit 1
fi
