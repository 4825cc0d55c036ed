desman_lmu, release 1.3.2: the acknowledge level at a core reset, run n1
=======================================================================

Release 1.3.1's register port took the acknowledge level straight from the engine's ``DONE`` state, which
the core reset clears asynchronously (design review row 41). A reset at the edge that ends ``DONE`` could
leave the level metastable, and a runt taken by the acknowledge synchronizer gave a one-cycle ``reg_ack``, a
second acknowledge of the same access and a lost write. The mend puts one flop between ``DONE`` and the
level. This record gives the tests that show the defect and the mend, and run n1, which lays the top out
again with the mended port.

Cause and mend
--------------

``ack_level`` has no reset, and ``reg_clk`` samples it through a two-stage synchronizer. In release 1.3.1 it
loaded 1 while the engine was in ``DONE``, so a core reset whose clear reached its D pin inside the window of
the edge that ends ``DONE`` was an unsynchronized change at that flop. A synchronizer resolves a level that
changes once. It cannot hide a source that shows 1 for a few hundred picoseconds and then settles at 0: the
first stage takes the 1, ``reg_ack`` rises for one ``reg_clk`` cycle and falls while ``reg_req`` is still
high, the core performs the read again after the reset, and its acknowledge completes the next request
before that request has crossed.

In the mended port ``ack_taken`` samples ``DONE`` at that edge, and ``ack_level`` takes ``ack_taken &
request_seen & reg_side_ready`` at the next one. Only ``ack_taken`` can be undecided, and it has a full
``clk`` cycle to settle before the crossing flop samples it. Either value it settles at is an allowed
outcome. ``ack_level``'s input is formed from ``ack_taken`` and the two synchronized levels, which the core
reset never changes. The engine does not start while either flop is set. The acknowledge rises one ``clk``
cycle later than in release 1.3.1 and falls as before. The bound of the fifth ``reg_clk`` edge holds at a
ratio of four with about two ``clk`` cycles to spare for a context access. A core reset after the core has taken
its acknowledge now gives ``reg_ack`` within four ``reg_clk`` edges rather than three, and the interface
description gives that figure. ECO 1's patch carries the same change.

Tests
-----

