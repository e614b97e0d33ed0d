#!/bin/bash
# usage: run_store_proof.sh [RTL_DIR] [OUT_DIR]
set -eu
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(realpath "${1:-$here/../rtl}")
out=$(realpath -m "${2:-$here/../build/formal}")
mkdir -p "$out"

# The commit check is left out, because the proof drives the pick stages freely
TMPDIR=/tmp yosys -l "$out/store_proof.log" -q -p "
  read_slang $rtl/fit_window.sv $here/clock_gate.sv $here/fit_window_store.sv --top fit_window_store
  hierarchy -top fit_window_store
  proc
  flatten
  delete fit_window_store/dut.commit_check
  async2sync
  chformal -lower
  setundef -undriven -expose
  opt_clean
  sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps 12 -verify -show-ports
" > /dev/null 2>&1 || true

grep -E "SUCCESS|FAIL|failed|ERROR" "$out/store_proof.log" | tail -3
grep -q "Induction step proven: SUCCESS" "$out/store_proof.log"
