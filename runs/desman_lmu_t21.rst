desman_lmu: cluster bands, select fanout trees and runs t21 to t23
====================================================================

Where t20's pattern reads stood
-------------------------------

t20's sign-off layout was read again in OpenROAD (sign-off's final database and slow SPEF, the functional
SDC, slow libraries only). The pattern table's 13,735 cells lay between 329 and 1,089 um from the die's
south edge, inside a cluster fence that reached from 325 to 1,837 um, and ``h_bank`` between 616 and 945 um.
The ``cmd_pattern`` pins stand at the north edge (1,847 um), so the worst read path ran 1.2 mm south to the
table and back up to ``h_bank``:

==============================================  ==========
part of ``cmd_pattern[2]`` to ``h_bank[10]``    slow delay
==============================================  ==========
port to the table's first gate, 14 buffers      2.14 ns
table read, 7 gates                             1.52 ns
slack                                           -0.231 ns
==============================================  ==========

The tree of ``cmd_pattern[2]`` had 452 buffers and inverters and reached its 1,950 gate inputs 6 to 18 of
them deep; a tree of fanout 8 needs 4. Removing its buffers in the routed ECO and letting the design repair
build the trees again (trial on t20's route, 727 buffers removed) gained nothing: ``h_bank`` read -0.129 ns
after the repair, against -0.141 ns without it. The repair builds one chain of fanout buffers at a time.

Two fence bands
---------------

``flow/desman_lmu/regions.tcl`` now gives the units of ``TOP_UPPER_UNITS`` (command port, pattern table,
scheduler) a fence of their own along the north edge, 767 um deep, above the rest of the cluster (forward
stages and return port, down to 321 um), both at 45%. The ORFS legalization found no site for
``u_return_port/_08621_`` in the lower band (DPL-0017), with the groups' cells at 47.5% and 48.9% of their
fences and no 100 um bin of the spine above 63%. Trials with a two-row gap between the bands and with one
merged fence were meant to narrow this down, but the script left the old fence boxes in place, so they
tested nothing. The first legalization therefore runs in a hook of its own (``place_legalize.tcl``), which
releases the fences where it fails, as the placement repair already did.

Placement figures (ideal clocks, placement parasitics, read by the same script on both placed databases):

==================================  ==========  ==========
class (worst path)                  t20         t21
==================================  ==========  ==========
``cmd_pattern`` to ``h_bank``       -0.534 ns   -0.119 ns
``cmd_addr`` to ``h_addr_equal``    -0.318 ns   -0.124 ns
``h_bank`` to ``cmd_ready``         -0.537 ns   -0.171 ns
top to partition inputs             -0.516 ns   -0.177 ns
failing endpoints                   2,109       318
==================================  ==========  ==========

Run t21
-------

t21 runs the top from its floorplan on commit 9e31110, with t20's synthesis and t20's routed ECO.

==============================  ==========================================  =====================================
stage                           t20                                         t21
==============================  ==========================================  =====================================
placed, after repair            -0.54 ns, TNS -436.1 ns                     -0.18 ns, TNS -16.7 ns; -0.24 ns once
                                                                            legal
after the tree and repair       -0.642 ns, TNS -194.0 ns                    +0.029 ns
global route, after repair      -0.365 ns, 1,983 endpoints, no overflow     -0.117 ns, 38 endpoints, no overflow
detailed route                  7 passes to 0, 21 minutes                   8 passes to 0 (36,284, 14,440,
                                                                            13,712, 1,415, 284, 58, 48, 0),
                                                                            22 minutes
routed, ECO's extraction        -1.516 ns, TNS -666.2 ns                    -0.935 ns, TNS -101.6 ns
ECO repaired (estimate)         -0.232 ns, TNS -1.32 ns                     -0.202 ns, TNS -2.30 ns
ECO routed again                -0.372 ns, TNS -13.7 ns                     -0.297 ns, TNS -7.11 ns
antenna stage                   31 nets, then 1, then 0                     98 nets, then 6, then 0
==============================  ==========================================  =====================================

The global route's wire length grew from 6.71 to 6.88 m. Sign-off of t21 (``--record``) reads SIGNOFF FAIL:
electrical fails and slack is open. DRC, LVS, antennas, routing, IR drop (0.68%), equivalence, crossings,
clocks, power and the bench pass.

===========================  ==================  ==================
sign-off figure              t20                 t21
===========================  ==================  ==================
setup WNS                    -0.240 ns           -0.295 ns
setup TNS, endpoints         -5.45 ns, 54        -2.48 ns, 31
``cmd_ready`` budget         -0.186 ns           -0.204 ns
hold (fast)                  +0.060 ns           +0.065 ns
capacitance misses (slow)    0                   8
IR drop, VDD                 0.759%              0.681%
placed cells (top)           53,692              53,903
===========================  ==================  ==================

Read in a slow-only session, 20 endpoints fail: 7 from ``cmd_pattern`` into ``h_bank``, 12 from the
register port's ``access_addr`` through the pattern table's other read into ``read_hold``, and
``cmd_ready``. The register port stayed at the west side at mid-height while the table moved north, and
``access_addr[5:0]`` selects that read as ``cmd_pattern`` selects the first. The capacitance misses are
read return registers (``rd_data[383]`` at 384.3 fF against 300 at the slow corner), which drive the 800 um
to their pins from the lower band; the ECO saw none of them over the limit.

Select fanout trees and capacitance step
----------------------------------------

``flow/desman_lmu/fanout_tree.tcl`` runs in the ECO's first round, after the early clock. Below each port
buffer of ``cmd_pattern`` and each ``access_addr`` register, it collects the gate inputs that the buffers
reach (an inverter is such a load, and its output gets a tree of its own), and hangs them again on a tree
built top down by bisection of their locations, at most 8 loads a buffer, with ``insert_buffer``. The old
buffers, left without loads, go by ``eliminate_dead_logic``. The capacitance step of the ECO now resizes
every driver above 75% of its limit among the 200 worst pins (a buffer to twice its strength, a cell of
strength 1 to 2), where it took buffers over the limit only.

Trials on t21's route (the ECO up to its repair, figures before the legalization):

=========================================================  ==========================  =========================
trial                                                      ECO repaired (estimate)     endpoints failing
=========================================================  ==========================  =========================
t21 as run                                                 -0.202 ns, TNS -2.30 ns     not counted
``cmd_pattern`` trees                                      -0.163 ns, TNS -0.30 ns     4; ``h_bank`` +0.347 ns
trees, and 70 ``h_bank``, ``h_write``, ``h_vector``        -0.256 ns, TNS -1.10 ns     20; ``cmd_ready``
registers clocked early beside their gates                                             -0.256 ns
=========================================================  ==========================  =========================

The early clock of the held command was dropped: each of its 25 clock nets got a buffer at its clock gate,
and the gates' weak outputs then drove several buffers each.

Run t22 ran the stage of the filler cells on t21's route with the ``cmd_pattern`` trees and the new
capacitance step (-0.179 ns, TNS -0.41 ns after the repair, 85 cells resized), and was stopped during its
detailed route once t21's sign-off had shown the ``access_addr`` paths.

Run t23
-------

t23 runs the stage of the filler cells on t21's routed database with the ECO of commit 142f7c9 (both select
trees, the new capacitance step), then finishing, views and sign-off. The stage took 43 minutes at 12
threads, since the ECO's detailed route started from 44,747 violations and took 10 passes.

