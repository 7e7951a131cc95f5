#!/usr/bin/env bash
# judge.sh BLOCK CONFIG VARIANT: signoff's checks and the project's own figures for one finished run;
# JUDGE_CONFIG and SIGNOFF_TOML name other settings than the block's (the Makefile's drop configurations)
set -euo pipefail
block=$1
config=$2
variant=$3
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

work=build/$block-$config
platform=$(sed -n 's/^export PLATFORM *= *//p' "blocks/$block"/flow/*.mk | head -n 1)
odb=$work/results/$platform/$block/$variant/6_final.odb
test -s "$odb" || { echo "judge.sh: no finished run at $odb" >&2; exit 1; }

signoff_out=$work/signoff-$variant
signoff run "${SIGNOFF_TOML:-signoff/$block.toml}" -D run="$variant" -D config="$config" \
  --only timing,layout,equiv --out "$signoff_out" > "$work/signoff-$variant.log" 2>&1 || true
tail -n 1 "$work/signoff-$variant.log"
test -s "$signoff_out/report.json" || { echo "judge.sh: signoff left no report.json" >&2; exit 1; }

tclsh flow/judge/judge.tcl -config "${JUDGE_CONFIG:-blocks/$block/flow/judge.cfg}" -odb "$odb" \
  -signoff "$signoff_out" -out "$work/judge-$variant"
