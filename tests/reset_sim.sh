#!/bin/bash
# Four-state reset simulation in Icarus Verilog
# usage: tests/reset_sim.sh rtl|quad|top|gates WORK
#   (netlists: TOP_NETLIST, QUAD_NETLIST; RTL copy: RTL_DIR; design description: DESIGN; bench options: PLUSARGS)

set -u
sources=${1:?sources: rtl, quad, top or gates}
work=${2:?work folder}
name="reset-$sources"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl_dir=${RTL_DIR:-rtl}
design=${DESIGN:-design.json}
top_netlist=${TOP_NETLIST:-build/desman_lmu/results/ihp-sg13g2/desman_lmu/base/1_2_yosys.v}
quad_netlist=${QUAD_NETLIST:-build/lmu_quad/results/ihp-sg13g2/lmu_quad/base/1_2_yosys.v}
timeout=${TIMEOUT:-1800}

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
mkdir -p "$work"

# Pick the netlists
case $sources in
  rtl)   netlists="" ;;
  quad)  netlists="$quad_netlist" ;;
  top)   netlists="$top_netlist" ;;
  gates) netlists="$top_netlist $quad_netlist" ;;
  *)     fail "unknown sources '$sources'" ;;
esac
for file in $netlists; do
  [ -f "$file" ] || fail "missing $file"
done

# Take the design description's files, less each module that a netlist defines
# A file under rtl/ is read from RTL_DIR; a patched copy's description names its own files.
rtl_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") ||
  fail "$design cannot be read"
files=""
for file in $rtl_files; do
  module=$(basename "$file" .sv)
  if [ -n "$netlists" ] && grep -q "^module $module *(" $netlists; then
    continue
  fi
  case $file in
    rtl/*) file=$rtl_dir/${file#rtl/} ;;
  esac
  files="$files $file"
  [ -f "$file" ] || fail "missing $file"
done

# Rename cells that share a net's name in copies of the netlists, as the simulators refuse them
count=0
for netlist in $netlists; do
  count=$((count + 1))
  copy=$work/netlist_$count.v
  awk -f tests/rename_clashes.awk "$netlist" "$netlist" >"$copy" 2>/dev/null || fail "cannot copy $netlist"
  echo "reset: $copy is $netlist"
  files="$files $copy"
done
echo "reset: sources $sources, design description $design"
for file in $files; do echo "reset:   $file"; done

# Delay flop outputs in a copy of the kit's cell models
delayed=$(tests/delayed_cells.sh "$work/sg13g2_stdcell_delayed.v") || fail "cannot copy the kit's cell models"
echo "reset: $delayed"

# Compile with the kit's SRAM and cell models
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $work/sg13g2_stdcell_delayed.v
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
echo "reset: compiling"
iverilog -g2012 -DFUNCTIONAL -s reset_tb -o "$work/reset.vvp" $files $models tests/reset_tb.sv \
  >"$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path\|cannot be synthesized in an always_ff' "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $work/compile.log"

# Simulate and keep the verdict line
echo "reset: simulating (time limit ${timeout} s) ${PLUSARGS:-}"
timeout "$timeout" vvp -n "$work/reset.vvp" ${PLUSARGS:-} >"$work/sim.log" 2>&1
status=$?
grep -v '^CHECK ' "$work/sim.log" | tail -40
[ $status -eq 124 ] && fail "time-out after $timeout s"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
verdict=$(grep '^CHECK reset: ' "$work/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the bench printed no verdict"
echo "${verdict/CHECK reset:/CHECK $name:}"
case $verdict in
  "CHECK reset: PASS") exit 0 ;;
  *) exit 1 ;;
esac
