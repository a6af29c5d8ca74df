#!/bin/bash
# ---------------------------------------------------------------------------
# reset_race.sh : top testbench with the late-synchronizer probe
# ---------------------------------------------------------------------------

# Runs tb/meaux_rma_tb.sv with tests/reset_race_probe.sv as a second top, on
# the RTL or on a netlist of the top whose cells keep their instance names
# (synth: the synthesized netlist, final: the routed one). RESET_RACE_NETLIST
# names another netlist file for either level, and RESET_RACE_RTL another
# RTL folder for the rtl level. The partitions are simulated
# from their RTL, as the netlist holds them as black boxes. The remaining
# arguments are plusargs, for example +test=phase_race.
#
# SIMULATE is the simulator command, NETLIST_OPTIONS its netlist options.

set -u
cd "$(dirname "$0")/.."

level=${1:-}
rtl=${RESET_RACE_RTL:-rtl}
[ $# -gt 0 ] && shift
build=${OWN_BUILD:-build/own}/reset_race_$level
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
simulate=${SIMULATE:-}
options=""

fail() {
  echo "FAIL reset race $level: $*"
  exit 1
}

# Tools and inputs
[ -n "$simulate" ] || fail "SIMULATE names no simulator command"
command -v ${simulate%% *} > /dev/null || fail "simulator ${simulate%% *} not found"
case "$level" in
  rtl)   netlist=""
         [ -z "${RESET_RACE_NETLIST:-}" ] || fail "RESET_RACE_NETLIST names a netlist for the RTL level"
         [ -f "$rtl/rma_pkg.sv" ] || fail "no RTL in $rtl" ;;
  synth) netlist=${RESET_RACE_NETLIST:-build/meaux_rma/synth/meaux_rma.v} ;;
  final) netlist=${RESET_RACE_NETLIST:-build/meaux_rma/6_final.v} ;;
  *)     fail "the level is rtl, synth or final" ;;
esac
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "missing $netlist"

cell_files=$(ls $kit/stdcell/asap7sc7p5t_*.v 2> /dev/null)
[ -n "$cell_files" ] || fail "no cell models in $kit/stdcell"

rm -rf "$build"
mkdir -p "$build/cells"

# The kit's data SRAM model ORs write data into memory, so a copy with a
# plain write stands in for it.
sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' $kit/fakeram_256x128.v > "$build/fakeram_256x128.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x128.v" || fail "SRAM model edit did not apply"

# File list
{
  for file in $cell_files; do
    echo "-v $file"
  done
  echo "-v $build/fakeram_256x128.v"
  echo "tb/fakeram7_128x64.sv"
} > "$build/files.f"

if [ -z "$netlist" ]; then
  echo $rtl/rma_pkg.sv >> "$build/files.f"
  ls $rtl/*.sv | grep -v "^$rtl/rma_pkg.sv\$" >> "$build/files.f"
  defines=""
else
  # The kit models only the RVT cells, so the LVT and SLVT models are
  # renamed copies. Filler and tap cells have no ports and get empty modules.
  for flavor in L SL; do
    for file in $cell_files; do
      copy=$build/cells/${flavor}_$(basename "$file")
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" > "$copy"
      echo "-v $copy" >> "$build/files.f"
    done
  done
  grep -oE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);' "$netlist" | awk '{print $1}' | sort -u \
    | sed 's/.*/module &; endmodule/' > "$build/physical_cells.v"
  echo "$build/physical_cells.v" >> "$build/files.f"
  printf 'rtl/%s.sv\n' rma_pkg rma_sync rma_reset_sync rma_clock_gate rma_clock_mux \
    rma_ring_node >> "$build/files.f"
  ls rtl/rma_port*.sv >> "$build/files.f"
  printf 'rtl/%s.sv\n' rma_ingress rma_source_table rma_issue rma_egress >> "$build/files.f"
  echo "$netlist" >> "$build/files.f"
  options=${NETLIST_OPTIONS:-}
  defines="+define+RMA_NETLIST"
  echo "reset race netlist: $netlist of $(date -r $netlist '+%F %T'), md5 $(md5sum < $netlist | cut -c1-12)"
fi
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' \
  >> "$build/files.f" || fail "no bench files in design.json"
echo tests/reset_race_probe.sv >> "$build/files.f"

for file in $(sed 's/^-v //' "$build/files.f"); do
  [ -f "$file" ] || fail "missing $file"
done

# Run
$simulate -f "$build/files.f" $options $defines "$@" +period_ns=1.111 > "$build/sim.log" 2>&1
status=$?

grep -E '^(reset order|ERROR|BENCH)' "$build/sim.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$build/sim.log" \
   || grep -q 'BENCH FAIL' "$build/sim.log"; then
  fail "see $build/sim.log (exit $status)"
fi
echo "PASS reset race $level $*"
