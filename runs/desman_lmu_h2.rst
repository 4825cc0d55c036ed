desman_lmu, release 1.2: trials h2t to h2e, runs h1 and h2
===========================================================

Release 1.1 (run g3) gave SIGNOFF PASS at both levels, but its partition views came from the flow's typical
extraction, and the margin and correlation targets stayed open. Run m2 had met the margin target with the
clock gates' early clock at placement, and lost sign-off on ``cmd_ready`` (-0.405 ns), whose conflict result
detoured 944 um through a scheduler inverter placed for its other load. This record covers the changes made
for release 1.2, the trials that judged them at placement and global route, and the two full runs.

Partition views from each corner's extraction (run h1)
-------------------------------------------------------

The partition's sign-off now runs before its views are written, and each corner's view reads that corner's
sign-off extraction (capacitance 1.12, 1.0 and 0.88 times nominal). The flow's ``6_final.spef`` had the
nominal capacitance at every corner. On g3's partition the fast view's clock-to-output fell by about
0.015 ns (0.737 to 0.722 ns at the smallest load) and the input hold checks rose by about 0.012 ns.

Timed by sign-off with the new views, g3's own top database reads setup +0.030 ns and hold +0.037 ns
(the old views: +0.028 and +0.037 ns). Its worst hold out of a partition, ``u_quad0/scan_out[2]`` into
``u_reg_port/read_hold[0]``, fell from +0.149 to +0.130 ns at the fast corner; the top's worst hold is an
input path (``cmd_wdata[101]``) and did not move.

Run h1 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 0a1e9b4, which is g3's flow with
these views, the flat timing's new port reference and the hold repair reading ``hold_cells.txt``. The
partition gave SIGNOFF PASS as in g3 (setup +0.104 ns, hold +0.052 ns). The top did not::

    FAIL  slack   fail setup/func/slow_1p08V_125C: -0.086186 ns, cmd_pattern[2] to u_cmd_port/h_bank[21]$_DFF_P_/D
                  fail output_setup/func/slow_1p08V_125C: -0.028931 ns, u_cmd_port/h_bank[36]$_DFF_P_/Q to cmd_ready
    FAIL  clocks  fail slew/func/typ_1p20V_25C: 173.47 ps (at most 150), quad_rst_n[3]$_DFF_PN0_/CLK

The views changed the top's timing-driven repairs, and the routed ECO ended at -0.085 ns where g3's had
ended at +0.029 ns. The reset register beside ``u_quad3``'s ``rst_n`` pin hung on a tree buffer 1,055 um
away. h1's own checks: flat timing failed setup (-0.086 ns, now equal to sign-off), the top's correlation
read 76 of 500 outside (worst 1.349), the margin check 21 endpoints, and the clock balance 0.145 ns across
the partitions at the slow corner. Main could not take h1.

cmd_ready's own cone, and the trials
------------------------------------

The RTL now gives ``cmd_ready`` its own conflict check: a copy of the held command's bank indices, vector
flag and write flag (``ready_bank``, ``ready_vector``, ``ready_write``, kept in synthesis on both sides, since
``opt_merge`` keeps a kept register and drops its twin), and a compare whose result drives only
``cmd_ready`` and the stall register. ``load`` keeps H's own check. The placement model is m2's, with the
pattern table words' clock gates at their own advance of 0.76 ns. The trials ran from synthesis to
placement, and two of them to global route, with g3's partition views written per corner.

=====  ===================================================  ==============  ==============  ==============
trial  change                                               placement       global route    ``cmd_ready``
                                                            repair, end     repair, end     at global route
=====  ===================================================  ==============  ==============  ==============
g3     release 1.1                                          -0.22 ns        -0.026 ns       -0.028 ns
m2     early clock at placement, 1.0 ns slews               -0.14 ns        -0.472 ns       --
h2t    copy, cone packed into 120 um at the pin             -0.29 ns        --              --
h2b    h2t, fence members moved inside their fences         -0.34 ns        --              --
h2c    copy, cone left to global placement                  +0.014 ns       -0.255 ns       -0.002 ns
h2d    copy, cone held at the pin, placement run again      +0.004 ns       -0.459 ns       +0.028 ns
h2e    h2c, 500 um wire bound and select trees at placement  -0.215 ns      --              --
=====  ===================================================  ==============  ==============  ==============

The placement column is the repair's own last figure; after the second legalization h2t read -1.18 ns and
h2b -0.94 ns, h2c -0.07 ns and h2d -0.06 ns. The global route column is the flow's repair at that stage;
``cmd_ready`` at global route is a timing of the stage's database with a fresh global route's parasitics.

- Packed beside the pin after placement (h2t, h2b), the cone's 1,101 cells had no room, and the second
  legalization spread them by up to 64 um: ``cmd_ready`` read -1.18 ns.
- Held beside the pin while placement ran again around it (h2d), ``cmd_ready`` met at global route, but the
  copies stood 800 um from H, and the pattern read into both lost 0.2 ns (``ready_bank[10]``, -0.459 ns).
- Left to global placement (h2c), the cone settled 800 um from the pin between its inputs, and
  ``cmd_ready`` met at placement (-0.026 ns, m2 -0.135 ns) with no detour. This is what main builds; the
  hold beside the pin is a setting (``TOP_READY_CONE_MOVE``), off.
- h2e bounded every net to 500 um and built the ``cmd_pattern`` and word-index trees at placement. Its 1,190
  tree buffers and the repeaters crowded the north band, and placement ended 0.27 ns worse than h2c. It is
  not kept.

