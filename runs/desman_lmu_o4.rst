desman_lmu: register port beside the north band, tree spread, runs w1, w2, v and o4
===================================================================================

Every run here is a new top from synthesis on a new machine, except w2 and v, which run the stage of the
filler cells (routed ECO and antenna stage) on the detailed route of w1 and o4. The partition is q12's, as
rebuilt by ``make`` on this machine (SIGNOFF PASS, setup +0.189 ns, hold +0.097 ns, q12's figures).

Register port beside the north band (w1)
----------------------------------------

Every failing register endpoint of t26 ran from the register port's ``access_addr`` through the pattern
table in the north band and back into ``read_hold``. The register port's region (``u_reg_port``,
``u_core_reset`` and the status drivers) stood at the spine's west edge, centred on the west channel's
mouth at mid-height, so each of those paths crossed from there to the band and back. ``regions.tcl`` now
takes ``TOP_WEST_ALIGN``: ``channel`` gives the old region, ``upper`` centres it on the band of the command
port, pattern table and scheduler (commit 55d8460; ``upper`` from e4b5e3c). The pins stay at the channel's
mouth; the register side runs at 25 MHz.

w1 ran the top with ``upper`` from synthesis, with the partition views of this machine's first
``make signoff`` (at efa3ad2, stopped once the partition was built). Its region came out 100.32 x 374.22 um
at 44%, from y 1,266 to 1,641 um, beside the band (y 1,070 to 1,837 um). The placed review read on w1 and
on t21's placement as rebuilt by that run:

=================================================  ====================  ====================
placed review (slow, ideal clocks)                 t21's placement       w1
=================================================  ====================  ====================
setup WNS, TNS, failing endpoints                  -0.240, -21.5, 318    -0.096, -1.8, 54
command pins to H                                  -0.124 ns             -0.040 ns
H to ``cmd_ready``                                 -0.171 ns             -0.047 ns
into the partitions                                -0.177 ns             -0.056 ns
fences at the first legalization                   released (DPL-0017)   held
RUDY tiles over 100%, north / middle / south       117 / 1,250 / 87      200 / 1,223 / 3
=================================================  ====================  ====================

After the tree and its repair w1 read -0.018 ns; global routing (wirelength 6.47 m against 6.88 m, Metal2
at 49.5% against 54.9%) ended its repair at +0.014 ns with one hold endpoint to repair (t21's placement:
-0.117 ns, 296). The detailed route converged, and the routed ECO of that commit (t26's) read -0.856 ns,
TNS -71.8 ns, on the routed database (t21: -0.935 ns, TNS -101.6 ns), ended its repair at +0.080 ns by its
estimate, and read -0.419 ns, TNS -5.58 ns, once routed and extracted (t26: -0.274 ns, TNS -2.31 ns). w1
was stopped in its antenna stage and not taken through sign-off.

Its worst path, read from the ECO's database and extraction, ran from ``access_addr[3]`` through
``fanout_tree_71614701``, a ``sg13g2_buf_8`` of the ECO's select tree driving 549 fF to seven loads, a
``nand2_2`` on 265 fF (1.16 ns), and an ``o21ai_1`` on 92 fF (1.19 ns) into a table word's clock gate,
whose clock arrives 1.2 ns before the register port's: -0.419 ns. ``cmd_ready`` read -0.211 ns.

Group order
-----------

A one-shot run of the same commit from another folder (o2, stopped) wrote the same floorplan log as w1
but a different database at ``2_4_floorplan_pdn``, and its tree read -0.076 ns where w1's read -0.018 ns.
``regions.tcl`` deduplicated the register port's cells with ``lsort -unique`` on their handles, so they
joined their group in the order of their memory addresses. The list now keeps the database's order (commit
ca146d4); two clones of that commit in folders of different path lengths then wrote the same
``2_4_floorplan_pdn`` database (sha1 9dea7d26858c). w1's layout is therefore not what the committed flow
builds.

Tree spread (w2)
----------------

