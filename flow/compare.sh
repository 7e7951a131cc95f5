#!/usr/bin/env bash
# compare.sh BLOCK CONFIG: the tool run against the baseline, bar by bar
set -euo pipefail
block=$1
config=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/$block-$config
exempt=()
[ -f "blocks/$block/flow/exempt_gates" ] && exempt=(-exempt "blocks/$block/flow/exempt_gates")
tclsh flow/judge/compare.tcl -baseline "$work/judge-base" -tool "$work/judge-cgopt" \
  -out "$work/compare" "${exempt[@]}"
