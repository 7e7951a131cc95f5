#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=build/judge
out=$build/test
odb=$build/orfs/results/asap7/judge_small/base/6_final.odb
signoff_out=$build/signoff_base
config=tests/cases/judge_small/judge.cfg
failures=0

expect_pass() {
    local name=$1
    shift
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name"
    else
        echo "FAIL $name: exit $?, expected success (see $out/$name.log)"
        failures=$((failures + 1))
    fi
}

expect_fail() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$out/$name.log" 2>&1; then
        echo "FAIL $name: passed, expected an error ($out/$name.log)"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$out/$name.log"; then
        echo "FAIL $name: failed without '$message' (see $out/$name.log)"
        failures=$((failures + 1))
    else
        echo "PASS $name: $(grep -m1 -- "$message" "$out/$name.log")"
    fi
}

# figure files edited by name, mode and corner
edit_figure() {
    local file=$1 name=$2 mode=$3 corner=$4 expression=$5
    awk -F '\t' -v OFS='\t' -v name="$name" -v mode="$mode" -v corner="$corner" -v expression="$expression" '
        $1 == name && $2 == mode && $3 == corner {
            split(expression, part, " ")
            if (part[1] == "*") $4 = $4 * part[2]
            if (part[1] == "+") $4 = $4 + part[2]
            if (part[1] == "=") $4 = part[2]
            found = 1
        }
        { print }
        END { if (!found) exit 1 }' "$file" > "$file.new" && mv "$file.new" "$file" && return
    echo "FAIL editing $name ($mode, $corner) in $file"
    failures=$((failures + 1))
}

pair() {
    rm -rf "$out/pairs/$1"
    mkdir -p "$out/pairs/$1"
    cp tests/judge/pairs/base/figures.tsv tests/judge/pairs/base/enable.tsv "$out/pairs/$1/"
}

rm -rf "$out"
mkdir -p "$out"

# comparison, on committed figures
pair clean
edit_figure $out/pairs/clean/figures.tsv clock_power_mw func typical "* 0.85"
edit_figure $out/pairs/clean/figures.tsv setup_wns_ns func slow "+ -0.05"
edit_figure $out/pairs/clean/figures.tsv hold_wns_ns func fast "+ -0.005"
expect_pass compare_clean tclsh flow/judge/compare.tcl -baseline tests/judge/pairs/base -tool $out/pairs/clean -out $out/compare_clean
if ! awk -F '\t' '$1 == "setup WNS, raw" && $2 == "func" && $3 == "slow" && $5 < $4 && $7 == "reported" { found = 1 }
        END { exit !found }' $out/compare_clean/comparison.tsv; then
    echo "FAIL compare_clean: the lower raw setup WNS is not reported"
    failures=$((failures + 1))
fi

expect_fail compare_unchanged "clock power (mW) | func | typical | .* | fail |" \
    tclsh flow/judge/compare.tcl -baseline tests/judge/pairs/base -tool tests/judge/pairs/base -out $out/compare_unchanged

pair degraded
edit_figure $out/pairs/degraded/figures.tsv clock_power_mw func typical "* 0.85"
edit_figure $out/pairs/degraded/figures.tsv hold_tns_ns test slow "+ -0.1"
edit_figure $out/pairs/degraded/figures.tsv hold_failing test slow "+ 3"
edit_figure $out/pairs/degraded/figures.tsv skew_ns/clk_b func slow "+ 0.01"
edit_figure $out/pairs/degraded/figures.tsv slew_violations func fast "+ 1"
edit_figure $out/pairs/degraded/figures.tsv cell_area_um2 - - "* 1.05"
edit_figure $out/pairs/degraded/figures.tsv signoff_router_violations - - "+ 2"
awk -F '\t' -v OFS='\t' '$1 == "g_b_bank[2].u_icg" && $3 == "func" && $4 == "slow" { $5 = -0.0123 } { print }' \
    tests/judge/pairs/base/enable.tsv > $out/pairs/degraded/enable.tsv
expect_fail compare_degraded "7 bars are not met" \
    tclsh flow/judge/compare.tcl -baseline tests/judge/pairs/base -tool $out/pairs/degraded -out $out/compare_degraded
for bar in "hold TNS	test	slow" "hold failing endpoints	test	slow" "skew clk_b	func	slow" "slew violations	func	fast" \
    "cell area (um2)" "router and DRC markers" "enable setup violations	func	slow"; do
    if ! grep "^$bar" $out/compare_degraded/comparison.tsv | grep -q 'fail$'; then
        echo "FAIL compare_degraded: '$bar' is not failed"
        failures=$((failures + 1))
    fi
done

pair exempt
edit_figure $out/pairs/exempt/figures.tsv clock_power_mw func typical "* 0.85"
cp $out/pairs/degraded/enable.tsv $out/pairs/exempt/enable.tsv
echo 'g_b_bank[2].u_icg' > $out/exempt.txt
expect_pass compare_exempt tclsh flow/judge/compare.tcl -baseline tests/judge/pairs/base -tool $out/pairs/exempt -out $out/compare_exempt -exempt $out/exempt.txt
echo 'g_b_bank[9].u_icg' > $out/exempt_unknown.txt
expect_fail compare_exempt_unknown "is no gate of the tool run" \
    tclsh flow/judge/compare.tcl -baseline tests/judge/pairs/base -tool $out/pairs/exempt -out $out/compare_exempt_unknown -exempt $out/exempt_unknown.txt

