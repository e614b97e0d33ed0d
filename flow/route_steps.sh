#!/bin/bash
# Detailed routing in steps that each save their database (results/route_step<N>.odb), so that a run
# stopped between steps goes on from the last complete one (flow/route_step.tcl runs one step).
# Routing steps run until one leaves no marker or LIMIT of them are done; an antenna step then
# follows, and routing steps again if it left markers.
# usage: route_steps.sh RESULTS_DIR KEY PASSES REPAIRS LIMIT -- ORFS make command
set -euo pipefail
results=$1
key=$2
passes=$3
repairs=$4
limit=$5
shift 6
orfs=("$@")
logs=${results/\/results\//\/logs\/}

# steps made from another global route or with other settings are stale
for stamp in "$results"/route_step*.key; do
  [ -e "$stamp" ] || continue
  if [ "$(cat "$stamp")" != "$key" ]; then
    echo "route steps: $stamp is stale, all steps removed"
    rm -f "$results"/route_step*
    break
  fi
done

# a step counts once its key is written, which is its last act
step=1
from=5_1_grt.odb
while [ -f "$results/route_step$step.key" ]; do
  from=route_step$step.odb
  step=$((step + 1))
done

routing_steps=0
markers=
kind=
for ((done_step = 1; done_step < step; done_step++)); do
  read -r markers kind < "$results/route_step$done_step.markers"
  [ "$kind" = antenna ] || routing_steps=$((routing_steps + 1))
done

while :; do
  antenna=0
  if [ "$step" -gt 1 ]; then
    echo "route steps: step $((step - 1)) left $markers markers${kind:+ ($kind step)}"
    if [ "$kind" = antenna ]; then
      if [ "$markers" -eq 0 ] || [ "$routing_steps" -ge "$limit" ]; then
        break
      fi
    elif [ "$markers" -eq 0 ] || [ "$routing_steps" -ge "$limit" ]; then
      antenna=1
    fi
  fi
  flow/drt_retry.sh "$logs/route_step$step.log" "$results/route_step$step.destroy" -- \
    "${orfs[@]}" run RUN_SCRIPT=flow/route_step.tcl RUN_LOG_NAME_STEM=route_step$step \
    ROUTE_STEP=$((routing_steps + 1)) ROUTE_STEP_FROM=$from ROUTE_STEP_TO=route_step$step.odb \
    ROUTE_STEP_PASSES="$passes" ROUTE_STEP_REPAIRS="$repairs" ROUTE_STEP_ANTENNA=$antenna ROUTE_STEP_MARKERS="${markers:-0}" \
    ROUTE_STEP_DESTROY="$results/route_step$step.destroy"
  echo "$key" > "$results/route_step$step.key"
  read -r markers _ < "$results/route_step$step.markers"
  kind=
  if [ "$antenna" -eq 1 ]; then
    kind=antenna
  else
    routing_steps=$((routing_steps + 1))
  fi
  from=route_step$step.odb
  step=$((step + 1))
done

# A kept routing stage keeps its dates: a new copy would make the flow redo fill and finish.
cmp -s "$results/$from" "$results/5_2_route.odb" || cp "$results/$from" "$results/5_2_route.odb"
