#!/bin/bash
# Hand-off views read back with the installed tools
# usage: tests/handoff_readback.sh HANDOFF WORK

set -u
handoff=${1:?hand-off folder}
work=${2:?work folder}
threads=${THREADS:-2}
levels=${LEVELS:-lmu_quad desman_lmu}
timeout=${TIMEOUT:-1800}
sram=RM_IHPSG13_1P_256x32_c2_bm_bist
failures=0
unread=""

fail() {
  echo "CHECK readback: FAIL $*"
  exit 1
}

note_failure() {
  echo "readback: FAILED $*"
  failures=$((failures + 1))
}

command -v openroad >/dev/null || fail "openroad is not installed"
command -v sta >/dev/null || fail "sta is not installed"
[ -x "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE does not name a Python interpreter"
[ -d "${PDK_ROOT:-}/ihp-sg13g2" ] || fail "no ihp-sg13g2 kit under PDK_ROOT"
[ -d "$handoff" ] || fail "no hand-off folder $handoff"
mkdir -p "$work" || fail "cannot make $work"

declare -A spef=([slow]=slow_1p08V_125C.spef [typ]=typ_1p20V_25C.spef [fast]=fast_1p32V_m40C.spef)
declare -A sdc=([slow]=func [typ]=final [fast]=shift)

# Name the constraints read at each corner: the func mode with the slow
# extraction, the flow's own SDC of the final layout with the typical one,
# and the shift mode with the fast one.
sdc_file() {
  case ${sdc[$2]} in
    final) echo 6_final.sdc ;;
    *) echo "$1.${sdc[$2]}.sdc" ;;
  esac
}

# List every view and report the missing ones
missing=""
for level in $levels; do
  views="$level.lef 6_final.gds 6_final.v 6_final.sdc $level.func.sdc $level.shift.sdc"
  for corner in slow typ fast; do
    views="$views ${level}_$corner.lib ${spef[$corner]}"
  done
  for view in $views; do
    if [ -s "$handoff/$level/$view" ]; then
      echo "readback: found $level/$view ($(stat -c %s "$handoff/$level/$view") bytes)"
    else
      echo "readback: missing $level/$view"
      missing="$missing $level/$view"
    fi
  done
done

present() {
  for view in "$@"; do
    [ -s "$handoff/$view" ] || return 1
  done
}

# Run one read in its own session and keep its log
read_step() {
  local label=$1 log=$2
  shift 2
  echo "readback: $label"
  timeout "$timeout" "$@" >"$log" 2>&1
  local status=$?
  grep '^readback: \|^CHECK\|^Found \|^worst slack\|^Error\|\[ERROR' "$log"
  if [ $status -eq 124 ]; then
    note_failure "$label: time-out after $timeout s, see $log"
  elif [ $status -ne 0 ] || grep -q '^CHECK readback: FAIL\|^Error\|\[ERROR' "$log"; then
    note_failure "$label (status $status), see $log"
  else
    return 0
  fi
  return 1
}

# Read the GDS of each level in KLayout
for level in $levels; do
  cells=$sram
  [ $level = desman_lmu ] && cells="lmu_quad $sram"
  if present $level/6_final.gds; then
    read_step "$level GDS in KLayout" "$work/${level}_gds.log" \
      "$PYTHON_EXE" tests/handoff_gds.py $level "$handoff/$level/6_final.gds" $cells
  else
    unread="$unread $level/6_final.gds"
  fi
done

# Read the LEF and each corner's Liberty in OpenROAD
for level in $levels; do
  for corner in slow typ fast; do
    if present $level/$level.lef $level/${level}_$corner.lib; then
      READ_LEVEL=$level READ_FOLDER=$handoff/$level READ_CORNER=$corner \
        read_step "$level LEF and $corner Liberty in OpenROAD" "$work/${level}_abstract_$corner.log" \
        openroad -no_init -exit -threads 1 tests/handoff_abstract.tcl
    else
      unread="$unread $level/$level.lef+${level}_$corner.lib"
    fi
  done
done

# Time each netlist in OpenSTA with one corner's Liberty, SDC and SPEF
for level in $levels; do
  for corner in slow typ fast; do
    constraints=$(sdc_file $level $corner)
    needed="$level/6_final.v $level/$constraints $level/${spef[$corner]}"
    [ $level = desman_lmu ] && needed="$needed lmu_quad/lmu_quad_$corner.lib"
    if ! present $needed; then
      unread="$unread $level/6_final.v+$constraints+${spef[$corner]}"
      continue
    fi
    log=$work/${level}_timing_$corner.log
    READ_LEVEL=$level READ_FOLDER=$handoff/$level READ_QUAD_FOLDER=$handoff/lmu_quad READ_CORNER=$corner \
      READ_SDC=$constraints READ_SPEF=${spef[$corner]} \
      read_step "$level netlist with $constraints and ${spef[$corner]} in OpenSTA" "$log" \
      sta -no_init -exit -threads "$threads" tests/handoff_timing.tcl || continue

    # Demand every driver annotated, and no name of the SPEF missing from the netlist but the antenna
    # diodes (ANTENNA_ from the flow's repair, input_diode_ and partition_diode_ from the route
    # preparation of each level), which the flow leaves out of the Verilog as physical cells.
    unannotated=$(sed -n 's/^Found \([0-9]*\) unannotated drivers.*/\1/p' "$log")
    partial=$(sed -n 's/^Found \([0-9]*\) partially unannotated drivers.*/\1/p' "$log")
    unknown=$(grep -c '^Warning 164[0-9].* not found\|^Warning 165[0-9].* not found' "$log")
    others=$(grep '^Warning 164[0-9].* not found\|^Warning 165[0-9].* not found' "$log" | grep -Evc ' (ANTENNA|input_diode|partition_diode)_[0-9]+[ :]')
    echo "readback: $level ${spef[$corner]}: $unannotated unannotated and $partial partially annotated drivers," \
      "$unknown references to names outside the netlist, $others of them not antenna diodes"
    if [ -z "$unannotated" ] || [ -z "$partial" ]; then
      note_failure "$level ${spef[$corner]}: no annotation report in $log"
    elif [ "$unannotated" -ne 0 ] || [ "$others" -ne 0 ]; then
      note_failure "$level ${spef[$corner]}: $unannotated drivers unannotated, $others unknown names"
    fi
  done
done

# Give the verdict
[ -z "$unread" ] || echo "readback: not read:$unread"
if [ -n "$missing" ]; then
  echo "CHECK readback: FAIL missing views:$missing"
  exit 1
fi
if [ $failures -ne 0 ]; then
  echo "CHECK readback: FAIL $failures reads failed"
  exit 1
fi
echo "CHECK readback: PASS every view of $levels read"
