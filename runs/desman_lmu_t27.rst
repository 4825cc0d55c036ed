desman_lmu: late clock for read_hold, second setup pass and runs t27, t28 and o1
=================================================================================

All runs here start from t21's routed database, as t23 to t26 did, except o1, which is ``make signoff``
from a clean checkout. Trials stop the routed ECO after its repairs, before legalization and routing, and
report its own estimate (global-route parasitics for changed nets, the ECO's extraction elsewhere); they
ran at 6 threads.

Late clock for ``read_hold``
----------------------------

On t26 all six failing register endpoints were ``read_hold`` bits, and ``read_hold`` hung on the ungated
tree of the top's registers, clocked at 2.66 ns at the slow corner, while ``access_addr``, which starts
those paths, sits behind the access clock gate at 3.10 ns: the capture clock came 0.44 ns before the
launch clock. The paths from ``read_hold`` go to the register side's read data under the crossing's
maximum delay, with 5.98 ns of slack on t26. ``late_clock.tcl`` (commit 7b6f54b) therefore puts up to three
``sg13g2_buf_2`` in series in front of the group's clock pins on each of their clock nets, until their
latest slow arrival is the requested 0.35 ns over the latest before (``TOP_ECO_LATE_CLOCK``). Paths from
``access_addr`` were not moved earlier: a buffer on the weak clock gate's output loads the gate, as t19's
and t21's trials on the command port's registers showed.

Trial 27 on t21's route: 32 ``read_hold`` registers on 13 clock nets got three buffers each (each buffer
about 0.1 ns). After the repairs the ECO read ``read_hold``'s worst path at +0.324 ns (capture clock
3.012 ns, launch 3.126 ns) and hold into ``read_hold`` at +0.032 ns (the scan connection from
``cfg_return_data[0]``, after the hold repair). Its worst paths were then ``cmd_ready`` from ``h_write``
(-0.178 ns) and three ``settings_read`` paths into ``rd_data``; TNS -0.31 ns.

Second setup pass
-----------------

The ECO's setup repair runs with pin swaps and buffer removal off. Trial 28 ran ``repair_timing`` once more
after trial 27's repairs with the moves ``unbuffer,sizeup,swap,buffer,clone,split``: -0.178 to -0.044 ns,
and the fast corner's hold fell to -0.120 ns, since that pass came after the hold repair. In the flow the
pass comes between the first setup pass and the hold repair (``TOP_ECO_SETUP_SEQUENCE``, commit 6313e39).
Trial 29 placed it so: the first pass ended at -0.101 ns, the second at +0.034 ns (91 cells resized, 18
buffers added, 103 pin swaps), and after the hold repairs, which read each mode's SDC again, the estimate
stood at -0.044 ns, on ``cmd_ready`` from ``h_write`` alone. Trial 30 moved the capacitance upsizing ahead
of the setup passes and ended at the same -0.044 ns, so that change was not kept. Where the last 0.078 ns
went was not traced.

Run t27
-------

t27 ran 7b6f54b's ECO (late clock, no second pass) on t21's route at 8 threads, then the antenna stage,
finishing, the views one corner a session, sign-off (``--record``), the picture and ``make -k checks``. The
ECO changed 2,267 cells, routed 4,344 nets again, and read -0.441 ns, TNS -3.70 ns, after its extraction
(t26: -0.274 ns). The antenna stage left 156, 10 and 0 nets.

Sign-off of t27 reads SIGNOFF OPEN, slack alone open: setup -0.544 ns, 29 of 14,962 endpoints, TNS
-5.59 ns; ``cmd_ready`` -0.212 ns from ``h_vector``; hold +0.045 ns; IR drop 0.69%; 53,406 placed cells.
The late clock did what it was meant to: ``read_hold[10]`` is clocked at 2.97 ns (3.10 ns for
``access_addr[3]``). The data path grew instead. Its worst, ``access_addr[3]`` to ``read_hold[10]``, runs
through ``fanout_tree_71715531``, a ``sg13g2_buf_8`` of the ECO's fanout tree driving 636 fF (0.48 ns) to
eight loads spread from u_quad3's ``cfg_lane[0]`` pin at y 508 um to pattern table inputs at y 1,259 to
1,293 um, and then an ``inv_1`` (0.86 ns) and a ``nor2_2`` on 161 fF (0.94 ns).

Leaves at their pins
--------------------

``fanout_tree.tcl`` took each leaf's place from its cell's origin. For a partition pin that is the
partition's corner: u_quad3's ``cfg_lane[0]`` stood at y 11 um instead of 508 um, u_quad2's at 936 um instead
of 1,433 um, so the bisection grouped them with the table's loads. The tree now takes a leaf's pin position
(commit 72dc628). t21's and t26's trees were built the same way, so their ``access_addr`` misses may share
this cause; that was not checked.

Run t28
-------

t28 ran 72dc628's ECO (late clock, second setup pass, leaves at their pins) on t21's route at 8 threads,
then the antenna stage, finishing, the views and sign-off; its own checks were stopped unfinished. The ECO
ended its repairs at -0.015 ns by its estimate, changed 2,327 cells, routed 4,557 nets again and read
-0.311 ns, TNS -2.20 ns, after its extraction. The antenna stage left 136, 8 and 0 nets.

