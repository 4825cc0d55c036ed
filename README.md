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

<img src="runs/pictures/desman_lmu_routed_k1.png" width="480" alt="desman_lmu routed, run k1">

The top as routed in run k1 (3,083.52 x 1,848.42 um), with the four partitions and the 1,150 um spine
between them.

## Results

Targets are the specification's. Sign-off figures come from the `signoff` command, the others from the
project's own checks (`make checks`). Every figure below is from run k1 (release 1.3.1), whose record is
`runs/desman_lmu_k1.rst`. Its build began empty: `make lmu_quad-final` at f501fbe, then `make signoff
SIGNOFF_ARGS=--record` at 4259306, moved to 17b9a94 (a register port comment) before the top's first stage.
That top failed sign-off's LVS on one pair of cuts, so the route gained a step (bf545fb), and the top was
built again from its fill-cell stage with `make desman_lmu-final`, signed off with `signoff run
signoff/desman_lmu.toml --record`, and checked with `make -k checks`, followed by `make handoff` and `make
handoff-readback`, all on the same build at bf545fb. None of the partition's inputs changed between these
commits, and it repeated release 1.3's run r3 to the digit. The runs are listed in `runs/index.rst`.

| target | specification | measured in k1 | from |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.119 ns | sign-off |
| | | `desman_lmu`: +0.073 ns (`ready_bank[31]` to `cmd_ready`), no failing endpoint (r3: +0.076 ns) | sign-off |
| | | flat across both levels: +0.073 ns | check-flat-timing |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.065 ns; `desman_lmu` +0.049 ns (`h_wdata[124]` into `fwd_wdata[72]`); flat +0.049 ns | sign-off, check-flat-timing |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +9.98 ns, hold +0.065 ns; `desman_lmu` shift: setup +5.87 ns, hold +0.049 ns | sign-off |
| `cmd_ready` output budget | 2.5 ns | +0.073 ns, from the ready check's own copy `ready_bank[31]` | sign-off |
| private load latency | 6 cycles | 6 cycles in every timed return (the bench fails on any other) | sign-off bench |
| vector load latency | 6 + P - 1 cycles for P passes: 6 to 9 for the named patterns, within 10 up to five passes | 6 + P - 1 in every timed return | sign-off bench |
| static IR drop | 1.5% per level | `lmu_quad` 0.12%; `desman_lmu` 0.73% (8.8 mV, an estimate with the partitions as abstracts), fed at the TopMetal2 strap ends only | sign-off |
| idle cell power | at most 15% of full load | 12.4% (24.5 of 196.9 mW, final netlists with extracted parasitics) | check-idle-power |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 10 outside, worst ratio 1.063; `desman_lmu`: 19 outside, worst 1.081 (r3: 10 and 35) | check-correlation |
| routed setup failures on endpoints that met the placement margin | none | none at either level (`desman_lmu`: 80 endpoints fail routed setup before the ECO, none with 0.74 ns at placement) | check-margin-endpoints |
| scan shift through every chain | every chain | four partition chains of 594-595 flops, sixteen top chains of 1,033-1,035 and chain 16 of 75 | check-scan |
| clock balance across partitions | within 0.1 ns | 0.062 ns at slow, 0.034 ns at fast | check-clock-tree |
| four-state reset | no unknown control output | RTL, both netlists and the two together | check-reset |
| core reset at the register port's done edge | an acknowledged read returns one whole word (interface, `rst_n` alone) | netlist of the port: 12 of 12 cases; margin of the reset's arrival on the routed top +6.873 ns at slow, +6.830 ns at fast | check-reset-race, check-reset-done |
| throughput | 71.68 Gb/s | 71.689 Gb/s | sign-off bench |
| DRC, LVS, antennas | clean | both levels clean | sign-off |
| partition utilization | 52% at the floorplan, within 2 points | 51.98% at the floorplan; 56.59% routed, reported beside it | check-floorplan-sizes |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes |
| outline | `lmu_quad` 956.64 x 899.64 um, `desman_lmu` 3,083.52 x 1,848.42 um | as fixed at RTL freeze | sign-off goals |
| electrical (capacitance, slew, fanout) | Liberty limits | both levels pass | sign-off |
| cells | 72,000; 14,000 a partition, 16,000 top | 14,260 a partition; top 55,477 placed (34,733 logic cells in sign-off's count); 112,517 placed in all | sign-off, check-floorplan-sizes |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | written by `make handoff` and read back | handoff-readback |

## Status

**Release 1.3.1 is signed off at both levels.** `lmu_quad` and `desman_lmu` each give SIGNOFF PASS in run k1,
in modes `func` and `shift`, with the lock compared. Every own check passes except the correlation of
placement estimates with extracted delay. `signoff run --release` on k1's build, from its checkout beside the locked limits, gives SIGNOFF PASS at both
levels (`lmu_quad` 30 passed, `desman_lmu` 31 passed).

Release 1.3.1 is release 1.3 with the register port mended for a core reset that falls as an access is done
(design review row 40). Release 1.3 could acknowledge such a read with a word made of bits of two values. The
access engine now has a state `DONE` between the done edge, which loads the read register, and the
acknowledge, so that the reset clears the engine before the acknowledge samples it and the access is
performed again after the reset. The acknowledge comes one `clk` cycle later, and the interface
description's bound is now the fifth `reg_clk` edge after the edge that takes the request. The partition is
unchanged, and the top was laid out again from synthesis with the same floorplan and flow, plus a last route
step for cuts of different nets at the minimum spacing, which sign-off's LVS reads as shorts (the set-up
guide, section What a later block sets and what it keeps).

