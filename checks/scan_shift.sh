#!/usr/bin/env bash
# Scan shift simulation

set -u

name=scan_shift
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "$name: $1"
  echo "CHECK $name FAIL $2"
  exit 1
}

usage() {
  echo "usage: checks/scan_shift.sh [--db FILE.odb | --netlist FILE.v --top NAME] [--work DIR]"
}

# read options
results=build/flow/results/asap7/tme/base
db=
netlist=
top=
work=build/checks/scan_shift
while [ $# -gt 0 ]; do
  case $1 in
    --db) db=${2:-}; shift 2 ;;
    --netlist) netlist=${2:-}; shift 2 ;;
    --top) top=${2:-}; shift 2 ;;
    --work) work=${2:-}; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" "bad_option" ;;
  esac
done

# find the tools and the kit
for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH" "no_$tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit can't be found" "no_kit"
kit=$FLOW_HOME/platforms/asap7
[ -d "$kit/lib/NLDM" ] || fail "$kit/lib/NLDM not found" "no_kit"

# pick the database
# Chains are stitched after global placement, so the latest stage that exists is read.
if [ -z "$db" ] && [ -z "$netlist" ]; then
  for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$results/$stage.odb" ]; then
      db=$results/$stage.odb
      break
    fi
  done
  [ -n "$db" ] || fail "no placed database in $results, so there is no stitched netlist to shift" "no_database"
fi
if [ -n "$netlist" ]; then
  [ -f "$netlist" ] || fail "netlist $netlist not found" "no_netlist"
  [ -n "$top" ] || fail "--netlist needs --top" "bad_option"
else
  [ -f "$db" ] || fail "database $db not found" "no_database"
fi

rm -rf "$work"
mkdir -p "$work"

# trace the chains and write the netlist
echo "$name: tracing chains"
lefs="$kit/lef/asap7_tech_1x_201209.lef $(ls $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef | tr '\n' ' ')"
SCAN_WORK=$work SCAN_DB=$db SCAN_NETLIST=$netlist SCAN_TOP=$top SCAN_LEFS=$lefs \
  timeout 1200 openroad -exit -no_init -no_splash -threads 2 checks/scan_netlist.tcl > "$work/trace.log" 2>&1
status=$?
grep -E '^scan_shift:' "$work/trace.log"
grep -E '^\[ERROR' "$work/trace.log" | head -n 5
[ $status -eq 124 ] && fail "tracing timed out, see $work/trace.log" "timeout"
[ $status -eq 0 ] || fail "the chains could not be traced, see $work/trace.log" "no_chains"
[ -s "$work/chains.txt" ] && [ -s "$work/netlist.v" ] || fail "the trace wrote no chain list or netlist" "no_chains"
chains=$(wc -l < "$work/chains.txt")
top=$(awk '/^module /{sub(/\(.*/, "", $2); print $2; exit}' "$work/netlist.v")

# model the cells from their Liberty
# yosys leaves out the integrated clock gates, so each one used gets a latch and an AND below.
echo "$name: cell models from Liberty"
libraries=$(ls $kit/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT,SLVT}_TT_nldm_2*.lib.gz \
  $kit/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_TT_nldm_220123.lib 2> /dev/null)
[ -n "$libraries" ] || fail "no TT Liberty in $kit/lib/NLDM" "no_kit"
script=$work/models.ys
: > "$script"
for library in $libraries; do
  echo "read_liberty -ignore_miss_func $library" >> "$script"
done
echo "write_verilog -noattr $work/cells.v" >> "$script"
timeout 900 yosys -q -l "$work/models.log" -s "$script" > /dev/null 2>&1 || fail "yosys could not model the cells, see $work/models.log" "no_models"

# delay every flop output by 10 ps
# Clock buffers and gates have no delay here, so a flop behind them then samples its
# neighbour's old value whatever order the simulator takes the zero-delay clock logic in.
sed -i -E 's/^([[:space:]]+[A-Za-z0-9_]+(\[[0-9]+\])?) <= /\1 <= #0.01 /' "$work/cells.v"
delayed=$(grep -c '<= #0.01 ' "$work/cells.v")
[ "$delayed" -gt 0 ] || fail "no flop assignment found in the cell models" "no_models"

models=$work/gates.v
: > "$models"
while read -r master; do
  case $master in
    ICG*)
      cat >> "$models" <<EOF
module $master (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @*
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
      ;;
    TAPCELL*|FILLER*|DECAP*)
      echo "module $master; endmodule" >> "$models"
      ;;
  esac
done < "$work/masters.txt"

# check that every master has a model
missing=0
defined=$(cat "$work/cells.v" "$models" tb/models/*.v | awk '/^module /{sub(/[(;].*/, "", $2); print $2}' | sort -u)
while read -r master; do
  if ! grep -qx "$master" <<< "$defined"; then
    echo "$name: no model for $master"
    missing=$((missing + 1))
  fi
done < "$work/masters.txt"
[ $missing -eq 0 ] || fail "$missing masters have no model" "no_models"

# build the simulation
echo "$name: building $top with $chains chains in Verilator"
timeout 1800 verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module scan_shift_tb -DSCAN_TOP=$top -DSCAN_CHAINS=$chains -Mdir "$work/obj" -o scan_shift \
  checks/scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" "$models" tb/models/*.v > "$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the Verilator build timed out, see $work/build.log" "timeout"
[ $status -eq 0 ] || { tail -n 20 "$work/build.log"; fail "the Verilator build failed, see $work/build.log" "no_build"; }

# shift
echo "$name: shifting"
timeout 1800 "$work/obj/scan_shift" +chains="$work/chains.txt" > "$work/sim.log" 2>&1
status=$?
grep -E '^scan_shift:' "$work/sim.log"
[ $status -eq 124 ] && fail "the simulation timed out, see $work/sim.log" "timeout"
[ $status -eq 0 ] || fail "the simulation stopped with status $status, see $work/sim.log" "crash"
result=$(grep -E '^SCAN_SHIFT (PASS|FAIL) ' "$work/sim.log" | tail -n 1)
[ -n "$result" ] || fail "no result line in $work/sim.log" "no_result"
verdict=$(echo "$result" | awk '{print $2}')
figure=$(echo "$result" | cut -d' ' -f3-)
echo "CHECK $name $verdict $figure"
[ "$verdict" = PASS ]
