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

![desman_lmu routed, run t23](runs/pictures/desman_lmu_routed_t23.png)

The top as routed in run t23 (3,083.52 x 1,848.42 um): the four partitions with the west pair mirrored and
the 1,150 um spine between them, command and read pins on the north edge, the register port's wires in the
west channel. The command port, pattern table and scheduler were placed in a band along the north edge,
the forward stages and return port below it.

The RTL of both levels is frozen at commit 003b8f2. The spine was widened from 850 to 1,150 um after
run t16, with the RTL unchanged (see the plan's floorplan and the design review).

**Status: not signed off.** The partition `lmu_quad` gives SIGNOFF PASS (q12). The top `desman_lmu` gives
SIGNOFF OPEN on run t24, t23's layout after a fourth antenna round. DRC, LVS, antennas, routing, IR drop,
equivalence with the RTL and the synthesized netlist, crossings, clocks, power and the bench pass. Setup at
the slow corner misses by 0.294 ns on 12 of 14,962 endpoints (TNS -1.06 ns), at worst on the register
port's reads of the pattern table, and the `cmd_ready` output budget by 0.230 ns. Eight read return
registers drive more than their 300 fF limit (electrical). Each miss is listed under Open items and in
`signoff/pending`. The own checks ran on t23, which differs from t24 by one antenna diode and its routes.

## Results

Targets are the specification's. Each figure names the run and the commit behind it. Runs are described in
`runs/index.rst`. Sign-off figures come from the `signoff` command; the others from the project's own
checks (`make checks`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.189 ns | q12 sign-off, 02b294a |
| | | `desman_lmu`: -0.294 ns, 12 of 14,962 endpoints, TNS -1.06 ns (the register port's reads of the pattern table into `read_hold`), after the routed ECO with the pattern table's select trees rebuilt (t20: -0.240 ns, 54 endpoints) | t24 sign-off, 6e40325 |
| | | flat across both levels: -0.495 ns, TNS -24.4 ns, at worst into `u_quad0` (t20: -0.345 ns) | check-flat-timing on q12 and t23 |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.097 ns; `desman_lmu` +0.066 ns | q12, t24 sign-off |
| | | flat across both levels: +0.000 ns (t21: -0.008 ns, from `cmd_addr[90]`) | check-flat-timing on q12 and t23 |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +10.05 ns, hold +0.097 ns; `desman_lmu` shift: setup +5.34 ns, hold +0.066 ns | q12, t24 sign-off |
| `cmd_ready` output budget | 2.5 ns | `desman_lmu`: -0.230 ns, from `h_bank[49]` (t20: -0.186 ns) | t24 sign-off, 6e40325 |
| static IR drop | 1.5% per level | `lmu_quad` 0.08%; `desman_lmu` 0.69% (8.3 mV), fed at the strap ends only, with 6 um TopMetal2 straps (t18 read 1.518% with 2.2 um) | q12, t24 sign-off |
| idle cell power | at most 15% of full load | 11.7% (23.8 of 203.9 mW, final netlists with extracted parasitics) | check-idle-power on q12 and t23 |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 17 outside, worst ratio 1.120; `desman_lmu`: 92 outside, worst 0.900 | check-correlation on q12 and t23 |
| routed setup failures on endpoints that met the placement margin | none | `lmu_quad`: none; `desman_lmu`: 59 endpoints (before the ECO) | check-margin-endpoints on q12 and t23 |
| scan shift through every chain | every chain | four partition chains of 594-595 flops and seventeen top chains pass on the final netlists | check-scan on q12 and t23 |
| clock balance across partitions | within 0.1 ns | passes at both corners on the final layouts | check-clock-tree on q12 and t23 |
| throughput | 71.68 Gb/s | 71.689 Gb/s | bench `test=workload`, 003b8f2 |
| DRC, LVS, antennas | clean | `lmu_quad` and `desman_lmu` clean (t23 left one antenna net after three rounds) | q12, t24 sign-off |
| partition utilization | 52% | 52.0% at placement, 55.07% final (outside the 2% tolerance) | check-floorplan-sizes on q12 |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes on t23 |
| electrical (capacitance, slew, fanout) | Liberty limits | `lmu_quad` passes; `desman_lmu`: 8 read return registers over their 300 fF limit at the slow corner, up to 340.0 fF | q12, t24 sign-off |
| cells | 72,000; 14,000 a partition, 16,000 top | 14,189 a partition; top 53,504 placed (33,154 logic cells in sign-off's count); 110,260 placed in all | q12, t24 sign-off |

Size. `REQ_DEPTH` is 6, the depth of the range 2 to 6 that comes nearest 14,000 cells per partition: every
depth synthesizes below it (5,067 cells at 2 and 6,378 at 6 in a first generic mapping; 9,374 mapped to
SG13G2 at 6). After scan, ties, clock tree and hold repair the routed partition has 14,189 cells. The top is
far over its plan: 22,466 cells after generic synthesis (the pattern table alone 6,087 and the return port
7,728), 35,893 mapped and 53,504 after repair, clock tree, hold cells, diodes and the routed ECO (t24). The design therefore
misses the planned split of 16,000 and 4 x 14,000 and is larger than 72,000 in all.

## Open items

- `desman_lmu` setup: -0.294 ns at sign-off (t23), 12 endpoints, TNS -1.06 ns. The worst paths run from the
  register port's `access_addr` through the pattern table's second read into `read_hold`. The pattern table
  now stands in the north band while the register port stays at the west side at mid-height. The rebuilt
  trees cover the address registers' outputs but not the decoded selects below them, which are still chains
  of `sg13g2_buf_2` fanout buffers, and `read_hold` is clocked 0.43 ns before `access_addr`. `cmd_ready`
  misses its 2.5 ns budget by 0.230 ns from `h_bank[49]`. Every `h_bank` register meets setup on its inputs
  now (t20: 42 missed), but an early clock beside their clock gates made `cmd_ready` worse in a trial. The
  routed ECO runs one round; a second stops in its design repair (RSZ-0074), also in a session of its own.
- `desman_lmu` electrical: 8 read return registers (`rd_data`, `sg13g2_sdfrbpq_1`) drive the 800 um from the
  lower band to their north pins above their 300 fF limit, up to 340.0 fF (t23). The routed ECO resizes
  drivers above 75% of their limit by its own extraction, which read these below it before the antenna
  stage's diodes and routes.
- The antenna stage needed four rounds on t23's database (151, 10, 4 and 1 nets). The third and fourth ran in
  sessions of their own. The flow now runs four rounds in the stage, which was not run as such.
- Own checks on q12 and t23: flat timing (setup -0.495 ns, TNS -24.4 ns, at worst on the top's requests into
  `u_quad0`, which the top's sign-off times against the partition's Liberty view), correlation at both
  levels (17 and 92 of 500 paths outside 5%), the margin endpoints at the top (59) and the partition's final
  utilization (55.07%) fail their targets.
- The north pin field spans the whole spine (design review row 18): squeezed to 830 um in t19, it left
  cluster registers without a legal site after the placement repair.
- The legalizer finds no site inside the fences at the first legalization of t21 (DPL-0017 in the lower
  band at 48%), and in t19 and t20 after the placement repair. The fences are then released, earlier than
  the flow otherwise does (ahead of the tree).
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and the own checks (not run as one command; its stages, run one at a time, added up to about 2.7 hours for q12 and t20) |
| `make handoff` | both levels' GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench; the partition's
flow through global placement with the project's gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies); the floorplan and scan target check on the placed
partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist.
