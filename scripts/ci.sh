#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one count line.
# The function checks (7 threads) run beside the flow (8 threads); sign-off's early run then takes 12.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($seconds s), last lines of build/ci/$name.log:"
    tail -n 15 "build/ci/$name.log" | sed 's/^/      /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" > "build/ci/$name.log" 2>&1
  record "$name" $? $((SECONDS - start))
}

# FUNCTION, in the background, timed by itself
rm -f build/ci/function.seconds
(
  start=$SECONDS
  make --no-print-directory SIGNOFF_CORES=7 function > build/ci/function.log 2>&1
  status=$?
  echo $((SECONDS - start)) > build/ci/function.seconds
  exit $status
) &
function_job=$!

step model make --no-print-directory model-test

# FLOW THROUGH PLACEMENT
step flow make --no-print-directory ci-flow
step early make --no-print-directory early
step floorplan make --no-print-directory check-floorplan
step floorplan-fails make --no-print-directory check-floorplan-fails

wait "$function_job"
function_status=$?
record function $function_status "$(cat build/ci/function.seconds 2>/dev/null || echo unknown)"

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
