#!/bin/bash
# Endpoints that met their placement margin and fail routed setup before repair
# usage: tests/margin_endpoints.sh lmu_quad|desman_lmu final|dry WORK

set -u
level=${1:?level: lmu_quad or desman_lmu}
sources=${2:?sources: final or dry}
work=${3:?work folder}
name=margin-endpoints
threads=${THREADS:-3}
timeout=${TIMEOUT:-3600}

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

command -v openroad >/dev/null || fail "openroad is not installed"
mkdir -p "$work"
export TIMING_RC=build/tech/$level/setRC.tcl TIMING_SDC=flow/constraints/$level.func.sdc
export TIMING_RCX_RULES=${RCX_RULES:-build/tech/$level/platform/ihp-sg13g2/rcx_patterns.rules}
export TIMING_LIBS=""
[ $level = desman_lmu ] && TIMING_LIBS=${QUAD_LIB:-build/desman_lmu/quad_views/lmu_quad_slow.lib}
export MARGIN_ENDPOINTS=$work/endpoints.txt

# Take the placement margin from the technology set-up
margins=build/tech/$level/margins.tsv
[ -f $margins ] || fail "missing $margins"
export MARGIN_NS=$(awk -F'\t' '$1 == "placement" { print $2 }' $margins)
[ -n "$MARGIN_NS" ] || fail "no placement row in $margins"

case $sources in
  final)
    base=build/$level/results/ihp-sg13g2/$level/base
    placed=${PLACED_ODB:-$base/3_place.odb}
    routed=${ROUTED_ODB:-$base/5_2_route.odb}
    parasitics=${ROUTED_PARASITICS:-extract}
    export MARGIN_NOTE=""
    ;;
  dry)
    base=${TRIAL_BASE:-build/lmu_quad/cts_trial/results/ihp-sg13g2/lmu_quad/base}
    placed=$base/3_place.odb
    routed=$base/4_cts.odb
    parasitics=global_route
    export MARGIN_NOTE="dry run: $routed with a global route's estimate stands in for the routed database"
    ;;
  *)
    fail "unknown sources '$sources'"
    ;;
esac
for file in $placed $routed $TIMING_RC $TIMING_SDC $TIMING_LIBS; do
  [ -f "$file" ] || fail "missing $file"
done

# Extract at the slow corner: sign-off's slow SPEF gives the capacitance scale in its header. Its SPEF of
# the final netlist can't stand in, because the routed database precedes the routed ECO.
export TIMING_C_UNIT=""
if [ $parasitics = extract ]; then
  [ -f "$TIMING_RCX_RULES" ] || fail "missing $TIMING_RCX_RULES"
  slow_spef=${OUT:-build/signoff/$level}/parasitics/slow_1p08V_125C.spef
  [ -s "$slow_spef" ] || fail "no sign-off extraction at $slow_spef"
  TIMING_C_UNIT=$(sed -n 's/^\*C_UNIT //p;/^\*NAME_MAP/q' "$slow_spef")
  [[ $TIMING_C_UNIT =~ ^[0-9.]+\ PF$ ]] || fail "no C_UNIT in PF in $slow_spef"
  echo "margin: routed extraction scaled to *C_UNIT $TIMING_C_UNIT from $slow_spef"
fi
echo "margin: $level, placement margin $MARGIN_NS ns from $margins"

# Find the failing endpoints of the routed design
echo "margin: routed setup on $routed"
TIMING_ODB=$routed TIMING_TREE_BUILT=${ROUTED_TREE_BUILT:-1} TIMING_PARASITICS=$parasitics MARGIN_STEP=routed timeout "$timeout" \
  openroad -no_init -exit -threads "$threads" tests/margin_endpoints.tcl >"$work/routed.log" 2>&1
status=$?
grep '^margin: \|^timing: \|^CHECK\|^Error\|ERROR' "$work/routed.log"
[ $status -eq 124 ] && fail "time-out after $timeout s"
grep -q '^CHECK' "$work/routed.log" && exit 1
[ $status -eq 0 ] && [ -f "$MARGIN_ENDPOINTS" ] || fail "openroad stopped (status $status), see $work/routed.log"

# Look them up at placement
echo "margin: placed setup on $placed"
TIMING_ODB=$placed TIMING_TREE_BUILT=0 TIMING_PARASITICS=placement MARGIN_STEP=placed timeout "$timeout" \
  openroad -no_init -exit -threads "$threads" tests/margin_endpoints.tcl >"$work/placed.log" 2>&1
status=$?
grep '^margin: \|^timing: \|^Error\|ERROR' "$work/placed.log"
[ $status -eq 124 ] && fail "time-out after $timeout s"
verdict=$(grep '^CHECK margin-endpoints: ' "$work/placed.log" | tail -1)
[ -n "$verdict" ] || fail "openroad stopped without a verdict (status $status), see $work/placed.log"
echo "$verdict"
[ "$verdict" = "CHECK margin-endpoints: PASS" ]
