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

<img src="runs/pictures/desman_lmu_routed_r3.png" width="480" alt="desman_lmu routed, run r3">

The top as routed in run r3 (3,083.52 x 1,848.42 um), with the four partitions and the 1,150 um spine
between them. Release 1.4 adds two conflict counters to the register port by a functional ECO on this
routed top (ECO 1, below).

## Results

Targets are the specification's. Sign-off figures come from the `signoff` command, the others from the
project's own checks (`make checks`). Every figure below is from run r3, which is `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of bc0c6fa, followed by `make handoff` and `make
handoff-readback` on the same build. It took 2 h 03 min on this 15-core machine beside other runs, and
returned 2, because the correlation check fails. The runs are listed in `runs/index.rst`; r3 and its
trials have their record in `runs/desman_lmu_r3.rst`.

| target | specification | measured in r3 | from |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.119 ns (h2: +0.104 ns) | sign-off |
| | | `desman_lmu`: +0.076 ns (`ready_bank[28]` to `cmd_ready`), no failing endpoint (h2: +0.033 ns) | sign-off |
| | | flat across both levels: +0.076 ns | check-flat-timing |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.065 ns; `desman_lmu` +0.030 ns (`h_addr[5]` into `h_wdata[330]`); flat +0.030 ns | sign-off, check-flat-timing |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +9.98 ns, hold +0.065 ns; `desman_lmu` shift: setup +5.91 ns, hold +0.030 ns | sign-off |
| `cmd_ready` output budget | 2.5 ns | +0.076 ns, from the ready check's own copy `ready_bank[28]` | sign-off |
| static IR drop | 1.5% per level | `lmu_quad` 0.12%; `desman_lmu` 0.75% (9.0 mV, an estimate with the partitions as abstracts), fed at the TopMetal2 strap ends only | sign-off |
| idle cell power | at most 15% of full load | 12.6% (24.6 of 195.1 mW, final netlists with extracted parasitics) | check-idle-power |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 10 outside, worst ratio 1.063; `desman_lmu`: 35 outside, worst 1.081 (h2: 22 and 43, worst 1.170 and 1.246) | check-correlation |
| routed setup failures on endpoints that met the placement margin | none | none at either level (`desman_lmu`: 113 endpoints fail routed setup before the ECO, none with 0.74 ns at placement) | check-margin-endpoints |
| scan shift through every chain | every chain | four partition chains of 594-595 flops, sixteen top chains of 1,033-1,035 and chain 16 of 75 | check-scan |
| clock balance across partitions | within 0.1 ns | 0.020 ns at slow, 0.012 ns at fast | check-clock-tree |
| four-state reset | no unknown control output | RTL, both netlists and the two together | check-reset |
| throughput | 71.68 Gb/s | 71.689 Gb/s | sign-off bench |
| DRC, LVS, antennas | clean | both levels clean | sign-off |
| partition utilization | 52% at the floorplan, within 2 points | 51.98% at the floorplan; 56.59% routed, reported beside it | check-floorplan-sizes |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes |
| outline | `lmu_quad` 956.64 x 899.64 um, `desman_lmu` 3,083.52 x 1,848.42 um | as fixed at RTL freeze | sign-off goals |
| electrical (capacitance, slew, fanout) | Liberty limits | both levels pass | sign-off |
| cells | 72,000; 14,000 a partition, 16,000 top | 14,260 a partition; top 55,150 placed (34,708 logic cells in sign-off's count); 112,190 placed in all | sign-off, check-floorplan-sizes |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | written by `make handoff` and read back | handoff-readback |

## Status

**Release 1.3 is signed off at both levels.** `lmu_quad` and `desman_lmu` each give SIGNOFF PASS in run r3,
and again in run u1, in modes `func` and `shift`, with the lock compared. Every own check passes except the
correlation of placement estimates with extracted delay. ECO 1 (release 1.4) has its RTL, bench, model and
layout change, but its layout has not yet been carried to GDS and sign-off (see ECO 1 below).

Closed: timing at both levels, DRC, LVS, antennas, routing, IR drop, electrical, equivalence with the RTL and
the synthesized netlist, crossings, clocks, power, the bench, coverage and mutants at both levels, flat
timing, idle power, scan shift, clock balance, the four-state reset, partition utilization, channels,
throughput, and routed setup on the endpoints that met the placement margin.

Open, each with a row in `signoff/pending` (own checks, under keys without a colon):

- Correlation of placement estimates with extracted delay: 10 of 500 paths outside 5% in `lmu_quad` (worst
  1.063) and 35 in `desman_lmu` (worst 1.081). The placement repair now gives every long net a strong
  driver, and the core reset synchronizer stands beside `rst_n`. What remains in the partition is an
  `sg13g2_o21ai_1`, which has no stronger size, on a long net into the request queues, and hold delay cells
  on input ports. At the top it is the return read's `sg13g2_nand2_2` gates on 400 to 820 um of Metal5,
  the `cmd_pattern` trees (routed at up to 1.9 times their pin span, estimated fast), and the repeated
  `core_rst_n`, whose first repeater stood 428 um from its gate. This was the fifth attempt. Run r5
  buffered the partition's weak gates and moved that repeater: 1 path outside in the partition and 36 at
  the top, but it grew the partition beyond its floorplan's growth table and left the partitions' clocks
  0.130 ns apart, so main keeps r3's flow.
- The north pin field spans the whole spine (design review row 18). At 830 um it no longer breaks the
  legalization, but placed 0.36 ns worse (trial p830).
- Size: the top is far over its plan of 16,000 cells, so the design is larger than 72,000 cells in all.

What changed from release 1.2 (design review rows 36 to 39): the placement repair sizes the driver of every
signal net longer than 100 um in the partition and 400 um at the top to strength 8, the core reset
synchronizer stands beside `rst_n` with `core_rst_n` repeated to its loads, and the top's own Liberty views
come from each corner's sign-off extraction. The history behind these figures is in `runs/history.rst`.

## ECO 1 (release 1.4)

Release 1.4 adds two 32-bit counters to the register port's information registers: commands accepted at
0xC2 and stall cycles at 0xC3, both readable and writable, stopping at 0xFFFFFFFF and cleared by `rst_n`
(interface specification, section Conflict counters). They are added by a functional ECO on release 1.3's
routed top. Release 1.3's RTL, bench, model and flow scripts stay as tagged, and `make` still builds its
routed top. The ECO's RTL, bench and model are patches in `eco/eco1`, which `make eco1-source` applies to a
copy under `build/eco1/src`. The patched RTL is synthesized with the release's own script in the flow
variant `eco1`, the cones of the new registers are copied into r3's routed database, and the layout change
(`flow/desman_lmu/eco1.tcl`) places, clocks, stitches, repairs and routes them with every start cell locked.
The plan (section Design after ECO 1) gives the structure and the patch's size, and the run record
`runs/desman_lmu_eco1.rst` the trials and the run.

**Not signed off yet.** No run has yet produced the ECO's layout to the end, so `desman_lmu_eco1` has no
sign-off verdict on a layout, and the own checks on its top have not run on one. Release 1.3 (below)
remains the signed-off state, and v1.4 is not tagged.

- Run u1 was `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 4d46a8c. Its checkout moved to
  2efb934 before the ECO stage began. That commit changes only the ECO's padding and a comment.
  - The base gave SIGNOFF PASS for `lmu_quad` (setup +0.119 ns, hold +0.065 ns) and for `desman_lmu`,
    release 1.3's top rebuilt (+0.076 ns at `cmd_ready`, +0.030 ns). Every base figure and own check
    equals r3's.
  - `signoff run --release` on `lmu_quad` from the same checkout gave SIGNOFF PASS (30 passed).
  - The ECO's first round routed with no violation. Its own extracted timing then read -24.4 ns on the
    whole top, which no probe of the same database repeated, and that started a second round. In the
    identical trial c6 that round ended with routing violations, so u1's ECO was stopped.
