desman_lmu, routed ECO trials on f1's route, and closing runs g1 and g2
=======================================================================

f1 left the top at -0.252 ns, all ``cmd_pattern`` through the pattern table's word select into ``h_bank``,
and ``cmd_ready`` at -0.070 ns against its budget. The runs below repeat the stage of the filler cells,
whose first step is the routed ECO (``eco.tcl``), on copies of f1's routed database, and then run ``make
signoff`` from clean checkouts of the commits that keep what they found. Since the flow repeats exactly at
its pinned thread counts, a trial on f1's route shows what the full run does: trial e8 and run g1 run the
same ECO at twelve threads.

The ECO's port budgets
----------------------

The port budgets count from the register whose clock arrives at the mean of all registers. The constraints'
helpers (the signoff SDC helpers) find that register when the constraints are read, with the parasitics
then loaded. The ECO read the constraints before its extraction. A probe read f1's final database with the
ECO's own extraction (capacitance scaled by 1.12, as the ECO does), the constraints read first and then
again after the parasitics::

    ORDER sdc before spef: -0.184      input external delay from a reference clocked at 2.951 ns
    ORDER sdc after spef:  -0.269      input external delay from a reference clocked at 3.036 ns

Sign-off read -0.252 ns on the same database. The ECO had therefore repaired ``cmd_pattern`` to a budget
0.085 ns too easy, which is the loss that the configuration's note on the second setup pass had left
untraced ("the cause of that loss was not traced"). The ECO now reads the constraints again after each
extraction. At the global route the same comparison read 0.02 ns (3.11 against 3.09 ns), so the stages
before the ECO were left as they are.

The select inverters
--------------------

f1's database showed the inverted select of ``cmd_pattern[2]`` running from the pin at (1,535, 1,847) um
to its inverter ``u_pattern_table/_10750_`` at the table's south-west corner (1,128, 1,179) um and back to
the word select. The ECO's select trees now move such an inverter to the centre of its own tree's leaves
where it stands more than 150 um from it (``TOP_ECO_FANOUT_MOVE``), and hang it on its port buffer's net
rather than on a leaf of the port's tree (``TOP_ECO_FANOUT_INVERTERS_ON_ROOT``)::

    fanout_tree: u_pattern_table/_10760_ (sg13g2_inv_16) moved 309 um to the centre of its 606 leaves (1444.4, 1502.7)
    fanout_tree: u_pattern_table/_10800_ (sg13g2_inv_16) moved 595 um to the centre of its 244 leaves (1423.1, 1497.0)
    fanout_tree: u_pattern_table/_10750_ (sg13g2_inv_16) moved 623 um to the centre of its 906 leaves (1453.5, 1476.5)
    ... 14 inverters of the cmd_pattern and word_index trees in all

With the inverters moved alone, ``cmd_pattern[2]``'s inverter still stood three buffers down its port's
tree (0.51 ns from the port buffer). The worst path then ended in a ``sg13g2_nand2_2`` of the word select
driving 97 fF over 446 um into ``h_bank[53]``, at a slew of 0.48 ns that took the register's setup time to
0.49 ns (trial e2, routed and extracted)::

    u_pattern_table/_10750_/Y (sg13g2_inv_16)          0.065   6.663
    ... (two tree buffers, two repair buffers, one tree buffer)
    u_pattern_table/_11706_/Y (sg13g2_nand2_2)         0.434   9.294   (97 fF to h_bank)
    library setup time                                 -0.491
    slack (VIOLATED)                                   -0.176

Trials
------

Each trial is the stage of the filler cells on a copy of f1's routed database, with the commit's scripts and
the settings named. The estimate is the ECO's own, after its repairs and before legalization; the routed
figure is the ECO's extraction after its detailed route (``eco: after round 1``). Sign-off did not run on
the trials.

=====  =========================================================  ==========  ==========  ==============
trial  ECO                                                        estimate    routed      threads
=====  =========================================================  ==========  ==========  ==============
f1     as f1 (constraints read before the extraction)             -0.214 (a)  -0.264 (a)  12
e2     constraints read again, inverters moved                    -0.115      -0.178      4
e3     constraints read again, inverters left                     -0.183      -0.472      4
e4     e2, and one pass of long-wire buffers below 0 ns           -0.059      stopped     4
e5     e2, three passes below 0.1 ns                              -0.059      stopped     4
e6     e5 and a second setup pass (unbuffer,sizeup,swap,buffer)   -0.043      stopped     4
e7     e6 and the inverters hung on the roots                     +0.093 (b)  stopped     4
e8     e5 and the inverters hung on the roots (commit e4fa0db)    +0.171      +0.039      12
e9     e8 with long-wire buffers below 0.2 ns on every driver     -0.285      stopped     12
e10    e8 with long-wire buffers below 0.2 ns on gates only       +0.229      stopped     12
       (commit f8f7557)
