#!/bin/bash
# Idle power against the workload on the netlists of both levels
# usage: tests/idle_power.sh final|dry WORK

set -u
sources=${1:?sources: final or dry}
work=${2:?work folder}
name=idle-power
top_out=${TOP_OUT:-build/signoff/desman_lmu}
quad_out=${QUAD_OUT:-build/signoff/lmu_quad}
top_base=${TOP_RESULTS:-build/desman_lmu/results/ihp-sg13g2/desman_lmu/base}
quad_base=build/lmu_quad/results/ihp-sg13g2/lmu_quad/base
limit_pct=${LIMIT_PCT:-15}
coverage_pct=${COVERAGE_PCT:-95}
threads=${THREADS:-3}
timeout=${TIMEOUT:-3600}
design=${DESIGN:-design.json}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

first_file() {
  for file in "$@"; do
    [ -f "$file" ] && { echo "$file"; return; }
  done
}

for tool in verilator yosys openroad python3 patch; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
mkdir -p "$work"

# Find or write the netlists and parasitics
case $sources in
  final)
    top_netlist=$(first_file "$top_out/layout/final.v" "$top_base/6_final.v")
    quad_netlist=$(first_file "$quad_out/layout/final.v" "$quad_base/6_final.v")
    top_spef=$(first_file "$top_out/parasitics/typ_1p20V_25C.spef" "$top_base/6_final.spef")
    quad_spef=$(first_file "$quad_out/parasitics/typ_1p20V_25C.spef" "$quad_base/6_final.spef")
    for item in top_netlist quad_netlist top_spef quad_spef; do
      [ -n "${!item}" ] || fail "no final ${item/_/ }"
    done
    tree_built=1
    note=""
    ;;
  dry)
    top_odb=${TOP_ODB:-build/desman_lmu/placed.odb}
    quad_odb=${QUAD_ODB:-build/lmu_quad/placed.odb}
    for level in top quad; do
      eval odb=\$${level}_odb
      [ -f "$odb" ] || fail "missing $odb"
      cp "$odb" "$work/$level.odb" || fail "cannot copy $odb"
      echo "power: writing the netlist and estimated parasitics of $odb"
      libs=""
      [ $level = top ] && libs=${QUAD_LIB:-build/desman_lmu/quad_views/lmu_quad_slow.lib}
      rc=build/tech/lmu_quad/setRC.tcl
      [ $level = top ] && rc=build/tech/desman_lmu/setRC.tcl
      VIEW_ODB=$work/$level.odb VIEW_RC=$rc VIEW_LIBS=$libs VIEW_SPEF=$work/$level.spef \
        VIEW_NETLIST=$work/$level.v timeout "$timeout" openroad -no_init -exit -threads "$threads" \
        tests/estimated_views.tcl >"$work/views_$level.log" 2>&1 || fail "openroad stopped on $odb, see $work/views_$level.log"
    done
    top_netlist=$work/top.v
    quad_netlist=$work/quad.v
    top_spef=$work/top.spef
    quad_spef=$work/quad.spef
    tree_built=0
    note="dry run on placed databases ($top_odb, $quad_odb): no clock tree, placement-estimated parasitics"
    ;;
  *)
    fail "unknown sources '$sources'"
    ;;
esac
# Apply an edit to a copy of the partition's netlist (QUAD_EDIT, an awk script)
if [ -n "${QUAD_EDIT:-}" ]; then
  echo "power: applying $QUAD_EDIT to a copy of $quad_netlist"
  awk -f "$QUAD_EDIT" "$quad_netlist" >"$work/quad_edited.v" || fail "the edit $QUAD_EDIT stopped"
  quad_netlist=$work/quad_edited.v
fi
echo "power: netlists $top_netlist, $quad_netlist"
echo "power: parasitics $top_spef, $quad_spef"

# Model the cells from the typical Liberty; the clock gate's model is our own, since read_liberty leaves it out
echo "power: cell models from Liberty"
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
  write_verilog -noattr $work/cells.v" >"$work/cells.log" 2>&1 || fail "yosys could not model the cells"

# Find the bench and the package in the design description, which may name a patched copy
bench_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design") ||
  fail "$design cannot be read"
package=$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.endswith("/lmu_pkg.sv")))' "$design")
bench=""
for file in $bench_files; do
  [ "$(basename "$file")" = desman_lmu_tb.sv ] && bench=$file
done
[ -n "$bench" ] || fail "$design names no desman_lmu_tb.sv"
[ -n "$package" ] && [ -f "$package" ] || fail "$design names no lmu_pkg.sv that exists"
echo "power: bench $bench, design description $design"

# Copy the bench with its clock generators outside the fork, because Verilator's tracing stops with an
# internal error on the fork.
rm -rf "$work/bench" && mkdir -p "$work/bench/tb"
cp "$bench" "$work/bench/tb/desman_lmu_tb.sv" || fail "missing $bench"
patch -s -d "$work/bench" -p1 <tests/power_bench_clocks.patch >"$work/patch.log" 2>&1 ||
  fail "the bench's clock generators changed and tests/power_bench_clocks.patch no longer applies"

# Rename cells that share a net's name in copies of the netlists, as Verilator refuses them
for level in top quad; do
  eval netlist=\$${level}_netlist
  awk -f tests/rename_clashes.awk "$netlist" "$netlist" >"$work/${level}_sim.v" 2>"$work/${level}_rename.log" ||
    fail "cannot copy $netlist"
  echo "power: $level netlist: $(sed 's|^// ||' "$work/${level}_rename.log")"
