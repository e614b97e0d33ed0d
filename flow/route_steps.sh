#!/bin/bash
# Detailed routing in steps that each save their database (results/route_step<N>.odb), so that a run
# stopped between steps goes on from the last complete one (flow/route_step.tcl runs one step).
# usage: route_steps.sh RESULTS_DIR KEY PASSES LIMIT -- ORFS make command
set -euo pipefail
results=$1
key=$2
passes=$3
limit=$4
shift 5
orfs=("$@")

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

while :; do
  if [ "$step" -gt 1 ]; then
    markers=$(cat "$results/route_step$((step - 1)).markers")
    echo "route steps: step $((step - 1)) left $markers markers"
    if [ "$markers" -eq 0 ] || [ "$step" -gt "$limit" ]; then
      break
    fi
  fi
  last=0
  [ "$step" -eq "$limit" ] && last=1
  "${orfs[@]}" run RUN_SCRIPT=flow/route_step.tcl RUN_LOG_NAME_STEM=route_step$step \
    ROUTE_STEP=$step ROUTE_STEP_FROM=$from ROUTE_STEP_TO=route_step$step.odb ROUTE_STEP_PASSES="$passes" \
    ROUTE_STEP_LAST=$last
  echo "$key" > "$results/route_step$step.key"
  from=route_step$step.odb
  step=$((step + 1))
done

cp "$results/$from" "$results/5_2_route.odb"
