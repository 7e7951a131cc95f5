#!/bin/bash
set -u
faults=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$faults/../.." && pwd)
build=$root/build/faults
started=$(date +%s)

give_up() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in tclsh openroad signoff make timeout; do
    command -v "$tool" > /dev/null || give_up "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || give_up "FLOW_HOME is not set"
rows=$(tclsh "$faults/draw.tcl" -rows) || give_up "the fault table cannot be read"
[ -n "$rows" ] || give_up "the fault table has no rows"

# table rules
active_rows=$(awk -F'\t' '$4 == "active"' <<< "$rows" | wc -l)
session_rows=$(awk -F'\t' '$4 == "active" && $2 == "session"' <<< "$rows" | wc -l)
if [ "$active_rows" -lt 3 ] || [ "$session_rows" -lt 1 ]; then
    give_up "the table needs three active rows, one of them in the constraints or flow settings"
fi

# cores
# A session uses one core while the unit tests run beside it on the other two.
unit_jobs=2

# copies
# Each copy has its own build folder, so test and session outputs never reach
# the real tree.
make_copy() {
    local dir=$build/$1
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -a "$root/tool" "$root/tests" "$root/flow" "$root/blocks" "$root/signoff" "$dir/"
    echo "$dir"
}

# unit checks
# Prints one line per test that failed, as FILE:TEST, and FILE:crash for a
# file that ended without its summary.
unit_results() {
    local dir=$1
    shift
    local name log
    for file in "$@"; do
        name=${file%.test}
        log=$dir/build/unit/logs/$name.log
        if ! grep -a -q -E "^$name\.test:[[:space:]]+Total" "$log" 2> /dev/null; then
            echo "$name:crash"
            continue
        fi
        grep -a -E '^==== [^ ]+ FAILED$' "$log" | awk -v name="$name" '{print name ":" $2}' | sort -u
    done
}

unit_run() {
    local dir=$1
    shift
    local paths=()
    for file in "$@"; do
        paths+=("$dir/tests/unit/$file")
    done
    (unset CGOPT_HOME; cd "$dir" && JOBS=$unit_jobs timeout 600 tests/unit/run.sh "${paths[@]}") > "$dir/unit.out" 2>&1
}

