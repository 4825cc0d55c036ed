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

![desman_lmu routed, run t18](runs/pictures/desman_lmu_routed_t18.png)

The top as routed in run t18 (3,083.52 x 1,848.42 um): the four partitions with the west pair mirrored and
the 1,150 um spine between them, command and read pins on the north edge, the register port's wires in the
west channel.

The RTL of both levels is frozen at commit 003b8f2. The spine was widened from 850 to 1,150 um after
run t16, with the RTL unchanged (see the plan's floorplan and the design review).

**Status: not signed off.** The partition `lmu_quad` gives SIGNOFF PASS (q12). The top `desman_lmu` is
routed clean: its sign-off run on t18 passes routing, DRC, LVS, crossings, clocks, power and the bench, and
fails setup (-1.439 ns), antennas (32 nets), IR drop (1.518% against 1.5%) and the electrical checks, with
the 16 partition scan inputs still open in the equivalence checks. Each miss is listed under Open items and
in `signoff/pending`.

## Results

Targets are the specification's. Each figure names the run and the commit behind it. Runs are described in
`runs/index.rst`. Sign-off figures come from the `signoff` command; the others from the project's own
checks (`make checks`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.189 ns | q12 sign-off, 02b294a |
| | | `desman_lmu`: -1.439 ns, 2,293 of 14,962 endpoints, TNS -614.6 ns (pass settings to the return skid) | t18 sign-off, 130f140 |
| | | flat across both levels: -1.572 ns, TNS -1,129.7 ns | check-flat-timing on q12 and t18 |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.097 ns; `desman_lmu` +0.051 ns | q12, t18 sign-off |
| | | flat across both levels: -0.018 ns (`cmd_addr[64]` to H) | check-flat-timing on q12 and t18 |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +10.05 ns, hold +0.097 ns; `desman_lmu` shift: setup +5.98 ns, hold +0.051 ns | q12, t18 sign-off |
| `cmd_ready` output budget | 2.5 ns | `desman_lmu`: -0.341 ns | t18 sign-off |
| static IR drop | 1.5% per level | `lmu_quad` 0.08%; `desman_lmu` 1.518% (18.2 mV; t17 1.497%), fed at the strap ends only | q12, t18 sign-off |
| idle cell power | at most 15% of full load | 10.4% (20.9 of 200.6 mW, final netlists with extracted parasitics) | check-idle-power on q12 and t18 |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 17 outside, worst ratio 1.120; `desman_lmu`: 21 outside, worst 0.870 | check-correlation on q12 and t18 |
| routed setup failures on endpoints that met the placement margin | none | `lmu_quad`: none; `desman_lmu`: 27 endpoints | check-margin-endpoints on q12 and t18 |
| scan shift through every chain | every chain | four partition chains of 594-595 flops and seventeen top chains pass on the final netlists | check-scan on q12 and t18 |
| clock balance across partitions | within 0.1 ns | passes at both corners on the final layouts | check-clock-tree on q12 and t18 |
| throughput | 71.68 Gb/s | 71.689 Gb/s | bench `test=workload`, 003b8f2 |
| DRC, LVS | clean | `lmu_quad` and `desman_lmu` clean | q12, t18 sign-off |
| partition utilization | 52% | 52.0% at placement, 55.07% final (outside the 2% tolerance) | check-floorplan-sizes on q12 |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes on t18 |
| cells | 72,000; 14,000 a partition, 16,000 top | 14,189 a partition; top 53,009 placed (33,154 logic cells in sign-off's count); 109,765 placed in all | q12, t18 sign-off |

Size. `REQ_DEPTH` is 6, the depth of the range 2 to 6 that comes nearest 14,000 cells per partition: every
depth synthesizes below it (5,067 cells at 2 and 6,378 at 6 in a first generic mapping; 9,374 mapped to
SG13G2 at 6). After scan, ties, clock tree and hold repair the routed partition has 14,189 cells. The top is
far over its plan: 22,466 cells after generic synthesis (the pattern table alone 6,087 and the return port
7,728), 35,893 mapped and 53,009 after repair, clock tree, hold cells and diodes. The design therefore
misses the planned split of 16,000 and 4 x 14,000 and is larger than 72,000 in all.

## Open items

- `desman_lmu` setup: -1.439 ns at sign-off (t18). The failing endpoints are the return port's skid, read
  data and assembly registers, whose paths run from the pass settings queue through both return stages,
  and the top's registers into the partitions' inputs. The routed ECO stage (`flow/desman_lmu/eco.tcl`)
  is out of the flow: its design repair stops with RSZ-3006 on t18 (see the run record). `cmd_ready` misses its output budget by 0.341 ns.
- `desman_lmu` antennas: 32 nets above the ratio limit after detailed routing (ratios up to 608 against
  200). The repair after global routing does not foresee the detailed routes, and the repair after
  detailed routing is off since t16.
- `desman_lmu` electrical: 3 slew misses on nets with diodes, 2 port buffers over the capacitance limit, 4
  repair buffers with 17 loads, and `scan_in[16]` and `scan_out[16]` without a port buffer. t17, with
  smaller slew and capacitance margins at global routing, had 37 slew and 5 capacitance misses and no
  fanout miss.
- `desman_lmu` IR drop: 1.518% with the supply fed only at the ends of the TopMetal2 straps, which need
  more width.
- `desman_lmu` equivalence and RTL comparison: the 16 partition scan inputs are stitched after synthesis.
- Flat timing (-1.572 ns setup, -0.018 ns hold), correlation at both levels, the margin endpoints at the
  top and the partition's final utilization fail their targets.
- The north pin field spans the whole spine, which lengthens the address compares into H (design review
  row 18).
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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and the own checks (not timed as one run; its stages took about 2.7 hours in the runs of q12 and t17) |
| `make handoff` | both levels' GDS, LEF, Liberty per corner, netlist, SPEF and SDC in `build/handoff` |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench; the partition's
flow through global placement with the project's gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies); the floorplan and scan target check on the placed
partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist.
