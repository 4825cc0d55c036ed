desman_lmu, closing run f1
==========================

f1 is ``make signoff SIGNOFF_ARGS="--record -j 10"`` from a clean clone of ea432bc, followed by
``make handoff``. It is the first run with the register port's new read path (design review row 20), the
four reset registers kept apart (row 21), the partition views with slew tables (row 22), sign-off on the
kit's cell Liberty (row 23) and the RC rows and stage margins fitted for each level on o4. It took 1 h 38
min from the clone to the end of the own checks and returned 2, as ``make signoff`` does while any check
fails.

Verdicts
--------

::

    SIGNOFF PASS lmu_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN desman_lmu (not signed off): 28 passed; open: slack; not applicable: lock, frozen, rebuilt, faults, record
    setup/func/slow_1p08V_125C: -0.25165 ns (at least 0), cmd_pattern[2] to u_cmd_port/h_bank[53]$_DFF_P_/D;
        14 of 15087 endpoints miss, by 1.192 ns in all
    output_setup/func/slow_1p08V_125C: -0.069867 ns (at least 0), u_cmd_port/h_write$_DFF_P_/Q to cmd_ready

The clone lay outside the project's parent folder, so sign-off compared no lock there. ``signoff run
--release`` at each level, from a checkout of the same commit beside the locked limits, compared them (see
below).

