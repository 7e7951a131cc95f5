#!/usr/bin/env bash
# revision_guard.sh: memctl.sdc refuses the constraints of revision 2 on a netlist of revision 1, and
# reads those of revision 1 on it (doc/memctl.rst, Revision 2), on the reduced start
set -euo pipefail
cd "$(dirname "$0")/../.."
odb=build/memctl-reduced/results/asap7/memctl/start/3_place.odb
test -s "$odb" || { echo "no reduced memctl start at $odb" >&2; exit 1; }
out=build/memctl-reduced/revision_guard
mkdir -p "$out"

# the libraries of the start's slow corner, as judge.cfg lists them
session() {
  local sdc=$1 log=$2
  cat > "$out/session.tcl" <<EOS
set nldm \$::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach lib [list asap7sc7p5t_AO_\${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_\${vt}_SS_nldm_220122.lib.gz \
      asap7sc7p5t_OA_\${vt}_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_\${vt}_SS_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_\${vt}_SS_nldm_211120.lib.gz] {
    read_liberty \$nldm/\$lib
  }
}
read_liberty \$nldm/fakeram7_256x32.lib
read_db $odb
if {[catch {read_sdc $sdc} message]} {
  puts "SDC ERROR: \$message"
  exit 1
}
puts "SDC READ: [llength [all_clocks]] clocks, clk_host [get_property [get_clocks clk_host] period]"
exit 0
EOS
  env -u MEMCTL_REVISION openroad -no_init -no_splash -exit "$out/session.tcl" > "$log" 2>&1
}

if session blocks/memctl/constraints/test_r2.sdc "$out/r2.log"; then
  echo "the constraints of revision 2 were read on a netlist of revision 1:" >&2
  grep "SDC" "$out/r2.log" >&2 || true
  exit 1
fi
grep -q "SDC ERROR: .*constraints of revision 2 are read on a netlist of the other revision" "$out/r2.log" || {
  echo "revision 2's constraints failed on revision 1 for another reason:" >&2
  tail -n 5 "$out/r2.log" >&2
  exit 1
}
echo "revision 2's constraints refused on revision 1"

session blocks/memctl/constraints/func.sdc "$out/r1.log" || {
  echo "revision 1's constraints failed on its own netlist:" >&2
  tail -n 5 "$out/r1.log" >&2
  exit 1
}
grep "SDC READ" "$out/r1.log"
grep -q "SDC READ: .* clk_host 950" "$out/r1.log" || { echo "revision 1's host period is not 950 ps" >&2; exit 1; }