``fanout_tree.tcl`` placed each leaf at its cell's origin (a partition pin up to a partition's height
away) and sized its levels by count. Commit 63e3b79 places leaves at their pins (72dc628 again) and, where
a group of one level spans more than ``TOP_ECO_FANOUT_SPREAD`` (400 um, half perimeter), cuts it further,
the widest first, where the two halves' spans add up to the least, up to eight groups a level. A probe
built the trees on t21's placement (this machine's rebuild) and read the nets of the tree buffers named at
the top of the hierarchy (24 to 35 of about 1,120; the rest are named inside the pattern table and were not
read): those over 400 um went from 20 (origins) and 30 (pins alone) to 13, the widest left being the root
buffers beside far registers.

w2 ran the stage of the filler cells with that ECO on w1's detailed route. The trees left the routed
database at -1.177 ns before the repair (w1: -0.856 ns), the repair ended at +0.080 ns as w1's did, and
once routed and extracted the ECO read -0.187 ns, TNS -0.97 ns (w1: -0.419 ns, TNS -5.58 ns). The antenna
stage read 253, 4 and then 0 nets. Its finishing step, called as the flow's ``finish`` target in a folder of
copied results, found a prerequisite newer than the synthesized netlist and began the flow again from
synthesis; it was stopped there, so w2 has no GDS and was not taken through sign-off. Its worst paths by the ECO's extraction: ``access_addr[1]`` into a word's clock
gate (-0.187 ns; a ``nor2_2`` on 229 fF and again an ``o21ai_1`` on 88 fF), ``cmd_ready`` (-0.17 ns) and
``read_hold`` (-0.14 ns).

Sizing-only later rounds (trial)
--------------------------------

A second ECO round with the design repair stopped on RSZ-0074 in t18 and t19. Commit adf1e42 lets rounds
after the first run ``repair_timing`` with the moves of ``TOP_ECO_LATER_SEQUENCE`` (``sizeup,swap``) on the
extracted wires of the round before, followed by the hold repair, legalization, routing and extraction as
in the first. A trial on w2's ECO result (before its antenna stage, 6 threads) resized 73 cells and routed
253 nets again; it estimated +0.130 ns and read -0.155 ns, TNS -0.44 ns, once routed and extracted
(-0.187 ns, TNS -1.01 ns before). The new worst path, ``h_write`` into ``ctl_clk_en[1]``, had been at
+0.160 ns: two ``nand3_1`` of the register port on it drove 9 and 17 fF more after their loads were resized
and routed again. ``TOP_ECO_ROUNDS`` stayed 1; run v tested two rounds on o4's route.

One-shot ``make signoff`` at 63e3b79 (o4)
-----------------------------------------

o4 is ``make signoff SIGNOFF_ARGS="--record -j 10"`` from a clean clone of main at 63e3b79 (the register
port beside the band, the group order kept, the tree spread), in a build folder of its own, followed by
``make handoff``. It started at 22:37 (UTC) beside w2 and v. Stage times (seconds, top): placement 228,
tree 172, global route 292, detailed route 1,281, routed ECO and antenna stage 2,666, finishing 138.