pair unparsable
edit_figure $out/pairs/unparsable/figures.tsv setup_tns_ns func fast "= n/a"
expect_fail compare_unparsable "unparsable line" \
    tclsh flow/judge/compare.tcl -baseline tests/judge/pairs/base -tool $out/pairs/unparsable -out $out/compare_unparsable

pair missing
grep -v '^skew_ns/clk_a	test	fast' tests/judge/pairs/base/figures.tsv > $out/pairs/missing/figures.tsv
expect_fail compare_missing_figure "has no figure skew_ns/clk_a (test, fast)" \
    tclsh flow/judge/compare.tcl -baseline tests/judge/pairs/base -tool $out/pairs/missing -out $out/compare_missing
expect_fail compare_missing_folder "figures .* is missing" \
    tclsh flow/judge/compare.tcl -baseline tests/judge/pairs/base -tool $out/pairs/none -out $out/compare_none

# The base run of the small case is rebuilt when missing, which takes about 8 minutes of ORFS on 4 cores
# and under a minute of signoff. JUDGE_LAYOUT=0 stops before it, as CI does to stay within its time.
if [ "${JUDGE_LAYOUT:-1}" = 0 ]; then
    echo "NOT RUN judge sessions on the routed small case (JUDGE_LAYOUT=0)"
    if [ $failures -gt 0 ]; then
        echo "$failures judge tests failed"
        exit 1
    fi
    echo "comparison tests passed"
    exit 0
fi
if [ ! -s $odb ]; then
    echo "building $odb"
    TMPDIR=/tmp make -C "$FLOW_HOME" DESIGN_CONFIG="$root/tests/cases/judge_small/config.mk" WORK_HOME="$root/$build/orfs" \
        FLOW_VARIANT=base NUM_CORES=4 > $build/orfs_base.log 2>&1 || { echo "FAIL ORFS run, see $build/orfs_base.log"; exit 1; }
fi
if [ ! -s $signoff_out/report.json ] || [ $odb -nt $signoff_out/report.json ]; then
    echo "running signoff into $signoff_out"
    signoff run tests/cases/judge_small/judge_small.toml --only timing,layout --out $signoff_out -j 4 > $build/signoff_base.log 2>&1
    [ -s $signoff_out/report.json ] || { echo "FAIL signoff left no report, see $build/signoff_base.log"; exit 1; }
fi

expect_pass judge_base tclsh flow/judge/judge.tcl -config $config -odb $odb -signoff $signoff_out -out $out/base
if [ -s $out/base/figures.tsv ]; then
    expect_pass judge_base_figures tclsh tests/judge/check_base.tcl $out/base $signoff_out/report.json
fi

mkdir -p $out/no_spef
for entry in $signoff_out/*; do ln -s "$root/$entry" $out/no_spef/; done
rm $out/no_spef/parasitics
mkdir $out/no_spef/parasitics
ln -s "$root/$signoff_out/parasitics/FF.spef" "$root/$signoff_out/parasitics/TT.spef" $out/no_spef/parasitics/
expect_fail judge_missing_spef "slow parasitics .* is missing" \
    tclsh flow/judge/judge.tcl -config $config -odb $odb -signoff $out/no_spef -out $out/missing_spef

expect_fail judge_held_mode "mode held clocks 21 register clock pins at the slow corner, fewer than the 101 of func" \
    tclsh flow/judge/judge.tcl -config tests/judge/held.cfg -odb $odb -signoff $signoff_out -out $out/held

mkdir -p $out/unlimited
for mode in func test; do
    grep -v '^set_max_fanout' tests/cases/judge_small/$mode.sdc > $out/unlimited/$mode.sdc
done
printf 'source %s\nmode func %s\nmode test %s\n' $config $out/unlimited/func.sdc $out/unlimited/test.sdc > $out/unlimited/judge.cfg
expect_fail judge_no_fanout_limit "func/slow: no fanout limit is set in Liberty or the SDC" \
    tclsh flow/judge/judge.tcl -config $out/unlimited/judge.cfg -odb $odb -signoff $signoff_out -out $out/unlimited/figures

echo "# no pin is annotated" > $out/no_activity.tcl
expect_fail judge_no_activity "the workload gives no activity" \
    tclsh flow/judge/judge.tcl -config $config -odb $odb -signoff $signoff_out -out $out/no_activity -activity $out/no_activity.tcl

expect_fail judge_missing_database "database .* is missing" \
    tclsh flow/judge/judge.tcl -config $config -odb $out/none.odb -signoff $signoff_out -out $out/missing_database

if [ $failures -gt 0 ]; then
    echo "$failures judge tests failed"
    exit 1
fi
echo "all judge tests passed"