=====  =========================================================  ==========  ==========  ==============

(a) against the budget as the ECO then read it, 0.085 ns too easy. (b) +0.172 ns after the first setup
repair; the second setup pass took it to +0.093 ns, so that pass stays off. A first trial of the moved
inverters with the constraints as before was stopped with a sibling before its route (estimate -0.113 ns).

In e3 the routed result fell 0.29 ns below its estimate, and in e2 0.06 ns: how far the routed ECO strays
from its estimate still depends on the route, as it did between o4 and its repeats. In e5 the second and
third passes of long-wire buffers split h_bank's wires again without gain (-0.059 ns), and a wire split
twice read worse (-0.078 ns) until the repair mended it. In e9 the buffers landed halfway on the wires of a
``sg13g2_buf_16`` and a ``sg13g2_inv_16`` on ``cmd_ready``'s path and slowed it by 0.45 ns, which the
repair, run without buffer removal, could not undo. In e10 only ``cmd_ready``'s last wire, from a
``sg13g2_nor2b_2`` to its port buffer 292 um away, was split::

    eco: net5151 split 292 um from u_scheduler/_3187_ to output5152/A
    eco: round 1, pass 1: 1 long wires split
    eco:   slow setup WNS 0.230 ns TNS 0.00 ns

e8's routed database, read by the probe with the constraints read after the parasitics, had ``cmd_ready``
as its worst endpoint (+0.037 ns), then the table's ``read_data[30]`` (+0.04 ns) and ``h_bank[21]`` (+0.05
ns). Its ``cmd_ready`` path ends in that ``sg13g2_nor2b_2`` driving 70 fF at a slew of 0.46 ns (0.42 ns)
and the port buffer (0.31 ns). On f1's database sign-off had read ``cmd_ready`` 0.07 ns below the probe
(-0.070 against 0.00 ns), so e8's margin there was thin, and g2 runs e10's ECO.

Run g1
------

