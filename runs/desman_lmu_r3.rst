desman_lmu, release 1.3: correlation by class, runs r3 and r4
==============================================================

Release 1.2 (run h2) signed off at both levels, and its correlation check left 22 of the partition's 500
worst paths and 43 of the top's outside 5%. This record reads every one of those paths by class, judges
each fix on h2's layouts before any run, and gives the trials and the two full runs that carry the fixes.

Every path outside 5% in h2
---------------------------

The comparison step was run again on h2's final layouts with every outside path listed, and each path's
error was split by stage (cell and wire delay, estimated against extracted). The estimate gives every net
the signal row and one via a pin. Extracted resistance is 0.44 ohm/um of wire and 20 ohm a cut on every net
read, so a long two-pin net with few cuts is estimated high and a fanout net with 3.5 to 4 cuts a pin low.
Extracted capacitance runs from 0.10 to 0.26 fF/um with the neighbours.

==========  ============================  =====  ===========  ===============  ==========  ============  =============  ==============
level       class                         paths  ratio        drivers          routed um   layers        C est/ext fF   R est/ext ohm
==========  ============================  =====  ===========  ===============  ==========  ============  =============  ==============
lmu_quad    input port behind the input   15     0.937 to     ``buf_1``,       90 to 385   Metal3 44%,   17 to 72 /     150 to 507 /
            buffer                               1.170        delay cells                  Metal4 24%    11 to 63       120 to 394
lmu_quad    ``rst_n`` recovery            7      0.949 to     ``buf_2``,       188         Metal2 to 4   32 / 39        388 / 743
                                                 0.950        fanout 8
desman_lmu  ``cmd_addr`` into the         9      1.052 to     ``buf_1``,       492 to 928  Metal2 33%,   107 to 200 /   451 to 910 /
            address compares                     1.065        ``buf_2``                    Metal5 34%    75 to 194      498 to 1,495
desman_lmu  return read, ``skid_read``    18     1.061 to     ``buf_2``        549         Metal3 48%    147 / 100      658 / 643
            select                               1.070
desman_lmu  return read,                  4      1.052 to     ``nand2_2``,     175 to 821  Metal5 88%    39 to 180 /    182 to 718 /
            ``settings_read`` select             1.081        ``o21ai_1``                                21 to 156      175 to 622
desman_lmu  ``rst_n`` into the core       2      1.246        the port         1,120       Metal2        247 / 172      962 / 541
            reset synchronizer
desman_lmu  ``cmd_pattern`` into the      10     0.902 to     ``buf_4`` to     984 to      Metal2 to 5   197 to 326 /   859 to 1,360 /
            held bank indices                    0.947        ``buf_16``       1,615                     221 to 355     1,580 to 2,310
==========  ============================  =====  ===========  ===============  ==========  ============  =============  ==============

The classes differ in cause:

- Weak drivers on long nets (the partition's input ports, the top's address compares and return reads,
  38 paths). The wire's capacitance error decides the gate's delay. The partition's 15 are two-pin nets
  routed at their pin span, 11 extract light (0.10 to 0.156 fF/um) and 4 heavy (0.226 to 0.260 fF/um), so
  no row serves them all. In three of them a hold delay cell drives the net.
- The partition's ``rst_n`` recovery (7 paths, estimated fast). The last two stages of the reset tree
  carry 51 of the 55 ps: fanout-8 nets routed at 1.3 and 1.7 times their pin span, with 33 to 38 cuts, at
  0.207 fF/um of mostly coupling. About four fifths of the error is capacitance on weak drivers, the rest
  via resistance. Sizing the ``buf_2`` to ``buf_4`` alone brought them to 0.952 in the same what-if.
- The top's ``rst_n`` (2 paths, 1.246). The port drove 1,120 um of Metal2 alone to its input buffer, which
  global placement had put beside the synchronizer. Its 0.63 ns is the shortest delay in the list, so its
  error weighs most.
- The top's ``cmd_pattern`` trees (10 paths, estimated fast). The drivers are strong already; the nets route
  at 1.3 to 1.9 times their pin span with 57 to 85 cuts, so the wires' resistance is estimated low.

Judging the fixes on h2
-----------------------

Each fix was judged on h2's final layouts before it was built: the drivers were resized in memory, the
placement estimate taken again, the 500 worst paths chosen anew and timed with h2's extraction. The
baseline reproduced h2's 22 and 43 exactly. The set-up document gives the table of limits and strengths;
strength 8 at 100 um in the partition left 2 paths outside and at 400 um at the top 14, with the
``rst_n`` paths unchanged.

The north pin field at 830 um
-----------------------------

Trial p830 ran h2's flow with the north pin field squeezed to 830 um in lane order (``TOP_NORTH_FIELD``).
The legalization after the placement repair placed every cell inside its fence (no member moved, no
DPL-0017), so t19's failure came from the same cause that release 1.2 removed. Placement itself was worse:

==============================  ==================  ==================
placed, after legalization      h2                  p830
==============================  ==================  ==================
worst setup                     -0.07 ns            -0.43 ns (``u_quad3/req_bank[3]``)
``h_bank``, worst               -0.03 ns            -0.30 ns
``cmd_ready``                   -0.03 ns            -0.22 ns
==============================  ==================  ==================

The field brings the lane bytes closer, but the lanes' data pins of the outer partitions move inward, and
the paths into ``u_quad3`` and the pattern read lose more than the compares gain. p830 was not run past
placement, and the field spans the spine.

Top trials r3t and r3u
----------------------

