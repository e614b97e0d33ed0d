#!/bin/bash
# usage: run_ring_proof.sh [RTL_DIR] [OUT_DIR]
set -u
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(realpath "${1:-$here/../rtl}")
out=$(realpath -m "${2:-$here/../build/formal}")
log=$out/ring_proof.log
mkdir -p "$out"
: > "$log"

# Each check proves one group of assertions at a cycle from every assertion at the cycle before and from the
# groups named after it at the same cycle. The same-cycle groups form no loop, so with the base case the checks
# make one induction proof of all assertions. Proving the groups one by one keeps each solver call small.
checks=(
  "*port_*"
  "*.held_bound"
  "*.ring_pointers"
  "*.use_step"
  "*.queue_step"
  "*.pick_step"
  "*.effective_step"
  "*.queue_term"
  "*.pick_term"
  "*.ring_split"
  "*.ready_room"
  "*.room *.queue_term *.pick_term *.use_step *.queue_step *.pick_step"
  "*.admission *.ready_room *.use_step *.queue_step *.pick_step"
  "*.visible_cover *.queue_step"
  "*.list_bound *.use_step *.effective_step"
  "*.ring_bound *.ring_split *.held_bound *.list_bound"
)

# The credit check, the issue queue room and the push buffer fill are left free, so the port may take a beat and
# the push buffer may offer a length whenever the rest of the logic lets them.
sources="$rtl/request_intake.sv $rtl/descriptor_queue.sv $here/sram_256x32.sv $here/descriptor_ring.sv"
read_design="read_slang $sources --top descriptor_ring
  hierarchy -top descriptor_ring
  proc
  flatten
  async2sync
  cutpoint descriptor_ring/intake.credit_room descriptor_ring/intake.issue_room descriptor_ring/queues.buffer_count
  chformal -lower"

status=0
budget=300

# A check passes only on the solver's PASSED. A failure, an error or the end of the time budget fails the proof.
run_check() {
  local name=$1 select=$2 flags=$3 label=$4
  local smt=$out/ring_$name.smt2
  local start=$SECONDS
  local verdict=PASS
  if ! TMPDIR=/tmp yosys -q -l "$out/ring_$name.yosys.log" -p "$read_design
    $select
    setundef -zero -init
    setundef -undriven -expose
    opt_clean
    write_smt2 -wires $smt" > /dev/null 2>&1; then
    verdict="ERROR (yosys)"
  elif [ $SECONDS -ge $budget ]; then
    verdict="UNDECIDED (time budget spent)"
  else
    timeout $((budget - SECONDS)) yosys-smtbmc -s yices $flags "$smt" > "$out/ring_$name.smtbmc.log" 2>&1
    case $? in
      0) grep -q "Status: PASSED" "$out/ring_$name.smtbmc.log" || verdict=FAIL ;;
      124) verdict="UNDECIDED (time budget spent)" ;;
      *) verdict=FAIL ;;
    esac
  fi
  [ "$verdict" = PASS ] || status=1
  printf "%-15s %-60s %4d s  %s\n" "$name" "$label" $((SECONDS - start)) "$verdict" | tee -a "$log"
  grep -hs "Assert failed" "$out/ring_$name.smtbmc.log" | sort -u | sed 's/^ *##[^A]*/    /' | tee -a "$log"
}

# base case, two cycles from the reset state
run_check base "" "-t 2" "all assertions"

# induction steps
for check in "${checks[@]}"; do
  read -r -a groups <<< "$check"
  # an empty set, then the same-cycle groups
  same="t:\$assert n:none %i"
  for group in "${groups[@]:1}"; do
    same="$same n:$group %u"
  done
  name=${groups[0]//[*.]/}
  name=${name%_}
  run_check "$name" "
    select -set focus t:\$assert n:${groups[0]} %i
    select -set same $same
    select -set before t:\$assert @focus %d @same %d
    chformal -assert -delay 1 @before
    chformal -assert -assert2assume @same @before" "-i -t 1" "$(echo "${groups[*]:1}" | sed 's/[*.]//g')"
done

echo "ring proof: $([ $status -eq 0 ] && echo PASS || echo FAIL), $SECONDS s" | tee -a "$log"
exit $status
