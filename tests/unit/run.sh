#!/bin/bash
set -u
unit=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$unit/../.." && pwd)
logs=$root/build/unit/logs
jobs=${JOBS:-4}
mkdir -p "$logs"

if ! command -v openroad > /dev/null; then
    echo "openroad not found"
    echo "0 passed, 1 failed"
    exit 1
fi

# arguments name the files to run, default all
if [ $# -gt 0 ]; then
    files=("$@")
else
    files=("$unit"/*.test)
fi

run_one() {
    local file=$1 logs=$2
    local name
    name=$(basename "$file" .test)
    timeout 600 openroad -exit -no_init "$file" > "$logs/$name.log" 2>&1 < /dev/null
    echo $? > "$logs/$name.status"
}
export -f run_one

rm -f "$logs"/*.log "$logs"/*.status
started=$(date +%s)
printf '%s\n' "${files[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one "$1" "$2"' _ {} "$logs"

misses=$unit/misses.tsv
[ -f "$misses" ] || { echo "no $misses"; echo "0 passed, 1 failed"; exit 1; }
passed=0
failed=0
misses_listed=0
for file in "${files[@]}"; do
    name=$(basename "$file" .test)
    log=$logs/$name.log
    status=$(cat "$logs/$name.status" 2> /dev/null || echo missing)
    summary=$(grep -a -E "^$name\.test:[[:space:]]+Total" "$log" 2> /dev/null | tail -1)
    if [ -z "$summary" ]; then
        if [ "$status" = 124 ]; then
            echo "$name: timed out after 600 s"
        else
            echo "$name: crashed (exit $status), no test summary"
        fi
        tail -5 "$log" 2> /dev/null | sed 's/^/    /'
        failed=$((failed + 1))
        continue
    fi
    read -r total file_passed skipped file_failed <<< "$(echo "$summary" |
        awk '{for (i = 1; i < NF; i++) { if ($i == "Total") t = $(i+1); if ($i == "Passed") p = $(i+1); if ($i == "Skipped") s = $(i+1); if ($i == "Failed") f = $(i+1) } print t, p, s, f}')"
    # a skipped test is counted as failed
    file_failed=$((file_failed + skipped))
    # a listed miss fails as listed; one that passes must leave the list
    listed=0
    while read -r test; do
        if grep -q -P "^${test//./\\.}\t" "$misses"; then
            listed=$((listed + 1))
            echo "    listed miss $test: $(grep -P "^${test//./\\.}\t" "$misses" | cut -f2)"
        else
            echo "    $test FAILED"
        fi
    done < <(grep -a -o -E "^==== $name-[^ ]+ FAILED$" "$log" | awk '{print $2}' | sort -u)
    while read -r test; do
        if ! grep -a -q -E "^==== ${test//./\\.} FAILED$" "$log"; then
            echo "    $test passes but is listed as a miss in tests/unit/misses.tsv"
            file_failed=$((file_failed + 1))
        fi
    done < <(cut -f1 "$misses" | grep -E "^$name-" || true)
    file_failed=$((file_failed - listed))
    misses_listed=$((misses_listed + listed))
    echo "$name: $file_passed passed, $file_failed failed, $listed listed misses"
    if [ "$status" != 0 ]; then
        echo "    exit $status after the summary"
        file_failed=$((file_failed + 1))
    fi
    passed=$((passed + file_passed))
    failed=$((failed + file_failed))
done

echo "wall time $(( $(date +%s) - started )) s, logs in $logs"
echo "$passed passed, $failed failed, $misses_listed listed misses"
[ "$failed" -eq 0 ]
