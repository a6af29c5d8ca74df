#!/bin/bash
# ---------------------------------------------------------------------------
# scan_shift.sh : scan shift through every chain of a level
# ---------------------------------------------------------------------------

# The level is partition (rma_port alone) or top (meaux_rma with its four
# partitions), each from the newest netlist or DEF of the layout flow and
# the scan report written at placement. "cut CHAIN" ties one link of that
# partition chain low in a copy of the netlist, which must fail. SIMULATE is
# the simulator command and NETLIST_OPTIONS its netlist options. SCAN_STAGE,
# where set, names the stage whose netlist or DEF is read in place of the
# newest, as in a release build, whose files are copies with the dates of
# their copying.

set -u
cd "$(dirname "$0")/.."

level=${1:-}
cut_chain=""
if [ "${2:-}" = cut ]; then
  cut_chain=${3:-none}
fi
name=$level${cut_chain:+_cut$cut_chain}
build=${OWN_BUILD:-build/own}/scan_$name
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
simulate=${SIMULATE:-}
chains=8

fail() {
  echo "FAIL scan-shift $name: $*"
  exit 1
}

# Tools
case "$level" in
  partition | top) ;;
  *) echo "FAIL scan-shift: level must be partition or top"; exit 1 ;;
esac
[ -n "$simulate" ] || fail "SIMULATE names no simulator command"
command -v ${simulate%% *} > /dev/null || fail "simulator ${simulate%% *} not found"
command -v openroad > /dev/null || fail "openroad not found"
[ -d "$platform/verilog/stdcell" ] || fail "no cell models in $platform/verilog/stdcell"

rm -rf "$build"
mkdir -p "$build/cells"

# Netlists
# A stage that left only a DEF is written out as Verilog by OpenROAD, with
# the macros' Liberty so that their bus pins stay buses.
layout_netlist() {
  local block=$1
  local newest="" file
  if [ -n "${SCAN_STAGE:-}" ]; then
    for file in build/$block/$SCAN_STAGE.v build/$block/$SCAN_STAGE.def; do
      if [ -f "$file" ]; then
        newest=$file
        break
      fi
    done
  else
    newest=$(ls -t build/$block/{3_place,4_cts,5_route,5_eco,6_final}.{v,def} 2> /dev/null | head -1)
  fi
  [ -n "$newest" ] || return 1
  if [ "${newest##*.}" = v ]; then
    echo "$newest"
    return 0
  fi
  local script=$build/${block}_netlist.tcl
  {
    echo "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    for flavor in R L SL; do
      echo "read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
    done
    if [ "$block" = meaux_rma ]; then
      for macro in fakeram_256x128 fakeram7_128x64; do
        echo "read_lef $platform/lef/$macro.lef"
        echo "read_liberty $platform/lib/NLDM/$macro.lib"
      done
      echo "read_lef $partition_views/rma_port.lef"
      echo "read_liberty $partition_views/rma_port_SS.lib"
    fi
    echo "read_def $newest"
    echo "write_verilog $build/$block.v"
  } > "$script"
  openroad -exit -no_init -threads 1 "$script" > "$build/${block}_netlist.log" 2>&1 || return 1
  echo "$newest" > "$build/$block.source"
  echo "$build/$block.v"
}

partition_views=build/rma_port/abstract
[ -f "$partition_views/rma_port.lef" ] || partition_views=build/rma_port/views

port_netlist=$(layout_netlist rma_port) || fail "no netlist of rma_port from the layout flow"
top_netlist=""
if [ "$level" = top ]; then
  top_netlist=$(layout_netlist meaux_rma) || fail "no netlist of meaux_rma from the layout flow"
fi

# Chain lengths
# Each report row gives a chain's number, flops and lockup latches.
read_report() {
  local report=$1
  [ -f "$report" ] || return 1
  head -1 "$report" | grep -q '^chain *flops *lockups' || return 1
  awk -v chains=$chains 'NR > 1 && NF >= 3 && $1 ~ /^[0-9]+$/ && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $1, $2, $3; rows++ }
                         END { exit rows != chains }' "$report"
}

port_report=build/rma_port/place/scan_chains.rpt
port_chains=$(read_report $port_report) || fail "unreadable scan report $port_report"
top_chains=""
if [ "$level" = top ]; then
  top_report=build/meaux_rma/place/scan_chains.rpt
  top_chains=$(read_report $top_report) || fail "unreadable scan report $top_report"
fi

# The netlist must hold the scan flops and lockup latches that its report
# counts, or the two come from different runs.
netlist_counts() {
  local flops latches
  flops=$(grep -c '^ *SDF[HL]x[0-9]_ASAP7_75t_[A-Z]* ' "$1")
  latches=$(grep -c '^ *DLLx[0-9]_ASAP7_75t_[A-Z]* *scan_lockup_' "$1")
  echo "$flops $latches"
}
report_counts() {
  echo "$1" | awk '{ flops += $2; latches += $3 } END { print flops, latches }'
}
[ "$(netlist_counts $port_netlist)" = "$(report_counts "$port_chains")" ] \
  || fail "$port_netlist holds $(netlist_counts $port_netlist) scan flops and lockups, its report $(report_counts "$port_chains")"
