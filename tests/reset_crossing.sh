#!/bin/bash
# Registers that outlive the core reset, on the flattened RTL of the whole design
# usage: tests/reset_crossing.sh WORK   (RTL copy: RTL_DIR; design description: DESIGN; time limit per step in seconds: TIMEOUT)

set -u
work=${1:?work folder}
name=reset-crossing
rtl_dir=${RTL_DIR:-rtl}
design=${DESIGN:-design.json}
timeout=${TIMEOUT:-300}
python=${PYTHON_EXE:-python3}

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
for tool in yosys timeout "$python"; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
for file in "$liberty" "$design" tests/reset_crossing.py; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/*.json "$work"/*.log "$work"/*.ys "$work"/exceptions.txt

# Take the top, clocks, resets, macros and files from the design description
description=$("$python" - "$design" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[1]))
print(design["top"])
print(design["clocks"][0]["port"])
print(design["reset"]["port"])
print(" ".join(reset["port"] for reset in design.get("more_resets", [])))
print(" ".join(design.get("macros", [])))
print(" ".join(design["files"]))
EOF
) || fail "$design cannot be read"
{
  read -r top
  read -r core_clock
  read -r core_reset
  read -r more_resets
  read -r macro_names
  read -r rtl_files
} <<<"$description"
[ -n "$top" ] && [ -n "$core_clock" ] && [ -n "$core_reset" ] && [ -n "$rtl_files" ] ||
  fail "$design names no top, clock, reset or files"

# A file under rtl/ is read from RTL_DIR; a patched copy's description names its own files.
files=""
for file in $rtl_files; do
  case $file in
    rtl/*) file=$rtl_dir/${file#rtl/} ;;
  esac
  [ -f "$file" ] || fail "missing $file"
  files="$files $file"
done

# Read each SRAM macro from its liberty as a black box
libraries="$liberty"
macro_options=""
for macro in $macro_names; do
  macro_liberty=$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  if [ -f "$macro_liberty" ]; then
    libraries="$libraries $macro_liberty"
    macro_options="$macro_options --macro $macro"
    echo "crossing: macro $macro read as a black box from $(basename "$macro_liberty")"
  else
    echo "crossing: macro $macro has no SRAM liberty, so its RTL is read and flattened"
  fi
done
reset_options=""
for port in $more_resets; do
  reset_options="$reset_options --reset $port"
done

# Flatten the RTL and write it before and after opt
{
  for library in $libraries; do
    echo "read_liberty -lib $library"
  done
  echo "read_slang$files --top $top"
  echo "hierarchy -check -top $top"
  echo "proc"
  echo "flatten"
  echo "memory"
  echo "opt_clean"
  echo "stat"
  echo "write_json $work/flattened.json"
  echo "opt"
  echo "opt_clean"
  echo "stat"
  echo "write_json $work/optimized.json"
} >"$work/flatten.ys"
echo "crossing: reading $(echo $files | wc -w) files of $top from $design (rtl/ from $rtl_dir)"
timeout "$timeout" yosys -q -l "$work/flatten.log" -s "$work/flatten.ys" >/dev/null 2>&1
status=$?
[ $status -eq 124 ] && fail "yosys timed out after $timeout s, see $work/flatten.log"
[ $status -eq 0 ] || fail "yosys stopped with status $status, see $work/flatten.log"
for file in flattened optimized; do
  [ -s "$work/$file.json" ] || fail "yosys wrote no $work/$file.json"
done
echo "crossing: flattened, yosys log in $work/flatten.log"

# Write the exceptions
printf '%s\t%s\n' u_reg_port.read_hold \
  "The done edge loads it from answers that the core reset clears, and reg_clk reads it only after the acknowledge. A core reset at the done edge cancels that acknowledge, and make check-reset-done times the margin on the routed top." \
  u_return_port.rd_data \
  "The output is read only with rd_valid, which the core reset clears at once, and its gate reloads it at every clk edge while the reset is asserted, so no value taken at the reset's edge outlives it." \
  >"$work/exceptions.txt"

# Classify, trace and judge
echo "crossing: tracing $top (core clock $core_clock, core reset $core_reset, other resets: ${more_resets:-none})"
set -o pipefail
timeout "$timeout" "$python" tests/reset_crossing.py "$work/flattened.json" "$work/optimized.json" \
  "$work/exceptions.txt" --top "$top" --core-clock "$core_clock" --core-reset "$core_reset" \
  $reset_options $macro_options 2>&1 | tee "$work/crossing.log"
status=$?
set +o pipefail
verdict=$(grep '^CHECK reset-crossing: ' "$work/crossing.log" | tail -1)
[ $status -eq 124 ] && fail "the trace timed out after $timeout s"
[ -n "$verdict" ] || fail "the trace stopped with status $status and no verdict, see $work/crossing.log"
case $verdict in
  "CHECK reset-crossing: PASS"*) [ $status -eq 0 ] || fail "the trace passed but stopped with status $status" ;;
  *) exit 1 ;;
esac
exit 0
