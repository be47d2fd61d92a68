#!/usr/bin/env bash
# Held-net ECO test on gcd
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 FOLDER (gcd is built and the cases run under it)"
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$1"
top=$(cd "$1" && pwd)
lefs=$FLOW_HOME/platforms/asap7/lef
export ECO_LEFS="$lefs/asap7_tech_1x_201209.lef $lefs/asap7sc7p5t_28_R_1x_220121a.lef"
export ECO_THREADS=4
failures=0

seconds() {
  echo "$(date +%s.%N) - $1" | bc
}

# Build gcd to its final database
orfs=(env -u MAKEFLAGS -u MFLAGS make --no-print-directory -C "$FLOW_HOME"
  DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" WORK_HOME="$top/gcd" NUM_CORES=4
  OPENROAD_EXE="$(command -v openroad)" YOSYS_EXE="$(command -v yosys)")
start=$top/gcd/results/asap7/gcd/base/6_final.odb
if [ ! -f "$start" ]; then
  echo "held_gcd: building gcd, log in $top/gcd_build.log"
  began=$(date +%s.%N)
  "${orfs[@]}" > "$top/gcd_build.log" 2>&1
  printf "held_gcd: gcd built in %.0f s\n" "$(seconds "$began")"
else
  echo "held_gcd: reusing $start"
fi
export ECO_START_ODB=$start

# Move eight east-edge pins 32 M4 tracks north
mkdir -p "$top/lists"
: > "$top/lists/pins.txt"
: > "$top/lists/nets.txt"
for pin in 'resp_msg[12]' 'req_msg[28]' 'req_msg[12]' 'req_msg[26]' 'resp_msg[10]' 'resp_msg[11]' \
    'req_msg[11]' 'req_msg[27]'; do
  echo "$pin 1.536" >> "$top/lists/pins.txt"
  echo "$pin" >> "$top/lists/nets.txt"
done
export ECO_PINS=$top/lists/pins.txt
export ECO_NETS=$top/lists/nets.txt

# Run the plain case and one case for each knob
run_case() {
  local name=$1
  shift
  echo "held_gcd: case $name $*"
  if env ECO_WORK="$top/$name" ECO_RESULT_ODB="$top/$name/result.odb" "$@" "$here/held_route.sh"; then
    echo "held_gcd: case $name passed"
  else
    echo "held_gcd: case $name FAILED"
    failures=$((failures + 1))
  fi
}
run_case plain
run_case layers ECO_LAYERS=M4-M7
run_case rule ECO_NDR_SPACING='*2'

# Spoil a copy of the plain result
# One copy has a held clock net's first point moved by one database unit, the
# other loses the first M1 via of a rerouted net. The check must fail on both.
cat > "$top/spoil.tcl" <<'EOF'
read_db $::env(ECO_RESULT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {$::env(SPOIL) eq "held"} {
  set net [$block findNet clknet_0_clk]
} else {
  set net [$block findNet [lindex [split [string trim [read [open $::env(ECO_NETS)]]] "\n"] 0]]
}
set wire [$net getWire]
set decoder [odb::new_dbWireDecoder]
$decoder begin $wire
set steps {}
while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
  set id [$decoder getJunctionId]
  switch $op {
    0 { lappend steps [list path [$decoder getLayer] [$decoder getWireType] NULL] }
    4 { lappend steps [list point {*}[$decoder getPoint]] }
    5 { lappend steps [list point {*}[$decoder getPoint_ext]] }
    7 { lappend steps [list tech_via [$decoder getTechVia]] }
    8 { lappend steps [list rect [$wire getData $id] [$wire getData [expr {$id + 1}]] \
          [$wire getData [expr {$id + 2}]] [$wire getData [expr {$id + 3}]]] }
    11 { lset steps end 3 [$decoder getRule] }
    default { error "spoil: step $op not handled" }
  }
}
set done 0
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
foreach step $steps {
  set args [lassign $step kind]
  if {!$done && $::env(SPOIL) eq "held" && $kind eq "point"} {
    lset args 0 [expr {[lindex $args 0] + 1}]
    set done 1
  }
  if {!$done && $::env(SPOIL) eq "listed" && $kind eq "tech_via" && [[lindex $args 0] getName] eq "VIA12"} {
    set done 1
    continue
  }
  switch $kind {
    path {
      lassign $args layer type rule
      if {$rule eq "NULL"} {
        $encoder newPath $layer $type
      } else {
        $encoder newPath $layer $type $rule
      }
    }
    point { $encoder addPoint {*}$args }
    tech_via { $encoder addTechVia [lindex $args 0] }
    rect { $encoder addRect {*}$args }
  }
}
$encoder end
puts "spoil: changed the wire of [$net getName]"
write_db $::env(SPOIL_ODB)
EOF
for spoil in held listed; do
  bad=$top/plain/spoiled_$spoil.odb
  log=$top/plain/spoiled_$spoil.log
  SPOIL=$spoil SPOIL_ODB=$bad ECO_RESULT_ODB=$top/plain/result.odb \
    openroad -no_init -exit "$top/spoil.tcl" > "$log" 2>&1
  grep '^spoil:' "$log"
  status=0
  ECO_WORK=$top/plain ECO_RESULT_ODB=$bad openroad -no_init -exit "$here/held_check.tcl" >> "$log" 2>&1 || status=$?
  grep -E 'held nets:|not routed|FAIL|RESULT' "$log" | sed "s/^/held_gcd: spoiled $spoil: /"
  if [ "$status" -eq 0 ]; then
    echo "held_gcd: the check passed a spoiled database ($spoil)"
    failures=$((failures + 1))
  else
    echo "held_gcd: the check failed on the spoiled database ($spoil), as it must"
  fi
