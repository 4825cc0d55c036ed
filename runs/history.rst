desman-lmu closure history
==========================

This page keeps the history behind the README's status: how the top's floorplan came to be, the runs that
set the best figures so far, and what was tried on the open misses. The table of runs and the record of
each run are in the run index.

Floorplan and RTL
-----------------

The RTL of both levels is frozen at commit 003b8f2. The spine was widened from 850 to 1,150 um after run
t16, with the RTL unchanged (see the plan's floorplan and the design review).

The top as routed in run o4 (3,083.52 x 1,848.42 um) holds the four partitions with the west pair mirrored
and the 1,150 um spine between them, command and read pins on the north edge and the register port's wires
in the west channel. The command port, pattern table and scheduler were placed in a band along the north
edge, the forward stages and return port below it, and the register port in a column at the spine's west
edge beside that band.

Best top so far
---------------

The best top so far is still t26 (-0.139 ns, 6 endpoints, ``cmd_ready`` -0.173 ns), on the earlier
floorplan with the register port at mid-height, which main no longer builds. That flow also added the
register port's cells to their group in the order of their memory addresses. The order repeated in the
earlier rebuilds of t21's placement, but two runs of the new floorplan from different folders diverged, and
the flow now keeps the database's order. Main's floorplan puts the register port beside the north band. Its
placement, tree and global route read better than t21's at every stage (global route +0.037 ns against
-0.117 ns), and the routed ECO then loses the margin on the select trees (see the run record of w1, w2, v
and o4).

Size
----

``REQ_DEPTH`` is 6, the depth of the range 2 to 6 that comes nearest 14,000 cells per partition. Every
depth synthesizes below it (5,067 cells at 2 and 6,378 at 6 in a first generic mapping, 9,374 mapped to
SG13G2 at 6). After scan, ties, clock tree and hold repair the routed partition has 14,189 cells. The top is
far over its plan: 22,466 cells after generic synthesis (the pattern table alone 6,087 and the return port
7,728), 35,893 mapped and 52,554 after repair, clock tree, hold cells, diodes and the routed ECO (o4). The
design therefore misses the planned split of 16,000 and 4 x 14,000 and is larger than 72,000 in all.

Open misses in detail
---------------------

