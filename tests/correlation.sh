#!/bin/bash
# Placement-estimated against extracted delay of the worst setup paths
# usage: tests/correlation.sh lmu_quad|desman_lmu final|dry WORK

set -u
level=${1:?level: lmu_quad or desman_lmu}
sources=${2:?sources: final or dry}
work=${3:?work folder}
name=correlation
base=build/$level/results/ihp-sg13g2/$level/base
out=${OUT:-build/signoff/$level}
threads=${THREADS:-3}
timeout=${TIMEOUT:-3600}

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

command -v openroad >/dev/null || fail "openroad is not installed"
mkdir -p "$work"
export TIMING_RC=build/tech/$level/setRC.tcl TIMING_SDC=flow/constraints/$level.func.sdc
export TIMING_LIBS=""
[ $level = desman_lmu ] && TIMING_LIBS=${QUAD_LIB:-build/desman_lmu/quad_views/lmu_quad_slow.lib}
export CORRELATION_PATHS=$work/paths.txt CORRELATION_COUNT=${COUNT:-500} CORRELATION_LIMIT_PCT=${LIMIT_PCT:-5}
for file in $TIMING_RC $TIMING_SDC $TIMING_LIBS; do
  [ -f "$file" ] || fail "missing $file"
done

case $sources in
  final)
    export TIMING_ODB=${ODB:-$base/6_final.odb} TIMING_TREE_BUILT=${TREE_BUILT:-1}
    # Only the sign-off extraction at slow serves: the flow's own SPEF is at the typical corner.
    spef=$out/parasitics/slow_1p08V_125C.spef
    [ -s "$spef" ] || fail "no sign-off extraction at $spef"
    reference=spef
    export CORRELATION_NOTE=""
    ;;
  dry)
    # Copy the placed database, since the flow may write it again meanwhile.
    placed=${ODB:-build/$level/placed.odb}
    [ -f "$placed" ] || fail "missing $placed"
    cp "$placed" "$work/placed.odb" || fail "cannot copy $placed"
    export TIMING_ODB=$work/placed.odb TIMING_TREE_BUILT=0
    spef=""
    reference=global_route
    export CORRELATION_NOTE="dry run on $placed: a global route's estimate stands in for extracted parasitics"
    ;;
  *)
    fail "unknown sources '$sources'"
    ;;
esac
[ -f "$TIMING_ODB" ] || fail "missing $TIMING_ODB"

# Pick the worst paths with the placement estimate
echo "correlation: $level, timing $TIMING_ODB with the placement estimate"
TIMING_PARASITICS=placement CORRELATION_STEP=estimate timeout "$timeout" \
  openroad -no_init -exit -threads "$threads" tests/correlation.tcl >"$work/estimate.log" 2>&1
status=$?
grep '^correlation: \|^timing: \|^CHECK\|^Error\|ERROR' "$work/estimate.log"
[ $status -eq 124 ] && fail "time-out after $timeout s"
grep -q '^CHECK' "$work/estimate.log" && exit 1
[ $status -eq 0 ] && [ -s "$CORRELATION_PATHS" ] || fail "openroad stopped (status $status), see $work/estimate.log"

# Time them again with the reference parasitics
echo "correlation: timing the same paths with the $reference parasitics"
TIMING_PARASITICS=$reference TIMING_SPEF=$spef CORRELATION_STEP=compare timeout "$timeout" \
  openroad -no_init -exit -threads "$threads" tests/correlation.tcl >"$work/compare.log" 2>&1
status=$?
grep '^correlation: \|^timing: \|^Error\|ERROR' "$work/compare.log"
[ $status -eq 124 ] && fail "time-out after $timeout s"
verdict=$(grep '^CHECK correlation: ' "$work/compare.log" | tail -1)
[ -n "$verdict" ] || fail "openroad stopped without a verdict (status $status), see $work/compare.log"
echo "$verdict"
[ "$verdict" = "CHECK correlation: PASS" ]
