#!/bin/bash
# A detailed-routing run on a routed database can stop at a pin that the router finds without an
# access point (DRT-1231), on a net that nothing touched. The pin is added to DESTROY, whose nets'
# wires the run's script destroys before routing, and the run is made again, up to four times.
# usage: drt_retry.sh LOG DESTROY -- command
set -euo pipefail
log=$1
destroy=$2
shift 3

for attempt in 1 2 3 4; do
  if "$@"; then
    exit 0
  fi
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ] || [ "$attempt" -eq 4 ]; then
    echo "drt_retry: $log: failed"
    exit 1
  fi
  echo "$pins" >> "$destroy"
  echo "drt_retry: stopped at a pin without access point, its net's wires destroyed: $pins"
done
