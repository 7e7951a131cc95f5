#!/usr/bin/env bash
# unit tests, judge tests, the reduced memctl through the tool and the clock tree, then the planted faults
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()
run() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name"
  fi
}

run unit tests/unit/run.sh
run judge env JUDGE_LAYOUT=${JUDGE_LAYOUT:-0} tests/judge/run.sh
run reduced_start make --no-print-directory start CONFIG=reduced
run reduced_tool tests/flow/reduced_tool.sh
run faults tests/faults/run.sh

[ "$failed" -eq 0 ] || echo "failed: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
