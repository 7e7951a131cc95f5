#!/bin/bash
set -u
faults=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$faults/../.." && pwd)
build=$root/build/faults
start=${REDUCED_START:-$root/build/memctl-reduced/results/asap7/memctl/start}
started=$(date +%s)

give_up() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

for tool in tclsh openroad make timeout; do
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
    mkdir -p "$dir/blocks"
    cp -a "$root/tool" "$root/tests" "$root/flow" "$dir/"
    cp -a "$root/blocks/memctl" "$dir/blocks/"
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
session_run() {
    local dir=$1 stem=$2
    local results=$dir/build/session/results/asap7/memctl/start
    mkdir -p "$results"
    ln -sf "$start/3_place.odb" "$start/3_place.sdc" "$results/"
    (cd "$dir" && timeout 300 make --no-print-directory -f "$FLOW_HOME/Makefile" \
        DESIGN_CONFIG="$dir/blocks/memctl/flow/reduced.mk" WORK_HOME="$dir/build/session" \
        FLOW_VARIANT=start NUM_CORES=1 CGOPT_HOME="$dir/tool" \
        CGOPT_MODES="$(cat "$dir/blocks/memctl/flow/modes")" \
        FAULT_REFERENCE="$build/reference.tcl" \
        RUN_LOG_NAME_STEM="$stem" RUN_SCRIPT="$dir/tests/faults/session.tcl" run) > "$dir/session.log" 2>&1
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

session_row() {
    local id=$1 dir=$2 place=$3
    local message
    if [ "$clean_session" != passed ]; then
        echo "failed row $id ($place): not run, the clean session check did not pass"
        return
    fi
    session_run "$dir" "fault_$id"
    case $(session_verdict "$dir/session.log") in
        tool)
            message=$(grep -a -m 1 -A 2 '^fault check failed' "$dir/session.log" | tr -s ' \n' ' ' | cut -c 1-240)
            echo "passed row $id ($place): caught, $message"
            ;;
        passed)
            echo "failed row $id ($place): not caught"
            ;;
        *)
            echo "failed row $id ($place): the session crashed, see $dir/session.log"
            ;;
    esac
}

# clean copy
# Its session writes the reference while its unit tests run.
clean=$(make_copy copy-0)
clean_session=passed
if [ ! -s "$start/3_place.odb" ]; then
    clean_session="no reduced start at $start"
else
    rm -f "$build/reference.tcl"
    FAULT_WRITE_REFERENCE=1 session_run "$clean" fault_clean &
    session_pid=$!
fi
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
if [ "$clean_session" = passed ]; then
    wait "$session_pid"
    clean_session=$(session_verdict "$clean/session.log")
    [ "$clean_session" = passed ] && [ ! -s "$build/reference.tcl" ] && clean_session="no reference written"
fi
echo "clean copy, session check: $clean_session"
[ "$clean_session" = passed ] || grep -a -E '^fault check failed|^Error' "$clean/session.log" 2> /dev/null | head -3 | cut -c 1-300 | sed 's/^/    /'

# planted faults
# Session rows run one after another in the background, unit rows in the
# foreground, and the verdicts are printed in row order.
session_jobs=()
declare -A places
while IFS=$'\t' read -r id kind arguments status; do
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
        session) session_jobs+=("$id|$dir|$place") ;;
        unit) ;;
        *) echo "failed row $id: unknown check $kind" > "$verdict" ;;
    esac
done <<< "$rows"

(
    for job in "${session_jobs[@]}"; do
        IFS='|' read -r id dir place <<< "$job"
        session_row "$id" "$dir" "$place" > "$build/verdict-$id"
    done
) &
sessions_pid=$!

while IFS=$'\t' read -r id kind arguments status; do
    [ "$status" = active ] && [ "$kind" = unit ] && [ ! -e "$build/verdict-$id" ] || continue
    unit_row "$id" "$build/copy-$id" "${places[$id]}" "$arguments" > "$build/verdict-$id"
done <<< "$rows"
wait "$sessions_pid"

passed=0
failed=0
while IFS=$'\t' read -r id kind arguments status; do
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
