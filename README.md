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

<img src="runs/pictures/desman_lmu_routed_d1.png" width="480" alt="desman_lmu routed, run d1">

The top as routed in run d1 (3,083.52 x 1,848.42 um), with the four partitions and the 1,150 um spine
between them.

## Results

Targets are the specification's. Sign-off figures come from the `signoff` command, the others from the
project's own checks (`make checks`). Every figure below is from run d1, whose record is
`runs/desman_lmu_d1.rst`. Both levels were built from synthesis in an empty build folder at bbab655, the
commit that adds the partition's input and SRAM diodes: the partition, a sign-off run of it for its views,
then the top. Both levels' recorded sign-off runs (`signoff run --record`) and the own checks ran at
611f46f, which adds the bench's power-up test and no file of the flow or the RTL, followed by `make
handoff` and `make handoff-readback`. The runs are listed in `runs/index.rst`.

| target | specification | measured in d1 | from |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.080 ns (n1: +0.119 ns) | sign-off |
| | | `desman_lmu`: +0.093 ns (`cmd_pattern[1]` to `h_bank[8]`), no failing endpoint (n1: +0.045 ns) | sign-off |
| | | flat across both levels: +0.080 ns | check-flat-timing |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.064 ns; `desman_lmu` +0.053 ns (`cmd_addr[115]` into `h_addr[115]`); flat +0.038 ns, on a path out of `u_quad2` | sign-off, check-flat-timing |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +9.95 ns, hold +0.064 ns; `desman_lmu` shift: setup +5.60 ns, hold +0.053 ns | sign-off |
| `cmd_ready` output budget | 2.5 ns | +0.201 ns, from the ready check's own copy `ready_bank[31]` | sign-off |
| private load latency | 6 cycles | 6 cycles in every timed return (the bench fails on any other) | sign-off bench |
| vector load latency | 6 + P - 1 cycles for P passes: 6 to 9 for the named patterns, within 10 up to five passes | 6 + P - 1 in every timed return | sign-off bench |
| static IR drop | 1.5% per level | `lmu_quad` 0.12%; `desman_lmu` 0.71% (8.5 mV, an estimate with the partitions as abstracts), fed at the TopMetal2 strap ends only | sign-off |
| idle cell power | at most 15% of full load | 12.4% (24.7 of 199.6 mW, final netlists with extracted parasitics) | check-idle-power |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 23 outside, worst ratio 0.935; `desman_lmu`: 72 outside, worst 0.903 (n1: 10 and 57) | check-correlation (miss) |
| routed setup failures on endpoints that met the placement margin | none | none at either level (`desman_lmu`: 71 endpoints fail routed setup before the ECO, none with 0.74 ns at placement) | check-margin-endpoints |
| scan shift through every chain | every chain | four partition chains of 594-595 flops, sixteen top chains of 1,033-1,035 and chain 16 of 75 | check-scan |
| clock balance across partitions | within 0.1 ns | 0.109 ns at slow (`u_quad1` earliest, `u_quad0` latest), 0.049 ns at fast (n1: 0.070 and 0.036 ns) | check-clock-tree (miss) |
| four-state reset | no unknown control output | RTL, both netlists and the two together | check-reset |
| power-up reset from random initial values, both resets asserted before the first edge | every register takes the first reset | 16 of 16 starts of the RTL in Verilator | check-power-up |
| core reset at the register port (interface, `rst_n` alone) | one acknowledge per access, and a read returns one whole word | netlist of the port: 12 of 12 cases four-state and 3 of 3 with flops that settle late; no path from a clear pin to the acknowledge level on the routed top, and a margin of the reset's arrival of +6.580 ns at slow and +6.675 ns at fast; 2 registers of 330 that load from the reset leave the clock, each with its reason | check-reset-race, check-reset-settle, check-reset-done, check-reset-crossing |
| throughput | 71.68 Gb/s | 71.689 Gb/s | sign-off bench |
| DRC, LVS, antennas | clean | both levels clean (antennas by `check_antennas`, which sees a macro only through its LEF) | sign-off |
| antennas on the GDS, macros' metal and gates counted | cumulative ratio below 200 | `lmu_quad` clean; `desman_lmu`: 3 gates at 200 to 204 on Metal4, none at a partition pin | check-antenna-gds (miss) |
| partition utilization | 52% at the floorplan, within 2 points | 51.98% at the floorplan; 57.11% routed, reported beside it | check-floorplan-sizes |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes |
| outline | `lmu_quad` 956.64 x 899.64 um, `desman_lmu` 3,083.52 x 1,848.42 um | as fixed at RTL freeze | sign-off goals |
| electrical (capacitance, slew, fanout) | Liberty limits | both levels pass | sign-off |
| cells | 72,000; 14,000 a partition, 16,000 top | 15,065 a partition; top 55,122 placed (34,587 logic cells in sign-off's count); 115,382 placed in all | sign-off, check-floorplan-sizes |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | written by `make handoff` and read back | handoff-readback |

## Status

**Main (run d1) is not signed off.** Three own checks miss their targets: the correlation of placement
estimates with extracted delay, the antenna check on the GDS, on three gates of the top, and the clock
balance across the partitions, at 0.109 ns against 0.1 ns (see Open below). `lmu_quad`
and `desman_lmu` each give SIGNOFF PASS in run d1, in modes `func` and `shift`, with the lock compared, and
every other own check passes. `signoff run --release` was not run on d1.

Run d1 is release 1.3.2 with a diode beside each gate that a partition input drives and beside each SRAM
input (design review row 42). Read with the metal and gates inside the partitions, release 1.3.2's top broke
the antenna rule on five partition inputs, at ratios of 227 to 478 against 200, while `check_antennas`,
which sees a partition only through its abstract, passed. d1's partition passes the stricter deck, and so
does every partition input at the top. `make check-antenna-gds` runs that deck on both levels' GDS. The RTL
is unchanged. The bench has a power-up test from random initial values (design review row 43), which sign-off's
bench, run from all-zero initial values, does not give.

Closed: timing at both levels, DRC, LVS, the flow's antenna check, routing, IR drop, electrical, equivalence
with the RTL and the synthesized netlist, crossings, clocks, power, the bench, coverage and mutants at both
levels, flat timing, idle power, scan shift, the four-state reset, the power-up reset, the core
reset at the register port, partition utilization, channels, throughput, and routed setup on the endpoints
that met the placement margin.

Open, each with a row in `signoff/pending` (own checks, under keys without a colon), and one without:

- Antennas on the GDS with the macros' metal and gates: the partition passes, and three gates of the top
  break the cumulative limit of 200 on Metal4, at 204, 201 and 200. Two of them are on the top's own input
  nets `cmd_wdata[16]` and `cmd_addr[90]`, which `check_antennas` reads at 198.30 and 199.30, so the flow's
  antenna repair, which acts only on the nets that it flags, left them. They have not been repaired.
- Correlation of placement estimates with extracted delay: 23 of 500 paths outside 5% in `lmu_quad` (worst
  0.935) and 72 in `desman_lmu` (worst 0.903). In the partition the ten paths that the check prints run from
  `rst_n` to the context clock gates' enables, estimated 5 to 6% fast, which n1's partition, without diodes
  at its inputs, did not have. At the top the printed paths are `cmd_pattern` reads into the held bank
  indices, estimated 5 to 10% fast, a class that r3 and n1 also had, and `rd_ready` into the return port's
  clock gates, estimated 8 to 9% slow. The rest were not classed. Earlier attempts are recorded in
  `signoff/pending`.
- Clock balance across the partitions: 0.109 ns at the slow corner against 0.1 ns. d1's tree differs from
  n1's (0.070 ns) after the top was built again with the new partition views; the cause was not traced.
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
