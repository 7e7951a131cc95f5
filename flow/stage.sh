#!/usr/bin/env bash
# stage.sh STAMP INPUT... -- COMMAND...
# runs COMMAND unless STAMP holds the hash of the inputs' content
set -euo pipefail
stamp=$1
shift
inputs=()
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
[ "$#" -gt 1 ] || { echo "stage.sh: no command for $stamp" >&2; exit 2; }
shift

digest() {
  for input in "${inputs[@]}"; do
    if [ -d "$input" ]; then
      find "$input" -type f -not -name '*~' -print0 | sort -z | xargs -0 sha256sum
    elif [ -f "$input" ]; then
      sha256sum "$input"
    else
      echo "stage.sh: missing input $input" >&2
      return 1
    fi
  done
  env | grep '^STAGE_' | sort || true
}

hash=$(digest | sha256sum | cut -c1-20)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $(basename "$stamp" .stamp): up to date"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
echo "stage $(basename "$stamp" .stamp): $(( $(date +%s) - start )) s"