================================================  ==========================  ==========================
figure                                            t21's placement (rebuilt)   o4
================================================  ==========================  ==========================
placed review: setup WNS, TNS, failing endpoints  -0.240, -21.5, 318          -0.073, -0.6, 23
placed review: H to ``cmd_ready``                 -0.171 ns                   -0.046 ns
after the tree and its repair                     +0.029 ns (t21)             +0.010 ns
global route, end of its repair                   -0.117 ns                   +0.037 ns
routed database, ECO's extraction                 -0.935 ns, TNS -101.6 (t21) -0.954 ns, TNS -45.9
ECO repaired, its estimate                        -0.179 ns (t26's ECO)       -0.117 ns, TNS -0.16
ECO routed and extracted                          -0.274 ns, TNS -2.31 (t26)  -0.523 ns, TNS -8.38
================================================  ==========================  ==========================

The antenna stage read 232, 7, 1 and then 0 nets.

Sign-off of o4 reads SIGNOFF OPEN, with 28 checks passing and slack alone open: setup -0.416 ns, 33 of
14,964 endpoints, TNS -3.76 ns, at worst ``access_addr[0]`` into ``read_hold[15]``, then ``h_bank[17]``
from ``cmd_pattern[2]`` (-0.384 ns); ``cmd_ready`` meets its budget (+0.029 ns, from ``h_bank[19]``; t26:
-0.173 ns); hold +0.073 ns (fast); shift setup +5.50 ns; IR drop 0.69%; 52,554 placed cells; wire length
5.48 m (t26: 5.87 m); DRC, LVS, antennas and electrical pass. The partition's sign-off repeated q12's
figures (SIGNOFF PASS). By the ECO's extraction the worst path ran from
``access_addr[0]``: its root buffer (``sg13g2_buf_16``, beside the register, 468 um from the centre of the
tree's leaves) drove 1,024 fF to the eight first-level groups, which spread from the partitions' pins to the
table, and the wire to the far groups took 0.98 ns; then a decoder ``nand2_2`` on 345 fF (1.25 ns) into
``read_hold[15]``. The spread keeps each group inside 400 um, but every group still hangs on one root net.
The second class, ``cmd_pattern`` into ``h_bank``, runs through strength-1 gates of the table
(``o21ai_1``, ``nand3_1``) on 28 to 34 fF each after a tree of ``sg13g2_buf_16``.

Two rounds on o4's route (v)
----------------------------

v ran the stage of the filler cells on o4's detailed route with ``TOP_ECO_ROUNDS = 2`` (commit adf1e42,
12 threads, as o4). Its first round repeated o4's figures to the digit. The second resized 251 cells,
routed 978 nets again, estimated -0.124 ns (TNS -0.55 ns) and read -0.607 ns, TNS -7.51 ns, once routed and
extracted (after the first round: -0.523 ns, TNS -8.38 ns), and read -0.466 ns at sign-off, 27 endpoints,
TNS -4.51 ns (o4: -0.416 ns, 33, TNS -3.76 ns). The change was therefore reverted; main's flow files are
again those of 63e3b79.

Own checks of o4
----------------

``make signoff`` ran ``make -k checks`` to its end (00:56, 2 h 19 min after the start) and returned 2, since
some checks fail; ``make handoff`` then wrote both levels' GDS, LEF, Liberty for each corner, netlist,
SPEF and SDC (exit 0, 01:01).

==================================  ===========================  ===========================
check                               t26 (earlier floorplan)      o4
==================================  ===========================  ===========================
flat setup (slow)                   -0.345 ns, TNS -12.4 ns      -0.542 ns, TNS -23.5 ns
flat hold (fast)                    -0.014 ns, fails             +0.022 ns, passes
idle power                          11.7%                        11.6%, passes
correlation, top, outside 5%        114 of 500, worst 0.897      336 of 500, worst 1.319
margin endpoints, top               59 (t21's route)             6
reset, scan, clock tree, channels   pass                         pass (channels 24.78 um)
partition utilization               55.07%, fails                55.07%, fails
==================================  ===========================  ===========================

The flat setup's worst path is sign-off's own worst, ``access_addr[0]`` into ``read_hold[15]``; the flat
figure reads 0.13 ns worse than sign-off here (0.21 ns on t26); the cause was not traced.

Where this leaves the flow
--------------------------

Main keeps the register port beside the north band, the group order and the tree spread (o4's flow) and
one ECO round. Between runs of one flow the routed ECO's outcome moved by 0.34 ns (w2 against o4, from
-0.187 to -0.523 ns by its own extraction), while the stages up to global routing improved on every
figure. The next step is in the select trees: a first level whose groups sit far apart (the partitions'
pins against the table) needs more than one root net, or repeaters on it.

Binary splits of wide trees (trial, stopped)
--------------------------------------------

A trial on o4's route split every tree level whose leaves spanned more than 800 um in two, with the cut
of ``fanout_tree.tcl`` that minimizes the two halves' spans, before the spread rule. It was stopped in the
tree step after 30 minutes: the tree of ``cmd_pattern[1]`` took 508 buffers for 358 loads. The likely
cause, by reasoning and not traced, is that the cut can peel off a single far leaf and leave the rest as
wide as before, level after level. The same cut serves
the spread rule of main's flow, where it is bounded by eight groups a level; no sign-off figure came from
the trial, and its code was not committed.
