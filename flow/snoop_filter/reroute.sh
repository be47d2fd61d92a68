#!/usr/bin/env bash
# Reroute of listed nets on the ECO's database
set -euo pipefail

start=$1
result=$2
objects=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# Read the flow's settings for the LEF list and the net list
set -a
# shellcheck disable=SC1091
source "$objects/vars.sh"
set +a
echo "reroute: $(grep -cv '^\s*\(#\|$\)' "$REROUTE_NETS") nets from $REROUTE_NETS on $start"

# Route the listed nets with every other wire held
# The held-net method of the second stepping routes only these nets and checks
# that every cell and every other wire is unchanged.
ECO_START_ODB=$start ECO_NETS=$REROUTE_NETS ECO_LEFS="$TECH_LEF $SC_LEF $ADDITIONAL_LEFS" \
  ECO_WORK=$objects/held_reroute ECO_RESULT_ODB=$result ECO_THREADS=${ROUTE_CORES:-$NUM_CORES} \
  bash eco/held_route.sh
echo "reroute: wrote $result"
