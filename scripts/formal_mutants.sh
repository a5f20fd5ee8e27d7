#!/usr/bin/env bash
# Mutant equivalence proofs, one sby run per task
#
# Usage: scripts/formal_mutants.sh [TASK...]

set -u -o pipefail
cd "$(dirname "$0")/.."

WORK=$(realpath -m "${FORMAL_WORK:-build/checks/formal}")
JOBS=${FORMAL_JOBS:-2}
EXIT_MARGIN=120
mkdir -p "$WORK"
cd tests/formal

setup_failed() {
  echo "FAIL formal_setup - $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" > /dev/null || setup_failed "$tool not found"
done

tasks=("$@")
if [ ${#tasks[@]} -eq 0 ]; then
  mapfile -t tasks < <(sby --dumptasks mutants.sby)
fi
[ ${#tasks[@]} -gt 0 ] || setup_failed "no tasks in mutants.sby"

# One task
# Each task gets its own sby run. sby 0.68 does not exit if a time-out
# kills a solver while another process waits for a job slot, and with one
# task per run only a time-out in the base case can do that. The outer
# bound stops such a run.
run_task() {
  local task=$1
  local result=$WORK/$task.result
  local config bound required start code status sby_code

  if ! config=$(sby --dumpcfg mutants.sby "$task" 2>&1); then
    echo "FAIL $task - not a task of mutants.sby" | tee "$result"
    return
  fi
  bound=$(awk '$1 == "timeout" {value = $2} END {print value}' <<< "$config")
  required=$(awk '$1 == "expect" {value = toupper($2)} END {print value}' <<< "$config")
  required=${required:-PASS}
  if [ -z "$bound" ]; then
    echo "FAIL $task - no timeout option" | tee "$result"
    return
  fi

  # Under make -j, sby joins the make jobserver and ignores its own -j, so
  # MAKEFLAGS is dropped to keep one process per run.
  rm -rf "${WORK:?}/$task"
  start=$SECONDS
  env -u MAKEFLAGS timeout --foreground -k 30 $((bound + EXIT_MARGIN)) \
    sby -f -j 1 -d "$WORK/$task" mutants.sby "$task" > "$WORK/$task.log" 2>&1
  code=$?
  status=NONE
  sby_code=
  [ -f "$WORK/$task/status" ] && read -r status sby_code _ < "$WORK/$task/status"
  local summary="$status in $((SECONDS - start)) s, required $required"

  if [ $code -eq 124 ] || [ $code -eq 137 ]; then
    echo "FAIL $task - sby did not exit within $((bound + EXIT_MARGIN)) s, $summary (see $WORK/$task.log)"
  elif [ $code -ne 0 ] || [ "$sby_code" != 0 ] || [[ ",$required," != *",$status,"* ]]; then
    echo "FAIL $task - sby exit $code, $summary (see $WORK/$task.log)"
  else
    echo "PASS $task - $summary"
  fi | tee "$result"
}

# Runs
for task in "${tasks[@]}"; do
  rm -f "$WORK/$task.result"
done
running=0
for task in "${tasks[@]}"; do
  if [ $running -ge "$JOBS" ]; then
    wait -n
    running=$((running - 1))
  fi
  run_task "$task" &
  running=$((running + 1))
done
wait

# Results
# A task without a result line counts as failed.
passed=0
for task in "${tasks[@]}"; do
  grep -q '^PASS ' "$WORK/$task.result" 2> /dev/null && passed=$((passed + 1))
done
failed=$((${#tasks[@]} - passed))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