done

# Run the kit's KLayout rule deck on the start and on the plain result
# The flow's KLayout technology names its LEFs relative to the DEF's folder, so
# each DEF goes into a folder beside the flow's results. The deck marks the
# start too, so only markers new on the result count.
markers() {
  python3 - "$1" <<'EOF'
import sys
import xml.etree.ElementTree as tree
for item in tree.parse(sys.argv[1]).getroot().iter("item"):
    print(item.findtext("category"), " ".join(value.text or "" for value in item.iter("value")))
EOF
}
stream_and_check() {
  local name=$1 odb=$2
  local folder=$top/gcd/results/asap7/gcd/held_$name
  mkdir -p "$folder"
  echo "read_db $odb; write_def $folder/$name.def" > "$folder/write_def.tcl"
  openroad -no_init -exit "$folder/write_def.tcl" > "$folder/write_def.log" 2>&1
  klayout -zz -rd design_name=gcd -rd in_def="$folder/$name.def" \
    -rd in_files="$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds" -rd seal_file="" \
    -rd out_file="$folder/$name.gds" -rd tech_file="$top/gcd/objects/asap7/gcd/base/klayout.lyt" \
    -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" > "$folder/stream.log" 2>&1
  if grep -q "Invalid via name\|Cannot determine" "$folder/stream.log"; then
    echo "held_gcd: streaming $name lost vias, see $folder/stream.log"
    failures=$((failures + 1))
  fi
  klayout -zz -rd in_gds="$folder/$name.gds" -rd report_file="$folder/$name.lyrdb" \
    -r "$FLOW_HOME/platforms/asap7/drc/asap7.lydrc" > "$folder/drc.log" 2>&1
  markers "$folder/$name.lyrdb" | sort > "$folder/markers.txt"
}
echo "held_gcd: KLayout rules on the start and the plain result"
began=$(date +%s.%N)
stream_and_check start "$start"
stream_and_check plain "$top/plain/result.odb"
before=$top/gcd/results/asap7/gcd/held_start/markers.txt
after=$top/gcd/results/asap7/gcd/held_plain/markers.txt
new=$(comm -13 "$before" "$after" | wc -l)
gone=$(comm -23 "$before" "$after" | wc -l)
printf "held_gcd: KLayout markers: %d on the start, %d on the result, %d new, %d gone (%.0f s)\n" \
  "$(wc -l < "$before")" "$(wc -l < "$after")" "$new" "$gone" "$(seconds "$began")"
comm -3 "$before" "$after" | head -10 | sed 's/^/held_gcd: changed marker: /'
if [ "$new" -ne 0 ] || [ ! -s "$before" ]; then
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "held_gcd: FAIL ($failures)"
  exit 1
fi
echo "held_gcd: PASS"
