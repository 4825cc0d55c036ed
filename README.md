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

![desman_lmu routed, run o4](runs/pictures/desman_lmu_routed_o4.png)

The top as routed in run o4 (3,083.52 x 1,848.42 um): the four partitions with the west pair mirrored and
the 1,150 um spine between them, command and read pins on the north edge, the register port's wires in the
west channel. The command port, pattern table and scheduler were placed in a band along the north edge,
the forward stages and return port below it, and the register port in a column at the spine's west edge
beside that band.

The RTL of both levels is frozen at commit 003b8f2. The spine was widened from 850 to 1,150 um after
run t16, with the RTL unchanged (see the plan's floorplan and the design review).

**Status: not signed off.** The partition `lmu_quad` gives SIGNOFF PASS (q12, rebuilt with the same figures
by o4). The top `desman_lmu` gives SIGNOFF OPEN on run o4, which is `make signoff` from a clean checkout of
main's flow (63e3b79), with slack alone open. DRC, LVS, antennas, routing, IR drop, electrical, equivalence
with the RTL and the synthesized netlist, crossings, clocks, power, the bench and the `cmd_ready` output
budget pass. Setup at the slow corner misses by 0.416 ns on 33 of 14,964 endpoints (TNS -3.76 ns): the
register port's `access_addr` through the pattern table into `read_hold`, and the `cmd_pattern` select
through the table into the held command's `h_bank`. Each miss is listed under Open items and in
`signoff/pending`. The own checks ran on q12 and o4.

The best top so far is still t26 (-0.139 ns, 6 endpoints, `cmd_ready` -0.173 ns), on the earlier floorplan
with the register port at mid-height, which main no longer builds. That flow also added the register
port's cells to their group in the order of their memory addresses; the order repeated in the earlier
rebuilds of t21's placement, but two runs of the new floorplan from different folders diverged, and the
flow now keeps the database's order. Main's floorplan puts the register port beside the north band: its placement, tree and global route read better
than t21's at every stage (global route +0.037 ns against -0.117 ns), and the routed ECO then loses the
margin on the select trees (see the run record of w1, w2, v and o4).

## Results

Targets are the specification's. Each figure names the run and the commit behind it. Runs are described in
`runs/index.rst`. Sign-off figures come from the `signoff` command; the others from the project's own
checks (`make checks`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.189 ns | q12 sign-off, 02b294a |
| | | `desman_lmu`: -0.416 ns, 33 of 14,964 endpoints, TNS -3.76 ns (`access_addr[0]` into `read_hold[15]`; then `cmd_pattern` through the table into `h_bank`), after the routed ECO (t26, earlier floorplan: -0.139 ns, 6 endpoints) | o4 sign-off, 63e3b79 |
| | | flat across both levels: -0.542 ns, TNS -23.5 ns, at worst `access_addr[0]` into `read_hold[15]` (t26: -0.345 ns, TNS -12.4 ns) | check-flat-timing on o4 |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.097 ns; `desman_lmu` +0.073 ns | q12, o4 sign-off |
| | | flat across both levels: +0.022 ns (t26: -0.014 ns) | check-flat-timing on o4 |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +10.05 ns, hold +0.097 ns; `desman_lmu` shift: setup +5.50 ns, hold +0.073 ns | q12, o4 sign-off |
| `cmd_ready` output budget | 2.5 ns | `desman_lmu`: +0.029 ns, from `h_bank[19]` (t26: -0.173 ns) | o4 sign-off, 63e3b79 |
| static IR drop | 1.5% per level | `lmu_quad` 0.08%; `desman_lmu` 0.69% (8.3 mV), fed at the strap ends only, with 6 um TopMetal2 straps (t18 read 1.518% with 2.2 um) | q12, o4 sign-off |
| idle cell power | at most 15% of full load | 11.6% (23.3 of 201.1 mW, final netlists with extracted parasitics) | check-idle-power on q12 and o4 |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 17 outside, worst ratio 1.120; `desman_lmu`: 336 outside, worst 1.319 (t26: 114, worst 0.897) | check-correlation on q12 and o4 |
| routed setup failures on endpoints that met the placement margin | none | `lmu_quad`: none; `desman_lmu`: 6 endpoints (t21's route: 59) | check-margin-endpoints on q12 and o4 |
| scan shift through every chain | every chain | four partition chains of 594-595 flops and seventeen top chains pass on the final netlists | check-scan on q12 and o4 |
| clock balance across partitions | within 0.1 ns | passes at both corners on the final layouts | check-clock-tree on q12 and o4 |
| throughput | 71.68 Gb/s | 71.689 Gb/s | bench `test=workload`, 003b8f2 |
| DRC, LVS, antennas | clean | `lmu_quad` and `desman_lmu` clean; the antenna stage ran as the flow has it, in one session (o4: 232, 7, 1 and 0 nets left) | q12, o4 sign-off |
| partition utilization | 52% at the floorplan, within 2 points | 51.98% at the floorplan; 55.07% routed, reported beside it | check-floorplan-sizes on o4's databases |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes on o4 |
| electrical (capacitance, slew, fanout) | Liberty limits | `lmu_quad` passes; `desman_lmu` passes (t24: 8 read return registers over, up to 340.0 fF) | q12, o4 sign-off |
| cells | 72,000; 14,000 a partition, 16,000 top | 14,189 a partition; top 52,554 placed (33,154 logic cells in sign-off's count); 109,310 placed in all | q12, o4 sign-off |

Size. `REQ_DEPTH` is 6, the depth of the range 2 to 6 that comes nearest 14,000 cells per partition: every
depth synthesizes below it (5,067 cells at 2 and 6,378 at 6 in a first generic mapping; 9,374 mapped to
SG13G2 at 6). After scan, ties, clock tree and hold repair the routed partition has 14,189 cells. The top is
far over its plan: 22,466 cells after generic synthesis (the pattern table alone 6,087 and the return port
7,728), 35,893 mapped and 52,554 after repair, clock tree, hold cells, diodes and the routed ECO (o4). The design therefore
misses the planned split of 16,000 and 4 x 14,000 and is larger than 72,000 in all.

## Open items

- `desman_lmu` setup: -0.416 ns at sign-off (o4), 33 of 14,964 endpoints, TNS -3.76 ns. The worst runs from
  `access_addr[0]` into `read_hold[15]`: the register's root buffer drives 1,024 fF (by the routed ECO's
  extraction) to the first level of its select tree, whose groups spread from the partitions' pins to the
  pattern table. The others are mostly `cmd_pattern` through strength-1 gates of the table into `h_bank`.
  The routed ECO's estimate after its repair (-0.117 ns) does not predict its routed result (-0.523 ns by
  its own extraction): on w2's placement the same ECO read -0.187 ns. A second, resizing-only ECO round
  (run v on o4's route, with the flow change of adf1e42) signed off worse (-0.466 ns, TNS -4.51 ns) and was reverted.
  The earlier floorplan's t26 (-0.139 ns) is the best top so far; main no longer builds it.
- Own checks on q12 and o4: flat timing (setup -0.542 ns, TNS -23.5 ns, at worst `access_addr[0]` into
  `read_hold[15]`), correlation at both levels (17 and 336 of 500 paths outside 5%) and the margin
  endpoints at the top (6) fail their targets. Flat hold now passes (+0.022 ns). The partition utilization
  check, which held the routed figure in o4, now holds the floorplan figure and passes on o4's databases.
- `make signoff` ran as one command from a clean checkout at 63e3b79 (run o4): the partition signed off
  (SIGNOFF PASS, q12's figures), the top signed off OPEN, and the own checks ran to their end with the
  failures above, so `make signoff` returned 2, as it does while any of them fails; `make handoff` then
  wrote the views. Main's later commits change no file that the flow reads.
- The select trees of the routed ECO (`fanout_tree.tcl`) bound each group's span, but every first-level
  group still hangs on one root net; the root buffers of far registers drive up to 1 pF. The cut that
  separates wide groups minimizes the two halves' spans and can, by reasoning, peel off a single far leaf;
  a stopped trial of binary splits built 508 buffers for 358 loads (see the run record of o4).
- Tried and not kept, on the earlier floorplan: a late clock for `read_hold` (-0.544 ns in t27) and a second
  setup pass with pin swaps and buffer removal (-0.456 ns in o1).
- The north pin field spans the whole spine (design review row 18): squeezed to 830 um in t19, it left
  cluster registers without a legal site after the placement repair.
- The legalizer found no site inside the fences at the first legalization of t21 (DPL-0017 in the lower
  band at 48%), and in t19 and t20 after the placement repair; the fences were then released early. With
  the register port beside the north band (w1, o4) the fences held through the first legalization; the
  release stays in the flow for the case.
- Every open item has a row in `signoff/pending`, the own checks under keys without a colon.

## Documents

| document | content |
|---|---|
| `doc/plan.rst` | the specification's plan: units, pipeline, floorplan, clocking, budgets, sizes, RTL freeze and outline |
| `doc/interface.rst` | ports, registers, transfer rules and the outcome wherever requests meet |
| `doc/design_review.rst` | review findings, their fixes and the test or run that covers each |
| `doc/integration.rst` | hand-off views, clocks, resets, pins and power for chip integration |
| `runs/index.rst` | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool; every figure above that names a
sign-off run comes from it), OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout. `build/` may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (`.ci/run` calls it) |
| `make tech` | generates the technology set-up from the installed kit into `build/tech` |
| `make lmu_quad-final lmu_quad-views` | the partition to GDS, and its LEF and Liberty views |
| `make desman_lmu-place` | the top through placement |
| `make desman_lmu-final desman_lmu-views` | the top to GDS (clock tree, routing, fill, GDS merged with the partition's), and its views |
| `make checks` | the project's own target checks (`make check-cases` shows each failing on its bad input) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and the own checks; `SIGNOFF_ARGS` passes options such as `--record` to both runs (run o4 at 63e3b79: 2 h 6 min to the end of both sign-off runs and 2 h 19 min to the end of the own checks, beside other runs) |
| `make handoff` | both levels' GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench; the partition's
flow through global placement with the project's gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies); the floorplan and scan target check on the placed
partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist.
