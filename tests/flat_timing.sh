#!/bin/bash
# Flat timing of the top with four partition netlists
# usage: tests/flat_timing.sh final|dry WORK

set -u
sources=${1:?sources: final or dry}
work=${2:?work folder}
name=flat-timing
top_out=${TOP_OUT:-build/signoff/desman_lmu}
quad_out=${QUAD_OUT:-build/signoff/lmu_quad}
top_base=${TOP_RESULTS:-build/desman_lmu/results/ihp-sg13g2/desman_lmu/base}
quad_base=build/lmu_quad/results/ihp-sg13g2/lmu_quad/base
threads=${THREADS:-3}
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

for tool in sta openroad; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

case $sources in
  final)
    top_netlist=$(first_file "$top_out/layout/final.v" "$top_base/6_final.v")
    quad_netlist=$(first_file "$quad_out/layout/final.v" "$quad_base/6_final.v")
    [ -n "$top_netlist" ] || fail "no final netlist of desman_lmu"
    [ -n "$quad_netlist" ] || fail "no final netlist of lmu_quad"
    tree_built=1
    note=""
    ;;
  dry)
    top_odb=${TOP_ODB:-build/desman_lmu/placed.odb}
    quad_odb=${QUAD_ODB:-build/lmu_quad/placed.odb}
    for level in top quad; do
      eval odb=\$${level}_odb
      [ -f "$odb" ] || fail "missing $odb"
      echo "flat: writing the netlist and estimated parasitics of $odb"
      libs=""
      [ $level = top ] && libs=${QUAD_LIB:-build/desman_lmu/quad_views/lmu_quad_slow.lib}
      rc=build/tech/lmu_quad/setRC.tcl
      [ $level = top ] && rc=build/tech/desman_lmu/setRC.tcl
      VIEW_ODB=$odb VIEW_RC=$rc VIEW_LIBS=$libs VIEW_SPEF=$work/$level.spef \
        VIEW_NETLIST=$work/$level.v timeout "$timeout" openroad -no_init -exit -threads "$threads" \
        tests/estimated_views.tcl >"$work/views_$level.log" 2>&1 || fail "openroad stopped on $odb, see $work/views_$level.log"
    done
    top_netlist=$work/top.v
    quad_netlist=$work/quad.v
    tree_built=0
    note="dry run on placed databases ($top_odb, $quad_odb) with placement-estimated parasitics and ideal clocks, not the final layout"
    ;;
  *)
    fail "unknown sources '$sources'"
    ;;
esac

# Time each corner in a session of its own
failures=""
for corner in slow fast; do
  case $sources in
    final)
      library_corner=$([ $corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C)
      top_spef=$(first_file "$top_out/parasitics/$library_corner.spef" "$top_base/6_final.spef")
      quad_spef=$(first_file "$quad_out/parasitics/$library_corner.spef" "$quad_base/6_final.spef")
      [ -n "$top_spef" ] || fail "no extracted parasitics of desman_lmu for $corner"
      [ -n "$quad_spef" ] || fail "no extracted parasitics of lmu_quad for $corner"
      case "$top_spef $quad_spef" in
        *6_final.spef*) note="the flow's 6_final.spef stands in for the $corner corner's extraction" ;;
      esac
      ;;
    dry)
      top_spef=$work/top.spef
      quad_spef=$work/quad.spef
      ;;
  esac
  echo "flat: timing the $corner corner"
  FLAT_CORNER=$corner FLAT_TOP_NETLIST=$top_netlist FLAT_QUAD_NETLIST=$quad_netlist FLAT_TOP_SPEF=$top_spef \
    FLAT_QUAD_SPEF=$quad_spef FLAT_SDC=${SDC:-flow/constraints/desman_lmu.func.sdc} FLAT_TREE_BUILT=$tree_built \
    FLAT_UNANNOTATED_LIMIT=${UNANNOTATED_LIMIT:-0} FLAT_NOTE="$note" \
    timeout "$timeout" sta -no_init -no_splash -exit -threads "$threads" tests/flat_timing.tcl \
    >"$work/$corner.log" 2>&1
  status=$?
  grep '^flat: \|^Error\|^\[ERROR' "$work/$corner.log"
  [ $status -eq 124 ] && fail "time-out after $timeout s at the $corner corner"
  verdict=$(grep "^CHECK flat-timing-$corner: " "$work/$corner.log" | tail -1)
  [ -n "$verdict" ] || fail "sta stopped without a verdict at the $corner corner (status $status), see $work/$corner.log"
  echo "$verdict"
  case $verdict in
    *": PASS") ;;
    *) failures="$failures; $corner: ${verdict#*: FAIL }" ;;
  esac
done

if [ "$sources" = dry ]; then
  echo "flat: note: $note"
fi
if [ -n "$failures" ]; then
  echo "CHECK $name: FAIL ${failures#; }"
  exit 1
fi
echo "CHECK $name: PASS"
