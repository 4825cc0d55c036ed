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

![desman_lmu routed, run t19](runs/pictures/desman_lmu_routed_t19.png)

The top as routed in run t19 (3,083.52 x 1,848.42 um): the four partitions with the west pair mirrored and
the 1,150 um spine between them, command and read pins on the north edge, the register port's wires in the
west channel.

The RTL of both levels is frozen at commit 003b8f2. The spine was widened from 850 to 1,150 um after
run t16, with the RTL unchanged (see the plan's floorplan and the design review).

**Status: not signed off.** The partition `lmu_quad` gives SIGNOFF PASS (q12). The top `desman_lmu` is
routed clean and repaired by one round of the routed ECO: its sign-off run on t19 passes routing, DRC, LVS, IR
drop (0.77%), crossings, clocks, power and the bench, and fails setup (-0.547 ns), the `cmd_ready` output
budget (-0.074 ns), antennas (34 nets) and one port buffer's capacitance, with the 16 partition scan inputs
still open in the equivalence checks. Each miss is listed under Open items and in `signoff/pending`.

## Results

Targets are the specification's. Each figure names the run and the commit behind it. Runs are described in
`runs/index.rst`. Sign-off figures come from the `signoff` command; the others from the project's own
checks (`make checks`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.189 ns | q12 sign-off, 02b294a |
| | | `desman_lmu`: -0.547 ns, 1,648 of 14,961 endpoints, TNS -281.7 ns (pass settings to the read return register), after one round of the routed ECO | t19 sign-off, b979369 |
| | | flat across both levels: -0.910 ns, TNS -643.5 ns (into `u_quad1`) | check-flat-timing on q12 and t19 |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.097 ns; `desman_lmu` +0.067 ns | q12, t19 sign-off |
| | | flat across both levels: +0.020 ns | check-flat-timing on q12 and t19 |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +10.05 ns, hold +0.097 ns; `desman_lmu` shift: setup +5.45 ns, hold +0.067 ns | q12, t19 sign-off |
| `cmd_ready` output budget | 2.5 ns | `desman_lmu`: -0.074 ns | t19 sign-off |
| static IR drop | 1.5% per level | `lmu_quad` 0.08%; `desman_lmu` 0.77% (9.2 mV), fed at the strap ends only, with 6 um TopMetal2 straps (t18 read 1.518% with 2.2 um) | q12, t19 sign-off |
| idle cell power | at most 15% of full load | 10.5% (21.4 of 203.0 mW, final netlists with extracted parasitics) | check-idle-power on q12 and t19 |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 17 outside, worst ratio 1.120; `desman_lmu`: 69 outside, worst 0.930 | check-correlation on q12 and t19 |
| routed setup failures on endpoints that met the placement margin | none | `lmu_quad`: none; `desman_lmu`: 44 endpoints (before the ECO) | check-margin-endpoints on q12 and t19 |
| scan shift through every chain | every chain | four partition chains of 594-595 flops and seventeen top chains pass on the final netlists | check-scan on q12 and t19 |
| clock balance across partitions | within 0.1 ns | passes at both corners on the final layouts | check-clock-tree on q12 and t19 |
| throughput | 71.68 Gb/s | 71.689 Gb/s | bench `test=workload`, 003b8f2 |
| DRC, LVS | clean | `lmu_quad` and `desman_lmu` clean | q12, t19 sign-off |
| partition utilization | 52% | 52.0% at placement, 55.07% final (outside the 2% tolerance) | check-floorplan-sizes on q12 |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes on t19 |
| cells | 72,000; 14,000 a partition, 16,000 top | 14,189 a partition; top 53,425 placed (33,154 logic cells in sign-off's count); 110,181 placed in all | q12, t19 sign-off |

Size. `REQ_DEPTH` is 6, the depth of the range 2 to 6 that comes nearest 14,000 cells per partition: every
depth synthesizes below it (5,067 cells at 2 and 6,378 at 6 in a first generic mapping; 9,374 mapped to
SG13G2 at 6). After scan, ties, clock tree and hold repair the routed partition has 14,189 cells. The top is
far over its plan: 22,466 cells after generic synthesis (the pattern table alone 6,087 and the return port
7,728), 35,893 mapped and 53,425 after repair, clock tree, hold cells, diodes and the routed ECO (t19). The design therefore
misses the planned split of 16,000 and 4 x 14,000 and is larger than 72,000 in all.

## Open items

- `desman_lmu` setup: -0.547 ns at sign-off (t19), after one round of the routed ECO
  (`flow/desman_lmu/eco.tcl`), which took the route from -0.960 to -0.689 ns in the flow's own extraction.
  The failing endpoints are the return port's read return register, skid and assembly registers, whose
  paths run from the pass settings queue through both return stages: the detailed route takes their nets
  well around the global routes (see the run record). A second ECO round stops in its design repair
  (RSZ-0074). `cmd_ready` misses its output budget by 0.074 ns.
- `desman_lmu` antennas: 34 nets above the ratio limit after detailed routing (ratios up to 665.6 against
  200). The repair after global routing does not foresee the detailed routes; the antenna repair in the
  routed ECO is off, since each place tried for it stopped the router or the estimate (DRT-0352, EST-0104,
  DRT-1231).
- `desman_lmu` electrical: one port buffer on the north edge drives 341.2 fF at the slow corner (limit 300).
- `desman_lmu` equivalence and RTL comparison: the 16 partition scan inputs are stitched after synthesis.
- Own checks on q12 and t19: flat timing (-0.910 ns setup into the partitions), correlation at both levels
  (17 and 69 of 500 paths outside 5%), the margin endpoints at the top (44) and the partition's final
  utilization (55.07%) fail their targets.
- The north pin field spans the whole spine, which lengthens the address compares into H (design review
  row 18): squeezed to 830 um in t19, it left cluster registers without a legal site after the placement
  repair.
- In t19 the legalization after the placement repair found no site inside the cluster fence, and the
  fences were released there, one stage earlier than the flow otherwise does.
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and the own checks (not run as one command; its stages, run one at a time, added up to about 2.3 hours for q12 and t19) |
| `make handoff` | both levels' GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench; the partition's
flow through global placement with the project's gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies); the floorplan and scan target check on the placed
partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist.