Both trials ran the top from h2's synthesis with h2's partition views, the synchronizer beside ``rst_n``
and strength 8 at 400 um. r3t also buffered every weak gate that has no size of strength 8 (1,128
``sg13g2_buf_8``, mostly beside ``sg13g2_nand2_2`` gates of the forward stages), r3u resized only:

=====  =============================  ==============  ==================  =================
trial  step                           repair, end     chains removed      legalized again
=====  =============================  ==============  ==================  =================
r3t    664 resized, 1,128 buffered    0.00 ns         -0.52 ns            -0.54 ns
r3u    664 resized                    -0.02 ns        -0.04 ns            -0.06 ns
=====  =============================  ==============  ==================  =================

The top resizes only. In r3u the ``rst_n`` path to the synchronizer took 0.18 ns (h2: 1,120 um of wire),
and the recovery into the core registers kept 0.83 ns at placement.

Run r3
------

r3 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of bc0c6fa: h2's flow with strong
drivers at 100 um in the partition and 400 um at the top, the core reset synchronizer beside ``rst_n``,
the top's views from each corner's sign-off extraction, and the ready copy's comment as built. The
partition's step resized 920 drivers (11,616 um2), the top's 664. The flow's own figures at the top:

==============================  =========================  =========================
stage                           h2                         r3
==============================  =========================  =========================
placement, after legalization   -0.07 ns                   -0.06 ns
clock tree, second repair       -0.186 ns                  -0.288 ns
global route repair, end        -0.188 ns                  -0.322 ns (``ready_bank[42]``)
routed, before the ECO          -0.842 ns                  -0.324 ns
ECO round 1, routed             +0.043 ns, hold +0.047 ns  +0.073 ns, hold +0.030 ns
==============================  =========================  =========================

Both levels gave SIGNOFF PASS in modes ``func`` and ``shift`` with the lock compared::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS desman_lmu: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's setup is +0.119 ns and hold +0.065 ns (h2: +0.104 and +0.052 ns). At the top ``cmd_ready``
binds at +0.076 ns (``ready_bank[28]``), the pattern read into H is at +0.197 ns, hold at +0.030 ns
(``h_addr[5]`` into ``h_wdata[330]``), and ``rst_n`` into the synchronizer at +0.949 ns (h2: +0.489 ns).
Every own check passes except correlation:

===========  ========================  ========================  =========================================
level        h2                        r3                        outside in r3
===========  ========================  ========================  =========================================
lmu_quad     22 of 500, worst 1.170    10 of 500, worst 1.063    6 paths from ``lane_bank[7]`` into the
                                                                 request queues, 4 input ports
desman_lmu   43 of 500, worst 1.246    35 of 500, worst 1.081    15 return reads from ``settings_read``,
                                                                 9 ``core_rst_n`` recovery paths into
                                                                 clock gates, 9 ``cmd_pattern`` reads,
                                                                 2 ``rd_ready`` into clock gates
===========  ========================  ========================  =========================================

Read by stage, the partition's six run through an ``sg13g2_o21ai_1``, which has no larger size, on a net of
78 fF as estimated and 50 fF as extracted (0.31 ns of the 0.38 ns). The top's ``core_rst_n`` paths lose
0.25 ns in the ``sg13g2_nand2_2`` of the synchronizer, which drove 428 um to the first repeater, since the
first repeater stood one spacing from it. The return reads are h2's ``settings_read`` class, ``sg13g2_nand2_2``
gates on 400 to 820 um of Metal5. The ``cmd_pattern`` reads are estimated 5 to 7% fast, as in h2.

The RC rows were fitted again on r3 (``fit_rc.py`` as ``make rc-fit`` runs it, in a checkout of its own).
The partition's signal capacitance rose 1.4% and the top's signal resistance from 0.804 to 0.846 ohm/um.
Timed with them, r3's final layouts have 10 (worst 1.066) and 43 (worst 1.084) paths outside, so the rows
of o4 stay.

``make handoff`` and ``make handoff-readback`` on r3's build passed; the top's views now come from its
sign-off extraction, and their clock tree paths at slow (1.99 to 3.01 ns on ``clk``) lie around the
measured arrival of 2.73 ns, where h2's (0.36 to 2.36 ns) fell short of it. ``make signoff`` took 2 h 03 min
(03:41 to 05:44) with trials beside it.

Partition trial q13 and run r4
------------------------------

q13 ran the partition with its weak gates buffered: a gate that has no size of strength 8 drives its net of
more than 100 um through a ``sg13g2_buf_8`` beside it (``LMU_STRONG_INSERT``). Its step resized 701
drivers and buffered 611 gates (24,970 um2 in all), and its correlation check left 1 of 500 paths outside
(``req_wdata[0]``, ratio 1.050, a delay cell on the port's wire). Sign-off passed every check but the record
comparison, which q13 ran without ``--record``: cell area 293,920 um2 against h2's 267,700, and 27.3 mW
against 25.4. Setup was +0.088 ns and hold +0.064 ns; the global route's repair ended at +0.101 ns
(r3: +0.113 ns).

r4 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of b92bc14, r3 with q13's partition. The
partition repeated q13 and signed off. The top's routed database read -1.328 ns before the ECO, the first
round routed at -0.059 ns, and the second repaired to +0.100 ns as estimated but routed at -0.034 ns::

    FAIL  slack   fail output_setup/func/slow_1p08V_125C: -0.03108 ns, u_cmd_port/ready_bank[5]$_DFF_P_/Q to cmd_ready

The top of r4 differs from r3's only in its partition views, so the miss is the ECO's, on ``cmd_ready``.