Closed: timing at both levels, DRC, LVS, antennas, routing, IR drop, electrical, equivalence with the RTL and
the synthesized netlist, crossings, clocks, power, the bench, coverage and mutants at both levels, flat
timing, idle power, scan shift, clock balance, the four-state reset, the core reset at the register port's
done edge, partition utilization, channels, throughput, and routed setup on the endpoints that met the
placement margin.

Open, each with a row in `signoff/pending` (own checks, under keys without a colon):

- Correlation of placement estimates with extracted delay: 10 of 500 paths outside 5% in `lmu_quad` (worst
  1.063) and 19 in `desman_lmu` (worst 1.081). The partition's figure is release 1.3's, since the partition
  did not change. What remains in the partition is an `sg13g2_o21ai_1`, which has no stronger size, on a long
  net into the request queues, and hold delay cells on input ports. At the top, r3's classes were the return
  read's `sg13g2_nand2_2` gates on 400 to 820 um of Metal5, the `cmd_pattern` trees and the repeated
  `core_rst_n`; k1's 19 paths were not classed again. Five attempts are recorded in `signoff/pending`.
- The north pin field spans the whole spine (design review row 18). At 830 um it no longer breaks the
  legalization, but placed 0.36 ns worse (trial p830).
- Size: the top is far over its plan of 16,000 cells, so the design is larger than 72,000 cells in all.

Open without a check (design review row 41): the acknowledge level still samples the engine's `DONE`, which
the core reset clears asynchronously. A reset at the edge that ends `DONE` can leave that one flop
metastable, and if the acknowledge synchronizer takes a runt, `reg_ack` can rise for one `reg_clk` cycle and
the access is acknowledged twice. It needs two coincidences and is far rarer than the defect mended here,
but no check excludes it, and removing it changes the top's layout again.

The history behind these figures is in `runs/history.rst`.

## ECO 1 (conflict counters, deferred)

The interface description specifies two 32-bit counters at 0xC2 and 0xC3 (section Conflict counters), to be
added by a functional ECO as release 1.4. ECO 1 is deferred, so release 1.3.1 reads both addresses as zero.
Its RTL, bench and model changes are patches in `eco/eco1`, which `make eco1-source` applies to a copy under
`build/eco1/src`. They carry the register port's `DONE` state, and `make ci` runs the patched copy's bench,
coverage and mutants (`make eco1-function`) and the netlist check of its port under a core reset
(`make check-reset-race-eco1`).

The ECO's layout change (`flow/desman_lmu/eco1.tcl`, `make eco1-final`, `make signoff-eco1`) was written
for release 1.3's routed top and is not part of `make signoff`. It runs at f501fbe, after `make signoff` at
that commit, and there it routed the patch without violations but stopped in its antenna repair (run u2);
the fix at 2e9fd96 has not run. Its trials and runs are in `runs/desman_lmu_eco1.rst`. A layout of ECO 1 on
release 1.3.1's top has not been tried.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and the own checks; `SIGNOFF_ARGS` passes options such as `--record` or `-j` to both runs. The flow keeps to 8 threads in the partition and 4, 8 and 12 at the top's stages; `signoff run` takes every core the process may use unless `-j` is given. On a 15-core machine: 1 h 38 min in f1, 1 h 54 min in g3, 2 h 00 min in h2 and 2 h 03 min in r3, each beside other runs; in k1 the partition's flow took 8 min and the top's 85 min (the flow's stage times), the top's sign-off 26 min and the own checks 20 min |
| `make check-reset-race` | the register port alone, synthesized to the kit's cells, in a four-state simulation with a core reset inside the done edge's window (in CI) |
| `make check-reset-done` | on the routed top, the margin between `rst_n`'s latest change at the register port's acknowledge and its earliest at the read register (part of `make checks`) |
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty per corner, netlist, sign-off SPEF per corner and SDC of each mode in `build/handoff` |
| `make handoff-readback` | reads every hand-off view back once (`make handoff-readback-case` shows it failing on a cut LEF, `make handoff-readback-diodes-case` on a top netlist without its antenna diodes) |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |
| `make eco1-source` | applies the ECO 1 patches in `eco/eco1` to a copy in `build/eco1/src` with its design description |
| `make eco1-function` | the ECO's RTL and bench through `signoff run --only lock,design,bench,coverage,mutants` (in CI) |
| `make check-reset-race-eco1` | `make check-reset-race` on the patched copy (in CI) |
| `make eco1-final`, `make signoff-eco1`, `make -k checks-eco1` | ECO 1's layout change on release 1.3's routed top, its sign-off and the own checks on its top; outside `make signoff` and CI, and run at f501fbe (see ECO 1 above) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench, and on ECO 1's
patched copy; the register port's netlist under a core reset, on both; the partition's
flow through global placement with the project's gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies); the floorplan and scan target check on the placed
partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist.