done

# Build the bench on the netlists, with the clock-patched copy in place of the bench
bench_sources=""
for file in $bench_files; do
  [ "$file" = "$bench" ] && file=$work/bench/tb/desman_lmu_tb.sv
  [ -f "$file" ] || fail "missing $file"
  bench_sources="$bench_sources $file"
done
echo "power: building the bench on the netlists"
rm -rf "$work/obj"
timeout "$timeout" verilator --binary --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
  --top-module desman_lmu_tb --timescale 1ns/1ps -DFUNCTIONAL -Mdir "$work/obj" -o sim \
  "$work/cells.v" tests/cells/sg13g2_slgcp_1.v \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$work/quad_sim.v" "$work/top_sim.v" "$package" $bench_sources tests/power_dump.sv >"$work/build.log" 2>&1
[ -x "$work/obj/sim" ] || fail "Verilator could not build the bench, see $work/build.log"

# Run the idle and workload tests twice: once for the window, once to dump it
for test in idle workload; do
  case $test in
    idle) start=idle_start_ns; end=idle_end_ns ;;
    workload) start=steady_start_ns; end=steady_end_ns ;;
  esac
  plusargs=$(python3 -c "import json; print(next(p for p in json.load(open('$design'))['bench']['plusargs'] if '+test=$test' in p.split()))") ||
    fail "$design has no +test=$test run"
  period=$(python3 -c "import json; print(json.load(open('$design'))['clocks'][0]['period_ns'])")
  echo "power: running $plusargs on the netlists"
  timeout "$timeout" "$work/obj/sim" $plusargs +period_ns=$period >"$work/$test.log" 2>&1
  status=$?
  grep -q '^BENCH PASS' "$work/$test.log" ||
    fail "the $test run does not pass on the netlists (status $status), see $work/$test.log"
  from=$(sed -n "s/^FIGURE $start //p" "$work/$test.log")
  to=$(sed -n "s/^FIGURE $end //p" "$work/$test.log")
  [ -n "$from" ] && [ -n "$to" ] || fail "the $test run printed no FIGURE $start and $end"
  echo "power: $test window $from to $to ns"
  timeout "$timeout" "$work/obj/sim" $plusargs +period_ns=$period +dump_file="$work/$test.vcd" \
    +dump_from_ns=$from +dump_to_ns=$to >"$work/${test}_dump.log" 2>&1
  [ -s "$work/$test.vcd" ] || fail "the $test run wrote no dump"

  # Close the dump at the window's end, so that its length is the window's
  echo "#$(python3 -c "print(round($to * 1000))")" >>"$work/$test.vcd"

  # Escape the slash inside flat instance names (\u_cmd_port/...), which OpenSTA takes for a level
  sed -i -e '/^ *\$scope/ s|/|\\/|g' -e '/^ *\$var/ s|/|\\/|g' "$work/$test.vcd" ||
    fail "cannot edit $work/$test.vcd"

  echo "power: power of the $test window"
  POWER_TOP_NETLIST=$top_netlist POWER_QUAD_NETLIST=$quad_netlist POWER_TOP_SPEF=$top_spef \
    POWER_QUAD_SPEF=$quad_spef POWER_TREE_BUILT=$tree_built POWER_SDC=${SDC:-flow/constraints/desman_lmu.func.sdc} \
    POWER_VCD=$work/$test.vcd timeout "$timeout" openroad -no_init -exit -threads "$threads" tests/idle_power.tcl \
    >"$work/${test}_power.log" 2>&1
  status=$?
  grep '^power: ' "$work/${test}_power.log"
  grep -q '^power: FAIL' "$work/${test}_power.log" && fail "$(sed -n 's/^power: FAIL //p' "$work/${test}_power.log")"
  total=$(sed -n 's/^power: total \([0-9.e+-]*\) mW/\1/p' "$work/${test}_power.log")
  coverage=$(sed -n 's/^power: activity of .*(\([0-9.]*\)%).*/\1/p' "$work/${test}_power.log")
  missing=$(sed -n 's/^power: \([0-9]*\) pins of .* registers and clock gates without activity/\1/p' \
    "$work/${test}_power.log")
  [ -n "$total" ] && [ -n "$coverage" ] && [ -n "$missing" ] ||
    fail "openroad stopped without a power figure (status $status), see $work/${test}_power.log"
  eval ${test}_total=$total ${test}_coverage=$coverage ${test}_missing=$missing
done

# Judge idle against full load
ratio=$(python3 -c "print(f'{100.0 * $idle_total / $workload_total:.1f}')")
echo "power: idle $idle_total mW, workload $workload_total mW, idle is $ratio% of full load (limit $limit_pct%)"
[ -n "$note" ] && echo "power: note: $note"
failures=""
for test in idle workload; do
  eval coverage=\$${test}_coverage missing=\$${test}_missing
  python3 -c "import sys; sys.exit(0 if $coverage >= $coverage_pct else 1)" ||
    failures="$failures; the $test dump gives activity to $coverage% of the pins, below $coverage_pct%"
  [ "$missing" -eq 0 ] || failures="$failures; the $test dump leaves $missing register pins without activity"
done
python3 -c "import sys; sys.exit(0 if $ratio <= $limit_pct else 1)" ||
  failures="$failures; idle power is $ratio% of full load, above $limit_pct%"
if [ -n "$failures" ]; then
  echo "CHECK $name: FAIL ${failures#; }"
  exit 1
fi
echo "CHECK $name: PASS"
