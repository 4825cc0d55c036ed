desman_lmu: partition clock tree and partition RC rows, run b1
===============================================================

Run d1 missed the clock balance across the partitions, which release 1.3.2 (n1) had met, and moved the
correlation of placement estimates with extracted delay further from its target. Run b1 traces both,
mends them, and builds both levels again with the partition's input and SRAM diodes kept.

Clock balance
-------------

The tree builder takes the four partition clock pins as macro sinks, together with the 178 clock gates and
gate clones of the top, and clusters the macro sinks in groups of up to four under one leaf buffer. Each
partition pin came under a leaf with two or three gates. The delay buffers that the builder adds to
balance a leaf's subtree then decide the partition's latency as well. The path to each partition pin in
d1's routed top at the slow corner (sign-off extraction) shows it:

=========  ==============================================  ==========================
partition  buffers from the root buffer ``clkbuf_0_clk``   arrival at the clock pin
=========  ==============================================  ==========================
u_quad0    7, and ``delaybuf_54_clk`` (0.110 ns)             1.390 ns
u_quad1    7                                               1.281 ns
u_quad2    7                                               1.327 ns
u_quad3    7, and ``delaybuf_122_clk`` (0.110 ns)            1.377 ns
=========  ==============================================  ==========================

So u_quad0 and u_quad3 each came behind a delay buffer that their mirror copies did not have, and the
spread was 0.109 ns against 0.1 ns. The spread was 0.098 ns already in the tree as built, with placement
parasitics. Nothing in the builder ties the four partitions to each other: a partition sits wherever the
gates that it shares its leaf with need their clock.

``flow/desman_lmu/partition_clock.tcl`` runs in ``cts_repair.tcl`` right after the builder. It takes the
four pins off the builder's leaves and drives them from a tree of their own, built on the floorplan's
symmetry: a buffer at the centre of the four pins, one buffer on the spine's axis at the height of each
pair's pins, and a leaf buffer 20 um into the spine from each pin, all ``sg13g2_buf_16``. The east and
west branches of a pair are mirror images, and the north and south branches have equal length. The tree
taps the output of the root buffer, and delay buffers between the tap and the centre buffer set its
latency: they are added one at a time while the partitions' registers (pin arrival plus the insertion delay
of the Liberty view, 1.260 ns at slow) come earlier than 0.15 ns before the mean of the top's registers
by more than half a buffer's delay. 0.15 ns early is where d1's builder put the partitions on average, and
where the interface timing of d1 closed.

Trial b1t ran the clock tree stage alone on d1's placed top:

=====================================  ==========================  ==========================
stage (placement parasitics, slow)     d1, builder's tree          b1t, partition tree
=====================================  ==========================  ==========================
clock pins as built                    1.334 to 1.432 ns           1.365 to 1.368 ns (2 delay
                                                                   buffers)
clock pins after the repair            1.334 to 1.432 ns           1.367 to 1.372 ns
at fast, after the repair              0.634 to 0.680 ns           0.662 to 0.667 ns
setup after the second repair, slow    -0.253 ns                   -0.248 ns
hold after the second repair, fast     +0.063 ns                   +0.046 ns
=====================================  ==========================  ==========================

Correlation
-----------

In d1's partition the 23 paths outside 5% all ran from ``rst_n`` to the enables of the context clock
gates, estimated 5 to 6% fast. Along the worst of them the extracted capacitance exceeds the estimate on
every net, by little on the pins and by 9 to 32% on the wires (net by net, estimated against extracted wire
capacitance: 10.7 against 12.5 fF on ``rst_n``, 49.3 against 60.5, 57.4 against 65.7, 30.6 against 33.4
and 5.6 against 7.4 fF). The routed wires are only 4 to 38% longer than their pin spans, so the difference
lies in the capacitance a micron, 0.22 fF/um on ``net2446``'s Metal3 against the estimate's 0.186. Over
all of d1's partition, the fit scales the platform's signal capacitance by 1.088, where o4, on which the
partition's RC rows had been fitted, gave 1.074.

The partition's RC rows are therefore fitted again on d1 (``make rc-fit-lmu_quad RC_FIT_RUN=d1
RC_FIT_COMMIT=bbab655``). The signal wire's capacitance rises from 0.1858 to 0.1884 fF/um and its
resistance stays at 1.21 ohm/um. With these rows d1's own partition read 9 of 500 paths outside 5% (worst
0.938), against 23 with o4's.