The fences now hold through placement. The legalizer searches a fence member's sites only inside its fence
box, and a member that starts two sites or more outside it finds none: ``regroup.tcl`` had given buffers
lying across the fences' west edges to those fences without moving them, and one such failure released
every fence (DPL-0017 in every run from t21 to m3). ``regroup.tcl`` now moves each member inside its
fence first. In h2, 118 members moved and the first legalization placed every cell inside its fence.

Run h2
------

h2 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 5550a12: h1's flow with h2c's
placement, the south partitions' ``ctl_clk_en`` registers beside their pins, a clock buffer beside every
register clock pin more than 400 um from its tree buffer (10 buffers), and the routed ECO of trial e11 (a
second round that resizes and swaps pins, the capacitance resize ahead of the hold repair, hold to
0.06 ns). The flow's own figures:

==============================  ==================================================================
stage                           slow setup WNS, and the stage's worst endpoint
==============================  ==================================================================
placement repair, end           +0.014 ns (``u_quad2/req_valid[1]``); -0.07 ns after legalization
clock tree, second repair       -0.186 ns; fast hold +0.071 ns
global route repair, end        -0.188 ns (``u_cmd_port/ready_bank[17]``)
routed, before the ECO          -0.842 ns, TNS -4.43 ns
ECO round 1, routed             +0.043 ns; fast hold +0.047 ns, so no second round ran
==============================  ==================================================================

Both levels gave SIGNOFF PASS, in modes ``func`` and ``shift``, with the lock compared::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.033227 hold_slack_ns=0.046 timed_endpoints=34232 ...
    SIGNOFF PASS desman_lmu: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition repeated g3's figures to the digit (setup +0.104 ns, hold +0.052 ns), since its flow did not
change. At the top the worst setup path is ``cmd_ready`` from ``ready_bank[29]`` (+0.033 ns), the pattern
read into H and its copy is at +0.132 ns, and the worst hold is ``h_wdata[312]`` into ``accept_enable`` at
the fast corner (+0.046 ns). The top has 55,243 placed cells (g3: 52,392), 34,708 of them logic in
sign-off's count.

=========================  ==============================  ==============================
own check                  g3                              h2
=========================  ==============================  ==============================
flat timing                +0.038 / +0.010 ns              +0.033 / +0.046 ns
margin endpoints           top 12 at 0.09 ns               none at either level
correlation                22 (1.170) and 43 (1.191)       22 (1.170) and 43 (1.246)
idle power                 11.4%                           12.2%
clock balance              passes                          passes
scan, reset, sizes         pass                            pass
=========================  ==============================  ==============================

Of the top's 18 endpoints that fail routed setup ahead of the ECO, none had the placement margin of 0.74 ns
(``margin: 0 of them had at least 0.74 ns at placement``), which meets the target for the first time in a
run that gives SIGNOFF PASS. Correlation is the one own check that fails. The partition's class did not change:
``sg13g2_buf_1`` input buffers drive 200 to 385 um of Metal4 and Metal5. At the top the worst is ``rst_n`` into the core
reset synchronizer (1.246); of the other paths that the check lists, seven run from ``cmd_addr[10]`` into
the address compares and one is a return read, 5 to 7% slow. The other 33 paths outside were not listed or
read.

Why m1's return paths came inside 5% was traced on g3's and m1's builds (the comparison step run again with
every path's ratio). m1's placement did not buffer the long return nets differently: 290 and 289 return
nets over 300 um were driven by gates of strength 1 or 2 in g3's and m1's placements. Its 500 worst paths
were another family. 389 of them start at ``settings_read[0]``, which m1's routed ECO gave a delay cell
(0.68 ns) whose delay estimates within 1%, and which passes fewer weak gates on long nets: their error was
0.13 ns a path in m1 against 0.21 ns in g3 (g3's ``settings_read[3]`` to ``rd_data[16]``: 6.332 ns
estimated, 5.782 ns extracted, mostly four ``sg13g2_buf_2`` and ``nand2_2`` stages on 244 to 743 um).
Why m1's ECO chose bit 0 was not established. The partition's class was traced on g3: the 15 input-port
paths run from the pin through a delay cell to a ``sg13g2_buf_1`` that drives 200 to 385 um on Metal4 and
Metal5, estimated at 75 fF and extracted at 42 fF for ``req_wdata[83]``. With those buffers at ``sg13g2_buf_8``
in place (estimate re-run, extracted wires kept) 1 of the 15 would remain outside, and the 7 ``rst_n``
recovery paths at 0.949 would not change, so the partition would still fail. That change was not built.

The top's RC rows were fitted again on h2 (``make rc-fit RC_FIT_RUN=h2 RC_FIT_COMMIT=5550a12``, in a checkout
of its own): the layer rows moved by under 3%, the top's signal resistance from 0.80 to 0.87 ohm/um and the
partition's from 1.21 to 1.23 ohm/um. Timed again with the refit rows on h2's final layouts, the partition has 14 of 500 paths outside 5% (worst 1.173) and the top 47 (worst 1.264, ``rst_n``), against 22 and 43 with the rows of o4. The refit rows are not committed, because they change
every estimate of the flow and no run has given SIGNOFF PASS with them.

``make handoff`` and ``make handoff-readback`` at f352ad8, on h2's build, passed. The hand-off netlist now
keeps the antenna diodes, and the read-back reads ``cmd_*`` hold in mode ``shift`` at the fast corner at
+0.048 ns, as sign-off does. ``signoff run --release`` from h2's checkout beside the locked limits gave
SIGNOFF PASS at both levels (30 and 31 passed).

``make signoff`` took 2 h 00 min on this 15-core machine (00:22 to 02:23), with trial flows beside it.
