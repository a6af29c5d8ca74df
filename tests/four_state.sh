#!/bin/bash
# ---------------------------------------------------------------------------
# four_state.sh : control outputs known after reset, four-state
# ---------------------------------------------------------------------------

# The testbench holds every input at rest (valids and scan low, readys and
# peer_up high) and all four resets low for 8 clk_core cycles, then runs 400
# cycles. From the first clk_core cycle after release (cycle 0) it fails on
# X or Z at any of these 19 control outputs:
#
#   host_req_valid, host_rsp_ready, host_restart,
#   netN_in_credit, netN_out_valid, netN_link_up (N = 0 to 3),
#   evt_valid, clk_port_phase, clk_evt_phase, ring_out_valid
#
# Data buses, host_req_write and scan_out are not checked.
#
# The design is rtl, netlist (both synthesized levels) or a stand-in file.
# SIMULATE is the simulator command, NETLIST_OPTIONS its netlist options and
# RTL_FILES the RTL in compile order (every file in rtl/ by default).

set -u
cd "$(dirname "$0")/.."

level=${1:-}
name=$(basename "${level%.*}")
build=${OWN_BUILD:-build/own}/four_state_$name
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
simulate=${SIMULATE:-}
options=""

fail() {
  echo "FAIL four-state $name: $*"
  exit 1
}

# Tools and inputs
[ -n "$level" ] || { echo "FAIL four-state: no design given (rtl, netlist or a file)"; exit 1; }
[ -n "$simulate" ] || fail "SIMULATE names no simulator command"
command -v ${simulate%% *} > /dev/null || fail "simulator ${simulate%% *} not found"

cell_files=$(ls $kit/stdcell/asap7sc7p5t_*.v 2> /dev/null)
[ -n "$cell_files" ] || fail "no cell models in $kit/stdcell"

rm -rf "$build"
mkdir -p "$build"

# File list
{
  for file in $cell_files; do
    echo "-v $file"
  done
  echo "-v $kit/fakeram_256x128.v"
  echo "tb/fakeram7_128x64.sv"
} > "$build/files.f"

case "$level" in
  rtl)
    rtl_files=${RTL_FILES:-rtl/rma_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/rma_pkg.sv$')}
    printf '%s\n' $rtl_files >> "$build/files.f"
    ;;
  netlist)
    # The kit models only the RVT cells, so the LVT and SLVT models are
    # renamed copies made at run time.
    for flavor in L SL; do
      for file in $cell_files; do
        copy=$build/cells/${flavor}_$(basename "$file")
        mkdir -p "$build/cells"
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" > "$copy"
        echo "-v $copy" >> "$build/files.f"
      done
    done
    echo "build/meaux_rma/synth/meaux_rma.v" >> "$build/files.f"
    echo "build/rma_port/synth/rma_port.v" >> "$build/files.f"
    options=${NETLIST_OPTIONS:-}
    for netlist in build/meaux_rma/synth/meaux_rma.v build/rma_port/synth/rma_port.v; do
      [ -f $netlist ] && echo "four-state netlist: $netlist of $(date -r $netlist '+%F %T')"
    done
    ;;
  *)
    echo "$level" >> "$build/files.f"
    ;;
esac
echo "tests/four_state_tb.sv" >> "$build/files.f"

for file in $(sed 's/^-v //' "$build/files.f"); do
  [ -f "$file" ] || fail "missing $file"
done

# Run
$simulate -f "$build/files.f" $options > "$build/sim.log" 2>&1
status=$?

grep '^four-state: .* at cycle' "$build/sim.log"
if [ $status -ne 0 ] || ! grep -q '^FOUR-STATE PASS' "$build/sim.log"; then
  grep '^FOUR-STATE FAIL' "$build/sim.log" || tail -20 "$build/sim.log"
  fail "see $build/sim.log (exit $status)"
fi
echo "PASS four-state $name: $(grep '^FOUR-STATE PASS' "$build/sim.log" | sed 's/^FOUR-STATE PASS: //')"
