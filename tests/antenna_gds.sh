#!/bin/bash
# Antenna ratios on the GDS, macros included
# usage: tests/antenna_gds.sh GDS TOPCELL WORK

set -u
gds=${1:?GDS file}
topcell=${2:?top cell}
work=${3:?work folder}
name=antenna-gds-$topcell
threads=${THREADS:-4}
timeout=${TIMEOUT:-5400}
decks=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

fail() {
  echo "CHECK $name: FAIL $*"
  exit 1
}

command -v klayout >/dev/null || fail "klayout is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${PYTHON_EXE:-}" ] || fail "PYTHON_EXE is not set"
[ -f "$decks/antenna.drc" ] || fail "missing $decks/antenna.drc"
[ -f "$gds" ] || fail "missing $gds"
mkdir -p "$work"
work=$(realpath "$work")
gds=$(realpath "$gds")
rm -f "$work/antenna.lyrdb" "$work/antenna.log"

# Derive the stricter deck from the kit's, in the work folder
# The kit's deck gives a gate the higher ratio limit if any diode or
# driver is on its net at all. Here each layer's ratio counts unless a
# diode or driver joins the gate by that layer or a lower one, and the
# limit is the one without a diode.
echo "$name: deriving the deck from $decks/antenna.drc"
deck=$work/antenna_strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" >"$deck" || fail "cannot write $deck"
grep -q "put('has_diode', 0)" "$deck" || fail "the deck's diode flag was not found to edit"
grep -q '"d" => diode, var =>' "$deck" || fail "the deck's layer ratios were not found to edit"
grep -q "area(d) > 0.16 ? 0 : area(#{var})" "$deck" || fail "the deck's layer ratio expression was not found to edit"
grep -q "^script_dir = '$decks'" "$deck" || fail "the deck's script folder was not found to edit"

# Run it
echo "$name: running the deck on $gds ($topcell, $threads threads, time-out $timeout s)"
start=$(date +%s)
timeout "$timeout" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$work/antenna.lyrdb" -rd threads="$threads" >"$work/antenna.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "klayout timed out after $timeout s, see $work/antenna.log"
[ $status -eq 0 ] || fail "klayout stopped with status $status, see $work/antenna.log"
grep -q "Executing rule Ant.i" "$work/antenna.log" || fail "the deck did not reach its last rule, see $work/antenna.log"
[ -s "$work/antenna.lyrdb" ] || fail "no report $work/antenna.lyrdb"
echo "$name: deck finished in $(( $(date +%s) - start )) s"

# Read the report
"$PYTHON_EXE" tests/antenna_report.py "$work/antenna.lyrdb" "$gds" "$topcell" "$name" | tee "$work/summary.txt"
exit "${PIPESTATUS[0]}"
