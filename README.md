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

![desman_lmu placed, run t10](runs/pictures/desman_lmu_placed_t10.png)

The top as placed in run t10 (2,783.52 x 1,848.42 um): the four partitions with the west pair mirrored, the
spine's fenced cluster, the register-port strip at mid-height west, command and read pins on the north edge.

The RTL of both levels is frozen at commit 003b8f2.

**Status: not signed off.** The partition `lmu_quad` gives SIGNOFF PASS. The top `desman_lmu` has a clock
tree, a global route without overflow and a GDS (run t16, commit after f4e7a86), but its detailed route
does not converge: sign-off reads 2,541 shorts and setup -1.667 ns, so DRC, LVS, slack and the electrical
checks fail (see Open items and `signoff/pending`). The top's sign-off run of t16 had not finished when
this was written.

![desman_lmu routed, run t16](runs/pictures/desman_lmu_routed_t16.png)

## Results

Targets are the specification's. Each figure names the run and the commit behind it. Runs are described in
`runs/index.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad` routed: setup slack +0.164 ns | q11 sign-off, 4c6a952 |
| | | `desman_lmu` placed, ideal clocks: -0.131 ns, TNS -3.2 ns (126 endpoints) | t10, 6bf0ae2 |
| hold, fast corner | slack >= 0 | `lmu_quad` routed: +0.102 ns | q11 sign-off, 4c6a952 |
| | | `desman_lmu`: no clock tree or hold repair yet | |
| register clock, scan shift | 25 MHz | `lmu_quad` shift mode: setup +10.0 ns, hold +0.10 ns | q11 sign-off, 4c6a952 |
| port budgets (input 2.9 ns, outputs 2.5, 3.2, 3.9 ns, register port 50%) | as listed | top constraints pass the sign-off's early run (sdc, constrained, exceptions) | CI, 6bf0ae2 |
| static IR drop | 1.5% per level | `lmu_quad` 0.11% | q11 sign-off, 4c6a952 |
| idle cell power | at most 15% of full load | 10.8% (estimate: placed databases, no clock tree) | check-idle-power-dry, c5171ff |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad` final: 115 of 500 outside, worst ratio 1.090 (the estimate is pessimistic on the reset tree); top not routed | check-correlation on q11, 4c6a952 |
| routed setup failures on endpoints that met the placement margin | none | `lmu_quad`: none; top not routed | check-margin-endpoints on q11, 4c6a952 |
| scan shift through every chain | every chain | `lmu_quad` final netlist: four chains of 594-595 flops pass; top: seventeen chains pass on its placed database only | check-scan on q11, check-scan-dry, c5171ff |
| throughput | 71.68 Gb/s | 71.689 Gb/s | bench `test=workload`, 003b8f2 |
| DRC, LVS | clean | `lmu_quad` clean | q11 sign-off, 4c6a952 |
| partition utilization | 52% | 52.0% at placement, 55.6% routed | q11, 4c6a952 |
| channels | at most 25 um | 24.78 um (dry run, placed databases) | check-floorplan-sizes-dry, c5171ff |
| cells | 72,000; 14,000 a partition, 16,000 top | 14,433 a partition routed; top 45,673 placed; 103,405 in all | q11, t10 |

Size. `REQ_DEPTH` is 6, the depth of the range 2 to 6 that comes nearest 14,000 cells per partition: every
depth synthesizes below it (5,067 cells at 2 and 6,378 at 6 in a first generic mapping; 9,374 mapped to
SG13G2 at 6). After scan, ties, clock tree and hold repair the routed partition has 14,433 cells. The top is
far over its plan: 22,466 cells after generic synthesis (the pattern table alone 6,087 and the return port
7,728) and 45,673 placed, most of the growth being repair buffers on the spine's long nets. The design
therefore misses the planned split of 16,000 and 4 x 14,000 and is larger than 72,000 in all.

## Open items

- `desman_lmu`: detailed routing of the spine does not converge. Metal2 shorts and spacing dominate
  (52,060 violations after three passes; the post-route antenna repair took it to 156,268, and it must be
  switched off with `SKIP_ANTENNA_REPAIR_POST_DRT`). The spine holds about three times its planned logic;
  a wider spine or the RTL changes in the record are the remedies. Clock tree (t14): partitions within
  0.102 ns of the top registers' mean, setup -0.335 ns and hold +0.023 ns with placement parasitics.
- Correlation of placement-estimated and extracted delay fails at the partition (115 of 500 paths beyond 5%).
  The RC table is still the platform's values; it is to be fitted to the extraction, and the stage margins set
  from the same measurements.
- Own checks that need the routed top (flat timing across both levels, idle power with extracted parasitics,
  correlation and margin endpoints at the top, scan shift on the top's final netlist) have run only on placed
  databases (`-dry` targets), which say so in their output.
- Every open item has a row in `signoff/pending`, the own checks under keys without a colon.
- `make signoff` rebuilds the partition to GDS and stops at the top's missing back end.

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
| `make checks` | the project's own target checks (`make check-cases` shows each failing on its bad input) |
| `make signoff` | every level as far as its flow goes, `signoff run` at each level and the own checks |
| `make handoff` | the partition's GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench; the partition's
flow through global placement with the project's gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies); the floorplan and scan target check on the placed
partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist.
