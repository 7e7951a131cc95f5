#!/usr/bin/env bash
# flow.sh BLOCK CONFIG STEP [VARIANT]
set -euo pipefail
block=$1
config=$2
step=$3
variant=${4:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

: "${FLOW_HOME:?FLOW_HOME is not set}"
cores=${CORES:-$(nproc)}
platform=$(sed -n 's/^export PLATFORM *= *//p' "blocks/$block"/flow/*.mk | head -n 1)
work=build/$block-$config
results=$work/results/$platform/$block
# ORFS's own targets are not safe under -j, so the sub-make never joins an outer jobserver
orfs() {
  MAKEFLAGS= MFLAGS= make --no-print-directory -f "$FLOW_HOME/Makefile" \
    DESIGN_CONFIG="$root/blocks/$block/flow/$config.mk" \
    WORK_HOME="$root/$work" NUM_CORES="$cores" "$@"
}

case $step in
  synth)
    for area in results logs reports objects; do
      rm -rf "$work/$area/$platform/$block/synth"
    done
    orfs FLOW_VARIANT=synth synth
    ;;

  start)
    for area in results logs reports objects; do
      rm -rf "$work/$area/$platform/$block/start"
      mkdir -p "$work/$area/$platform/$block/start"
    done
    # the netlist is mapped for a fixed period, so it is taken from the synth stage and only the
    # constraints are read afresh; the copies are touched in order, or make would synthesize again
    synth=$results/synth
    for file in clock_period.txt 1_1_yosys_canonicalize.rtlil 1_2_yosys.v mem.json; do
      test -s "$synth/$file" || { echo "flow.sh: no $synth/$file, run the synth step" >&2; exit 1; }
    done
    cp "$synth/clock_period.txt" "$results/start/"
    sleep 1
    cp "$synth/1_1_yosys_canonicalize.rtlil" "$results/start/"
    sleep 1
    cp "$synth/1_2_yosys.v" "$synth/mem.json" "$results/start/"
    sdc=$(orfs print-SDC_FILE | sed -n 's/^SDC_FILE: //p')
    cp "$sdc" "$results/start/1_2_yosys.sdc"
    cp -a "$work/logs/$platform/$block/synth/." "$work/logs/$platform/$block/start/"
    cp -a "$work/reports/$platform/$block/synth/." "$work/reports/$platform/$block/start/"
    orfs FLOW_VARIANT=start place
    ;;

  copy)
    for area in results logs reports objects; do
      rm -rf "$work/$area/$platform/$block/$variant"
      mkdir -p "$work/$area/$platform/$block"
      cp -a "$work/$area/$platform/$block/start" "$work/$area/$platform/$block/$variant"
    done
    ;;

  cgopt)
    out=$work/cgopt/$variant
    rm -rf "$out"
    mkdir -p "$out"
    replay=${CGOPT_REPLAY:+$(realpath "$CGOPT_REPLAY")}
    orfs FLOW_VARIANT="$variant" CGOPT_HOME="$root/tool" CGOPT_OUT="$root/$out" CGOPT_REPLAY="$replay" \
      CGOPT_MODES="$(cat "blocks/$block/flow/modes")" RUN_LOG_NAME_STEM=3_9_cgopt \
      RUN_SCRIPT="$root/flow/cgopt_run.tcl" run
    test -s "$out/cgopt.odb"
    cp "$out/cgopt.odb" "$results/$variant/3_place.odb"
    ;;

  cts)
    orfs FLOW_VARIANT="$variant" do-cts
    ;;

  finish)
    orfs FLOW_VARIANT="$variant" do-cts
    # a block whose test mode clocks its domains otherwise repairs hold in that mode on the built tree
    hold=blocks/$block/flow/finish/test_mode_hold.tcl
    if [[ -f $hold ]]; then
      orfs FLOW_VARIANT="$variant" RUN_LOG_NAME_STEM=4_2_test_mode_hold RUN_SCRIPT="$root/$hold" run
    fi
    orfs FLOW_VARIANT="$variant" do-route do-finish do-gds
    ;;

  *)
    echo "flow.sh: unknown step $step" >&2
    exit 2
    ;;
esac
