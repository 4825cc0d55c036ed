desman_lmu: early clock, antenna stage and run t20
==================================================

Where t19's setup misses start
------------------------------

t19's sign-off layout was read again in OpenSTA with sign-off's slow SPEF, the functional SDC and the slow
libraries (one corner in the session). 1,858 endpoints missed setup (sign-off counts 1,648 with its own
settings; the worst path read -0.600 ns against sign-off's -0.547 ns). Grouped by startpoint and endpoint:

=======================================================================  =====
paths (worst of each endpoint)                                           count
=======================================================================  =====
``u_return_port/settings_read[*]`` to the skid registers                 1,031
``u_return_port/settings_read[*]`` to the read return register (rd_data)   486
``u_return_port/settings_read[*]`` to the assembly register                223
``cmd_pattern[*]`` to ``h_bank[*]``; ``cmd_addr[*]`` to ``h_addr_equal``    51
``fwd_lanes[*]``, ``fwd_bank[*]`` to the partitions' request pins           35
others (register port, scheduler, clock gate enables, ``cmd_ready``)        32
=======================================================================  =====

The four registers of the pass settings queue's read pointer start 1,740 of them: the pointer selects the
settings of the oldest pass, which steer all 512 bits of both return stages. At the pointer itself:

==================================  =============  =============  ======================
register                            setup into D   setup from Q   hold from Q (fast)
==================================  =============  =============  ======================
``settings_read[0]``                +2.740 ns      -0.749 ns      +0.324 ns
``settings_read[1]``                +1.900 ns      -0.625 ns      +0.214 ns
``settings_read[2]``                +2.772 ns      -0.563 ns      +0.337 ns
``settings_read[3]``                +2.130 ns      -0.529 ns      +0.105 ns
==================================  =============  =============  ======================

The smallest hold slacks from the pointer are its scan connections (``settings_read[3]`` to the scan input
of ``g_settings[7].value[33]``). The groups of registers that the paths end in (skid, assembly, read return
register) have 2.3 to 4.4 ns of setup slack on the paths that they start, but they hold 2,584 of the top's
6,987 registers: clocking them later would move the mean clock arrival, which the port budgets count from,
by about 0.18 ns. The pointer is clocked earlier instead.

Early clock in the routed ECO
-----------------------------

``flow/desman_lmu/early_clock.tcl`` runs in the first round of the routed ECO, before its repairs. For each
group of registers named in ``TOP_ECO_EARLY_CLOCK`` it walks up the clock path of the group's first register
through its buffers (never past a clock gate) to the latest buffer output that arrives the group's advance
plus 0.2 ns (for the new buffer and its wire) before the group, and drives the group from a new
``sg13g2_buf_8`` there. The buffer is inserted by ``insert_buffer``; the same edit made on the database alone
left the repair's estimate inconsistent (EST-0104), and ``insert_buffer`` crashed in the detailed placer
(SIGFPE in ``legalCellPos``) until a ``check_placement`` had set the placer up. The later hold repair
mends the hold that the pointer's scan connections lose.

Trials on t19's route
---------------------

Each trial ran the stage of the filler cells (the routed ECO, then fillers) on t19's routed database
``5_2_route.odb``. The ECO's figures are its own, on the nominal extraction scaled by sign-off's corner
factors with both corners loaded; the last column reads the result in a slow-only session with the
functional SDC (the same reading as the table above).

=====================================  ==================  ===================  ==================  ==========================
trial                                  after early clock   repaired (estimate)  routed again         slow-only session
=====================================  ==================  ===================  ==================  ==========================
t19's ECO (b979369)                    --                  -0.605 ns            -0.689 ns,           -0.600 ns (sign-off
                                                                                TNS -566.0 ns        layout)
A: early clock, setup margin 0.1 ns    WNS -0.960 ns,      -0.094 ns            -0.288 ns,           -0.19 ns, TNS -0.50 ns,
                                       TNS -167.9 ns                            TNS -4.14 ns         9 endpoints
