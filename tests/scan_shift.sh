#!/bin/bash
# Scan shift simulation through every chain of a level
# usage: tests/scan_shift.sh quad|top final|dry WORK

set -u
level=${1:?level: quad or top}
sources=${2:?sources: final or dry}
work=${3:?work folder}
name=scan-$level
top_out=${TOP_OUT:-build/signoff/desman_lmu}
quad_out=${QUAD_OUT:-build/signoff/lmu_quad}
top_base=${TOP_RESULTS:-build/desman_lmu/results/ihp-sg13g2/desman_lmu/base}
quad_base=build/lmu_quad/results/ihp-sg13g2/lmu_quad/base
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
timeout=${TIMEOUT:-3600}

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

first_file() {
  for file in "$@"; do
    [ -f "$file" ] && { echo "$file"; return; }
  done
}

for tool in iverilog vvp openroad; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
[ $level = quad ] || [ $level = top ] || fail "unknown level '$level'"
mkdir -p "$work"
levels=quad
[ $level = top ] && levels="quad top"

# Find the databases and netlists
for part in $levels; do
  eval base=\$${part}_base out=\$${part}_out
  case $sources in
    final)
      odb=$base/6_final.odb
      netlist=$(first_file "$out/layout/final.v" "$base/6_final.v")
      [ -f "$odb" ] || fail "missing $odb"
      [ -n "$netlist" ] || fail "no final netlist of the $part"
      cp "$odb" "$work/$part.odb"
      ;;
    dry)
      eval odb=\${$(echo $part | tr a-z A-Z)_ODB:-build/$([ $part = quad ] && echo lmu_quad || echo desman_lmu)/placed.odb}
      [ -f "$odb" ] || fail "missing $odb"
      cp "$odb" "$work/$part.odb" || fail "cannot copy $odb"
      edit=$(eval echo \${SCAN_$(echo $part | tr a-z A-Z)_EDIT:-})
      if [ -n "$edit" ]; then
        echo "scan: applying $edit to the copy of $odb"
        echo "read_db $work/$part.odb; source $edit; write_db $work/$part.odb" >"$work/edit_$part.tcl"
        openroad -no_init -exit -threads 1 "$work/edit_$part.tcl" >"$work/edit_$part.log" 2>&1 ||
          fail "the edit $edit stopped, see $work/edit_$part.log"
      fi
      echo "scan: writing the netlist of $odb"
      libs=""
      [ $part = top ] && libs=${QUAD_LIB:-build/desman_lmu/quad_views/lmu_quad_slow.lib}
      rc=build/tech/lmu_quad/setRC.tcl
      [ $part = top ] && rc=build/tech/desman_lmu/setRC.tcl
      VIEW_ODB=$work/$part.odb VIEW_RC=$rc VIEW_LIBS=$libs VIEW_SPEF=$work/$part.spef \
        VIEW_NETLIST=$work/${part}_placed.v timeout "$timeout" openroad -no_init -exit -threads 1 \
        tests/estimated_views.tcl >"$work/views_$part.log" 2>&1 || fail "openroad stopped on $odb"
      netlist=$work/${part}_placed.v
      ;;
    *)
      fail "unknown sources '$sources'"
      ;;
  esac
  echo "scan: $part database $odb, netlist $netlist"

  # Rename cells that share a net's name, which the simulators refuse
  awk -f tests/rename_clashes.awk "$netlist" "$netlist" >"$work/$part.v" 2>"$work/${part}_rename.log" ||
    fail "cannot copy $netlist"
done

# Trace the chains
echo "scan: tracing the chains"
top_odb=""
[ $level = top ] && top_odb=$work/top.odb
CHAINS_QUAD_ODB=$work/quad.odb CHAINS_TOP_ODB=$top_odb CHAINS_OUT=$work/chains.txt timeout "$timeout" \
  openroad -no_init -exit -threads 1 tests/scan_chains.tcl >"$work/chains.log" 2>&1
grep '^chains: ' "$work/chains.log"
grep -q '^CHECK scan: FAIL' "$work/chains.log" && fail "$(sed -n 's/^CHECK scan: FAIL //p' "$work/chains.log")"
[ -s "$work/chains.txt" ] || fail "openroad stopped while tracing, see $work/chains.log"
plusargs=$(awk -v level=$level '$1 == level { k = $2; gsub(/[^0-9]/, "", k); printf " +length_%s=%s +invert_%s=%s", k, $3, k, $4 }' \
  "$work/chains.txt")
[ -n "$plusargs" ] || fail "no chain of the $level was traced"

# Simulate the shift with the kit's models
delayed=$(tests/delayed_cells.sh "$work/sg13g2_stdcell_delayed.v") || fail "cannot copy the kit's cell models"
echo "scan: $delayed"
files="$work/quad.v"
define=-DQUAD
[ $level = top ] && { files="$work/top.v $work/quad.v"; define=""; }
echo "scan: compiling"
iverilog -g2012 -DFUNCTIONAL $define -s scan_tb -o "$work/scan.vvp" $files \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$work/sg13g2_stdcell_delayed.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" tests/scan_tb.sv \
  >"$work/compile.log" 2>&1 || fail "iverilog stopped, see $work/compile.log"
echo "scan: simulating (time limit $timeout s)"
timeout "$timeout" vvp -n "$work/scan.vvp" $plusargs >"$work/sim.log" 2>&1
status=$?
grep '^scan: ' "$work/sim.log"
[ $status -eq 124 ] && fail "time-out after $timeout s"
verdict=$(grep '^CHECK scan: ' "$work/sim.log" | tail -1)
[ -n "$verdict" ] || fail "the bench printed no verdict (status $status), see $work/sim.log"
[ "$sources" = dry ] && echo "scan: note: dry run on the placed databases, not the final netlists"
echo "${verdict/CHECK scan:/CHECK $name:}"
[ "$verdict" = "CHECK scan: PASS" ]
