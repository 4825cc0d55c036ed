#!/bin/bash
# Clock skew and insertion delay at both levels
# usage: tests/clock_tree.sh final|dry WORK

set -u
sources=${1:?sources: final or dry}
work=${2:?work folder}
name=clock-tree
levels=${LEVELS:-lmu_quad desman_lmu}
top_base=build/desman_lmu/results/ihp-sg13g2/desman_lmu/base
quad_base=build/lmu_quad/results/ihp-sg13g2/lmu_quad/base
views=${QUAD_VIEWS:-build/desman_lmu/quad_views}
threads=${THREADS:-3}
timeout=${TIMEOUT:-3600}
export CLOCK_SPREAD_LIMIT=${SPREAD_LIMIT:-0.10}

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

command -v openroad >/dev/null || fail "openroad is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
rm -f "$work"/*.odb
mkdir -p "$work"

# Pick each level's database and parasitics
quad_odb=${QUAD_ODB:-$quad_base/6_final.odb}
quad_parasitics=${QUAD_OUT:-build/signoff/lmu_quad}/parasitics
case $sources in
  final)
    top_odb=${TOP_ODB:-$top_base/6_final.odb}
    top_parasitics=${TOP_OUT:-build/signoff/desman_lmu}/parasitics
    top_note=""
    ;;
  dry)
    top_odb=${TOP_ODB:-$top_base/4_cts.odb}
    top_parasitics=placement
    top_note="dry run on $top_odb with placement parasitics, not the final layout"
    ;;
  *)
    fail "unknown sources '$sources'"
    ;;
esac

# Check each level's inputs before any session starts
declare -A absent
missing=""
for level in $levels; do
  case $level in
    lmu_quad)
      files="$quad_odb $quad_parasitics/slow_1p08V_125C.spef $quad_parasitics/fast_1p32V_m40C.spef"
      ;;
    desman_lmu)
      files="$top_odb $views/lmu_quad_slow.lib $views/lmu_quad_fast.lib"
      if [ $top_parasitics = placement ]; then
        files="$files build/tech/desman_lmu/setRC.tcl"
      else
        files="$files $top_parasitics/slow_1p08V_125C.spef $top_parasitics/fast_1p32V_m40C.spef"
      fi
      ;;
    *)
      fail "unknown level '$level'"
      ;;
  esac
  absent[$level]=""
  for file in $files flow/constraints/$level.func.sdc; do
    [ -f "$file" ] || absent[$level]="${absent[$level]} $file"
  done
  missing="$missing${absent[$level]}"
done

# Time each level and corner in a session of its own
failures=""
for level in $levels; do
  if [ -n "${absent[$level]}" ]; then
    echo "clock: $level not run, missing${absent[$level]}"
    continue
  fi
  case $level in
    lmu_quad)
      odb=$quad_odb parasitics=$quad_parasitics edit=""
      ;;
    desman_lmu)
      odb=$top_odb parasitics=$top_parasitics edit=${TOP_EDIT:-}
      ;;
  esac

  # Copy the database, since the flow may write it again meanwhile
  echo "clock: copying $odb"
  cp "$odb" "$work/$level.odb" || fail "cannot copy $odb"

  for corner in slow fast; do
    library_corner=$([ $corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C)
    spef=$parasitics
    [ $parasitics = placement ] || spef=$parasitics/$library_corner.spef
    echo "clock: $level at the $corner corner"
    CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_ODB=$work/$level.odb CLOCK_SDC=flow/constraints/$level.func.sdc \
      CLOCK_PARASITICS=$spef CLOCK_RC=build/tech/$level/setRC.tcl CLOCK_VIEWS=$views CLOCK_EDIT="$edit" \
      timeout "$timeout" openroad -no_init -exit -threads "$threads" tests/clock_tree.tcl \
      >"$work/${level}_$corner.log" 2>&1
    status=$?
    grep '^clock: \|^Error\|^\[ERROR' "$work/${level}_$corner.log"
    [ $status -eq 124 ] && fail "time-out after $timeout s on $level at the $corner corner"
    verdict=$(grep "^CHECK clock-tree-$level-$corner: " "$work/${level}_$corner.log" | tail -1)
    [ -n "$verdict" ] || fail "openroad stopped without a verdict (status $status), see $work/${level}_$corner.log"
    echo "$verdict"
    case $verdict in
      *": PASS") ;;
      *) failures="$failures; $level $corner: ${verdict#*: FAIL }" ;;
    esac
  done
done

[ -n "$missing" ] && failures="$failures; missing$missing"
[ -n "$top_note" ] && [ -f "$work/desman_lmu.odb" ] && echo "clock: note: $top_note"
if [ -n "$failures" ]; then
  echo "CHECK $name: FAIL ${failures#; }"
  exit 1
fi
echo "CHECK $name: PASS ($levels)"
