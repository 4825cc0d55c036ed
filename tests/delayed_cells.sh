#!/bin/bash
# Copy of the kit's cell models with delayed flop outputs
# usage: tests/delayed_cells.sh OUTPUT

set -u
output=${1:?output file}
models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
[ -f "$models" ] || { echo "missing $models" >&2; exit 1; }
# Delay every flop and latch output by 100 ps. With zero delay, a flop behind one more clock gate or clock
# buffer than its driver takes the new value, because Icarus updates UDP outputs at once.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
    -e 's/^\(\s*\)not (int_fwire_IQN, int_fwire_IQ);/\1not #0.1 (int_fwire_IQN, int_fwire_IQ);/' \
    "$models" >"$output" || exit 1
count=$(grep -c '#0.1 (' "$output")
[ "$count" -gt 0 ] || { echo "no flop output found to delay in $models" >&2; exit 1; }
echo "$count flop and latch outputs delayed by 100 ps"