The top's rows were fitted on d1 as well, and with them d1's top read 65 of 500 paths outside 5%, worst
1.096, against 72 and 0.903 with o4's. The fit raises the signal resistance by 6%, which makes the paths
already estimated slow slower still, so the top keeps o4's rows. Two classes make up the top's misses. The
``rd_ready`` paths into the return port's clock gate clones run over long wires on Metal4 and Metal5
through open parts of the spine, where the wires extract well below the row's 0.22 fF/um: the net of
``wire13366`` is 1,098 um long, 634 um of it on Metal5, and carries 0.148 pF of wire against 0.241 pF
estimated (0.134 fF/um), and the 867 um net of ``wire10990``, on Metal4, 0.147 against 0.191 pF. The
``cmd_pattern`` reads run through fanout trees that route at up to 1.9 times their pin span (run record of
release 1.3), and read fast. No single row per micron serves both.

Runs
----

Both levels ran on d1's build, with every tracked file of the new checkout dated to bbab655's commit, whose
content they had, so that only stages whose inputs changed ran again. The partition was built from its
floorplan with the rows above (``make tech lmu_quad-redo-floorplan lmu_quad-final``; synthesis does not
read the RC rows), then ``make signoff SIGNOFF_ARGS=--record`` ran at f8f35e9: the partition's sign-off
and views, and the top from synthesis, since its partition views had changed. d359e6b, which changes only
comments of the partition clock tree, was committed before the top's clock tree stage read them. The
partition gave SIGNOFF PASS::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top's layout in b1 routed without violations, and its routed ECO ended short of the period on
one path, in its own extraction after each of its two rounds (-0.121 and -0.139 ns)::

    eco: after round 2
    eco:   slow setup WNS -0.139 ns TNS -0.27 ns, hold WNS 0.239 ns TNS 0.00 ns
    SIGNOFF FAIL desman_lmu (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record
    fail setup/func/slow_1p08V_125C: -0.13116 ns (at least 0), cmd_pattern[0] to u_cmd_port/ready_bank[21]$_DFF_P_/D; 2 of 15223 endpoints miss, by 0.2506 ns in all

The two endpoints are ``ready_bank[21]`` and ``h_bank[21]``, behind the same read of the pattern table:

::

    u_pattern_table/_10760_/Y (sg13g2_inv_16)     0.182 pF   0.564 ns   root of the select tree
    u_pattern_table/_13839_/Y (sg13g2_o21ai_1)    0.011 pF   0.123 ns
    u_pattern_table/_13843_/Y (sg13g2_nand3_1)    0.031 pF   0.489 ns   load 102 um away
    u_pattern_table/_13851_/Y (sg13g2_nand3_1)    0.041 pF   0.469 ns   load 129 um away
    u_pattern_table/_13852_/Y (sg13g2_nand2_2)    0.041 pF   0.346 ns   load 142 um away

The kit has no stronger ``sg13g2_nand3`` or ``sg13g2_o21ai``, so the ECO's second round, which only
resizes and swaps pins, could not mend them. Its first round had repaired setup to +0.300 ns on its
estimate, above the 0.2 ns below which it splits long wires, and its split acts on wires of 250 um or more,
so it split none. The routed wires of the repaired nets took back 0.42 ns on this path. Everything else of
b1's sign-off passed; b1's hold was +0.052 ns, its ``cmd_ready`` budget +0.182 ns.

67894dd splits, on the 50 worst paths below 0.4 ns, each wire from 90 um whose driver is a gate of strength
1 or 2. Run b2 ran the fill-cell stage, which holds the routed ECO, again from b1's routed database at
67894dd, in a work folder of its own. Its first round split 128 wires, among them the three above, added or
resized 1,857 cells and routed 2,981 nets again, against b1's 1,553 and 2,511. The detailed route of those
nets converged far more slowly than b1's, and b2 was stopped in its sixth pass, so that the session's
checks and records could end in time. It has no result::

    pass   0       1       2       3      4      5      6
    b1     23,798  9,737   8,698   1,728  435    98     23 (0 after pass 8)
    b2     52,590  23,315  21,865  5,337  1,873  1,018  928 at 70%, stopped

Checks on b1
------------

The own checks ran on b1's build at 67894dd, each as its own make target, with b2 stopped. They read the
layouts of b1, since 67894dd's flow change did not reach them. The two checks that failed on d1 and that
this run mends:

::

    d1: CHECK clock-tree-desman_lmu-slow: FAIL partitions spread 0.109 ns, above 0.100 ns (u_quad1 earliest, u_quad0 latest)
    b1: clock: slow  u_quad0       1.516      1.272      2.788         -0.144
        clock: slow  u_quad1       1.489      1.272      2.762         -0.171
        clock: slow  u_quad2       1.504      1.272      2.777         -0.156
        clock: slow  u_quad3       1.474      1.272      2.746         -0.186
        CHECK clock-tree-desman_lmu-slow: PASS
        CHECK clock-tree-desman_lmu-fast: PASS
    d1: CHECK correlation: FAIL 23 of 500 paths outside 5%, worst ratio 0.935
    b1: CHECK correlation: FAIL 8 of 500 paths outside 5%, worst ratio 1.099
    d1: CHECK correlation: FAIL 72 of 500 paths outside 5%, worst ratio 0.903
    b1: CHECK correlation: FAIL 75 of 500 paths outside 5%, worst ratio 0.872

The routed spread, 0.042 ns at slow and 0.028 ns at fast, is wider than the tree's 0.008 ns with placement
parasitics. Traced at slow on the sign-off extraction, the legalizer had moved the centre buffer 20 um
south, so that the north branch is about 45 um longer than the south one and reaches its pair buffer 0.007
ns later, and the west branches reach their leaf buffers 0.008 to 0.011 ns after the east ones.

In the partition none of the eight paths outside 5% is an ``rst_n`` path: all eight run from input ports
through their hold delay cells into the lane registers, estimated 6 to 10% slow, a class that r3 had as
well. At the top the count grew from 72 to 75, worst ``cmd_pattern[0]`` into ``h_bank[56]`` at 0.872.

The other own checks on b1: ``check-reset``, ``check-reset-race``, ``check-reset-settle``,
``check-reset-crossing``, ``check-reset-done`` (margin +6.667 ns at slow, +6.697 ns at fast),
``check-idle-power`` (12.6%), ``check-floorplan-sizes``, ``check-scan`` and ``check-power-up`` (16 of 16)
pass. ``check-flat-timing`` fails with the top's setup (-0.131 ns, TNS -0.251 ns; hold +0.052 ns).
``check-margin-endpoints`` fails at the top, where d1 had no such endpoint::

    margin: u_pattern_table/g_word[38].u_gate/u_cell/GATE: 1.441 ns at placement, -0.096 ns routed
    margin: u_quad2/req_addr[13]: 1.069 ns at placement, -0.093 ns routed
    CHECK margin-endpoints: FAIL 2 endpoints met the placement margin of 0.74 ns but fail routed setup

Both are mended by the ECO; the cause was not traced. ``check-antenna-gds`` passes the partition (207 s)
and fails the top (2,068 s) on two gates of the top's own nets, none at a partition pin::

    201 on Metal4  at (976.44, 1095.18) in sg13g2_buf_1       input5201, the input buffer of reg_write
    200 on Metal2  at (1075.43, 1316.66) in sg13g2_sdfrbpq_1  u_cmd_port/h_wdata[29]
    CHECK antenna-gds-desman_lmu: FAIL 4 gates break the rules, worst ratio 201 on Metal4

The layout pictures of b1 are ``pictures/desman_lmu_routed_b1.png`` and ``pictures/lmu_quad_routed_b1.png``.

==============================  ==========================  ==========================
figure                          d1                          b1
==============================  ==========================  ==========================
partition setup, slow           +0.080 ns                   +0.091 ns
partition hold, fast            +0.064 ns                   +0.074 ns
partition cells placed          15,065                      15,048
top setup, slow (sign-off)      +0.093 ns                   -0.131 ns (``cmd_pattern[0]``
                                                            to ``ready_bank[21]``, 2
                                                            endpoints)
top hold, fast (sign-off)       +0.053 ns                   +0.052 ns
top shift setup                 +5.60 ns                    +5.43 ns
``cmd_ready`` budget            +0.201 ns                   +0.182 ns
top cells placed                55,122                      55,273
IR drop, top                    0.71%                       0.72%
top power, workload             195.8 mW                    195.7 mW
idle power                      12.4%                       12.6%
clock balance, slow and fast    0.109 and 0.049 ns          0.042 and 0.028 ns
paths outside 5% (correlation)  23 and 72                   8 and 75
margin endpoints                none                        2 at the top
reset-done margin, slow, fast   +6.580, +6.675 ns           +6.667, +6.697 ns
stricter antenna deck           partition passes, top 3     partition passes, top 2
                                gates at 200 to 204         gates at 200 and 201
hand-off read-back              PASS                        not run
==============================  ==========================  ==========================

What was not run or not judged: b2 to its end, and so any layout of main's head; ``make handoff`` and
``make handoff-readback`` on b1; ``signoff run --release``; a repair of the top's two setup endpoints, of
its two antenna gates and of the margin endpoints; a cause for the margin endpoints; ECO 1's layout on this
top.