B: as A, margin 0.3 ns, antenna stage  as A                -0.089 ns            -0.165 ns,           -0.083 ns (``cmd_ready``),
                                                                                TNS -0.82 ns         2 endpoints
C: as B, ``h_write``, ``h_vector``     as A                -0.070 ns            -0.212 ns,           -0.114 ns (``cmd_ready``),
   0.3 ns early                                                                 TNS -1.09 ns         1 endpoint
=====================================  ==================  ===================  ==================  ==========================

In A the routed WNS after the early clock stays at -0.960 ns because the worst path then starts elsewhere;
TNS falls from -666.8 to -167.9 ns before any repair. The paths left in A were a scheduler path through a
chain of ``sg13g2_buf_1`` fanout buffers (``can_issue`` to ``pending[9]``, -0.193 ns), clock gate enables and
``cmd_ready``. The rerouted nets gave back 0.19 ns of the repair's estimate at a margin of 0.1 ns, so the
margin is 0.3 ns from B on. In C the two registers that start ``cmd_ready`` were tapped at their clock gate's
output, 0.35 ns earlier in arrival, but the weak gate (``sg13g2_slgcp_1``) then drove the new buffer's wire
as well and their clock arrived at 2.84 ns as before; they are left out of the early clock.

A second ECO round in a session of its own, on t19's repaired route with the fillers removed, stopped in its
design repair with RSZ-0074 as the second round in the same session had done.

Antenna stage
-------------

