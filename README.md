# desman-lmu

desman-lmu is the local memory and shuffle unit of a sonar beamformer. Sixteen lanes share sixteen
256 x 32 single-port SRAM banks and take one 16-word access a cycle at 140 MHz (71.68 Gb/s). A private
access goes from each lane to its own bank through a circular address unit, and a vector access crosses a
four-stage butterfly to the banks that a stored pattern names. A register port on its own 25 MHz clock
loads the pattern table and the contexts.

The block is built on IHP SG13G2 with OpenROAD-flow-scripts and the project's own Tcl hooks. The lane quad
`lmu_quad` (four lanes, four banks) is hardened once and placed four times under the top `desman_lmu`,
whose spine between the two partition pairs holds the command port, scheduler, pattern table, top butterfly
stages, return port and register port.

<img src="runs/pictures/desman_lmu_routed_b1.png" width="480" alt="desman_lmu routed, run b1">

The top as routed in run b1 (3,083.52 x 1,848.42 um), with the four partitions and the 1,150 um spine
between them.

## Results

Targets are the specification's. Sign-off figures come from the `signoff` command, the others from the
project's own checks (`make checks`). Every figure below is from run b1, whose record is
`runs/desman_lmu_b1.rst`. b1 builds both levels again on run d1's build: the partition from its floorplan
with its RC rows fitted on d1, and the top from synthesis with the new partition views and a clock tree of
its own for the four partitions. Both levels' recorded sign-off runs (`make signoff SIGNOFF_ARGS=--record`)
ran at f8f35e9, the own checks at 67894dd, whose flow change did not reach b1's layout (see Status). `make
handoff` and `make handoff-readback` were not run on b1. The runs are listed in `runs/index.rst`.

| target | specification | measured in b1 | from |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.091 ns (d1: +0.080 ns) | sign-off |
| | | `desman_lmu`: -0.131 ns (`cmd_pattern[0]` to `ready_bank[21]`), 2 of 15,223 endpoints fail, by 0.251 ns in all (d1: +0.093 ns) | sign-off (miss) |
| | | flat across both levels: -0.131 ns | check-flat-timing (miss) |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.074 ns; `desman_lmu` +0.052 ns (`pattern_wdata[29]` into `cfg_valid[3]`); flat +0.052 ns | sign-off, check-flat-timing |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +9.95 ns, hold +0.074 ns; `desman_lmu` shift: setup +5.43 ns, hold +0.052 ns | sign-off |
| `cmd_ready` output budget | 2.5 ns | +0.182 ns, from the ready check's own copy `ready_bank[10]` | sign-off |
| private load latency | 6 cycles | 6 cycles in every timed return (the bench fails on any other) | sign-off bench |
| vector load latency | 6 + P - 1 cycles for P passes: 6 to 9 for the named patterns, within 10 up to five passes | 6 + P - 1 in every timed return | sign-off bench |
| static IR drop | 1.5% per level | `lmu_quad` 0.08%; `desman_lmu` 0.72% (8.6 mV, an estimate with the partitions as abstracts), fed at the TopMetal2 strap ends only | sign-off |
| idle cell power | at most 15% of full load | 12.6% (25.0 of 198.7 mW, final netlists with extracted parasitics) | check-idle-power |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 8 outside, worst ratio 1.099 (d1: 23); `desman_lmu`: 75 outside, worst 0.872 (d1: 72, n1: 57) | check-correlation (miss) |
| routed setup failures on endpoints that met the placement margin | none | `lmu_quad` none; `desman_lmu`: 2 endpoints that had 1.441 and 1.069 ns at placement fail routed setup before the ECO (`u_pattern_table/g_word[38].u_gate` and `u_quad2/req_addr[13]`, at -0.096 and -0.093 ns), of 135 that fail then (d1: none) | check-margin-endpoints (miss) |
| scan shift through every chain | every chain | four partition chains of 594-595 flops, sixteen top chains of 1,033-1,035 and chain 16 of 75 | check-scan |
| clock balance across partitions | within 0.1 ns | 0.042 ns at slow (`u_quad3` earliest, `u_quad0` latest), 0.028 ns at fast (d1: 0.109 and 0.049 ns) | check-clock-tree |
| four-state reset | no unknown control output | RTL, both netlists and the two together | check-reset |
| power-up reset from random initial values, both resets asserted before the first edge | every register takes the first reset | 16 of 16 starts of the RTL in Verilator | check-power-up |
| core reset at the register port (interface, `rst_n` alone) | one acknowledge per access, and a read returns one whole word | netlist of the port: 12 of 12 cases four-state and 3 of 3 with flops that settle late; no path from a clear pin to the acknowledge level on the routed top, and a margin of the reset's arrival of +6.667 ns at slow and +6.697 ns at fast; 2 registers of 330 that load from the reset leave the clock, each with its reason | check-reset-race, check-reset-settle, check-reset-done, check-reset-crossing |
| throughput | 71.68 Gb/s | 71.689 Gb/s | sign-off bench |
| DRC, LVS, antennas | clean | both levels clean (antennas by `check_antennas`, which sees a macro only through its LEF) | sign-off |
| antennas on the GDS, macros' metal and gates counted | cumulative ratio below 200 | `lmu_quad` clean; `desman_lmu`: 2 gates at 200 and 201, none at a partition pin: the input buffer of `reg_write` (Metal4) and the register `u_cmd_port/h_wdata[29]` (Metal2) (d1: 3 gates at 200 to 204) | check-antenna-gds (miss) |
| partition utilization | 52% at the floorplan, within 2 points | 51.98% at the floorplan; 57.07% routed, reported beside it | check-floorplan-sizes |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes |
| outline | `lmu_quad` 956.64 x 899.64 um, `desman_lmu` 3,083.52 x 1,848.42 um | as fixed at RTL freeze | sign-off goals |
| electrical (capacitance, slew, fanout) | Liberty limits | both levels pass | sign-off |
| cells | 72,000; 14,000 a partition, 16,000 top | 15,048 a partition; top 55,273 placed (34,587 logic cells in sign-off's count); 115,465 placed in all | sign-off, check-floorplan-sizes |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | not written from b1; d1's were written by `make handoff` and read back | handoff-readback (not run on b1) |

## Status

**Main (run b1) is not signed off.** `lmu_quad` gives SIGNOFF PASS, and `desman_lmu` gives SIGNOFF FAIL on
setup alone: two endpoints behind one read of the pattern table, `ready_bank[21]` and `h_bank[21]`, miss by
up to 0.131 ns after the routed ECO. Their path runs through two `sg13g2_nand3_1`, which have no stronger
size, on wires of 102 and 129 um, which the ECO neither resized nor split. The own checks miss the
correlation of placement estimates with extracted delay at the top, the antenna check on the GDS at two
gates of the top and routed setup on two endpoints that met the placement margin, and flat timing misses
with the top's setup. `signoff run --release` was not run on b1.

Run b1 mends the two regressions of run d1. The four partition clock pins now hang on a tree of their own,
symmetric as the floorplan is, and spread 0.042 ns at the slow corner (d1: 0.109 ns, against 0.1 ns). The
partition's RC rows are fitted on d1, and the partition's correlation reads 8 paths outside 5% (d1: 23,
n1: 10). The partition keeps its diodes beside each gate of a partition input and each SRAM input, and
passes the stricter antenna deck. The RTL is unchanged.

The flow on main since 67894dd splits, on the ECO's 50 worst paths below 0.4 ns, each wire from 90 um whose
driver is a gate of strength 1 or 2, which covers b1's two endpoints. Run b2 ran the fill-cell stage with it
on b1's routed database and was stopped in the ECO's detailed route, which converged far more slowly than
b1's, so `make signoff` at main's head has not run to its end: its layout is not b1's, and is not measured.

Closed: timing of the partition, DRC, LVS, the flow's antenna check, routing, IR drop, electrical,
equivalence with the RTL and the synthesized netlist, crossings, clocks, power, the bench, coverage and
mutants at both levels, hold and scan shift at both levels, idle power, scan, the four-state reset, the
power-up reset, the core reset at the register port, the clock balance across the partitions, partition
utilization, channels and throughput.

Open, each with a row in `signoff/pending` (own checks, under keys without a colon), and two without:

- Setup of the top (sign-off's `slack`, without a row: sign-off reports it): -0.131 ns on two endpoints, as
  above. The wire split of 67894dd is the repair that has been started and not finished.
- Antennas on the GDS with the macros' metal and gates: the partition passes, and two gates of the top, on
  the top's own nets, reach the cumulative limit of 200: the input buffer of `reg_write` at 201 on Metal4
  and the register `u_cmd_port/h_wdata[29]` at 200 on Metal2. No partition input breaks the rule. The
  flow's antenna repair acts only on the nets that `check_antennas` flags; its reading of these two nets
  was not taken. They have not been repaired.
- Correlation of placement estimates with extracted delay: `lmu_quad` 8 of 500 paths outside 5% (worst
  1.099, input ports through their hold delay cells estimated 6 to 10% slow), `desman_lmu` 75 of 500 (worst
  0.872, `cmd_pattern[0]` into `h_bank[56]`; d1: 72, n1: 57). At the top the estimate has one capacitance a
  micron for every signal net (0.22 fF/um, fitted on o4), which the long Metal4 and Metal5 wires of the
  `rd_ready` paths extract well below (0.134 and 0.170 fF/um on two nets of d1, estimated slow), and the
  `cmd_pattern` fanout trees, which route at up to 1.9 times their pin span, above (estimated fast). The
  top's rows fitted on d1 read 65 on d1, and were not taken. Earlier attempts are in `signoff/pending`.
- Routed setup on the endpoints that met the placement margin: at the top, `u_pattern_table/g_word[38].u_gate`
  (1.441 ns at placement) and `u_quad2/req_addr[13]` (1.069 ns) fail routed setup before the ECO by 0.096 and
  0.093 ns, against a margin of 0.74 ns fitted on o4; the ECO mends both. The cause was not traced.
- The north pin field spans the whole spine (design review row 18). At 830 um it no longer breaks the
  legalization, but placed 0.36 ns worse (trial p830).
- Size, without a row, since `check-floorplan-sizes` passes: the top is far over its plan of 16,000 cells, so
  the design is larger than 72,000 cells in all.

The register port's reset checks are structural and logical: `make check-reset-settle` shows the mend on the
port's own synthesized netlist with a settling model of each flop, not on the routed top, and assumes that a
flop settles within one `clk` cycle. `make check-reset-crossing` reads the RTL, not the netlists.

The history behind these figures is in `runs/history.rst`.

## ECO 1 (conflict counters, deferred)

The interface description specifies two 32-bit counters at 0xC2 and 0xC3 (section Conflict counters), to be
added by a functional ECO as release 1.4. ECO 1 is deferred, so release 1.3.2 reads both addresses as zero.
Its RTL, bench and model changes are patches in `eco/eco1`, which `make eco1-source` applies to a copy under
`build/eco1/src`. They carry the register port's `DONE` state and `ack_taken`, and `make ci` runs the
patched copy's bench, coverage and mutants (`make eco1-function`) and the three reset checks of its port
(`make check-reset-race-eco1`, `check-reset-settle-eco1` and `check-reset-crossing-eco1`).

The ECO's layout change (`flow/desman_lmu/eco1.tcl`, `make eco1-final`, `make signoff-eco1`) was written
for release 1.3's routed top and is not part of `make signoff`. It runs at f501fbe, after `make signoff` at
that commit, and there it routed the patch without violations but stopped in its antenna repair (run u2);
the fix at 2e9fd96 has not run. Its trials and runs are in `runs/desman_lmu_eco1.rst`. A layout of ECO 1 on
the top of release 1.3.1 or 1.3.2 has not been tried.

## Release 1.3.2

Release 1.3.2 is run n1's build: the commit tagged `v1.3.2`, whose RTL and flow are 882f67e's, with
`runs/signoff.csv` from n1 and the documents. Its hand-off views are n1's (`make handoff` and `make
handoff-readback` on n1's build at 7efaa4d passed, `CHECK readback: PASS every view of lmu_quad desman_lmu
read`). The partition's views come from the same inputs as release 1.3's. Every view of the top is new,
with the same outline and pins. What an integrator must redo is in `doc/integration.rst`.

`signoff run --release` on n1's build, from a checkout of 7efaa4d beside the locked limits:

| level | verdict | what fails |
|---|---|---|
| `lmu_quad` | SIGNOFF PASS | nothing (30 passed) |
| `desman_lmu` | SIGNOFF PASS | nothing (31 passed) |

## Release 1.3.1

Release 1.3.1 is run k1's build: the commit tagged `v1.3.1`, whose flow is bf545fb's, with `runs/signoff.csv`
from k1 and the documents. Its hand-off views are k1's (`make handoff` and `make handoff-readback` on k1's
build passed, `CHECK readback: PASS every view of lmu_quad desman_lmu read`). The partition's views come from
the same inputs as release 1.3's. Every view of the top is new, with the same outline and pins. What an
integrator must redo is in `doc/integration.rst`.

`signoff run --release` on k1's build, from a checkout of 4b669ce (bf545fb's flow and RTL) beside the locked
limits:

| level | verdict | what fails |
|---|---|---|
| `lmu_quad` | SIGNOFF PASS | nothing (30 passed) |
| `desman_lmu` | SIGNOFF PASS | nothing (31 passed) |

## Release 1.3

Release 1.3 is the commit tagged `v1.3`: run r3's flow (bc0c6fa) with the documents, `runs/signoff.csv`
from r3 and a CI entry that takes the installed Verilator first. Its hand-off views are r3's (`make handoff`
and `make handoff-readback` on r3's build passed, `CHECK readback: PASS every view of lmu_quad desman_lmu
read`). After the RTL freeze the top's RTL changed in a comment of the command port since release 1.2; the
outline did not change.

`signoff run --release` on r3's build, from its checkout beside the locked limits:

| level | verdict | what fails |
|---|---|---|
| `lmu_quad` | SIGNOFF PASS | nothing (30 passed) |
| `desman_lmu` | SIGNOFF PASS | nothing (31 passed) |

## Release 1.2

Release 1.2 is the commit tagged `v1.2`: run h2's flow (5550a12), the hand-off netlist with the antenna
diodes kept (f352ad8), and the documents and `runs/signoff.csv` from h2. The RTL was frozen at 003b8f2.
After the freeze the top's RTL changed twice: the register port and the pattern table for the register read
path (design review row 20), and the command port and scheduler for `cmd_ready`'s own conflict check
(row 28). The outline did not change. Release 1.1 (tag `v1.1`, run g3) and release 1.0 (tag `v1.0`) came
before it.

`signoff run --release` on h2's build, from its checkout beside the locked limits:

| level | verdict | what fails |
|---|---|---|
| `lmu_quad` | SIGNOFF PASS | nothing (30 passed) |
| `desman_lmu` | SIGNOFF PASS | nothing (31 passed) |

`make handoff` and `make handoff-readback` ran on h2's build at f352ad8 and passed (`CHECK readback: PASS
every view of lmu_quad desman_lmu read`), and `make handoff-readback-diodes-case` failed as it must on the
flow's own top netlist (134 drivers partially annotated). The read-back reads the top's `cmd_*` hold in
mode `shift` at the fast corner at +0.048 ns, as sign-off does (`cmd_wdata[424]`); g3's -0.000 ns came from
the hand-off netlist without its antenna diodes (design review row 34).

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | the specification's plan: units, pipeline, floorplan, clocking, budgets, sizes, RTL freeze and outline |
| `doc/interface.rst` | ports, registers, transfer rules and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings, their fixes and the test or run that covers each |
| `doc/integration.rst` | hand-off views, pins, clocks, resets, scan, power and port timing for chip integration |
| `doc/setup.rst` | the SG13G2 set-up for later blocks: cell lists, RC table and stage margins |
| `runs/index.rst` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; every figure above that names a
sign-off run comes from it), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys, OpenROAD, OpenSTA, Verilator, Icarus Verilog and KLayout. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make tech` | generates the technology set-up of each level from the installed kit into `build/tech/<level>` |
| `make lmu_quad-final lmu_quad-views` | the partition to GDS, and its LEF and Liberty views |
| `make desman_lmu-place` | the top through placement |
| `make desman_lmu-final desman_lmu-views` | the top to GDS (clock tree, routing, fill, GDS merged with the partition's), and its views |
| `make checks` | the project's own target checks (`make check-cases` shows each failing on its bad input) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and the own checks; `SIGNOFF_ARGS` passes options such as `--record` or `-j` to both runs. The flow keeps to 8 threads in the partition and 4, 8 and 12 at the top's stages; `signoff run` takes every core the process may use unless `-j` is given. On a 15-core machine: 1 h 38 min in f1, 1 h 54 min in g3, 2 h 00 min in h2 and 2 h 03 min in r3, each beside other runs; in k1 the partition's flow took 8 min and the top's 85 min (the flow's stage times), the top's sign-off 26 min and the own checks 20 min; in n1, beside other work, the top's flow took 2 h 12 min, its sign-off 26 min and the own checks 17 min; in d1 the top's flow took 2 h 21 min and its sign-off 31 min, beside `make check-antenna-gds`, whose top run took 18 min |
| `make check-reset-race` | the register port alone, synthesized to the kit's cells, in a four-state simulation with a core reset inside the done edge's window (in CI) |
| `make check-reset-settle` | the same netlist with flop models that settle late when their input changes inside the window, a core reset at the edge that ends `DONE` and a `reg_clk` edge in the settling time: one acknowledge per request, and the next write lands (in CI) |
| `make check-reset-crossing` | the whole design's RTL, flattened with Yosys: every `clk` register without the core reset that loads from a register the reset clears, and where its output goes (in CI) |
| `make check-power-up` | the bench's `power_up` test in Verilator from 16 random initial states, with both resets asserted before the first clock edge: every partition register must take the first reset (`make check-power-up-case` shows it failing on a copy of the RTL whose scheduler leaves the partition clocks' enable as it was in reset) (in CI) |
| `make check-antenna-gds` | the antenna rules on each level's GDS with the metal and gates inside every macro, by a stricter deck derived at run time from the kit's `antenna.drc`, in which a diode or driver protects a gate only from the metal layer that joins it (part of `make checks`; `make check-antenna-gds-case`, in CI, shows it failing on an inverter with 400 um of Metal1 on its input) |
| `make check-reset-done` | on the routed top, that no path through a clear pin reaches the acknowledge level's input, and the margin between `rst_n`'s latest change at `ack_taken`'s input and its earliest at the read register (part of `make checks`) |
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty per corner, netlist, sign-off SPEF per corner and SDC of each mode in `build/handoff` |
| `make handoff-readback` | reads every hand-off view back once (`make handoff-readback-case` shows it failing on a cut LEF, `make handoff-readback-diodes-case` on a top netlist without its antenna diodes) |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |
| `make eco1-source` | applies the ECO 1 patches in `eco/eco1` to a copy in `build/eco1/src` with its design description |
| `make eco1-function` | the ECO's RTL and bench through `signoff run --only lock,design,bench,coverage,mutants` (in CI) |
| `make check-reset-race-eco1`, `make check-reset-settle-eco1`, `make check-reset-crossing-eco1` | the three checks above on the patched copy (in CI) |
| `make eco1-final`, `make signoff-eco1`, `make -k checks-eco1` | ECO 1's layout change on release 1.3's routed top, its sign-off and the own checks on its top; outside `make signoff` and CI, and run at f501fbe (see ECO 1 above) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench, and on ECO 1's
patched copy; the power-up test from random initial values and its case; the antenna check's case; the
register port's netlist under a core reset, four-state and with flops that settle late, and the trace of the
registers that outlive the core reset, on both; the partition's flow through global placement with the
project's gate (unconstrained endpoints, constraints that match nothing, illegal macros, unconnected
supplies); the floorplan and scan target check on the placed partition; and `signoff run --early` on the
placed partition and on the top's synthesized netlist.
