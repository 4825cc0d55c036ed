#!/bin/bash
# Stage margin fit
# usage: flow/tech/fit_margins.sh lmu_quad|desman_lmu WORK

set -u
level=${1:?level: lmu_quad or desman_lmu}
work=${2:?work folder}
threads=${THREADS:-3}
timeout=${TIMEOUT:-3600}
base=${BASE:-build/$level/results/ihp-sg13g2/$level/base}
slow_spef=${OUT:-build/signoff/$level}/parasitics/slow_1p08V_125C.spef
table=${TABLE:-flow/tech/$level/stage_margins.tsv}

fail() {
  echo "margin-fit: FAIL $*"
  exit 1
}

test -n "${RUN:-}" -a -n "${COMMIT:-}" || fail "set RUN and COMMIT, which the table records"
command -v openroad >/dev/null || fail "openroad is not installed"
mkdir -p "$work"
export TIMING_RC=build/tech/$level/setRC.tcl TIMING_SDC=flow/constraints/$level.func.sdc
export TIMING_RCX_RULES=build/tech/$level/platform/ihp-sg13g2/rcx_patterns.rules
export TIMING_LIBS=""
[ $level = desman_lmu ] && TIMING_LIBS=${QUAD_LIB:-build/desman_lmu/quad_views/lmu_quad_slow.lib}
export FIT_COUNT=${COUNT:-500} FIT_WORK=$work FIT_KEEP=${KEEP:-synthesis 1.10 floorplan 0.50}
export FIT_LEVEL=$level FIT_RUN=$RUN FIT_COMMIT=$COMMIT FIT_TABLE=$table

# The top repairs its routed database (eco.tcl), so its route stage takes the 95th percentile as well
export FIT_ROUTED_REPAIR=0
[ $level = desman_lmu ] && FIT_ROUTED_REPAIR=1

# Check the inputs
for file in $TIMING_RC $TIMING_SDC $TIMING_LIBS $TIMING_RCX_RULES $base/3_place.odb $base/4_cts.odb \
  $base/5_1_grt.odb $base/5_2_route.odb; do
  [ -f "$file" ] || fail "missing $file"
done

# Take the slow corner's capacitance scale from sign-off's slow SPEF
[ -s "$slow_spef" ] || fail "no sign-off extraction at $slow_spef"
export TIMING_C_UNIT=$(sed -n 's/^\*C_UNIT //p;/^\*NAME_MAP/q' "$slow_spef")
[[ $TIMING_C_UNIT =~ ^[0-9.]+\ PF$ ]] || fail "no C_UNIT in PF in $slow_spef"

# Time each stage's worst endpoints with the stage's own estimate
# The flow estimates from placement up to the clock tree and from the global route after it.
run() {
  local label=$1
  shift
  echo "margin-fit: $label"
  env "$@" timeout "$timeout" openroad -no_init -exit -threads "$threads" flow/tech/fit_margins.tcl \
    >"$work/$label.log" 2>&1
  local status=$?
  grep '^margin-fit: \|^timing: \|^CHECK\|^Error\|ERROR' "$work/$label.log"
  [ $status -eq 0 ] || fail "openroad stopped on $label (status $status), see $work/$label.log"
}
run placement FIT_STEP=stage FIT_STAGE=placement TIMING_ODB=$base/3_place.odb TIMING_TREE_BUILT=0 \
  TIMING_PARASITICS=placement
run clock_tree FIT_STEP=stage FIT_STAGE=clock_tree TIMING_ODB=$base/4_cts.odb TIMING_TREE_BUILT=1 \
  TIMING_PARASITICS=placement
run route FIT_STEP=stage FIT_STAGE=route TIMING_ODB=$base/5_1_grt.odb TIMING_TREE_BUILT=1 \
  TIMING_PARASITICS=${ROUTE_PARASITICS:-global_route}

# Time them again on the routed layout before its repair, extracted at the slow corner
run routed FIT_STEP=routed TIMING_ODB=$base/5_2_route.odb TIMING_TREE_BUILT=1 TIMING_PARASITICS=extract
echo "margin-fit: wrote $table"
