#!/usr/bin/env bash
# RDC_WORK moves the netlists and logs out of build/rdc
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${RDC_WORK:-build/rdc}
mkdir -p "$work"
export TMPDIR=${TMPDIR:-/tmp}
export PATH
failed=0

report() {
  local name=$1 expected=$2 status=$3 started=$4
  local verdict=PASS
  [ "$status" -eq "$expected" ] || { verdict=FAIL; failed=1; }
  echo "$verdict $name (exit $status, wanted $expected, $((SECONDS - started)) s)"
  grep -E '^(rdc|error)' "$work/$name.log" | sed 's/^/  /'
}

# blocks
for design in blocks/memctl/design.json blocks/memctl/design_r2.json blocks/eccdp/design.json; do
  block=$(basename "$(dirname "$design")")
  revision=$(basename "$design" .json)
  name=$block${revision#design}
  started=$SECONDS
  python3 tests/rdc/rdc.py "$design" --work "$work/$name" > "$work/$name.log" 2>&1
  report "$name" 0 $? "$started"
done

# planted pair, the bad design must fail on its gated register and nothing else
cases=tests/cases/rdc_planted
started=$SECONDS
python3 tests/rdc/rdc.py "$cases/bad.json" --exceptions /dev/null --work "$work/planted_bad" \
  > "$work/planted_bad.log" 2>&1
report planted_bad 1 $? "$started"
found=$(grep -c '^violation' "$work/planted_bad.log")
if [ "$found" -ne 2 ] || ! grep -q '^violation reset reset_n cleared count receiver held clock clk_a' "$work/planted_bad.log" \
    || ! grep -q '^violation reset reset_n cleared count receiver u_gate clock clk_a' "$work/planted_bad.log"; then
  echo "FAIL planted_bad reports $found violations, wanted held and u_gate only"
  failed=1
fi

started=$SECONDS
python3 tests/rdc/rdc.py "$cases/good.json" --exceptions "$cases/good.waive" --work "$work/planted_good" \
  > "$work/planted_good.log" 2>&1
report planted_good 0 $? "$started"

# an exception that matches nothing is an error
started=$SECONDS
{ cat "$cases/good.waive"; echo 'reset_n no_such_register Stale line.'; } > "$work/stale.waive"
python3 tests/rdc/rdc.py "$cases/good.json" --exceptions "$work/stale.waive" --work "$work/planted_good" \
  > "$work/planted_stale.log" 2>&1
report planted_stale 1 $? "$started"

# a missing source file cannot run
started=$SECONDS
sed 's#good.sv#missing.sv#' "$cases/good.json" > "$work/missing.json"
python3 tests/rdc/rdc.py "$work/missing.json" --exceptions /dev/null --work "$work/planted_missing" \
  > "$work/planted_missing.log" 2>&1
report planted_missing 2 $? "$started"
grep -q 'cannot run' "$work/planted_missing.log" || { echo "FAIL planted_missing gave no reason"; failed=1; }

exit $failed
