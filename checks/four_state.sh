#!/usr/bin/env bash
# Four-state reset simulation

set -u

name=four_state
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

fail() {
  echo "$name: $1"
  echo "CHECK $name FAIL $2"
  exit 1
}

usage() {
  echo "usage: checks/four_state.sh [--netlist FILE [--cells 'FILE ...']] [--swap RTL_FILE=CASE_FILE] [--work DIR]"
}

# read options
netlist=
cells=
swaps=()
work=build/checks/four_state
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=${2:-}; shift 2 ;;
    --cells) cells=${2:-}; shift 2 ;;
    --swap) swaps+=("${2:-}"); shift 2 ;;
    --work) work=${2:-}; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; fail "unknown option $1" "bad_option" ;;
  esac
done

# find the tools and the kit
for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH" "no_$tool"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models can't be found" "no_kit"
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
[ -d "$stdcell" ] || fail "$stdcell not found" "no_kit"

mkdir -p "$work"
sources=()

if [ -z "$netlist" ]; then
  # RTL with the macro models and the kit's clock gate
  echo "$name: RTL run"
  rtl_files=(rtl/*.v)
  for swap in "${swaps[@]}"; do
    original=${swap%%=*}
    replacement=${swap#*=}
    [ -f "$original" ] || fail "$original not found" "no_input"
    [ -f "$replacement" ] || fail "$replacement not found" "no_input"
    echo "$name: $replacement in place of $original"
    rtl_files=("${rtl_files[@]/#$original/$replacement}")
  done
  sources+=("${rtl_files[@]}" tb/models/*.v "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  # netlist with the kit's cell models
  echo "$name: netlist run on $netlist"
  [ -f "$netlist" ] || fail "netlist $netlist not found" "no_netlist"
  if [ -z "$cells" ]; then
    cells=$(ls "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v 2> /dev/null | tr '\n' ' ')
  fi
  [ -n "$cells" ] || fail "no cell models in $stdcell" "no_cells"
  for file in $cells; do
    [ -f "$file" ] || fail "cell model $file not found" "no_cells"
  done

  # wrap the RVT models for the LVT and SLVT names
  # The kit ships Verilog for RVT only. The flavours differ in timing alone, so each
  # L and SL cell is a thin module around its R twin, written at run time.
  aliases=$work/flavour_aliases.v
  awk '
    /^[ \t]*module[ \t]+[A-Za-z0-9_]+_ASAP7_75t_R[ \t]*\(/ {
      line = $0
      while (line !~ /\)/ && (getline more) > 0)
        line = line more
      sub(/^[ \t]*module[ \t]+/, "", line)
      cell = line
      sub(/[ \t]*\(.*/, "", cell)
      ports = line
      sub(/^[^(]*\(/, "", ports)
      sub(/\).*/, "", ports)
      gsub(/[ \t]/, "", ports)
      base = cell
      sub(/_R$/, "", base)
      count = split(ports, port, ",")
      split("L SL", flavour, " ")
      for (f = 1; f <= 2; f++) {
        printf "module %s_%s (%s);\n", base, flavour[f], ports
        for (p = 1; p <= count; p++)
          printf "  inout %s;\n", port[p]
        printf "  %s u_cell (", cell
        for (p = 1; p <= count; p++)
          printf "%s.%s(%s)", (p > 1 ? ", " : ""), port[p], port[p]
        printf ");\nendmodule\n"
      }
    }
  ' $cells > "$aliases" || fail "could not write the flavour aliases" "no_cells"
  echo "$name: $(grep -c '^module' "$aliases") LVT and SLVT aliases of $(echo $cells | wc -w) model files"
  sources+=("$netlist" tb/models/*.v $cells "$aliases")
fi

# compile
# The kit's sequential models print one 'sorry' line per ifnone path that Icarus skips,
# which loses only timing, so those lines are counted and left out.
echo "$name: compiling ${#sources[@]} files with iverilog -g2012"
log=$work/compile.log
timeout 900 iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb checks/four_state_tb.sv "${sources[@]}" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out, see $log" "timeout"
skipped=$(grep -c 'sorry: ifnone with an edge-sensitive path' "$log")
grep -v 'sorry: ifnone with an edge-sensitive path' "$log" | head -n 20
[ $status -eq 0 ] || fail "compile failed with status $status, see $log" "no_build"
echo "$name: compiled, $skipped ifnone paths of the cell models skipped"

# simulate
echo "$name: simulating"
log=$work/sim.log
timeout 1800 vvp -n "$work/four_state.vvp" ${netlist:+"+netlist"} > "$log" 2>&1
status=$?
grep -E '^four_state:' "$log"
[ $status -eq 124 ] && fail "simulation timed out, see $log" "timeout"
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $log" "crash"
result=$(grep -E '^FOUR_STATE (PASS|FAIL) ' "$log" | tail -n 1)
[ -n "$result" ] || fail "no result line in $log" "no_result"
verdict=$(echo "$result" | awk '{print $2}')
figure=$(echo "$result" | cut -d' ' -f3-)
echo "CHECK $name $verdict $figure"
[ "$verdict" = PASS ]