The register port's read no longer appears among the failing paths. Its worst path, ``hold_addr`` into the
table's own ``word_index``, has 5.6 ns of slack. Every failing endpoint is ``h_bank``, reached from
``cmd_pattern`` through the table's word select::

    input4569/X (sg13g2_buf_16)                        0.136   6.100
    u_pattern_table/fanout_tree_25614499/X ... (8 buffers of the ECO's select tree)
    u_pattern_table/fanout_tree_48114724/X (sg13g2_buf_8)  0.192   7.567
    u_pattern_table/_11626_/Y (sg13g2_nand2b_2)        0.191   7.758
    u_pattern_table/_11628_/Y (sg13g2_nand3_1)         0.234   7.991
    u_pattern_table/_11629_/Y (sg13g2_nand3_1)         0.319   8.310
    u_pattern_table/_11637_/Y (sg13g2_nand3_1)         0.314   8.624
    u_pattern_table/_11657_/Y (sg13g2_nand2_2)         0.184   8.808
    u_pattern_table/_11658_/Y (sg13g2_nand2_2)         0.112   8.920
    u_pattern_table/_11706_/Y (sg13g2_nand2_2)         0.445   9.365   (100 fF to h_bank)

The select tree took 1.47 ns against the plan's 1.10 ns and the word select 1.80 ns against 1.50 ns. The
input delay counts from a table word register clocked at 3.04 ns (the mean arrival), while ``h_bank`` is
clocked at 2.70 ns with the early derate, so 0.34 ns of the window goes to the clocks.

Stage by stage
--------------

The RC rows fitted on each level's sign-off extraction brought the routed result much closer to the global
route's estimate. The placement figures are worse than o4's, because the rows and the partition views are
heavier, so the repairs saw more of each path.

===========================================  ================  ================
stage (slow setup)                           o4                f1
===========================================  ================  ================
placement, after repair                      -0.073 ns         -0.272 ns
after the tree and its repairs               +0.010 ns         -0.118 ns
global route, after repair                   +0.037 ns         -0.026 ns
routed, before the ECO (ECO's extraction)    -0.954 ns         -0.352 ns
ECO estimate after its repair                -0.117 ns         -0.214 ns
ECO, routed again and extracted              -0.523 ns         -0.264 ns
sign-off                                     -0.416 ns, 33     -0.252 ns, 14
``cmd_ready`` at sign-off                    +0.029 ns         -0.070 ns
===========================================  ================  ================

Placement again found no legal site inside the fences at the first legalization (``DPL-0017`` on a table
cell) and released them, as in p1 to p3.

The routed ECO rebuilt the select trees of ``cmd_pattern`` and of the table's ``word_index`` with 1,198
buffers. They took its estimate from -0.352 ns to -0.711 ns (TNS -1.76 to -8.01 ns) before its repair,
which ended at -0.214 ns. Run e1 repeated the ECO on a copy of f1's routed database with the trees taken out
(f97e8c7)::

    eco: round 1, 323 registers and gates on long wires resized
    eco:   slow setup WNS -0.178 ns TNS -0.79 ns
    eco: round 1 repaired, before legalization
    eco:   slow setup WNS -0.172 ns TNS -0.80 ns
    eco: after round 1
    eco:   slow setup WNS -0.273 ns TNS -3.62 ns

Routed and extracted, e1 was no better than f1 (-0.264 ns, TNS -1.15 ns), so the trees stay. A second
``make signoff`` of f97e8c7 (f2) was stopped in its clock tree once e1 had read.

Own checks
----------

=========================  ======================================================================  ======
check                      f1                                                                      result
=========================  ======================================================================  ======
reset (four-state)         RTL, top, partition and both as gates                                   pass
flat timing                setup -0.192 ns at slow (TNS -0.662 ns), cmd_pattern into h_bank;       fail
                           hold +0.021 ns at fast
idle power                 23.1 of 201.8 mW, 11.5% of full load                                    pass
correlation                lmu_quad 22 of 500 outside 5%, worst 1.170; desman_lmu 60 of 500,       fail
                           worst 1.388
margin endpoints           lmu_quad none; desman_lmu 12 at the placement margin of 0.09 ns         fail
floorplan sizes            partition 51.98% at the floorplan (55.12% routed), channels 24.78 um    pass
scan shift                 four partition chains and seventeen top chains                          pass
clock tree                 both levels and across the four partitions, at slow and fast            pass
=========================  ======================================================================  ======

Flat timing now reads 0.06 ns better than sign-off on the same path, where it read 0.13 ns worse on o4: both
time with the kit's cells, and the partition view's slew tables are measured at the kit's table slews,
while the flat check follows the partition's own nets.

The top's correlation went from 336 to 60 paths outside 5%. The worst is ``rst_n`` into the core reset
synchronizer (1.388), a single long net on Metal2 without neighbours. Of the margin endpoints, the five
clock gate enables of the table's words meet their margin at placement with ideal clocks and miss once the
tree clocks each gate about 1 ns before the register that launches its enable. The
placement stage does not see that skew.

Read from f1's final database, the select path makes a detour. ``cmd_pattern[2]`` enters at (1,535,
1,847) um, its tree runs to the inverter ``u_pattern_table/_10750_`` at (1,128, 1,179) um, and the inverted
select comes back to the word select at (1,358, 1,539) um, before ``h_bank`` at x 1,414 to 1,819 um. The
routed ECO rebuilds the trees on both sides of such an inverter with their leaves at their pins, but leaves
the inverter where placement put it. Whether moving it would close the path was not tried.

Hand-off and release
--------------------

``make handoff`` wrote both levels' views, and ``make handoff-readback`` read them::

    readback: ports cmd_ in: 670 bits, setup slack -0.253 ns, hold slack 0.177 ns
    readback: ports cmd_ out: 1 bits, setup slack -0.058 ns, hold slack 1.312 ns
    CHECK readback: PASS every view of lmu_quad desman_lmu read

The read-back now agrees with sign-off on ``cmd_*`` to 1 ps, where it read 0.11 ns below sign-off on o4.
``signoff run --release`` ran on f1's build from a checkout beside the locked limits::

    SIGNOFF PASS lmu_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL desman_lmu (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, faults

The top's verdict is from a checkout that holds f1's recorded figures. From ea432bc, whose
``runs/signoff.csv`` still held o4's, the record item failed as well (``setup_slack_ns: -0.25165, recorded
as -0.41648``).

Not checked in this record: the shift mode's figures beyond the verdict, and the routed ECO's hold figures
other than sign-off's +0.037 ns.