===============================  =====================================  =====================================
ECO figure                       t21                                    t23
===============================  =====================================  =====================================
routed, ECO's extraction         -0.935 ns, TNS -101.6 ns               the same route
after the fanout trees           --                                     TNS -89.0 ns; 738 buffers
ECO repaired (estimate)          -0.202 ns, TNS -2.30 ns                -0.179 ns, TNS -0.35 ns; 85 cells
                                                                        resized near their capacitance limit
ECO routed again                 -0.297 ns, TNS -7.11 ns                -0.422 ns, TNS -4.36 ns
antenna stage                    98, 6, then 0 nets                     151, 10, then 4 nets after two rounds
===============================  =====================================  =====================================

Sign-off of the two-round layout showed the four antenna nets and was stopped. A third round ran on the
filled database in a session of its own (``antenna_eco.tcl`` with one round, the same script and thread
count as the stage) and left one net, ``net12095``, the scan enable of a clock gate clone of the skid, at a
ratio of 225.38 on Metal3. ``TOP_ANTENNA_ECO_ROUNDS`` is 3 from then on. The flow runs the third round in
the stage's own session, which was not run: its router starts from the same database but not from a freshly
read one, so its result can differ from t23's. Finishing, views and sign-off (``--record``) then ran on that
database.

Sign-off of t23 reads SIGNOFF FAIL: antenna fails (the net above, which had no row in
``signoff/pending`` yet), slack and electrical are open. DRC, LVS, routing, IR drop, equivalence with the
synthesized netlist and with the RTL, crossings, clocks, power and the bench pass.

