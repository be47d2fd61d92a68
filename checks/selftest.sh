#!/usr/bin/env bash
# Check self-test on bad inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
build=$root/build/checks/selftest
cases=tests/cases
mkdir -p "$build"
caught=0
missed=0

# Run one check on a bad input and expect it to fail
expect_fail() {
  if bash checks/run.sh --expect-fail "$@"; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
}

# Build a database from a bad layout
database() {
  local name=$1
  DEF=$cases/check_$name.def ODB=$build/$name.odb EXTRA_LEFS=$cases/check_slice_abstract.lef \
    openroad -no_init -no_splash -exit checks/def_to_odb.tcl > "$build/$name.odb.log" 2>&1 \
    || echo "selftest: could not build $build/$name.odb"
  echo "$build/$name.odb"
}

# Layout checks
expect_fail 'utilization: FAIL' selftest-utilization \
  env ODB="$(database utilization_decap)" openroad -no_init -no_splash -exit checks/utilization.tcl
expect_fail 'channels: FAIL widest channel 20' selftest-channels \
  env ODB="$(database channels_wide)" openroad -no_init -no_splash -exit checks/slice_channels.tcl
expect_fail 'aspect: FAIL top' selftest-top-aspect \
  env LEVEL=top ODB="$(database aspect_top)" openroad -no_init -no_splash -exit checks/aspect_ratio.tcl
expect_fail 'aspect: FAIL slice' selftest-slice-aspect \
  env LEVEL=slice ODB="$(database aspect_slice)" openroad -no_init -no_splash -exit checks/aspect_ratio.tcl
expect_fail 'slvt: FAIL' selftest-slvt \
  env LEVEL=slice ODB="$(database slvt_heavy)" openroad -no_init -no_splash -exit checks/slvt_share.tcl

# Second stepping pins
expect_fail 'pin-offset: FAIL' selftest-pin-offset \
  env FIRST_ODB="$(database pins_unmoved)" SECOND_ODB="$build/pins_unmoved.odb" \
  openroad -no_init -no_splash -exit checks/pin_offset.tcl

# Bench figures
expect_fail 'latency: FAIL req_to_probe_cycles 11' selftest-latency-slow \
  tclsh checks/latency.tcl $cases/check_latency_slow.txt
expect_fail 'latency: no FIGURE req_to_probe_cycles' selftest-latency-missing \
  tclsh checks/latency.tcl $cases/check_latency_missing.txt

# Simulations
expect_fail 'fourstate: req0_credit is x' selftest-fourstate \
  bash checks/fourstate.sh +x_request_valid
expect_fail 'shift: chain 1 never repeats its input' selftest-scan-enable \
  env SCAN_BUILD="$build/scan_enable" SLICE_NETLIST=$cases/check_scan_enable_tied.v bash checks/scan_shift.sh slice
expect_fail 'trace: chain 1: scan_in\[1\] reaches 0 scan inputs after 1 flops' selftest-scan-open \
  env SCAN_BUILD="$build/scan_open" SLICE_NETLIST=$cases/check_scan_open.v bash checks/scan_shift.sh slice

# Flat timing
expect_fail 'flat: FAIL slow setup WNS -' selftest-flat \
  env FLAT_BUILD="$build/flat" TOP_NETLIST=$cases/check_flat_top.v SLICE_NETLIST=$cases/check_flat_slice.v \
  SDC=$cases/check_flat_tight.sdc bash checks/flat_timing.sh
expect_fail 'flat: FAIL slow setup WNS [0-9.]+ ps, hold WNS [0-9.]+ ps, limit 0, but 20 drivers with loads lack parasitics' \
  selftest-flat-parasitics env FLAT_BUILD="$build/flat_parasitics" TOP_NETLIST=$cases/check_flat_top.v \
  SLICE_NETLIST=$cases/check_flat_slice.v TOP_SPEF=$cases/check_flat_sparse.spef \
  SLICE_SPEF=$cases/check_flat_sparse.spef SDC=$cases/check_flat_relaxed.sdc bash checks/flat_timing.sh

echo "selftest: $caught bad inputs caught, $missed missed"
[ "$missed" -eq 0 ]