==================================  ========================================  ==============================
test                                release 1.3.1's port                      mended port
==================================  ========================================  ==============================
``make check-reset-settle``,        FAIL 1 of 3 cases: ``ack_level`` takes    PASS 3 of 3, ``ack_taken``
netlist of the port with flops      the window, ``reg_ack`` high for one      takes the window (also on
that settle late                    ``reg_clk`` cycle, the read of 0x80       ECO 1's copy)
                                    acknowledged twice, 0x81 reads
                                    0xFEDCBA98
``make check-reset-crossing``,      FAIL: ``u_reg_port.ack_level`` reaches    PASS: 330 groups, 328 reach
flattened RTL of the design         ``u_ack_sync.stage1``                     only ``clk`` registers, 2
                                                                              with a reason
``make check-reset-done`` on the    FAIL on k1's top: ``rst_n`` reaches       PASS on n1's top: no path,
routed top                          ``ack_level``'s D through                 margin +6.569 ns (slow),
                                    ``state[1]``'s clear pin                  +6.674 ns (fast)
Murphi model ``lmu_regport``        request completed on an earlier           no error, 88,033 states
                                    access's acknowledge (18,423 states)
bench, ``test=reset_core``          PASS (zero delay cannot show the          PASS, phases 6 and 7 checked
                                    runt); phase 6 misses three edges         against four ``reg_clk``
                                    in about one case in ten                  edges
==================================  ========================================  ==============================

The settling check synthesizes the port alone with Yosys to the kit's cells, as ``make check-reset-race``
does, and replaces each flop with a model of its own. When D changes within 75 ps of the clock edge, Q shows
one value from 100 ps after the edge and settles to the other at 300 ps. The bench stretches one ``reg_clk``
cycle so that a rising edge falls 200 ps after E, the edge that ends ``DONE``, and makes ``rst_n`` fall so
that the cleared state reaches the sampling flop's D 20 ps before E. It runs each order of the two values,
and a control case with the reset half a period after E. On release 1.3.1's port::

    ack_level (reset_settle_tb.dut._679_) took a window at the edge at 1224.853 ns, D went from 1 to 0
    ack_level shows 1 from 1224.953 ns and settles at 0 at 1225.153 ns
    FAIL acknowledge fell early: reg_ack fell at 1345.153 ns, 40.000 ns after it rose, while reg_req of the read of 0x80 was still high
    FAIL double acknowledge: reg_ack rose at 1425.153 ns, reg_clk edge 1 after reg_req rose for the write of 0x22222222 to 0x81, before that request can have crossed, so it acknowledges an earlier request
    FAIL write lost: the read of 0x81 returned 0xfedcba98, its reset value, not 0x22222222
    CHECK reset-settle: FAIL 1 of 3 cases: old-first (acknowledge fell early, double acknowledge, write lost)

On the mended port ``ack_taken`` takes the window, the read is performed again after the reset in the
old-first case and acknowledged once in the new-first case, and the write lands in both::

    ack_taken (reset_settle_tb.dut._681_) took a window at the edge at 1267.705 ns, D went from 1 to 0
    CASE old-first: PASS the read of 0x80 taken from the table twice, reg_ack 135.922 ns after rst_n rose
    CASE new-first: PASS the read of 0x80 taken from the table once, reg_ack 55.922 ns after rst_n rose
    CHECK reset-settle: PASS

``make check-reset-settle-case`` and ``make check-reset-crossing-case`` put the acknowledge level back on
``DONE`` and must fail. On release 1.3.1's top (k1) ``make check-reset-done`` failed as it now must::

    CHECK reset-done-slow: FAIL rst_n reaches the acknowledge level's input u_reg_port/ack_level$_SDFFE_PP1P_/D through u_reg_port/state[1]$_DFF_PN0_/RESET_B, arrival 3.897 ns

The crossing check flattens the whole design's RTL and traces every register of ``clk`` without the core
reset that loads from a register the reset clears (330 groups, 918 flop cells before optimization) to where
its output goes. 328 groups reach only ``clk`` registers, clock gates or SRAMs, which sample them a full
cycle later. ``ack_taken`` is one of them. Two reach further, each listed with its reason: ``read_hold``,
which ``reg_clk`` reads only after the acknowledge, and ``rd_data``, which is read only with ``rd_valid``,
cleared by the reset at once, and which its gate reloads at every edge during the reset. The bench's old
phase 6 was run against the mended port once with the old figure and failed at seed 106 (``reg_ack for 0x84
not high by the third reg_clk edge of the core reset``), which is why the interface description's figure is
now four edges.

Run n1
------

Run n1 used run k1's build, so the partition stayed as built at f501fbe, with inputs that have not changed
since. ``make signoff SIGNOFF_ARGS=--record`` ran at 882f67e, the commit of the mend. The partition's sign-off ran
again and repeated r3 and k1 to the digit in timing. Its bench and power figures moved with the later
acknowledge: the workload's register set-up ends later, so its steady window starts 243 ns later, and the
partition's power over it is 25.83 mW against 26.18 mW::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top was built again from synthesis with the same floorplan, pin, grid and route scripts. While its clock
tree was built the checkout moved to 5175e45, whose changes since 882f67e are tests, the bench, the model
and documents, and no file of the flow or the RTL. The top's sign-off and the own checks therefore ran with
the new bench and checks. The route ended with no violation and no pair of cuts to reroute, and the ECO
closed the flow's own timing in two rounds::

    eco:   slow setup WNS -0.754 ns TNS -35.78 ns, hold WNS 0.217 ns TNS 0.00 ns
    eco: after round 2
    eco:   slow setup WNS 0.059 ns TNS 0.00 ns, hold WNS 0.223 ns TNS 0.00 ns
    cut_pairs: no cuts of different nets within 0.22 um
    SIGNOFF PASS desman_lmu: 30 passed; not applicable: frozen, rebuilt, faults, record

The routed top started 0.26 ns further from closure than k1's (-0.754 against -0.493 ns), which comes from a
new placement of a netlist that differs by one flop, and the ECO's setup repair recovered it. The worst
setup path is now an input, ``cmd_pattern[0]`` into ``ready_bank[53]``, and ``cmd_ready`` itself has
+0.197 ns. ``make -k checks`` passed everything but the correlation, which stays pending.

==============================  ==========================  ==========================
figure                          k1 (release 1.3.1)          n1 (release 1.3.2)
==============================  ==========================  ==========================
top setup, slow (sign-off)      +0.073 ns (``ready_bank``   +0.045 ns (``cmd_pattern``
                                to ``cmd_ready``)           to ``ready_bank[53]``)
top hold, fast (sign-off)       +0.049 ns                   +0.058 ns
top shift setup                 +5.87 ns                    +5.56 ns
top cells placed                55,477                      55,050
IR drop, top                    0.73%                       0.69%
top power, workload             197.1 mW                    194.6 mW
idle power                      12.4%                       12.2%
clock balance, slow and fast    0.062 and 0.034 ns          0.070 and 0.036 ns
paths outside 5% (correlation)  10 and 19                   10 and 57
margin endpoints                none (80 fail before the    none (129 fail before the
                                ECO)                        ECO)
reset-done margin, slow, fast   +6.873, +6.830 ns           +6.569, +6.674 ns
hand-off read-back              PASS                        PASS
``signoff run --release``       PASS (30), PASS (31)        PASS (30), PASS (31)
==============================  ==========================  ==========================

``make handoff`` and ``make handoff-readback`` ran on n1's build at 7efaa4d and passed (``CHECK readback:
PASS every view of lmu_quad desman_lmu read``). The partition's views came out byte for byte as k1's. The
read-back of the top's views reads the ``cmd_*`` inputs at +0.058 ns against sign-off's +0.045 ns, and
``cmd_ready`` and ``rst_n`` 0.013 ns below sign-off, where k1's views agreed within 0.001 ns; the cause was
not traced. ``signoff run --release`` ran on the same build from a checkout of 7efaa4d beside the locked
limits::

    SIGNOFF PASS lmu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS desman_lmu: 31 passed; not applicable: frozen, rebuilt, faults

What was not run or not judged: the settling check runs on the port's own synthesized netlist and not on
the routed top, with one reset offset, one ``reg_clk`` phase and a fixed settling time of 300 ps, and it
assumes that a flop settles within one ``clk`` cycle. The crossing check reads the RTL and its structure,
not timing. The top's 57 correlation paths were not classed beyond the ten that the check prints. ECO 1's
layout was not tried on this top.
