#!/usr/bin/env bash
# Four-state simulation in Icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/checks/fourstate
mkdir -p "$build"
cd "$root"

# Compile the design's RTL, the models and the bench
# Icarus warns that it makes some always_comb blocks sensitive to whole vectors, which is harmless here.
read -r -a sources <<< "$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
[ ${#sources[@]} -gt 0 ] || { echo "fourstate: FAIL, design.json lists no RTL"; exit 1; }
sources+=(models/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv checks/fourstate_tb.sv)
echo "fourstate: iverilog -g2012, ${#sources[@]} files"
if ! iverilog -g2012 -o "$build/sim" -s fourstate_tb "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v "sorry: constant selects in always_\* processes" "$build/compile.log" | head -20
  echo "fourstate: FAIL, Icarus could not build the RTL (lines above, full log in $build/compile.log)"
  exit 1
fi
echo "fourstate: built, $(grep -c 'sorry: constant selects' "$build/compile.log") sensitivity warnings"

# Run and take the bench's verdict
vvp -n "$build/sim" "$@" 2>&1 | tee "$build/run.log"
verdict=$(grep -E '^fourstate: (PASS|FAIL)' "$build/run.log" | tail -n 1)
if [ -z "$verdict" ]; then
  echo "fourstate: FAIL, the simulation ended without a verdict"
  exit 1
fi
[[ $verdict == "fourstate: PASS"* ]]
