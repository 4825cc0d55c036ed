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

<img src="runs/pictures/desman_lmu_routed_o4.png" width="480" alt="desman_lmu routed, run o4">

The top as routed in run o4 (3,083.52 x 1,848.42 um), with the four partitions and the 1,150 um spine
between them.

## Results

Targets are the specification's. Sign-off figures come from the `signoff` command, the others from the
project's own checks (`make checks`). q12 is the partition at commit 02b294a, rebuilt with the same figures
by o4, which is `make signoff` from a clean checkout at 63e3b79. The runs are listed in `runs/index.rst`.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.189 ns | q12 sign-off, 02b294a |
| | | `desman_lmu`: -0.416 ns, 33 of 14,964 endpoints, TNS -3.76 ns (`access_addr[0]` into `read_hold[15]`; then `cmd_pattern` through the table into `h_bank`), after the routed ECO, with the partitions timed from their Liberty views (t26, earlier floorplan: -0.139 ns, 6 endpoints) | o4 sign-off, 63e3b79 |
| | | flat across both levels: -0.542 ns, TNS -23.5 ns, at worst `access_addr[0]` into `read_hold[15]` (t26: -0.345 ns, TNS -12.4 ns) | check-flat-timing on q12 and o4, 63e3b79 |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.097 ns; `desman_lmu` +0.073 ns | q12, o4 sign-off |
| | | flat across both levels: +0.022 ns (t26: -0.014 ns) | check-flat-timing on q12 and o4, 63e3b79 |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +10.05 ns, hold +0.097 ns; `desman_lmu` shift: setup +5.50 ns, hold +0.073 ns | q12, o4 sign-off |
| `cmd_ready` output budget | 2.5 ns | `desman_lmu`: +0.029 ns, from `h_bank[19]` (t26: -0.173 ns) | o4 sign-off, 63e3b79 |
| static IR drop | 1.5% per level | `lmu_quad` 0.08%; `desman_lmu` 0.69% (8.3 mV, an estimate with the partitions as abstracts), fed at the strap ends only, with 6 um TopMetal2 straps (t18 read 1.518% with 2.2 um) | q12, o4 sign-off |
| idle cell power | at most 15% of full load | 11.6% (23.3 of 201.1 mW, final netlists with extracted parasitics) | check-idle-power on q12 and o4, 63e3b79 |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 17 outside, worst ratio 1.120; `desman_lmu`: 336 outside, worst 1.319 (t26: 114, worst 0.897) | check-correlation on q12 and o4, 63e3b79 |
| routed setup failures on endpoints that met the placement margin | none | `lmu_quad`: none; `desman_lmu`: 6 endpoints (t21's route: 59) | check-margin-endpoints on q12 and o4, 63e3b79 |
| scan shift through every chain | every chain | four partition chains of 594-595 flops and seventeen top chains pass on the final netlists | check-scan on q12 and o4, 63e3b79 |
| clock balance across partitions | within 0.1 ns | passes at both corners on the final layouts | check-clock-tree on q12 and o4, 63e3b79 |
| throughput | 71.68 Gb/s | 71.689 Gb/s | bench `test=workload`, 003b8f2 |
| DRC, LVS, antennas | clean | `lmu_quad` and `desman_lmu` clean; the antenna stage ran as the flow has it, in one session (o4: 232, 7, 1 and 0 nets left) | q12, o4 sign-off |
| partition utilization | 52% at the floorplan, within 2 points | 51.98% at the floorplan; 55.07% routed, reported beside it | check-floorplan-sizes on o4's databases, 63e3b79 |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes on o4, 63e3b79 |
| electrical (capacitance, slew, fanout) | Liberty limits | `lmu_quad` passes; `desman_lmu` passes (t24: 8 read return registers over, up to 340.0 fF) | q12, o4 sign-off |
| cells | 72,000; 14,000 a partition, 16,000 top | 14,189 a partition; top 52,554 placed (33,154 logic cells in sign-off's count); 109,310 placed in all | q12, o4 sign-off |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC of both levels | every view of both levels read back (the partition's SPEF copied from sign-off, which `make handoff` now does) | handoff-readback on o4's views |

## Status

**Not signed off.** The partition `lmu_quad` gives SIGNOFF PASS (q12, rebuilt with the same figures by o4).
The top `desman_lmu` gives SIGNOFF OPEN on o4, with slack alone open.

Closed: DRC, LVS, antennas, routing, IR drop, electrical, equivalence with the RTL and the synthesized
netlist, crossings, clocks, power, the bench and the `cmd_ready` output budget at both levels, flat hold,
idle power, scan shift, clock balance, channels and throughput.

Open, each with a row in `signoff/pending` (the own checks under keys without a colon):

- `desman_lmu` setup at the slow corner: -0.416 ns on 33 endpoints, from the register port's `access_addr`
  through the pattern table into `read_hold`, and from `cmd_pattern` through the table into `h_bank`.
- Own checks: flat setup (-0.542 ns), correlation at both levels, and the top's margin endpoints (6).
- Size: the top is far over its plan of 16,000 cells, so the design is larger than 72,000 cells in all.

The history behind these figures, the runs that were tried and why main builds what it builds are in
`runs/history.rst`.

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` at each level and the own checks; `SIGNOFF_ARGS` passes options such as `--record` to both runs (about 2 h 20 min in o4) |
| `make handoff` | after `make signoff`: both levels' GDS, LEF, Liberty per corner, netlist, sign-off SPEF per corner and SDC of each mode in `build/handoff` |
| `make handoff-readback` | reads every hand-off view back once (`make handoff-readback-case` shows it failing on a cut LEF) |
| `make model` | the Murphi models (needs the Debian package `rumur`; outside CI) |

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` on the RTL and bench; the partition's
flow through global placement with the project's gate (unconstrained endpoints, constraints that match
nothing, illegal macros, unconnected supplies); the floorplan and scan target check on the placed
partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist.
