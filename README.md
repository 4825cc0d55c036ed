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

![desman_lmu routed, run t20](runs/pictures/desman_lmu_routed_t20.png)

The top as routed in run t20 (3,083.52 x 1,848.42 um): the four partitions with the west pair mirrored and
the 1,150 um spine between them, command and read pins on the north edge, the register port's wires in the
west channel.

The RTL of both levels is frozen at commit 003b8f2. The spine was widened from 850 to 1,150 um after
run t16, with the RTL unchanged (see the plan's floorplan and the design review).

**Status: not signed off.** The partition `lmu_quad` gives SIGNOFF PASS (q12). The top `desman_lmu` gives
SIGNOFF OPEN on run t20: every check passes (DRC, LVS, antennas, routing, IR drop, electrical, equivalence
with the RTL and the synthesized netlist, crossings, clocks, power, the bench) except setup at the slow
corner: -0.240 ns on 54 of 14,962 endpoints (TNS -5.45 ns), 49 of them on the inputs into the held command, and the
`cmd_ready` output budget, -0.186 ns. Each miss is listed under Open items and in `signoff/pending`.

## Results

Targets are the specification's. Each figure names the run and the commit behind it. Runs are described in
`runs/index.rst`. Sign-off figures come from the `signoff` command; the others from the project's own
checks (`make checks`).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns | `lmu_quad`: setup slack +0.189 ns | q12 sign-off, 02b294a |
| | | `desman_lmu`: -0.240 ns, 54 of 14,962 endpoints, TNS -5.45 ns (the command pins into the held command's `h_addr_equal` and `h_bank`), after the routed ECO with the pass settings read pointer clocked early (t19: -0.547 ns, 1,648 endpoints) | t20 sign-off, 91341ab |
| | | flat across both levels: -0.345 ns, TNS -16.2 ns; into the partitions at worst -0.272 ns (`u_quad1`) | check-flat-timing on q12 and t20 |
| hold, fast corner | slack >= 0 | `lmu_quad` +0.097 ns; `desman_lmu` +0.060 ns | q12, t20 sign-off |
| | | flat across both levels: +0.029 ns | check-flat-timing on q12 and t20 |
| register clock, scan shift | 25 MHz | `lmu_quad` shift: setup +10.05 ns, hold +0.097 ns; `desman_lmu` shift: setup +4.90 ns, hold +0.060 ns | q12, t20 sign-off |
| `cmd_ready` output budget | 2.5 ns | `desman_lmu`: -0.186 ns, from `h_bank[56]` (t19: -0.074 ns) | t20 sign-off, 91341ab |
| static IR drop | 1.5% per level | `lmu_quad` 0.08%; `desman_lmu` 0.76% (9.1 mV), fed at the strap ends only, with 6 um TopMetal2 straps (t18 read 1.518% with 2.2 um) | q12, t20 sign-off |
| idle cell power | at most 15% of full load | 10.8% (22.0 of 203.2 mW, final netlists with extracted parasitics) | check-idle-power on q12 and t20 |
| placement against extracted delay, 500 worst paths | within 5% | `lmu_quad`: 17 outside, worst ratio 1.120; `desman_lmu`: 95 outside, worst 0.869 | check-correlation on q12 and t20 |
| routed setup failures on endpoints that met the placement margin | none | `lmu_quad`: none; `desman_lmu`: 47 endpoints (before the ECO) | check-margin-endpoints on q12 and t20 |
| scan shift through every chain | every chain | four partition chains of 594-595 flops and seventeen top chains pass on the final netlists | check-scan on q12 and t20 |
| clock balance across partitions | within 0.1 ns | passes at both corners on the final layouts | check-clock-tree on q12 and t20 |
| throughput | 71.68 Gb/s | 71.689 Gb/s | bench `test=workload`, 003b8f2 |
| DRC, LVS, antennas | clean | `lmu_quad` and `desman_lmu` clean (t20: no antenna net, 2,401 diodes) | q12, t20 sign-off |
| partition utilization | 52% | 52.0% at placement, 55.07% final (outside the 2% tolerance) | check-floorplan-sizes on q12 |
| channels | at most 25 um | 24.78 um | check-floorplan-sizes on t20 |
| cells | 72,000; 14,000 a partition, 16,000 top | 14,189 a partition; top 53,692 placed (33,154 logic cells in sign-off's count); 110,448 placed in all | q12, t20 sign-off |

Size. `REQ_DEPTH` is 6, the depth of the range 2 to 6 that comes nearest 14,000 cells per partition: every
depth synthesizes below it (5,067 cells at 2 and 6,378 at 6 in a first generic mapping; 9,374 mapped to
SG13G2 at 6). After scan, ties, clock tree and hold repair the routed partition has 14,189 cells. The top is
far over its plan: 22,466 cells after generic synthesis (the pattern table alone 6,087 and the return port
7,728), 35,893 mapped and 53,692 after repair, clock tree, hold cells, diodes and the routed ECO (t20). The design therefore
misses the planned split of 16,000 and 4 x 14,000 and is larger than 72,000 in all.

## Open items

- `desman_lmu` setup: -0.240 ns at sign-off (t20), 54 endpoints, TNS -5.45 ns. 49 are the held command's
  input registers: `cmd_pattern` through the pattern table's read into `h_bank` (42) and `cmd_addr` through
  the address compares into `h_addr_equal` (7); the other five are three enables of the output register's
  clock gates from `skid_count`, `cmd_ready` and `ctl_clk_en` (read with sign-off's slow SPEF). `h_bank`
  also starts the worst paths to `cmd_ready` (-0.186 ns against its 2.5 ns budget) and to `ctl_clk_en`, so
  its registers miss on both sides (down to -0.23 ns into them and -0.16 ns out of them) and no clock offset
  can help them. The north pin field that spans the whole spine lengthens these input paths (design review
  row 18). The routed ECO runs one round; a second stops in its design repair (RSZ-0074), also in a session
  of its own.
- Own checks on q12 and t20: flat timing (setup -0.345 ns, TNS -16.2 ns; -0.272 ns into `u_quad1`),
  correlation at both levels (17 and 95 of 500 paths outside 5%), the margin endpoints at the top (47) and
  the partition's final utilization (55.07%) fail their targets.
- The north pin field spans the whole spine (design review row 18): squeezed to 830 um in t19, it left
  cluster registers without a legal site after the placement repair.
- In t19 and t20 the legalization after the placement repair found no site inside the cluster fence, and the
  fences were released there, one stage earlier than the flow otherwise does.
- The register port's output buffers on the west edge drive about 1 mm of channel wire each; the worst,
  `output5658`, reads 299.7 fF at the slow corner against its 300 fF limit (t20). The routed ECO upsizes a
  buffer over its limit, but only by its own extraction before the ECO's rerouting.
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