- Run u2 was `make signoff-eco1` on u1's build, from the checkout moved to f2e63eb (one round only).
  - The layout change routed the patch with no violation: 714 cells added before antenna diodes, none
    removed or resized, and 6,551 nets routed again (799 with changed pins and 5,752 start nets in the
    patch's box).
  - It took 52 minutes to that point, against 67 for the whole top's flow.
  - It then stopped in the antenna repair (ODB-0373: a diode for a start net that the repair still kept
    untouched). The ECO's sign-off failed on the missing layout, and its lock, design, size, bench,
    coverage and mutants checks passed.
- Commit 2e9fd96 frees every cell and net before the antenna repair. It has not run yet. The next step is
  `make signoff-eco1` on u1's build, or `make signoff` from a clean checkout.

Before and after, as far as measured:

| figure | release 1.3 (r3, u1) | ECO 1 (u2, the layout change's own timing unless marked) |
|---|---|---|
| cells of the top (placed) | 55,150 | 55,864 before antenna diodes (+714: 611 patch, 12 clock, scan and boundary buffers, 91 repair) |
| start cells moved, removed, resized | -- | none moved apart from fill (start cells locked), none removed by the sweep, none resized |
| nets routed again | -- | 799 with changed pins, 5,752 start nets in the patch's box |
| `cmd_ready` setup | +0.076 ns (sign-off) | +0.002 ns against +0.008 ns at the start, in the change's own timing (not sign-off's) |
| new paths | -- | setup met and hold met after the repair with placement estimates; hold -0.018 ns in the change's extracted reading |
| counters' clock | register port's registers at 2.832 ns mean (slow, r3 sign-off) | gates on `delaynet_43_clk` at 2.178 ns against a target of 2.164 ns; arrivals from sign-off not measured |
| routing violations | 0 | 0 after sixteen passes, before the antenna repair |
| run time | 67 min for the top's flow (u1) | 52 min to the stop |

Open for ECO 1: the layout to GDS with the antenna fix, the ECO's sign-off with its `[frozen]` table and
goals, the own checks on its top (`make -k checks-eco1`), `make handoff` and `make handoff-readback` of
release 1.4, `signoff run --release` on `desman_lmu_eco1`, the layout picture around the register port
(`make eco1-picture`), and the tag v1.4. The layout change's own timing after extraction reads -24.4 ns,
which no probe repeated, and its cause was not traced.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and the own checks, then ECO 1 (`eco1-final`, its sign-off and `checks-eco1`); `SIGNOFF_ARGS` passes options such as `--record` or `-j` to both runs. The flow keeps to 8 threads in the partition and 4, 8 and 12 at the top's stages; `signoff run` takes every core the process may use unless `-j` is given. On a 15-core machine: 1 h 38 min in f1, 1 h 54 min in g3, 2 h 00 min in h2 and 2 h 03 min in r3, each beside other runs; a run of 5d3c525 on another 15-core machine took 4 h 41 min |
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty per corner, netlist, sign-off SPEF per corner and SDC of each mode in `build/handoff`; the top's views are ECO 1's top's (release 1.4), so the ECO's layout and sign-off must exist |
| `make handoff-readback` | reads every hand-off view back once (`make handoff-readback-case` shows it failing on a cut LEF, `make handoff-readback-diodes-case` on a top netlist without its antenna diodes) |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |
| `make eco1-source` | applies the ECO 1 patches in `eco/eco1` to a copy in `build/eco1/src` with its design description |
| `make eco1-function` | the ECO's RTL and bench through `signoff run --only lock,design,bench,coverage,mutants` (in CI) |
| `make eco1-final` | the ECO's synthesis, patch, layout change on the base's routed top, final report and GDS (flow variant `eco1`) |
| `make signoff-eco1` | the ECO's part of `make signoff` alone on a build whose base is signed off: `eco1-final`, the ECO's sign-off and `make -k checks-eco1` |
| `make -k checks-eco1` | the own checks on the ECO's top |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench; the partition's
flow through global placement with the project's gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies); the floorplan and scan target check on the placed
partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist.
