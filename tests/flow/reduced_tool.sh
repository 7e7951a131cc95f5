#!/usr/bin/env bash
# the tool on the reduced memctl start, then the stock clock tree on its result
set -euo pipefail
cd "$(dirname "$0")/../.."

flow/flow.sh memctl reduced copy cgopt
flow/flow.sh memctl reduced cgopt cgopt
flow/flow.sh memctl reduced cts cgopt

out=build/memctl-reduced/cgopt/cgopt
for file in cgopt.odb cgopt.v changes.tcl report.tsv report.txt snapshot.tcl; do
  test -s "$out/$file" || { echo "missing $out/$file" >&2; exit 1; }
done
test -s build/memctl-reduced/results/asap7/memctl/cgopt/4_cts.odb
# every invariant of the report passes
invariants=$(sed -n '/^Invariants$/,/^$/p' "$out/report.txt" | sed '1d;/^$/d')
[ "$(echo "$invariants" | grep -c .)" -ge 8 ] || { echo "report.txt lists $(echo "$invariants" | grep -c .) invariants, fewer than 8" >&2; exit 1; }
echo "$invariants"
if echo "$invariants" | grep -v -E ' pass$'; then
  echo "an invariant does not pass" >&2
  exit 1
fi
