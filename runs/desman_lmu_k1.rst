desman_lmu, release 1.3.1: the register port at a core reset, run k1
===================================================================

Release 1.3's register port let a core reset that falls inside the done edge's window leave ``read_hold`` a
mix of two words while the acknowledge level rose at the same edge (design review row 40). The mend gives the
access engine a state ``DONE`` between the done edge and the acknowledge, so that the same reset clears the
engine before the acknowledge samples it. This record gives the tests that show the defect and the mend, and
run k1, which lays the top out again with the mended port.

Cause and mend
--------------

``ack_level`` and the 32 ``read_hold`` flops have no reset and outlive a core reset. In release 1.3 both
loaded at the done edge from ``finish``, which is formed from the engine's flops that ``rst_n`` clears
asynchronously, and ``read_hold`` also took the status register, which the same reset clears. A reset whose
effect reaches their D pins inside that edge's window is an unsynchronized change at flops that keep their
value, so the acknowledge could rise with a word made of bits of two values. Zero-delay RTL simulation orders
the reset and the edge one way or the other, and sign-off's crossing check does not judge reset-domain
crossings, so no earlier run showed it.

In the mended port the done edge loads ``read_hold`` and enters ``DONE``, and ``ack_level`` rises from
``DONE`` one edge later. A reset that can mix ``read_hold`` at the done edge has cleared ``DONE`` by then, and
the access is performed again after the reset. ECO 1's patch carries the same engine. The plan (section
Register port and reset domains) gives the condition and why the reset's assertion was not made synchronous.

Tests
-----

==================================  ========================================  ==============================
test                                release 1.3's port                        mended port
==================================  ========================================  ==============================
``make check-reset-race``, netlist  FAIL 3 of 12 cases: ``reg_ack`` is x      PASS 12 of 12 (13 of 13 on
of the port, ``rst_n`` unknown      after a reset at the done edge of a       ECO 1's copy, with a 0xC2
around an edge                      pattern, a status and a context read      read)
Murphi model ``lmu_regport``        read acknowledged with a mixed            no error, 86,193 states
                                    ``read_hold`` (438 states)
bench, core reset inside ``DONE``   FAIL: the written context is lost, a      PASS
and after the acknowledge rose      read returns the old word
``make check-reset-done`` on the    -0.269 ns (slow), -0.312 ns (fast), the   +6.873 ns, +6.830 ns
routed top (k1)                     acknowledge sampled at the done edge
==================================  ========================================  ==============================

The netlist check synthesizes the port alone with Yosys to the kit's cells and simulates it in Icarus with
``rst_n`` and every answer that the reset clears unknown for 0.3 ns on each side of the chosen edge. A
four-state simulation cannot settle a flop, so the window at the edge that ends ``DONE``, where only
``ack_level`` can take an unknown, is run and printed but not judged. ``make check-reset-race-case`` puts the
acknowledge back on the done edge and must fail. ``make check-reset-done`` times ``rst_n``'s latest change at
``ack_level``'s input against its earliest at ``read_hold``'s inputs through the clear pins, with sign-off's
uncertainty and derates, and the margin must stay positive.

Run k1
------

Two commit messages of this work (c24b99e and the check's fix after it) call this run w1, a name that an
earlier run of the top already has in the run index. It is k1 everywhere else. The build folder began empty. ``make lmu_quad-final`` ran at f501fbe, and ``make signoff SIGNOFF_ARGS=--record``
at 4259306, moved to 17b9a94 (a comment of the register port only) before the top's first stage. None of the
partition's inputs differ between these commits. The partition repeated r3 to the digit::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The top routed with no violation and closed timing after one ECO round (+0.076 ns setup and +0.047 ns hold in
the flow's own extracted timing). Its sign-off failed only LVS, on one short::

    FAIL  lvs          9 of 10 items passed, 570 s
            fail shorts: 1 shorts: u_pattern_table/_06642_ [u_pattern_table/_14347_/Y (1359.36, 1702.89)] with u_pattern_table/_06643_ [u_pattern_table/_14348_/Y (1358.40, 1706.67)]
    PASS  drc          3 of 3 items passed, 1545 s
    SIGNOFF FAIL desman_lmu (not signed off): 29 passed; failed: lvs; not applicable: frozen, rebuilt, faults, record

The two nets are inputs B and C of one ``sg13g2_nor3_1``, each reached by a Via1 cut at the pin's centre,
0.220 um apart, the kit's minimum, and the DRC deck passed them. A trace of the GDS's Metal1 to Metal4 and
vias found the two nets apart. Magic, which sign-off's LVS uses, reads each via layer of the kit with a grow
and shrink that closes small gaps between cuts, so that a via array becomes one contact, and a crop of the
GDS around the cell, extracted in Magic, put the nor3's B and C on one node. Of the top's cuts of different
nets, this pair was the only one within 0.22 um on Via1 to Via4. Another 13 pairs on Via1 and 52 on Via2
lie within 0.28 um in both directions but more than 0.22 um apart in one, and LVS merged none of them.

The route now ends, after the antenna repair, by rerouting one net of each such pair with its cut site
blocked (``flow/desman_lmu/cut_pairs.tcl``, bf545fb). The top was built again from its fill-cell stage at
that commit, which repeats the ECO round to the digit, and rerouted ``_06643_`` with no violation::

    cut_pairs: Via1 cuts of u_pattern_table/_06642_ and u_pattern_table/_06643_ 0.220 um apart in x and 0.000 um in y, rerouting u_pattern_table/_06643_
    cut_pairs: every pair rerouted

The two cuts then stood 0.29 um apart, and the top's sign-off and the own checks followed::

    PASS  lvs          10 of 10 items passed, 509 s
    SIGNOFF PASS desman_lmu: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  ==========================  ==========================
figure                          r3 (release 1.3)            k1 (release 1.3.1)
==============================  ==========================  ==========================
top setup, slow (sign-off)      +0.076 ns                   +0.073 ns (``ready_bank[31]``
                                                            to ``cmd_ready``)
top hold, fast (sign-off)       +0.030 ns                   +0.049 ns
top shift setup                 +5.91 ns                    +5.87 ns
top cells placed                55,150                      55,477
IR drop, top                    0.75%                       0.73%
idle power                      12.6%                       12.4%
clock balance, slow and fast    0.020 and 0.012 ns          0.062 and 0.034 ns
paths outside 5% (correlation)  10 and 35                   10 and 19
margin endpoints                none (113 fail before the   none (80 fail before the
                                ECO)                        ECO)
hand-off read-back              PASS                        PASS
``signoff run --release``       PASS, PASS                  PASS (30), PASS (31)
==============================  ==========================  ==========================

Every register of the core clock that the core reset does not clear was traced with Yosys on the
flattened RTL (917 flop cells, 64 groups without that reset). Apart from ``ack_level`` and ``read_hold``,
each is either reloaded before use after the reset or read only under a valid bit or state that the reset
clears. The trace left one weakness of the mend open (design review row 41): ``ack_level`` still samples
``DONE``, so a reset at the edge that ends ``DONE`` can leave it metastable, and a runt taken by the
acknowledge synchronizer would give a one-cycle ``reg_ack`` and a second acknowledge of the same access.

What was not run or not judged: the reset at the edge that ends ``DONE`` (one flop, printed only, row 41),
a reset-domain check of the whole design by a tool (sign-off has none, the netlist check covers the register
port alone, and the trace above reads structure, not timing), and ECO 1's layout, which is deferred and
whose scripts fit release 1.3's routed top.
