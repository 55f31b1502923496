#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with one count line.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# FUNCTION
step model make model-test
step function make function

# FLOW THROUGH GLOBAL PLACEMENT
step flow make ci-flow
step early make early
step floorplan make check-floorplan
step floorplan-fails make check-floorplan-fails

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
