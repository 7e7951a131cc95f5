#!/usr/bin/env bash
# unit tests, judge tests, the reset-crossing check of both blocks, the memctl RTL bench on both revisions, the reduced memctl and eccdp through the tool and the clock tree, a second memctl run
# that must match the first byte for byte, then the planted faults
set -uo pipefail
cd "$(dirname "$0")/.."
logs=build/tests
rm -rf "$logs"
mkdir -p "$logs"

# lanes
# The three lanes share no build folder, so they run side by side, and each
# flow session gets a share of the cores.
cores=$(nproc)
export CORES=${CORES:-$(( cores > 5 ? cores / 3 : 2 ))}
export JOBS=${JOBS:-4}

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - started)) s)" > "$logs/$name.result"
  else
    echo "FAIL $name ($((SECONDS - started)) s)" > "$logs/$name.result"
    return 1
  fi
}

lane_checks() {
  step unit tests/unit/run.sh
  step judge env JUDGE_LAYOUT=${JUDGE_LAYOUT:-0} tests/judge/run.sh
  step reset_crossings tests/rdc/run.sh
  step memctl_bench env BUILD=build/tests/memctl-tb blocks/memctl/tb/run.sh
  step memctl_bench_r2 env BUILD=build/tests/memctl-tb-r2 FILES=blocks/memctl/rtl/files_r2.f blocks/memctl/tb/run.sh
}

# The second run of the tool has a variant and threads of its own and runs
# beside the first.
lane_memctl() {
  step memctl_start make --no-print-directory start BLOCK=memctl CONFIG=reduced || return 1
  step memctl_second tests/determinism.sh run memctl &
  local second=$!
  step memctl_revision tests/flow/revision_guard.sh &&
    step memctl_tool tests/flow/reduced_tool.sh memctl
  local first=$?
  wait "$second" && [ "$first" -eq 0 ] && step memctl_determinism tests/determinism.sh compare memctl
}

lane_eccdp() {
  step eccdp_start make --no-print-directory start BLOCK=eccdp CONFIG=reduced &&
    step eccdp_tool tests/flow/reduced_tool.sh eccdp
}

lane_checks &
lane_memctl &
lane_eccdp &
wait

# the faults' clean copy reads both reduced starts
step faults tests/faults/run.sh

# results in a fixed order; a step that never ran fails
passed=0
failed=0
missed=()
for name in unit judge reset_crossings memctl_bench memctl_bench_r2 memctl_start memctl_revision memctl_tool memctl_second memctl_determinism eccdp_start eccdp_tool \
  faults; do
  echo "== $name"
  cat "$logs/$name.log" 2> /dev/null
  if grep -q '^PASS' "$logs/$name.result" 2> /dev/null; then
    passed=$((passed + 1))
    cat "$logs/$name.result"
  else
    failed=$((failed + 1))
    missed+=("$name")
    cat "$logs/$name.result" 2> /dev/null || echo "FAIL $name (not run, an earlier step of its lane failed)"
  fi
done

[ "$failed" -eq 0 ] || echo "failed: ${missed[*]}"
echo "wall time $SECONDS s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