===========================  ==================  ==================  ==================
sign-off figure              t20                 t21                 t23
===========================  ==================  ==================  ==================
setup WNS                    -0.240 ns           -0.295 ns           -0.294 ns
setup TNS, endpoints         -5.45 ns, 54        -2.48 ns, 31        -1.06 ns, 12
``cmd_ready`` budget         -0.186 ns           -0.204 ns           -0.230 ns
hold (fast)                  +0.060 ns           +0.065 ns           +0.066 ns
capacitance misses (slow)    0                   8                   8
antenna nets                 0                   0                   1
IR drop, VDD                 0.759%              0.681%              0.690%
placed cells (top)           53,692              53,903              53,493
===========================  ==================  ==================  ==================

Read in a slow-only session with sign-off's slow SPEF, t23 has 5 failing endpoints: 4 from ``access_addr``
into ``read_hold`` and ``h_vector`` to ``cmd_ready``. Every ``h_bank`` register meets setup on its inputs
now. On the ECO's own result, the worst ``access_addr`` path ran through the rebuilt tree into the table's
address decode, then through a second tree of ``sg13g2_buf_2`` fanout buffers below the decoded selects
(about 0.46 ns each, not rebuilt), and ended in a 0.74 ns gate driving the wire from the north band back to
the register port at mid-height. ``read_hold`` is also clocked 0.43 ns before ``access_addr``. The
capacitance misses are again read return registers (``rd_data[300]`` at 340.0 fF): the ECO resized 60 of
them to ``sg13g2_sdfrbpq_2`` (and 4 other flops and 21 buffers), but saw these 8 below 75% of their limit.
None of these was tried further in this run.

Run t24
-------

t24 is t23's filled database after a fourth antenna round, run as the third was (``antenna_eco.tcl`` with
one round, in a session of its own, 12 threads). It repaired ``net12095`` and left no net breaking a rule;
finishing, views and sign-off (``--record``) followed. ``TOP_ANTENNA_ECO_ROUNDS`` is 4 from then on (commit
6e40325), and the antenna row left ``signoff/pending``. The flow's four rounds in one session were not run.

Sign-off of t24 reads SIGNOFF OPEN, with slack and electrical open and every other check passing. Setup
(-0.294 ns, 12 endpoints, TNS -1.06 ns), ``cmd_ready`` (-0.230 ns) and the 8 capacitance misses read as on
t23. Hold +0.066 ns, IR drop 0.69%, 53,504 placed cells at the top. The own checks were not run again on
t24.

Run t25
-------

Two findings of t23 and t24 went into the routed ECO (commit 7715d2c):

- The worst ``access_addr`` path ran from the rebuilt tree into a decoder ``nand2`` and then through three
  ``sg13g2_buf_2`` fanout buffers in a row (about 1.2 ns). ``fanout_tree.tcl`` now also rebuilds the tree
  of every gate output that a select tree drives, one gate level down (``TOP_ECO_FANOUT_DEPTH`` 1).
- The 8 capacitance misses were read return registers 722 to 954 um from their port buffers. A slow-only
  reading of t24 with the ECO's last extraction put ``rd_data[201]`` at 208 fF, where sign-off read 333.7 fF
  after the antenna stage had added a diode to each of these nets and routed them again. The ECO now gives
  strength 2 (a 600 fF limit) to every strength-1 register whose wire spans more than 700 um from the
  register to its farthest load (``TOP_ECO_LONG_WIRE``), ahead of its repair.

