#!/usr/bin/env bash
set -euo pipefail
usage="usage: flow/pool.sh -config FILE -odb FILE -signoff DIR -out DIR [-activity FILE] [-ports FILE]"
declare -A option=()
while [ $# -gt 0 ]; do
  case $1 in
    -config|-odb|-signoff|-out|-activity|-ports)
      [ $# -ge 2 ] && [ -n "$2" ] || { echo "$usage" >&2; exit 1; }
      option[$1]=$2
      shift 2 ;;
    *) echo "$usage" >&2; exit 1 ;;
  esac
done
for key in -config -odb -signoff -out; do
  [ -n "${option[$key]:-}" ] || { echo "$usage" >&2; exit 1; }
done
here=$(cd "$(dirname "$0")" && pwd)

# A failed run must leave no figures behind from an earlier one.
out=${option[-out]}
mkdir -p "$out"
rm -f "$out/pool.tsv" "$out/pool.txt" "$out/gates.tsv" "$out/merge.tsv" "$out/network.tsv"

settings=(POOL_CONFIG="${option[-config]}" POOL_ODB="${option[-odb]}" POOL_SIGNOFF="${option[-signoff]}" POOL_OUT="$out")
[ -z "${option[-activity]:-}" ] || settings+=(POOL_ACTIVITY="${option[-activity]}")
[ -z "${option[-ports]:-}" ] || settings+=(POOL_PORTS="${option[-ports]}")
if ! env "${settings[@]}" openroad -no_init -no_splash -exit "$here/judge/pool.tcl" > "$out/pool.log" 2>&1; then
  grep -v '^\[WARNING' "$out/pool.log" | tail -n 3 >&2
  echo "pool: openroad failed, see $out/pool.log" >&2
  exit 1
fi
for file in pool.tsv pool.txt gates.tsv network.tsv merge.tsv; do
  [ -s "$out/$file" ] || { echo "pool: openroad wrote no $file, see $out/pool.log" >&2; exit 1; }
done
cat "$out/pool.txt"