g1 is ``make signoff SIGNOFF_ARGS="--record -j 10"`` from a clean clone of e4fa0db, the ECO of trial e8. Its
flow repeated f1's up to the routed database and e8's ECO to the figure (``eco: after round 1``, setup
+0.039 ns, fast hold +0.032 ns). Sign-off::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  slack        39 of 40 items passed, 64 s
            fail pending/*: nothing fails under the pending row desman_lmu:slack: remove the row
    SIGNOFF FAIL desman_lmu (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

The clone lay beside the locked limits, so the lock was compared this time. Every timing item of the top
met: setup +0.015 ns (``h_bank[11]`` to ``cmd_ready``, against its 2.5 ns budget), then
``read_data[30]`` +0.027 ns and ``h_bank[21]`` +0.047 ns; hold +0.040 ns. The slack item failed only
because ``signoff/pending`` still held the top's slack row, which sign-off requires to cover a miss; the
row was removed in a261be6. ``lmu_quad`` read setup +0.104 ns and hold +0.052 ns, as in f1.

The flat check failed on ``cmd_ready`` (-0.040 ns): flat timing takes its port budgets from the mean
arrival of every register of both levels, a partition register clocked at 2.983 ns, where sign-off's
reference on the top alone, a table word register, is clocked at 3.038 ns. The four-state reset checks passed. g1 was stopped in its own
checks once g2's ECO, which splits ``cmd_ready``'s last wire, had read.

Run g2
------

g2 is ``make signoff SIGNOFF_ARGS="--record -j 10"`` from a clean clone of f8f7557, the ECO of trial e10.
Its ECO's estimate read +0.229 ns as e10's, and routed and extracted +0.029 ns (hold +0.031 ns at fast).
Its sign-off and own checks ran to their end::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  slack        39 of 40 items passed, 72 s
            fail pending/*: nothing fails under the pending row desman_lmu:slack: remove the row
    SIGNOFF FAIL desman_lmu (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

As in g1, the top met every timing item and failed on its stale pending row alone: setup +0.028 ns
(``cmd_pattern[4]`` into ``h_bank[21]``), ``read_data[30]`` +0.038 ns, ``cmd_ready`` +0.091 ns against its
budget (g1: +0.015 ns), hold +0.037 ns. The path that now binds runs::

    cmd_pattern[4] (in)                                0.014   5.939
    input4571/X (sg13g2_buf_4)            443 fF       0.385   6.323
    u_pattern_table/_10806_/Y (sg13g2_inv_8)  213 fF   0.711   7.034
    u_pattern_table/fanout_tree_64214885/X (sg13g2_buf_8)   0.374   7.408
    u_pattern_table/fanout_tree_64614889/X (sg13g2_buf_8)   0.273   7.681
    u_pattern_table/_13884_/Y (sg13g2_nand3_1)         0.352   8.033
    u_pattern_table/_13885_/Y (sg13g2_nand3_1)         0.319   8.351
    u_pattern_table/_13886_/Y (sg13g2_nand2_1)         0.202   8.553
    u_pattern_table/_13887_/Y (sg13g2_nand2_2)         0.092   8.645
    u_pattern_table/_13888_/Y (sg13g2_nand2_2)  98 fF  0.415   9.061
    library setup time                                -0.491   (h_bank[21] clocked at 2.668 ns)
    slack (MET)                                        0.028

Own checks of g2: reset pass; flat timing pass (setup +0.038 ns at slow, hold +0.010 ns at fast); idle power
11.4% pass; correlation fail (``lmu_quad`` 22 of 500 outside 5%, worst 1.170; ``desman_lmu`` 43, worst
1.191, ``rst_n`` into the core reset synchronizer); margin endpoints fail at the top (12 at 0.09 ns, the
same routed database before the ECO as f1's), pass in the partition; floorplan sizes pass (51.98%, routed
55.12%, channels 24.78 um); scan pass; clock tree pass.

Run g3
------

g3 is ``make signoff SIGNOFF_ARGS="--record -j 10"`` from a clean clone of a261be6, which is f8f7557 with the
top's slack row taken out of ``signoff/pending``. It was started once g1's sign-off had shown the stale row,
while g2 was still in its ECO, so g2's figures above came in while g3 ran.

Its flow repeated g2's to the figure (ECO estimate +0.229 ns, routed +0.029 ns; the layout pictures of g2 and
g3 are the same file byte for byte). Sign-off, with the lock compared::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS desman_lmu: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  slack        39 of 39 items passed, 66 s
            note: timed by the project's Liberty views as given, not flat: lmu_quad

The figures are g2's: the top's setup +0.028 ns, hold +0.037 ns, ``cmd_ready`` +0.091 ns, shift mode setup
+5.61 ns and hold +0.037 ns; the partition's setup +0.104 ns and hold +0.052 ns. Sign-off's notes say what
it did not check: the partition inside the top is timed by its Liberty view (the flat check covers it:
setup +0.038 ns, hold +0.010 ns), the antenna check does not see the partition's inputs, for want of
``ANTENNAGATEAREA`` in its abstract (the top's diodes beside each partition pin stand for it), and DRC and
LVS take the partition and the SRAMs as black boxes, checked in their own runs.

Stage by stage, g3 against f1:

===========================================  ================  ================
stage (slow setup)                           f1                g3
===========================================  ================  ================
placement to routed, before the ECO          as f1             the same databases
ECO estimate after its repair                -0.214 ns (a)     +0.229 ns
ECO, routed again and extracted              -0.264 ns (a)     +0.029 ns
sign-off                                     -0.252 ns, 14     +0.028 ns, none
``cmd_ready`` at sign-off                    -0.070 ns         +0.091 ns
flat timing                                  -0.192 ns         +0.038 ns
===========================================  ================  ================

(a) against the budget as the ECO then read it.

The margin-endpoint and correlation checks still fail, since the routed database before the ECO, which the
first reads, is f1's, and the placement estimate of the ``cmd_pattern`` paths, which the ECO rebuilds, falls
up to 0.3 ns short of their extraction. The five clock gate enables among the margin endpoints need the
clock gates' early clock at placement; that was not tried here, because any change ahead of the ECO would
have meant a new route whose ECO result no trial had shown.

Own checks of g3, as g2's: reset pass; flat timing pass (+0.038 ns, hold +0.010 ns); idle power 11.4% pass;
correlation fail (22 and 43 of 500 outside 5%, worst 1.170 and 1.191); margin endpoints fail at the top (12
at 0.09 ns); floorplan sizes, scan and clock tree pass. ``make signoff`` returned 2, 1 h 54 min after the
clone, beside g2's checks and the trials.

Release and hand-off
--------------------

``signoff run --release`` at each level, from g3's checkout, which holds g3's ``--record`` figures::

    SIGNOFF PASS lmu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS desman_lmu: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` and ``make handoff-readback`` on g3's build::

    readback: ports cmd_ in: 670 bits, setup slack 0.029 ns, hold slack 0.174 ns
    readback: ports cmd_ out: 1 bits, setup slack 0.090 ns, hold slack 1.286 ns
    CHECK readback: PASS every view of lmu_quad desman_lmu read

In mode ``shift`` at the fast corner the read-back of the top's views reads ``cmd_*`` hold at -0.000 ns as
rounded (f1: +0.002 ns), where sign-off reads +0.037 ns; the cause was not traced.

Not checked in this record: the hold figures of the ECO trials beyond their logs' fast-corner lines, and the
shift mode beyond sign-off's verdict and worst figures.