if [ "$level" = top ]; then
  [ "$(netlist_counts $top_netlist)" = "$(report_counts "$top_chains")" ] \
    || fail "$top_netlist holds $(netlist_counts $top_netlist) scan flops and lockups, its report $(report_counts "$top_chains")"
fi

# Clock gates with a test enable tied low stop their clocks in shift, which
# is a likely cause of a chain that shifts only X.
tied_gates() {
  awk -v constant="1'b0" '/^ *[A-Za-z]/ { cell = $1 }
                          cell ~ /^TIELO/ && match($0, /\.L\([^)]*\)/) { tied[substr($0, RSTART + 3, RLENGTH - 4)] = 1 }
                          cell ~ /^ICG/ && match($0, /\.SE\([^)]*\)/) { gates[substr($0, RSTART + 4, RLENGTH - 5)]++ }
                          END { for (net in gates) if (net in tied || net == constant) count += gates[net]; print count + 0 }' "$1"
}
for netlist in $port_netlist $top_netlist; do
  count=$(tied_gates $netlist)
  [ "$count" -eq 0 ] || echo "scan-shift $name: $count clock gates in $netlist have their test enable tied low"
done

# At the top, chain k passes the top's own flops and then the same chain of
# each of the four partitions.
flops=()
lockups=()
while read -r chain count latches; do
  flops[$chain]=$count
  lockups[$chain]=$latches
done <<< "$port_chains"
if [ "$level" = top ]; then
  for chain in $(seq 0 $((chains - 1))); do
    flops[$chain]=$((4 * flops[chain]))
    lockups[$chain]=$((4 * lockups[chain]))
  done
  while read -r chain count latches; do
    flops[$chain]=$((flops[chain] + count))
    lockups[$chain]=$((lockups[chain] + latches))
  done <<< "$top_chains"
fi

{
  echo "// written by tests/scan_shift.sh from $port_report${top_chains:+ and $top_report}"
  echo "localparam string LEVEL = \"$level\";"
  echo "localparam int CHAINS = $chains;"
  echo "localparam int CHAIN_FLOPS [CHAINS] = '{$(IFS=,; echo "${flops[*]}")};"
  echo "localparam int CHAIN_LOCKUPS [CHAINS] = '{$(IFS=,; echo "${lockups[*]}")};"
} > "$build/scan_chains.svh"

# Broken chain
if [ -n "$cut_chain" ]; then
  last=$(awk -v chain="$cut_chain" 'NR > 1 && $1 == chain { print $NF }' $port_report)
  [ -n "$last" ] || fail "no chain $cut_chain in $port_report"
  awk -v instance="$last" -f tests/cases/scan_cut_link.awk "$port_netlist" > "$build/rma_port_cut.v" \
    || fail "could not cut chain $cut_chain at $last"
  echo "scan-shift $name: SI of $last tied low in a copy of $port_netlist"
  port_netlist=$build/rma_port_cut.v
fi

# Cell models
# The kit models only the RVT cells, so the LVT and SLVT ones are renamed
# copies. Flops and latches get a 20 ps output delay in these copies, so
# that a flop whose clock passes more buffers than its neighbour's can never
# take the neighbour's new value in the same time step.
for file in $platform/verilog/stdcell/asap7sc7p5t_*.v $platform/verilog/stdcell/empty.v; do
  for flavor in R L SL; do
    copy=$build/cells/${flavor}_$(basename "$file")
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #(0.02) (\2, int_fwire_\3);/' "$file" > "$copy"
  done
done
[ "$(grep -c 'buf #(0.02)' $build/cells/R_asap7sc7p5t_SEQ_*.v)" -gt 0 ] || fail "no flop output found to delay in the cell models"

# File list
{
  echo "+incdir+$build"
  [ "$level" = partition ] && echo "+define+SCAN_PARTITION"
  for file in $build/cells/*.v; do
    echo "-v $file"
  done
  if [ "$level" = top ]; then
    echo "-v $platform/verilog/fakeram_256x128.v"
    echo "tb/fakeram7_128x64.sv"
    echo "$top_netlist"
  fi
  echo "$port_netlist"
  echo "tests/scan_shift_tb.sv"
} > "$build/files.f"
for file in tb/fakeram7_128x64.sv tests/scan_shift_tb.sv $port_netlist $top_netlist; do
  [ -f "$file" ] || fail "missing $file"
done

# Run
echo "scan-shift $name: rma_port from $(cat $build/rma_port.source 2> /dev/null || echo $port_netlist)${top_netlist:+, meaux_rma from $(cat $build/meaux_rma.source 2> /dev/null || echo $top_netlist)}"
$simulate -f "$build/files.f" ${NETLIST_OPTIONS:-} > "$build/sim.log" 2>&1
status=$?

grep "^scan $level chain" "$build/sim.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN-SHIFT PASS' "$build/sim.log"; then
  grep '^SCAN-SHIFT FAIL' "$build/sim.log" || tail -20 "$build/sim.log"
  broken=$(grep "^scan $level chain [0-9]*: BROKEN" "$build/sim.log" | awk '{ sub(":", "", $4); print $4 }' | paste -sd,)
  fail "${broken:+chains broken: $broken, }see $build/sim.log (exit $status)"
fi
echo "PASS scan-shift $name: $(grep '^SCAN-SHIFT PASS' "$build/sim.log" | sed 's/^SCAN-SHIFT PASS: //')"
