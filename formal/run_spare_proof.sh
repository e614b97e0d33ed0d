#!/bin/bash
# usage: run_spare_proof.sh [RTL_DIR] [OUT_DIR]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(realpath "${1:-$here/../rtl}")
out=$(realpath -m "${2:-$here/../build/formal}")
mkdir -p "$out"

TMPDIR=/tmp yosys -l "$out/spare_proof.log" -q -p "
  read_slang $rtl/descriptor_queue.sv $here/sram_256x32.sv $here/descriptor_queue_spare.sv --top descriptor_queue_spare
  hierarchy -top descriptor_queue_spare
  proc
  flatten
  chformal -lower
  setundef -undriven -expose
  opt_clean
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 12 -verify -show-ports
" > /dev/null 2>&1 || true

grep -E "SUCCESS|FAIL|failed|ERROR" "$out/spare_proof.log" | tail -3
grep -q "Induction step proven: SUCCESS" "$out/spare_proof.log"
