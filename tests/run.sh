#!/usr/bin/env bash
# unit tests, judge tests, the reduced memctl and eccdp through the tool and the clock tree, then the planted faults
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=()
run() {
  local name=$1
  shift
  local started=$SECONDS
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s)"
  fi
}

run unit tests/unit/run.sh
run judge env JUDGE_LAYOUT=${JUDGE_LAYOUT:-0} tests/judge/run.sh
run memctl_start make --no-print-directory start BLOCK=memctl CONFIG=reduced
run memctl_revision tests/flow/revision_guard.sh
run memctl_tool tests/flow/reduced_tool.sh memctl
run eccdp_start make --no-print-directory start BLOCK=eccdp CONFIG=reduced
run eccdp_tool tests/flow/reduced_tool.sh eccdp
run faults tests/faults/run.sh

[ "$failed" -eq 0 ] || echo "failed: ${missed[*]}"
echo "wall time $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
