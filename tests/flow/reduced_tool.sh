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
grep -E '^(action|invariant)' "$out/report.txt" || true