# Files run two at a time, stopping at the first pair that catches. Only a
# test that passes on the clean copy counts.
unit_row() {
    local id=$1 dir=$2 place=$3 arguments=$4
    local files caught="" crashed="" clean_bad="" name test verdict
    read -r -a files <<< "$arguments"
    for ((first = 0; first < ${#files[@]}; first += unit_jobs)); do
        [ -n "$caught" ] && break
        local batch=("${files[@]:first:unit_jobs}")
        unit_run "$dir" "${batch[@]}"
        while IFS=: read -r name test; do
            if [ "$test" = crash ]; then
                crashed="$crashed $name"
            elif ! grep -q -F -x "$name:$test" <<< "$clean_failures"; then
                caught="$caught $name:$test"
            fi
        done < <(unit_results "$dir" "${batch[@]}")
    done
    for file in "${files[@]}"; do
        clean_bad+=$(awk -F: -v name="${file%.test}" '$1 == name {printf " %s", $0}' <<< "$clean_failures")
    done
    verdict="row $id ($place): "
    if [ -n "$caught" ]; then
        read -r -a caught <<< "$caught"
        verdict+="caught by ${#caught[@]} tests (${caught[*]:0:3})"
    else
        verdict+="not caught"
    fi
    [ -n "$crashed" ] && verdict+=", crashed:$crashed"
    [ -n "$clean_bad" ] && verdict+=", but the clean copy fails$clean_bad"
    if [ -n "$caught" ] && [ -z "$clean_bad" ]; then
        echo "passed $verdict"
    else
        echo "failed $verdict"
    fi
}

# session checks
# A row in a block's files is checked on that block's reduced start, which the
# test command builds before this runs.
platform_of() {
    sed -n 's/^export PLATFORM *= *//p' "$root/blocks/$1"/flow/*.mk | head -n 1
}

start_of() {
    echo "$root/build/$1-reduced/results/$(platform_of "$1")/$1/start"
}

session_run() {
    local dir=$1 block=$2 stem=$3
    local start results
    start=$(start_of "$block")
    results=$dir/build/session/results/$(platform_of "$block")/$block/start
    mkdir -p "$results"
    ln -sf "$start/3_place.odb" "$start/3_place.sdc" "$results/"
    (cd "$dir" && timeout 300 make --no-print-directory -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$dir/blocks/$block/flow/reduced.mk" WORK_HOME="$dir/build/session" \
        FLOW_VARIANT=start NUM_CORES=1 CGOPT_HOME="$dir/tool" \
        CGOPT_MODES="$(cat "$dir/blocks/$block/flow/modes")" \
        FAULT_REFERENCE="$build/reference-$block.tcl" \
        RUN_LOG_NAME_STEM="$stem" RUN_SCRIPT="$dir/tests/faults/session.tcl" run) > "$dir/session-$block.log" 2>&1
}

# passed, tool (the tool's own error) or crash
session_verdict() {
    local log=$1
    if grep -a -q '^fault check passed$' "$log"; then
        echo passed
    elif grep -a -q -E '^fault check failed: (cgopt|check_clock_gates):' "$log"; then
        echo tool
    else
        echo crash
    fi
}

# early sign-off
# The copy's constraints are held to the block's limits on its reduced start.
# A failed check is a catch, and any other failure a crash.
signoff_run() {
    local dir=$1 block=$2
    (cd "$dir" && timeout 300 signoff run "signoff/$block.toml" --early "$(start_of "$block")/3_place.odb" \
        -j 1 --out "$dir/build/signoff-$block") > "$dir/signoff-$block.log" 2>&1
}

# passed, tool (a failed sign-off check) or crash
signoff_verdict() {
    local log=$1
    if grep -a -q '^SIGNOFF PARTIAL' "$log" && ! grep -a -q -E '^(FAIL|ERROR) ' "$log"; then
        echo passed
    elif grep -a -q '^SIGNOFF FAIL' "$log" && grep -a -q -E '^ +fail ' "$log"; then
        echo tool
    else
        echo crash
    fi
}

# runs one check of a row's list on a copy and prints its verdict
check_run() {
    local dir=$1 block=$2 check=$3 stem=$4
    case $check in
        check_clock_gates)
            session_run "$dir" "$block" "$stem"
            session_verdict "$dir/session-$block.log"
            ;;
        signoff_early)
            signoff_run "$dir" "$block"
            signoff_verdict "$dir/signoff-$block.log"
            ;;
        *)
            echo "unknown check"
            ;;
    esac
}

check_message() {
    local dir=$1 block=$2 check=$3
    case $check in
        check_clock_gates) grep -a -m 1 -A 2 '^fault check failed' "$dir/session-$block.log" ;;
        signoff_early) grep -a -m 2 -E '^ +fail ' "$dir/signoff-$block.log" ;;
    esac | tr -s ' \n' ' ' | sed 's/^ //' | cut -c 1-240
}

check_log() {
    case $3 in
        check_clock_gates) echo "$1/session-$2.log" ;;
        *) echo "$1/signoff-$2.log" ;;
    esac
}

# The named checks run in order, stopping at the first that catches. Only a
# check that passes on the clean copy counts.
session_row() {
    local id=$1 dir=$2 place=$3 block=$4 checks=$5
    local check verdict caught="" notes=""
    if [ -z "$block" ]; then
        echo "failed row $id ($place): not run, its file is in no block"
        return
    fi
    for check in $checks; do
        if [ "${clean_verdicts["$block $check"]}" != passed ]; then
            notes+=", $check not run as the clean copy did not pass it"
            continue
        fi
        verdict=$(check_run "$dir" "$block" "$check" "fault_$id")
        case $verdict in
            tool)
                caught="$check, $(check_message "$dir" "$block" "$check")"
                break
                ;;
            passed) notes+=", $check passed" ;;
            *) notes+=", $check: $verdict, see $(check_log "$dir" "$block" "$check")" ;;
        esac
    done
    if [ -n "$caught" ]; then
        echo "passed row $id ($place): caught by $caught"
    else
        echo "failed row $id ($place): not caught$notes"
    fi
}

# clean copy
# Its session and sign-off checks, one of each for every block that an active
# row names them on, run one after another while its unit tests run. The
# sessions also write the references.
clean=$(make_copy copy-0)
declare -A clean_verdicts
clean_checks=$(awk -F'\t' '$4 == "active" && $2 == "session" && $5 != "" {n = split($3, checks, " "); for (i = 1; i <= n; i++) print $5 " " checks[i]}' <<< "$rows" | sort -u)
while read -r block check; do
    [ -n "$block" ] || continue
    rm -f "$build/reference-$block.tcl" "$build/clean-$block-$check"
    if [ ! -d "$root/blocks/$block/flow" ]; then
        clean_verdicts["$block $check"]="no block $block"
    elif [ ! -s "$(start_of "$block")/3_place.odb" ]; then
        clean_verdicts["$block $check"]="no reduced start at $(start_of "$block")"
    else
        clean_verdicts["$block $check"]=passed
    fi
done <<< "$clean_checks"
(
    while read -r block check; do
        [ -n "$block" ] && [ "${clean_verdicts["$block $check"]}" = passed ] || continue
        FAULT_WRITE_REFERENCE=1 check_run "$clean" "$block" "$check" "fault_clean_$block" > "$build/clean-$block-$check"
    done <<< "$clean_checks"
) &
session_pid=$!
unit_files=$(awk -F'\t' '$4 == "active" && $2 == "unit" {print $3}' <<< "$rows" | tr ' ' '\n' | sort -u | tr '\n' ' ')
clean_failures=""
if [ -n "$unit_files" ]; then
    # shellcheck disable=SC2086
    unit_run "$clean" $unit_files
    # shellcheck disable=SC2086
    clean_failures=$(unit_results "$clean" $unit_files)
    echo "clean copy, unit tests: $(tail -1 "$clean/unit.out")"
    [ -n "$clean_failures" ] && sed 's/^/    fails /' <<< "$clean_failures"
fi
wait "$session_pid"
while read -r block check; do
    [ -n "$block" ] || continue
    key="$block $check"
    if [ "${clean_verdicts[$key]}" = passed ]; then
        clean_verdicts[$key]=$(cat "$build/clean-$block-$check" 2> /dev/null || echo "no verdict")
        if [ "$check" = check_clock_gates ] && [ "${clean_verdicts[$key]}" = passed ] && [ ! -s "$build/reference-$block.tcl" ]; then
            clean_verdicts[$key]="no reference written"
        fi
    fi
    echo "clean copy, $block $check: ${clean_verdicts[$key]}"
    [ "${clean_verdicts[$key]}" = passed ] || grep -a -E '^fault check failed|^Error|^ +fail |^SIGNOFF' "$(check_log "$clean" "$block" "$check")" 2> /dev/null | head -3 | cut -c 1-300 | sed 's/^/    /'
done <<< "$clean_checks"

# planted faults
# Session rows run one after another in the background, unit rows in the
# foreground, and the verdicts are printed in row order.
session_jobs=()
declare -A places
while IFS=$'\t' read -r id kind arguments status block; do
    verdict=$build/verdict-$id
    rm -f "$verdict"
    if [ "$status" != active ]; then
        echo "skipped row $id: not run, $status" > "$verdict"
        continue
    fi
    dir=$(make_copy "copy-$id")
    if ! place=$(tclsh "$faults/draw.tcl" -apply "$id" "$dir" 2>&1); then
        echo "failed row $id: cannot be applied: $place" > "$verdict"
        continue
    fi
    places[$id]=$place
    case $kind in
        session) session_jobs+=("$id|$dir|$place|$block|$arguments") ;;
        unit) ;;
        *) echo "failed row $id: unknown check $kind" > "$verdict" ;;
    esac
done <<< "$rows"

(
    for job in "${session_jobs[@]}"; do
        IFS='|' read -r id dir place block arguments <<< "$job"
        session_row "$id" "$dir" "$place" "$block" "$arguments" > "$build/verdict-$id"
    done
) &
sessions_pid=$!

while IFS=$'\t' read -r id kind arguments status block; do
    [ "$status" = active ] && [ "$kind" = unit ] && [ ! -e "$build/verdict-$id" ] || continue
    unit_row "$id" "$build/copy-$id" "${places[$id]}" "$arguments" > "$build/verdict-$id"
done <<< "$rows"
wait "$sessions_pid"

passed=0
failed=0
while IFS=$'\t' read -r id kind arguments status block; do
    line=$(cat "$build/verdict-$id" 2> /dev/null || echo "failed row $id: no verdict")
    echo "${line#* }"
    case $line in
        passed*) passed=$((passed + 1)) ;;
        failed*) failed=$((failed + 1)) ;;
    esac
done <<< "$rows"

echo "wall time $(($(date +%s) - started)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
