#!/bin/bash
# Core reset at the edge that ends DONE, on a netlist of the port whose flops settle late
# usage: tests/reset_settle.sh WORK   (RTL copy: RTL_DIR; time limit per case in seconds: TIMEOUT)

set -u
work=${1:?work folder}
name=reset-settle
rtl_dir=${RTL_DIR:-rtl}
timeout=${TIMEOUT:-30}

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
liberty=$cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for tool in yosys iverilog vvp timeout awk; do
  command -v $tool >/dev/null || fail "$tool is not installed"
done
sources=""
for module in lmu_pkg lmu_sync lmu_reset_sync lmu_clock_gate lmu_reg_port; do
  [ -f "$rtl_dir/$module.sv" ] || fail "missing $rtl_dir/$module.sv"
  sources="$sources $rtl_dir/$module.sv"
done
for file in "$liberty" "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" tests/reset_settle_tb.sv \
  tests/settle_cells.sv tests/settle_netlist.awk; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.log "$work"/lmu_reg_port.v "$work"/lmu_reg_port_settle.v "$work"/settle.vvp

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
echo "settle: synthesizing lmu_reg_port from $rtl_dir with $(basename "$liberty")"
yosys -q -l "$work/synth.log" -s "$work/synth.ys" >/dev/null 2>&1 || fail "synthesis stopped, see $work/synth.log"
[ -s "$netlist" ] || fail "synthesis wrote no netlist"
grep -q '^module lmu_reg_port' "$netlist" || fail "the netlist has no module lmu_reg_port"
unmapped=$(grep -c '^ *\\\$' "$netlist")
[ "$unmapped" -eq 0 ] || fail "$unmapped cells of the netlist are not the kit's cells"
total=$(grep -c '^ *sg13g2_[a-z0-9_]* ' "$netlist")
echo "settle: $netlist has $total cells"

# Give every flop and latch of the netlist a settling model
sequential=$(awk '/^[ \t]*cell *\(/ { cell = $0; sub(/^[ \t]*cell *\( *"?/, "", cell); sub(/"? *\).*/, "", cell) }
  /^[ \t]*(ff|latch) *\(/ { print cell }' "$liberty" | sort -u)
gates=$(awk '/^[ \t]*cell *\(/ { cell = $0; sub(/^[ \t]*cell *\( *"?/, "", cell); sub(/"? *\).*/, "", cell) }
  /^[ \t]*clock_gating_integrated_cell/ { print cell }' "$liberty" | sort -u)
[ -n "$sequential" ] || fail "no flop or latch found in $liberty"
models=$(sed -n 's/^module settle_\([a-z0-9_]*\) .*/sg13g2_\1/p; s/^module settle_\([a-z0-9_]*\)$/sg13g2_\1/p' \
  tests/settle_cells.sv | grep -v '^sg13g2_flop$')
used=$(awk '$1 ~ /^sg13g2_/ && $NF == "(" { print $1 }' "$netlist" | sort | uniq -c)
modelled=""
for cell in $(echo "$used" | awk '{ print $2 }'); do
  count=$(echo "$used" | awk -v cell=$cell '$2 == cell { print $1 }')
  if echo "$gates" | grep -qx "$cell"; then
    echo "settle: $count $cell clock gates keep the kit's model, without a window"
  elif echo "$sequential" | grep -qx "$cell"; then
    echo "$models" | grep -qx "$cell" || fail "the netlist has $count $cell, a flop or latch without a model"
    echo "settle: $count $cell replaced by settle_${cell#sg13g2_}"
    modelled="$modelled $cell"
  fi
done
[ -n "$modelled" ] || fail "the netlist has no flop to replace"
settled=$work/lmu_reg_port_settle.v
awk -v cells="$modelled" -f tests/settle_netlist.awk "$netlist" >"$settled" 2>"$work/settle_netlist.log" ||
  fail "cannot replace the flops, see $work/settle_netlist.log"
left=$(for cell in $modelled; do grep -c "^ *$cell " "$settled"; done | awk '{ sum += $1 } END { print sum + 0 }')
[ "$left" -eq 0 ] || fail "$left flops of $settled were not replaced"

# Find ECO 1's counters, whose input is tied low
defines=""
if grep -q '^ *input .*\bcommand_accepted\b' "$rtl_dir/lmu_reg_port.sv"; then
  defines="-DCOUNTERS"
  echo "settle: the port has the command_accepted input, tied low"
fi

# Compile the bench with the netlist
echo "settle: compiling"
iverilog -g2012 $defines -s reset_settle_tb -o "$work/settle.vvp" tests/settle_cells.sv tests/reset_settle_tb.sv \
  "$settled" "$cells/verilog/sg13g2_stdcell.v" "$cells/verilog/sg13g2_udp.v" >"$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path\|some modules have no timescale\|inherits timescale' \
  "$work/compile.log" | head -20
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $work/compile.log"

# Run every case on its own
run_case() {
  local case_name=$1
  local order=$2
  local log=$work/$case_name.log
  timeout "$timeout" vvp -n "$work/settle.vvp" +case=$case_name +settle_order=$order >"$log" 2>&1
  local status=$?
  grep '^settle: ' "$log" | sed "s/^settle: /settle:   /"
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
for pair in old-first:old-first new-first:new-first control:old-first; do
  case_name=${pair%%:*}
  order=${pair#*:}
  count=$((count + 1))
  if [ "$case_name" = control ]; then
    echo "settle: case $case_name, rst_n half a clk period after E"
  else
    echo "settle: case $case_name, rst_n inside the window at E, settling $order"
  fi
  if ! run_case $case_name $order; then
    echo "settle: case $case_name did not run: $verdict"
    failed="$failed $case_name ($verdict)"
    continue
  fi
  echo "settle: $verdict"
  case $verdict in
    "CASE $case_name: PASS"*) passed=$((passed + 1)) ;;
    "CASE $case_name: FAIL "*) failed="$failed $case_name (${verdict#CASE $case_name: FAIL })" ;;
    *) failed="$failed $case_name (unparsed verdict: $verdict)" ;;
  esac
done

echo "settle: $passed of $count cases passed"
[ -z "$failed" ] || fail "$((count - passed)) of $count cases:$failed"
[ $passed -eq $count ] || fail "only $passed of $count cases passed"
echo "CHECK $name: PASS"
exit 0