A trial on t21's route, the ECO stopped after its repair (6 threads), built 1,131 tree buffers, resized
319 registers and ended at -0.179 ns, TNS -0.32 ns on 5 endpoints by the ECO's estimate, none of them from
``access_addr``. Run t25 then ran the stage of the filler cells on t21's routed database with 12 threads,
the flow's antenna stage with its four rounds in one session included, then finishing, the views one corner
a session, and sign-off. The ECO repeated the trial's figures to the digit. After its detailed route and
extraction it read -0.327 ns, TNS -2.41 ns (t23: -0.422 ns). The antenna stage left 175, 11, 1 and 0 nets
after its four rounds.

The first sign-off of t25 read FAIL on the electrical pending row alone: every electrical item passed, at
worst ``input4388/X`` at 265.1 fF against 300, so the row left ``signoff/pending``. The sign-off run again
without it (``--out build/signoff/desman_lmu_t25``, ``--record``) reads SIGNOFF OPEN, with 29
checks passing and slack alone open.

===========================  ==================  ==================
sign-off figure              t24                 t25
===========================  ==================  ==================
setup WNS                    -0.294 ns           -0.250 ns
setup TNS, endpoints         -1.06 ns, 12        -1.39 ns, 13
``cmd_ready`` budget         -0.230 ns           -0.174 ns
hold (fast)                  +0.066 ns           +0.061 ns
capacitance misses (slow)    8                   0
antenna nets                 0                   0
IR drop, VDD                 0.690%              0.691%
placed cells (top)           53,504              53,422
===========================  ==================  ==================

The failing endpoints of t25 at sign-off, in its slow setup report: ``cfg_write`` into the enable of
``g_word[41]``'s clock gate (-0.250 ns), ``access_addr[3]`` and ``access_addr[0]`` into ``read_hold``
(-0.235 ns at worst) and ``h_vector`` to ``cmd_ready`` (-0.174 ns). Both register-port paths cross the
distance between the register port, at mid-height on the west side, and the pattern table in the north
band twice. On the ``access_addr[3]`` path the register's output drives 235 fF (0.88 ns) to the root of
its tree, the rebuilt trees below the decoder now cost 0.26 to 0.35 ns a level, and a ``nand2_2`` drives
155 fF (0.76 ns) on the way back. On the ``cfg_write`` path a ``nand3_1`` (1.52 ns) and an ``o21ai_1``
(1.24 ns) drive about 100 fF each into the gate's enable. Moving the register port's region next to the
north band would take a run from the floorplan, which was not started here.

Run t26
-------

t25's failing paths went into two more steps of the routed ECO (commit 272ac77):

- ``access_addr[3]`` (``sg13g2_sdfrbpq_2``) took 0.88 ns to drive 235 fF from the register port to its tree
  in the north band. ``fanout_tree.tcl`` now puts a ``sg13g2_buf_16`` beside the driver of a level-0 tree
  whose leaves centre more than 200 um away (``TOP_ECO_FANOUT_NEAR``). On t21's route it did so for the six
  ``access_addr`` registers (236 to 949 um) and for one inverter of ``access_addr`` in the pattern table,
  which the tree treats as part of its level 0 (427 um).
- ``cfg_write``'s path to ``g_word[41]``'s clock gate ran through a ``nand3_1`` (1.52 ns) and an
  ``o21ai_1`` (1.24 ns), each on about 100 fF, and check-correlation read it 0.90 ns slower with extracted
  wires than with placement estimates. Gates of strength 1 whose wire spans more than 200 um now take
  strength 2 as well (``TOP_ECO_LONG_WIRE_GATE``), buffers and clock gates aside.

No trial came first. t26 ran as t25 did: the stage of the filler cells on t21's routed database (12
threads), finishing, the views one corner a session, sign-off (``--record``), the picture and
``make -k checks``. The ECO resized 463 registers and gates on long wires (t25: 319 registers), built 1,138
tree buffers and ended its repair at -0.179 ns, TNS -0.35 ns by its estimate. After its detailed route and
extraction it read -0.274 ns, TNS -2.31 ns (t25: -0.327 ns, TNS -2.41 ns). The antenna stage left 158, 9
and 0 nets.

