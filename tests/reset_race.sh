#!/bin/bash
# Core reset inside the register port's done edge, on a netlist of the port
# usage: tests/reset_race.sh WORK   (RTL copy: RTL_DIR; time limit per case in seconds: TIMEOUT)

set -u
work=${1:?work folder}
name=reset-race
rtl_dir=${RTL_DIR:-rtl}
timeout=${TIMEOUT:-30}

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
liberty=$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for tool in yosys iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
sources=""
for module in lmu_pkg lmu_sync lmu_reset_sync lmu_clock_gate lmu_reg_port; do
  [ -f "$rtl_dir/$module.sv" ] || fail "missing $rtl_dir/$module.sv"
  sources="$sources $rtl_dir/$module.sv"
done
for file in "$liberty" "$cells/verilog/sg13g2_udp.v" tests/reset_race_tb.sv tests/delayed_cells.sh; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.log "$work"/lmu_reg_port.v "$work"/race.vvp

# Synthesize the port alone to the kit's cells
netlist=$work/lmu_reg_port.v
cat >"$work/synth.ys" <<EOF
read_liberty -lib $liberty
read_slang $sources --top lmu_reg_port
hierarchy -check -top lmu_reg_port
synth -top lmu_reg_port -flatten
dfflibmap -liberty $liberty
abc -liberty $liberty
opt_clean
stat
write_verilog -noattr $netlist
EOF
echo "race: synthesizing lmu_reg_port from $rtl_dir with $(basename "$liberty")"
yosys -q -l "$work/synth.log" -s "$work/synth.ys" >/dev/null 2>&1 || fail "synthesis stopped, see $work/synth.log"
[ -s "$netlist" ] || fail "synthesis wrote no netlist"
grep -q '^module lmu_reg_port' "$netlist" || fail "the netlist has no module lmu_reg_port"
unmapped=$(grep -c '^ *\\\$' "$netlist")
[ "$unmapped" -eq 0 ] || fail "$unmapped cells of the netlist are not the kit's cells"
flops=$(grep -c '^ *sg13g2_dfrbpq\?_[0-9] ' "$netlist")
total=$(grep -c '^ *sg13g2_[a-z0-9_]* ' "$netlist")
echo "race: $netlist has $total cells, $flops of them flops"

# Find ECO 1's counters
defines=""
cases="pattern-done status-done context-done pattern-e1 pattern-e2 pattern-e3 pattern-e4
  context-e3 context-e4 context-e5 context-e6 context-e7"
if grep -q '^ *input .*\bcommand_accepted\b' "$rtl_dir/lmu_reg_port.sv"; then
  defines="-DCOUNTERS"
  cases="$cases counter-done"
  echo "race: the port has the command_accepted input, so 0xC2 is read under the reset too"
else
  echo "race: the port has no command_accepted input, so it has no counters and 0xC2 is not read"
fi
informational=pattern-next

# Delay flop outputs in a copy of the kit's cell models
delayed=$(tests/delayed_cells.sh "$work/sg13g2_stdcell_delayed.v") || fail "cannot copy the kit's cell models"
echo "race: $delayed"

# Compile the bench with the netlist
echo "race: compiling"
iverilog -g2012 $defines -s reset_race_tb -o "$work/race.vvp" tests/reset_race_tb.sv "$netlist" \
  "$work/sg13g2_stdcell_delayed.v" "$cells/verilog/sg13g2_udp.v" >"$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path\|some modules have no timescale\|inherits timescale' \
  "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $work/compile.log"

# Run every case on its own, so that one case's unknowns cannot reach the next
run_case() {
  local case_name=$1
  local log=$work/$case_name.log
  timeout "$timeout" vvp -n "$work/race.vvp" +case=$case_name >"$log" 2>&1
  local status=$?
  grep '^race: ' "$log" | sed "s/^race: /race:   /"
  [ $status -eq 124 ] && { verdict="time-out after $timeout s"; return 1; }
  [ $status -eq 0 ] || { verdict="vvp stopped with status $status"; return 1; }
  grep -q 'VVP ERROR\|^ERROR' "$log" && { verdict="vvp reported an error, see $log"; return 1; }
  verdict=$(grep "^CASE $case_name: " "$log" | tail -1)
  [ -n "$verdict" ] || { verdict="no verdict, see $log"; return 1; }
  return 0
}

passed=0
failed=""
count=0
for case_name in $cases; do
  count=$((count + 1))
  echo "race: case $case_name"
  if ! run_case $case_name; then
    echo "race: case $case_name did not run: $verdict"
    failed="$failed $case_name ($verdict)"
    continue
  fi
  echo "race: $verdict"
  case $verdict in
    "CASE $case_name: PASS"*) passed=$((passed + 1)) ;;
    "CASE $case_name: FAIL "*) failed="$failed $case_name (${verdict#CASE $case_name: FAIL })" ;;
    *) failed="$failed $case_name (unparsed verdict: $verdict)" ;;
  esac
done

# The window at the edge after the done edge reaches only ack_taken, which a four-state simulation
# leaves unknown where a flop settles to 0 or 1, so that case is reported and never counted here.
# check-reset-settle judges that edge with flops that settle.
echo "race: case $informational, informational: its outcome is neither a pass nor a failure"
if ! run_case $informational; then
  echo "race: case $informational did not run: $verdict"
  failed="$failed $informational (did not run: $verdict)"
else
  echo "race: $verdict"
  case $verdict in
    "CASE $informational: INFORMATIONAL "*) ;;
    *) failed="$failed $informational (set-up failed: $verdict)" ;;
  esac
fi

echo "race: $passed of $count cases passed, $informational not counted"
[ -z "$failed" ] || fail "$((count - passed)) of $count cases:$failed"
[ $passed -eq $count ] || fail "only $passed of $count cases passed"
echo "CHECK $name: PASS"
exit 0
