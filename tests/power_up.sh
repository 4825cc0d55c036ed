#!/bin/bash
# Power-up from random starts in Verilator
# usage: tests/power_up.sh WORK
#   (RTL copy: RTL_DIR; design description: DESIGN; random starts: STARTS; threads: THREADS;
#    time limits in seconds: BUILD_TIMEOUT, TIMEOUT)

set -u
work=${1:?work folder}
name=power-up
rtl_dir=${RTL_DIR:-rtl}
design=${DESIGN:-design.json}
starts=${STARTS:-16}
threads=${THREADS:-2}
build_timeout=${BUILD_TIMEOUT:-600}
timeout=${TIMEOUT:-60}
plusargs="+test=power_up +seed=12 +reset_at_start"

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
for tool in verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work" || fail "cannot create $work"
rm -rf "$work/obj" "$work"/start_*.log

# Take the design's and the bench's files from the design description, the RTL from RTL_DIR
listing=$(python3 -c '
import json, sys
description = json.load(open(sys.argv[1]))
print(" ".join(description["files"]))
print(" ".join(description["bench"]["files"]))
print(description["bench"]["top"])
print(description["clocks"][0]["period_ns"])' "$design") || fail "$design cannot be read"
rtl_files=$(sed -n 1p <<<"$listing")
bench_files=$(sed -n 2p <<<"$listing")
bench_top=$(sed -n 3p <<<"$listing")
period=$(sed -n 4p <<<"$listing")
files=""
for file in $rtl_files $bench_files; do
  case $file in
    rtl/*) file=$rtl_dir/${file#rtl/} ;;
  esac
  [ -f "$file" ] || fail "missing $file"
  files="$files $file"
done

# Check the cell and SRAM models
models="tests/cells/sg13g2_slgcp_1.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
for file in $models; do
  [ -f "$file" ] || fail "missing $file"
done

# Build so that each run draws its initial values when it starts
echo "power-up: building $bench_top from $rtl_dir (time limit $build_timeout s)"
timeout "$build_timeout" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --x-initial unique --x-assign unique -j "$threads" --top-module "$bench_top" \
  -Mdir "$work/obj" -o bench $models $files >"$work/build.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "the build timed out after $build_timeout s"
[ -x "$work/obj/bench" ] || fail "Verilator could not build the bench (status $status), see $work/build.log"

# Run the power-up test once from each random start
failed=""
unfinished=""
for start in $(seq 1 "$starts"); do
  log=$work/start_$start.log
  timeout "$timeout" "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+$start $plusargs \
    +period_ns=$period >"$log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    result="time-out after $timeout s"
    unfinished="$unfinished $start"
  elif [ $status -ge 128 ]; then
    result="crashed with status $status"
    unfinished="$unfinished $start"
  elif [ $status -ne 0 ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log" || ! grep -q '^BENCH PASS' "$log"; then
    result="failed (status $status): $(grep -m1 'BENCH FAIL\|%Error\|Assertion failed' "$log")"
    failed="$failed $start"
  else
    result="pass"
  fi
  echo "power-up: start $start of $starts: $result"
done

# Demand every start, and keep a start that did not finish apart from a failed one
if [ -n "$unfinished" ]; then
  fail "starts did not finish: $(wc -w <<<"$unfinished") of $starts (starts$unfinished), logs in $work"
fi
if [ -n "$failed" ]; then
  fail "random starts failed: $(wc -w <<<"$failed") of $starts (starts$failed), logs in $work"
fi
echo "CHECK $name: PASS $starts random starts of $plusargs"
