#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
: "${FLOW_HOME:?FLOW_HOME is not set}"
build=${BUILD:-build/memctl-tb}
mkdir -p "$build"
files=${FILES:-blocks/memctl/rtl/files.f}
if [[ ! -s $files ]]; then
  echo "run.sh: no file list $files" >&2
  exit 1
fi
# revision 2 has its own file list; a netlist run names its revision
case $files in
  blocks/memctl/rtl/files_r2.f) revision=${REVISION:-2} ;;
  *) revision=${REVISION:-1} ;;
esac
if [[ $revision != 1 && $revision != 2 ]]; then
  echo "run.sh: REVISION must be 1 or 2, not $revision" >&2
  exit 1
fi
period_ns=${PERIOD_NS:-0.95}
ctl_period_ns=${CTL_PERIOD_NS:-2.72}
cores=${CORES:-3}

# The kit's fakeram model ORs each write into the old word. A corrected copy is made in
# the build folder, as the sign-off simulation does.
kit=$FLOW_HOME/platforms/asap7/verilog
sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' "$kit/fakeram7_256x32.v" > "$build/fakeram7_256x32.v"
if grep -q "mem\[addr_in\] *<=.*|" "$build/fakeram7_256x32.v"; then
  echo "run.sh: the fakeram write correction did not apply" >&2
  exit 1
fi

mapfile -t rtl < <(grep -v '^\s*$' "$files")
cells=(
  "$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v"
)
bench=(
  blocks/memctl/tb/memctl_tb_pkg.sv
  blocks/memctl/tb/memctl_dram_model.sv
  blocks/memctl/tb/memctl_tb.sv
  +define+MEMCTL_TB_REVISION="$revision"
)

# the request FIFO and edge checks read RTL names, so a netlist run leaves them out
if [[ $files == blocks/memctl/rtl/files.f || $files == blocks/memctl/rtl/files_r2.f ]]; then
  bench=(blocks/memctl/tb/memctl_tb_fifo_check.sv blocks/memctl/tb/memctl_tb_edge_check.sv "${bench[@]}"
    +define+MEMCTL_TB_FIFO_CHECK +define+MEMCTL_TB_EDGE_CHECK)
fi

build_bench() {
  local folder=$1
  shift
  verilator --binary --timing --timescale 1ns/1ps --top-module memctl_tb -o memctl_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
    --assert --x-initial unique --x-assign unique -j "$cores" --Mdir "$folder" -CFLAGS -O1 "$@" \
    "${rtl[@]}" "${cells[@]}" "$build/fakeram7_256x32.v" "${bench[@]}" > "$folder.log" 2>&1 || {
    grep -m5 "%Error" "$folder.log" >&2 || true
    echo "run.sh: the bench does not build, see $folder.log" >&2
    exit 1
  }
}

# activity of the workload run for power
if [[ ${1:-} == saif ]]; then
  build_bench "$build/saif-obj" --trace-saif --trace-underscore -DMEMCTL_TB_DUMP
  "$build/saif-obj/memctl_tb" +test=workload +ctl_period_ns="$ctl_period_ns" \
    +dump_file="$build/workload.saif" +period_ns="$period_ns" > "$build/saif-run.log" 2>&1 || true
  tail -n 8 "$build/saif-run.log"
  if ! grep -q "^BENCH PASS" "$build/saif-run.log" || [[ ! -s $build/workload.saif ]]; then
    echo "run.sh: the workload run gave no activity file" >&2
    exit 1
  fi
  echo "activity in $build/workload.saif"
  exit 0
fi

build_bench "$build/obj"

# The same plusargs sets are listed for the sign-off bench check, which adds +period_ns
# last. The five ahead of the last two are reset runs that failed on earlier RTL. The last
# two run clk_ctl at five host periods, where the controller end of the host link asserts
# several host cycles after a short reset has ended at the host end.
runs=(
  "+test=workload +ctl_period_ns=$ctl_period_ns"
  "+test=stalls +seed=2 +ctl_period_ns=$ctl_period_ns"
  "+test=reset_host +seed=14 +ctl_period_ns=$ctl_period_ns"
  "+test=reset_ctl +seed=4 +ctl_period_ns=$ctl_period_ns"
  "+test=reset_phy +seed=8 +ctl_period_ns=$ctl_period_ns"
  "+test=first_cycle +seed=6 +ctl_period_ns=$ctl_period_ns"
  "+test=random +seed=7 +ctl_ratio=0.6"
  "+test=random +seed=8 +ctl_ratio=1.7"
  "+test=stalls +seed=9 +ctl_ratio=1.3"
  "+test=reset_host +seed=3 +ctl_ratio=2.3"
  "+test=reset_phy +seed=19 +ctl_ratio=1.3"
  "+test=first_cycle +seed=11 +ctl_ratio=0.55"
  "+test=reset_host +seed=6 +ctl_period_ns=$ctl_period_ns"
  "+test=reset_host +seed=9 +ctl_ratio=2.3"
  "+test=reset_phy +seed=6 +ctl_period_ns=$ctl_period_ns"
  "+test=reset_phy +seed=5 +ctl_ratio=2.3"
  "+test=first_cycle +seed=1 +ctl_ratio=1.3"
  "+test=reset_host +seed=2 +ctl_ratio=5"
  "+test=reset_ctl +seed=1 +ctl_ratio=5"
)

failed=0
start=$SECONDS
for index in "${!runs[@]}"; do
  plusargs="${runs[$index]} +period_ns=$period_ns"
  read -ra words <<< "$plusargs"
  log=$build/run$index.log
  status=0
  timeout 300 "$build/obj/memctl_tb" "${words[@]}" > "$log" 2>&1 || status=$?
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | grep -v '^\s*$' | tail -n 1 || true)
  if [[ $status -ne 0 ]] || grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log" || [[ $verdict != "BENCH PASS" ]]; then
    failed=1
    echo "FAIL  $plusargs  ($log)"
    grep -m3 -E 'BENCH FAIL|%Error|%Fatal' "$log" || echo "  last line: $verdict"
  else
    echo "pass  $plusargs  $(grep -m1 '^FIGURE cycles' "$log")"
  fi
done
echo "runs took $((SECONDS - start)) s"

if [[ $failed -ne 0 ]]; then
  echo "bench runs failed"
  exit 1
fi
echo "all bench runs passed"
