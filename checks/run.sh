#!/usr/bin/env bash
# Check runner
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
expect=""
if [ "${1:-}" = --expect-fail ]; then
  expect=$2
  shift 2
fi
if [ $# -lt 2 ]; then
  echo "run: give a check name and its command" >&2
  exit 2
fi
name=$1
shift
logs=${CHECK_LOGS:-$root/build/checks/logs}
mkdir -p "$logs"

# Run the check, keeping its output
start=$(date +%s)
"$@" 2>&1 | tee "$logs/$name.log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
verdict=$(grep -E '^[a-z-]+: (PASS|FAIL)' "$logs/$name.log" | tail -n 1)

# Judge it
# A check passes only with exit code 0 and a PASS line; a bad input must fail
# with the expected line.
if [ -n "$expect" ]; then
  if [ "$status" -ne 0 ] && grep -qE "$expect" "$logs/$name.log"; then
    echo "$name: PASS, bad input caught in $seconds s: ${verdict:-exit code $status}"
    exit 0
  fi
  echo "$name: FAIL, bad input not caught as expected ('$expect'), exit code $status, in $seconds s"
  exit 1
fi
if [ "$status" -eq 0 ] && [[ $verdict == *": PASS"* ]]; then
  echo "$name: PASS in $seconds s"
  exit 0
fi
echo "$name: FAIL in $seconds s: ${verdict:-stopped with exit code $status and no verdict}"
exit 1