``flow/desman_lmu/antenna_eco.tcl`` runs after the filler cells in a session of its own
(``fill_antennas.tcl``, at the stage's thread count): it removes the fillers, sets diodes beside the gates of
the nets that break a rule (``repair_antennas``, ratio margin 10%), routes in detail, and repeats once, then
places the fillers again. A session of its own starts with no guide marked as congested, which is what
stopped the router when the same repair ran in the ECO's session (DRT-0352). In B: 33 nets, 2 after the
first round, none after the second, with 0 routing violations each time; the stage took 25 minutes at 12
threads. In C: 33, 1, 0.

The capacitance step
--------------------

The ECO resizes any ``sg13g2_buf`` over its Liberty capacitance limit after its repairs to the next drive
strength. In t19's sign-off the register port's ``output5640`` (``reg_rdata[8]``, a ``sg13g2_buf_1`` at the
spine's west edge driving about 1 mm of channel wire) read 341.2 fF against 300 fF. In trials A to C no
buffer was over its limit at that point.

Partition scan inputs
---------------------

In t19 the top segment of each port chain ran ahead of its partition, so the 16 partition scan inputs were
driven from top registers that the RTL does not have, and the equivalence checks (with the RTL and with the
synthesized netlist) failed on those pins. Listing them with the inserted scan ports was refused by
sign-off: ``[[inserted]] ports: u_quad*/scan_in* matches no port of the final netlist``. The chains are
stitched the other way round from t20 on (``flow/desman_lmu/chains.tcl``): ``scan_in[4q + k]`` reaches the
partition's chain as in the RTL, and the segment runs from the partition's ``scan_out[k]`` to
``scan_out[4q + k]``, which the comparison leaves out as an inserted scan output.

Run t20
-------

t20 runs the top from its floorplan on the flow of commit 079a14d (synthesis as in t19) to detailed routing,
and from the routed database on 91341ab: the chains stitched after the partitions, the early clock of the
pass settings read pointer, the ECO's setup margin of 0.3 ns and capacitance step, and the antenna stage.

The chains now run from each partition's scan output: 16 core segments of 431 or 432 top registers and the
register clock's chain of 75. As in t19, the legalization after the placement repair found no site inside
the cluster fence (DPL-0017 on ``u_cmd_port/fwd_wdata[45]``), and the fences were released there.

==============================  ===============================  =========================================
stage                           t19                              t20
==============================  ===============================  =========================================
placed, after repair            -0.56 ns once legal              -0.54 ns, TNS -436.1 ns
after the tree and repair       -0.625 ns, TNS -226.5 ns         -0.642 ns, TNS -194.0 ns
global route, after repair      -0.314 ns, no overflow           -0.365 ns, no overflow
detailed route                  8 passes to 0, 21 minutes        7 passes to 0 (35,438, 14,682, 14,216,
                                                                 1,272, 243, 47, 0), 21 minutes
routed, ECO's extraction        -0.960 ns, TNS -666.8 ns         -1.516 ns, TNS -666.2 ns
after the early clock           --                               -1.516 ns, TNS -162.2 ns
ECO repaired (estimate)         -0.605 ns                        -0.232 ns, TNS -1.32 ns; 1,435 cells,
                                                                 2,545 nets; ``output5639`` to
                                                                 ``sg13g2_buf_2`` for its capacitance
ECO routed again                -0.689 ns, TNS -566.0 ns         -0.372 ns, TNS -13.7 ns
antenna stage                   --                               31 nets, 1 after the first round, 0
                                                                 after the second; routed to 0 each time
==============================  ===============================  =========================================

The early clock took the four ``settings_read`` registers from 2.808 ns to a tap at ``delaynet_131_clk``
(1.863 ns). The stage of the filler cells (ECO and antenna stage) took 21 minutes at 12 threads.

Sign-off of t20 (``--record``) reads SIGNOFF OPEN with slack as its only open check. DRC, LVS, antennas
(no net; 2,401 diodes in all), routing, electrical (worst capacitance 299.7 fF on ``output5658`` against
300), IR drop (0.76% on VDD, 9.1 mV), equivalence with the synthesized netlist and with the RTL, crossings,
clocks, power and the bench pass.

=========================  ==================  ==================
sign-off figure            t19                 t20
=========================  ==================  ==================
setup WNS                  -0.547 ns           -0.240 ns
setup TNS, endpoints       -281.7 ns, 1,648    -5.45 ns, 54
``cmd_ready`` budget       -0.074 ns           -0.186 ns
hold (fast)                +0.067 ns           +0.060 ns
antenna nets               34                  0
capacitance misses         1                   0
equiv, rtl                 16 macro inputs     pass
IR drop, VDD               0.769%              0.759%
placed cells (top)         53,425              53,692
=========================  ==================  ==================

The 54 endpoints, read with sign-off's slow SPEF in a slow-only session: 42 from ``cmd_pattern`` into
``h_bank``, 7 from ``cmd_addr`` into ``h_addr_equal``, three clock gate enables of the read return register
from ``skid_count``, and ``h_write`` to ``cmd_ready`` and to ``ctl_clk_en``. Of the 64 ``h_bank`` registers
42 miss on their inputs (down to -0.231 ns) and 46 on the paths that they start (down to -0.159 ns, into
``cmd_ready`` and ``ctl_clk_en``), so no offset of their clock can mend both. The 120 ``h_addr_equal``
registers have at least +0.06 ns on the paths that they start, and those that miss on their inputs at least
+0.50 ns: a later clock for them would mend 7 endpoints, and was not tried.

The ECO's own reading after its round (-0.372 ns, both corners loaded in one session) is 0.13 ns below
sign-off's -0.240 ns on the same route; the antenna stage's diodes come after it. The own checks on q12
and t20 (``make -k checks``): flat setup -0.345 ns, TNS -16.2 ns (t19: -0.910 ns, TNS -643.5 ns), the worst
into a partition -0.272 ns (``u_quad1``), flat hold +0.029 ns; idle power 10.8%; correlation 95 of 500 top
paths outside 5% (worst ratio 0.869); 47 margin endpoints; scan, clock tree (partitions 0.161 to 0.170 ns
before the top's mean at the slow corner, within the top's range), reset and channel width pass.