- ``desman_lmu`` setup: -0.416 ns at sign-off (o4), 33 of 14,964 endpoints, TNS -3.76 ns. The worst runs
  from ``access_addr[0]`` into ``read_hold[15]``. The register's root buffer drives 1,024 fF (by the routed
  ECO's extraction) to the first level of its select tree, whose groups spread from the partitions' pins to
  the pattern table. The others are mostly ``cmd_pattern`` through strength-1 gates of the table into
  ``h_bank``. The routed ECO's estimate after its repair (-0.117 ns) does not predict its routed result
  (-0.523 ns by its own extraction). On w2's placement the same ECO read -0.187 ns. A second,
  resizing-only ECO round (run v on o4's route, with the flow change of adf1e42) read worse at
  sign-off (-0.466 ns, TNS -4.51 ns) and was reverted.
- Own checks on q12 and o4: flat timing (setup -0.542 ns, TNS -23.5 ns, at worst ``access_addr[0]`` into
  ``read_hold[15]``), correlation at both levels (17 and 336 of 500 paths outside 5%), the margin endpoints
  at the top (6) and the partition's final utilization (55.07%) fail their targets. Flat hold now passes
  (+0.022 ns, against -0.014 ns in t26).
- The select trees of the routed ECO (``fanout_tree.tcl``) bound each group's span, but every first-level
  group still hangs on one root net, and the root buffers of far registers drive up to 1 pF. The cut that
  separates wide groups minimizes the two halves' spans and can, by reasoning, peel off a single far leaf.
  A stopped trial of binary splits built 508 buffers for 358 loads (see the run record of o4).
- Tried and not kept, on the earlier floorplan: a late clock for ``read_hold`` (-0.544 ns in t27) and a
  second setup pass with pin swaps and buffer removal (-0.456 ns in o1).
- The north pin field spans the whole spine (design review row 18). Squeezed to 830 um in t19, it left
  cluster registers without a legal site after the placement repair.
- The legalizer found no site inside the fences at the first legalization of t21 (DPL-0017 in the lower
  band at 48%), and in t19 and t20 after the placement repair, so the fences were then released early. With
  the register port beside the north band (w1, o4) the fences held through the first legalization. The
  release stays in the flow for the case.

The complete run o4
-------------------

``make signoff`` ran as one command from a clean checkout at 63e3b79 (run o4). The partition gave
SIGNOFF PASS (q12's figures), the top SIGNOFF OPEN, and the own checks ran to their end with the
failures above, so ``make signoff`` returned 2, as it does while any of them fails. It took 2 h 6 min to
the end of both sign-off runs and 2 h 19 min to the end of the own checks, beside other runs. ``make
handoff`` then wrote the views, without the partition's sign-off SPEF, which the target now copies (see the
record of the hand-off read-back). The commits after 63e3b79 up to c8d784b change none of the
flow's files, the RTL or the Makefile.

From o4 to the closing run f1
-----------------------------

Reading o4's routed top gave five changes, each with a row in the design review (rows 20 to 24). The
register port's read of the pattern table, o4's worst path, got registers of its own inside the table, and
the ``cfg_`` fields got their own register (the RTL changed after the freeze for this alone). The four
partition reset registers were kept apart and placed beside the partition pins. The partition's timing
view got slew tables for its input checks. Sign-off now times with the kit's cell Liberty, as the flow and
the flat check do. The RC rows and stage margins were fitted for each level on o4's sign-off extractions.

The routed result then followed the global route far more closely (o4 lost 0.99 ns from the global route
to the routed database, f1 0.33 ns), and the top's sign-off read -0.252 ns on 14 endpoints, against -0.416
ns on 33. Every remaining miss is ``cmd_pattern`` through the table's word select into ``h_bank``, with
``cmd_ready`` 0.070 ns over its budget. A fence of its own for the table (p2) and a routed ECO without its
select trees (e1) did not close that path. ``make signoff`` of ea432bc (f1) took 1 h 38 min to the end of
the own checks.

From f1 to run g3
-----------------

The routed ECO had repaired the top against port budgets read before its extraction. The budgets count
from the register at the mean clock arrival, which the constraints' helpers find when they are read; with
the extracted wires the register that the ECO had taken was clocked 0.085 ns early, so it stopped 0.085 ns
short on ``cmd_pattern`` and on ``cmd_ready`` (design review row 25). The ECO now reads the constraints
again after each extraction. Its select trees now move each inverter of the ``cmd_pattern`` select to the
centre of its own tree's leaves and hang it on the port buffer's net: f1's had left ``cmd_pattern[2]``'s
inverter at the table's far corner, three buffers down the port's tree. And the last wire of the worst
paths gets a buffer halfway where a weak gate drives it, which took ``cmd_ready``'s from its
``sg13g2_nor2b_2`` to its port buffer. Trials e2 to e10 judged these on copies of f1's routed database,
since the flow repeats exactly up to the ECO. g1 (e4fa0db) and g2 (f8f7557) met every timing item of the
top and failed sign-off only on the pending row that still covered the top's slack; g3 (a261be6) is g2
with that row removed.

After g3: runs m1 and m2
------------------------

g3's twelve margin endpoints came from the clock tree: clock gates clocked 0.68 ns before the registers on
average, skew between gated groups and between the top and the partitions, and weak gates on long nets
that placement had no reason to repair. The margin fit had sampled only endpoints within 0.095 ns of zero
and had listed failing endpoints by a lesser path. With the fit corrected (now on main) and the gates'
early clock modelled at placement, run m1 (tag ``run-m1``) had 4 margin endpoints at a placement margin of
0.74 ns and 6 paths outside the correlation target; run m2 (tag ``run-m2``, with a 1.0 ns slew limit at
placement as well) had no margin endpoint. Neither top gave SIGNOFF PASS: m1 failed on one register's clock slew
(158 ps against 150) and its flat timing by 0.035 ns, m2 on ``cmd_ready`` (-0.405 ns). Main keeps g3's
flow, which gives SIGNOFF PASS, and the two own checks stay open (see the run record of m1 and m2).

After m2: trials e11 and e12, run m3
------------------------------------

m2 had met the margin target but missed ``cmd_ready`` by 0.405 ns. Since the flow repeats exactly up to
the routed ECO, the ECO was tried on copies of m2's route. A second round that resizes on extracted wires,
with the capacitance resize moved ahead of the hold repair and a hold margin of 0.06 ns (e11), gained
0.04 ns. A step that copies gates on detours (e12) appeared to close the top and run m3 (tag ``run-m3``)
was started on it, but the step had left two load pins undriven, which m3's sign-off found in its
structure, equivalence and gate-level checks. Done correctly, the copy gains 0.08 ns. Main keeps g3's
flow; the margin target stays open after four attempts (see the run record of e11, e12 and m3).


Release 1.2: runs h1 and h2
---------------------------

The partition's views are now written from each corner's own extraction. With that change alone, run h1
(g3's flow) failed the top's sign-off by 0.086 ns on the pattern read and on one reset register's clock
slew, because the new views sent the top's repairs down another path. Run h2 adds a conflict check of
its own for ``cmd_ready``, m2's placement model with the table words' gates at their own 0.76 ns, fences
that hold through placement, the south partitions' ``ctl_clk_en`` registers beside their pins, a clock
buffer beside every far register, and e11's routed ECO. Its top gives SIGNOFF PASS with +0.033 ns of setup and
+0.046 ns of hold, and it meets the margin target for the first time in a run with SIGNOFF PASS. The trials h2t
to h2e showed that the ready cone is best left to global placement, and that a 500 um wire bound at
placement costs more than it gains (see the run record of release 1.2). Correlation stays open.


Release 1.3: runs r3 and r4
---------------------------

Every path that h2's correlation check put outside 5% was read by stage. Most ran through gates of
strength 1 or 2 on long nets, where the one estimated capacitance a micron decides the delay, and the
top's worst was ``rst_n``, which drove 1,120 um alone to the core reset synchronizer. Run r3 sizes the
driver of every long net to strength 8 in the placement repair and places the synchronizer beside its pin.
It gives SIGNOFF PASS at both levels (setup +0.119 and +0.076 ns) and brings the paths outside from 22 and 43 to 10
and 35. Buffering the gates that have no strong size took the partition to 1 (trial q13), but run r4, r3
with that partition, missed ``cmd_ready`` by 0.031 ns after its ECO. Run r5 gave SIGNOFF PASS with it and with
the core reset repeaters mended (1 and 36 outside), but failed the own size and clock balance checks. The north pin field at 830 um no
longer breaks the legalization and placed 0.36 ns worse (trial p830), so it spans the spine still.
Correlation stays open after five attempts (see the run record of release 1.3).

Release 1.4: ECO 1, runs u1 and u2
----------------------------------

Release 1.4 adds two conflict counters to the register port by a functional ECO on r3's routed top, with
release 1.3's RTL and flow scripts left as tagged. Six trials shaped the layout change (run record of
ECO 1). The increment first synthesized as a 30-stage ripple that the repair could not close, and the new
nets found no room beside the register port while every start wire was held. Kept 4-bit group terms in the
RTL, a reroute of the start nets in the patch's box, and two free sites beside every new cell took the
route to no violation. Run u1 rebuilt release 1.3's top, which gave SIGNOFF PASS as r3's did, and its ECO was stopped
in a second round that acted on a misreading of the extracted timing. Run u2, the ECO's part alone with one
round, routed the patch clean and then stopped in the antenna repair on a net that was still kept
untouched. The fix is committed and has not run, so the ECO has no sign-off verdict yet.
ECO 1 is deferred. Its layout change fits r3's top and was not carried to release 1.3.1's.

Release 1.3.1: run k1
---------------------

Working a core reset through release 1.3's register port edge by edge showed that a read done as the reset
falls could be acknowledged with a word made of two values, because the acknowledge level and the read
register, which have no reset, loaded at the done edge from flops that the reset clears asynchronously
(design review row 40). The engine now raises the acknowledge from a state ``DONE`` one edge later. A
netlist simulation of the port with ``rst_n`` unknown at that edge fails on release 1.3's port and passes on
the mended one, and on the routed top the timing check of the reset's arrival at the acknowledge and at the
read register leaves 6.8 ns of the period. Run k1 laid the top out again with the mended port. Its first
layout failed sign-off's LVS on two cuts of different nets 0.22 um apart, the kit's minimum, which Magic
merges, so the route now reroutes such pairs, and the rebuilt top gave SIGNOFF PASS (+0.073 ns setup, +0.049 ns
hold) with 19 paths outside 5% in the correlation check (r3: 35).

Release 1.3.2: run n1
---------------------

Tracing every register that the core reset does not clear, after the mend of release 1.3.1, found that the
acknowledge level still sampled the engine's ``DONE``, which the reset clears asynchronously, and that a
runt of that flop, taken by the acknowledge synchronizer, would acknowledge one access twice and lose the
next write (design review row 41). A flop ``ack_taken`` now samples ``DONE``, and the level takes it a cycle
later, so the flop that crosses to ``reg_clk`` no longer depends on the reset. A netlist simulation of the port
with flops that settle late fails on release 1.3.1's port and passes on the mended one, a structural trace
of the whole design finds no other register without the reset that loads from it and leaves the clock
unqualified, and on the routed top no clear pin reaches the level's input. Run n1 laid the top out again
from synthesis with k1's partition and gave SIGNOFF PASS at both levels (+0.045 ns setup, +0.058 ns hold), with 57
paths outside 5% in the top's correlation check (k1: 19).

After release 1.3.2: runs d1 and b1
-----------------------------------

Run d1 put a diode beside each gate of a partition input and each SRAM input, after the kit's antenna deck,
read with the metal and gates inside the partitions, had found five partition inputs above the limit in
release 1.3.2. Both levels gave SIGNOFF PASS, but the clock balance across the partitions missed at 0.109
ns, where the tree builder had put two partitions behind delay buffers that their mirror copies did not
have, and the correlation check read 23 and 72 paths outside 5% (n1: 10 and 57). Run b1 gives the four
partitions a clock tree of their own (0.042 ns) and fits the partition's RC rows on d1 (8 paths outside
5%). Its top missed sign-off's setup by 0.131 ns on two endpoints behind weak gates that the routed ECO
could neither resize nor split, its correlation read 75 paths outside 5% at the top, and a run of its ECO with a
wider wire split (b2) was stopped before it ended.