Sign-off of t28 reads SIGNOFF FAIL: setup -0.204 ns, 11 of 14,962 endpoints, TNS -0.84 ns, at worst
``access_addr[3]`` to ``read_hold[10]`` again; ``cmd_ready`` -0.186 ns from ``h_vector``; hold +0.044 ns;
and electrical fails on one pin, ``rd_data[152]``, a return register of strength 1 at 340.2 fF against
300 fF (slow corner; 304.7 fF typical). ``fanout_tree_71715531`` still drives 551 fF to seven loads on
that path: with the partition pins placed right, the first level of ``access_addr[3]``'s tree still has
two buffers for leaves from the quads' pins to the table's far side, since the tree sizes its levels by
count and not by distance.

=============================  ===========  ===========  ===========  ===========
sign-off figure                t26          t27          o1           t28
=============================  ===========  ===========  ===========  ===========
late clock                     no           yes          yes          yes
second setup pass              no           no           yes          yes
leaves at their pins           no           no           no           yes
ECO estimate, repaired         -0.179 ns    -0.178 ns    -0.044 ns    -0.015 ns
ECO estimate, routed           -0.274 ns    -0.441 ns    -0.363 ns    -0.311 ns
setup WNS                      -0.139 ns    -0.544 ns    -0.456 ns    -0.204 ns
setup TNS, endpoints           -0.42, 6     -5.59, 29    -5.13, 31    -0.84, 11
``cmd_ready`` budget           -0.173 ns    -0.212 ns    -0.199 ns    -0.186 ns
hold (fast)                    +0.058 ns    +0.045 ns    +0.045 ns    +0.044 ns
capacitance misses             0            0            0            1
cells changed, nets rerouted   2,273/4,375  2,267/4,344  2,365/4,678  2,327/4,557
=============================  ===========  ===========  ===========  ===========

Each ECO's estimate after its repairs improved on t26's, and none of the three read better at sign-off. The
figures do not separate the steps: the late clock alone (t27) changed a similar number of cells and nets
as t26's ECO and lost 0.4 ns at sign-off on the same ``access_addr`` paths, whose routed trees came out
longer. Comparing o1 with t28, which differ in the leaf positions alone (and in their thread count, 12
against 8), the pin positions were worth 0.25 ns of setup. The routed outcome of the ECO on these trees
was not predicted by its estimate in any of the four runs.

One-shot ``make signoff`` (run o1)
----------------------------------

o1 is ``make signoff SIGNOFF_ARGS="--record -j 10"`` from a clean clone of main at 6313e39, in a build
folder of its own, followed by ``make handoff``. Its stages ran from 17:06 to 19:41 (UTC, 2 h 35 min) on a
machine that ran t27's sign-off and t28 beside it: the partition to its views in 10 minutes, the top's
synthesis to placement in 6, the tree in 5, global routing in 7, detailed routing in 25, the ECO and
antenna stage in 62, finishing in 2, then both sign-off runs. The top's global-route metrics equal t21's
(the metrics file compared without its run times), so the clean checkout rebuilt t21's route.

- ``lmu_quad``: SIGNOFF PASS, setup +0.189 ns, hold +0.097 ns, 14,189 cells: q12's figures.
- ``desman_lmu``: SIGNOFF OPEN, slack alone open (table above).
- ``make -k checks``, the last part of ``make signoff``, was ended at 19:41 by a kill command aimed at
  t28's checks, which matched o1's as well; ``make signoff`` therefore returned 2. By then the flat timing
  had read setup -0.600 ns, TNS -22.5 ns, and slow-corner hold +0.202 ns. ``make -k checks`` then ran again
  in o1's tree (19:48 to 20:08): reset, idle power (11.7%), scan, clock tree, channels (24.78 um) and the partition's margin
  endpoints pass; flat timing fails (setup -0.600 ns, TNS -22.5 ns; fast hold -0.013 ns, TNS -0.035 ns),
  correlation fails (partition 17 of 500 outside 5%, worst 1.120; top 320 of 500, worst 0.853), the
  top's margin endpoints fail (59, t21's route as before) and the partition's utilization fails (55.07%).
- ``make handoff`` wrote both levels' GDS, LEF, Liberty for each corner, netlist, SPEF and SDC (exit 0).

Where this leaves the flow
--------------------------

Main keeps t26's ECO: ``TOP_ECO_LATE_CLOCK`` and ``TOP_ECO_SETUP_SEQUENCE`` are empty, so neither step
runs, and ``fanout_tree.tcl`` places leaves at their cells' origins again (72dc628 reverted), since that
change ran only together with the other two. Trial 31, the ECO of that state on t21's route, ended its
repairs at -0.179 ns, TNS -0.35 ns, with hold at +0.210 ns (slow) and +0.030 ns (fast) by its estimate, the figures of t26's ECO on the same route. The tree's leaf positions
remain a known fault of ``fanout_tree.tcl``.