Sign-off of t26 reads SIGNOFF OPEN, with 29 checks passing and slack alone open:

===========================  ==================  ==================  ==================
sign-off figure              t24                 t25                 t26
===========================  ==================  ==================  ==================
setup WNS                    -0.294 ns           -0.250 ns           -0.139 ns
setup TNS, endpoints         -1.06 ns, 12        -1.39 ns, 13        -0.42 ns, 6
``cmd_ready`` budget         -0.230 ns           -0.174 ns           -0.173 ns
hold (fast)                  +0.066 ns           +0.061 ns           +0.058 ns
capacitance misses (slow)    8                   0                   0
IR drop, VDD                 0.690%              0.691%              0.691%
placed cells (top)           53,504              53,422              53,394
===========================  ==================  ==================  ==================

All 6 failing register endpoints of t26 are ``read_hold`` bits, from ``access_addr[0]`` and
``access_addr[1]``; the ``cfg_write`` path no longer fails. On the worst, ``access_addr[0]`` to
``read_hold[9]`` (-0.139 ns), the register now drives its buffer in 0.39 ns, the trees down to the
decoded selects take 2.1 ns, the read's gates 1.9 ns, and two cells at the end take most of what is
left: a ``nand2_2`` of the table driving 121 fF back towards the register port (0.60 ns) and an
``a22oi_1`` of the register port (0.54 ns). ``read_hold`` is clocked 0.44 ns before ``access_addr``,
whose clock passes the register port's access clock gate. ``cmd_ready`` (-0.173 ns from ``h_vector``)
was not worked on in t25 or t26.

Own checks
----------

``make -k checks`` ran on q12 with t21, t23, t25 and t26, each after its sign-off. t21, t23 and t25:

==================================  ===========================  ===========================  ===========================
check                               t21                          t23                          t25
==================================  ===========================  ===========================  ===========================
flat setup (slow)                   -0.430 ns, TNS -18.2 ns      -0.495 ns, TNS -24.4 ns      -0.367 ns, TNS -17.9 ns
worst into a partition              -0.321 ns (``u_quad0``)      -0.495 ns (``u_quad0``)      -0.357 ns (``u_quad1``)
flat hold (fast)                    -0.008 ns (``cmd_addr[90]``) +0.000 ns                    -0.013 ns (``cmd_wdata[56]``)
idle power                          11.5%                        11.7%                        11.7%
correlation, top, outside 5%        103 of 500, worst 0.885      92 of 500, worst 0.900       89 of 500, worst 0.869
margin endpoints, top               59                           59 (t21's route)             59 (t21's route)
reset, scan, clock tree, channels   pass                         pass                         pass
partition utilization               55.07%, fails                55.07%, fails                55.07%, fails
==================================  ===========================  ===========================  ===========================

On t23 the worst flat misses ran from the top's registers into the partitions' input registers, which the
top's sign-off times against the partition's Liberty view and finds met; they had grown from t20
(-0.345 ns). On t25 the worst flat path is sign-off's own worst ``access_addr`` path into ``read_hold``
(-0.367 ns flat), and the worst into a partition is -0.357 ns. The flat hold miss of t25, ``cmd_wdata[56]``
into ``h_wdata[56]``, reads +0.061 ns at sign-off, where the partitions are timed by their Liberty views;
the clock arrival at ``h_wdata[56]`` in the two analyses was not compared. The paths into the partitions
were not analysed further.

On t26: flat setup -0.345 ns, TNS -12.4 ns, at worst ``fwd_lanes[15]`` into ``u_quad1`` (the worst into
the other partitions -0.193 to -0.290 ns); flat hold -0.014 ns, TNS -0.027 ns, again ``cmd_wdata[56]`` into
``h_wdata[56]``; idle power 11.7%; correlation at the top 114 of 500 paths outside 5%, worst 0.897; margin
endpoints 59 (t21's route); partition utilization 55.07%, failing; reset, scan, clock tree and channels
(24.78 um) pass.
