desman_lmu, margin endpoints and correlation after g3: runs m1 and m2
=====================================================================

g3 gave SIGNOFF PASS at both levels and failed two own checks at the top: 12 endpoints met the placement margin of
0.09 ns and failed routed setup before the routed ECO, and 43 of the 500 worst paths had their placement
estimate more than 5% from the extraction. This record reads both on g3's databases, and then runs ``make
signoff`` from clean checkouts of two branches that change the placement: m1 (commit a44fcb0, tag
``run-m1``) and m2 (commit 9cb77d3, tag ``run-m2``, m1 with a slew limit at placement). Neither gave SIGNOFF PASS at the
top, so main keeps g3's flow. The margin fit's correction below did land on main.

The margin endpoints of g3
--------------------------

Each of g3's 12 endpoints was timed on ``3_place.odb`` with ideal clocks and the placement estimate, and on
``5_2_route.odb`` with the flow's extraction at sign-off's scale, as ``make check-margin-endpoints`` does.
They fall into four groups, and in every group the clock tree takes most of the loss:

=====================================  =================  ==========  ========  ===============================
endpoints                              placement (ns)     routed      loss      cause
=====================================  =================  ==========  ========  ===============================
5 clock gate enables of table words    +0.47 to +0.61     -0.01 to    0.51 to   gate clocked 1.2 ns before the
                                                          -0.17       0.76      launching ``word_index``
4 bits of the table's read register    +0.09 to +0.28     0.00 to     0.10 to   ``word_index`` 0.32 ns after
                                                          -0.11       0.35      ``read_data``; 0.18 ns of wire
``u_quad2/req_wdata[1]``, ``[103]``    +0.39, +0.57       -0.35,      0.74,     top register 0.42 ns after the
                                                          -0.03       0.60      partition; ``nand2_1`` on a long net
``h_bank[4]``                          +0.22              -0.04       0.26      capture 0.28 ns before the mean
=====================================  =================  ==========  ========  ===============================

The worst gate enable, routed::

    3.110 ^ u_pattern_table/word_index[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
    8.668 ^ u_pattern_table/g_word[36].u_gate/u_cell/GATE (sg13g2_slgcp_1)
    9.057 ^ u_pattern_table/g_word[36].u_gate/u_cell/CLK (sg13g2_slgcp_1)   (1.915 ns after the edge)
   -0.167   slack (VIOLATED)

On g3's final database with the sign-off slow SPEF, the top's 7,051 registers have a mean clock arrival of
3.002 ns, and the clock pins of its 177 clock gates come 0.677 ns before that mean (standard deviation
0.112 ns, 0.353 to 0.937 ns). The gates of the table's words come 0.76 ns early on average, the others 0.5
to 0.75 ns. Placement times all of them with ideal clocks.

The partition inputs lose in two ways. The launching register behind ``u_cmd_port/u_forward_gate`` is
clocked at 2.955 ns, while the partition's registers see the clock at its pin (1.391 ns) plus its insertion
(about 1.2 ns). And a ``sg13g2_nand2_1`` in ``u_forward_high`` that drove 0.115 pF at placement drives
0.162 pF routed, 0.924 ns then and 1.255 ns now. At placement, 1,295 of the top's nets had a slew over 1.0
ns and 358 over 1.5 ns (the kit allows 2.5 ns).

The margin fit
--------------

The fit (``make margin-fit-desman_lmu``) took each stage's 500 worst endpoints that meet zero and set the
placement margin at their 95th percentile loss. Two faults showed on g3:

- The 500 worst endpoints of g3's placement span 0.001 to 0.095 ns of slack, while the routed misses had
  up to 0.61 ns there. The endpoints that repair does not touch keep their weak gates, and they lose the
  most. 4,000 endpoints reach 1.5 ns.
- The list came from ``find_timing_paths -slack_min 0``. An endpoint that fails at the stage then enters
  with a lesser path that passes: with the gate model below, ``g_word[36]``'s gate was listed at
  +0.305 ns, where its worst path reads -0.092 ns, and its loss was overstated by 0.40 ns.

The fit now lists each endpoint by its worst path, samples 4,000 endpoints at the top, and gives placement
the worst loss, since the specification allows no endpoint that meets the placement margin to fail routed
setup. On g3 with the gate model it gives:

===========  ================  =============  ===========  =====================
stage        loss, 95th (ns)   worst (ns)     margin       main (o4, 500)
===========  ================  =============  ===========  =====================
placement    0.145             0.737          0.74 ns      0.09 ns
clock tree   0.151             0.543          0.16 ns      0.03 ns
route        0.084             0.426          0.09 ns      0.08 ns
===========  ================  =============  ===========  =====================

Runs m1 and m2
--------------

m1 adds to g3's flow:

- The constraints time every clock gate's clock pin 0.68 ns early while the clocks are ideal
  (``set_clock_latency`` on the ``CLK`` pins, zero on ``GCLK``), and the clock tree hook takes it off
  again. Sign-off sets ``::clock_tree_built`` before it reads the constraints, so it never sees them.
- The top's stage margins above.

m2 adds a slew limit of 1.0 ns to the placement's design repair (``SLEW_MARGIN = 60``), so that weak gates
on long nets are sized or buffered before routing.

Both ran ``make signoff SIGNOFF_ARGS=--record`` from clean checkouts side by side: m1 from 11:20 to 13:15,
m2 from 11:24 to 13:28.

====================================  ===================  ===================  ===================
figure                                g3 (main)            m1                   m2
====================================  ===================  ===================  ===================
placement repair, worst / TNS         -0.22 / -35.1 ns     -0.04 / -0.59 ns     -0.14 / -3.98 ns
after the tree, worst / TNS           -0.118 / -0.43 ns    -0.475 / -18.5 ns    not read
``lmu_quad`` sign-off                 PASS                 PASS                 PASS
``desman_lmu`` sign-off               PASS                 FAIL, clocks         FAIL, slack
top setup (slow)                      +0.028 ns            +0.024 ns            -0.405 ns (``cmd_ready``)
top hold (fast)                       +0.037 ns            +0.000 ns            +0.018 ns
clock-pin slew (typical)              138 ps               158 ps (limit 150)   118 ps
flat timing, setup / hold             +0.038 / +0.010 ns   -0.035 / -0.020 ns   -0.459 / -0.009 ns
correlation, top                      43 of 500, 1.191     6 of 500, 1.380      43 of 500, 1.328
margin endpoints, top                 12 at 0.09 ns        4 at 0.74 ns         none at 0.74 ns
routed misses before the ECO          21                   66                   71
partition checks                      pass, 22 of 500 (c)  same                 same
====================================  ===================  ===================  ===================

(c) the partition is the same in all three runs; its correlation fails and its margin check passes.

m1's one sign-off miss::

    FAIL  clocks       14 of 16 items passed
          fail slew/func/typ_1p20V_25C: 157.63 ps (at most 150), quad_rst_n[1]$_DFF_PN0_/CLK; 1 of 7051 pins over

m2's::

    FAIL  slack        37 of 39 items passed
          fail setup/func/slow_1p08V_125C: -0.061961 ns (at least 0), u_cmd_port/h_bank[35]$_DFF_P_/Q to
               u_cmd_port/u_command_gate/u_cell_clone_9/GATE; 4 of 15089 endpoints miss
          fail output_setup/func/slow_1p08V_125C: -0.40513 ns (at least 0), u_cmd_port/h_bank[35]$_DFF_P_/Q to cmd_ready

m1's four margin endpoints lost more than its margin::

    margin: u_quad2/req_wdata[84]: 1.028 ns at placement, -0.042 ns routed
    margin: u_pattern_table/g_word[33].u_gate/u_cell/GATE: 0.804 ns at placement, -0.019 ns routed
    margin: u_pattern_table/g_word[43].u_gate/u_cell/GATE: 0.968 ns at placement, -0.008 ns routed
    margin: u_cmd_port/h_addr_equal[27]$_DFF_P_/D: 0.863 ns at placement, -0.007 ns routed

The two gate enables belong to table words, whose gates come 0.76 ns early on average, not 0.68 ns. In m2
no endpoint of the top that met 0.74 ns failed, and the partition passed as before, which meets the target. But the changed placement
left the routed ECO a different database: it closed m1 to +0.024 ns and left m2's ``cmd_ready`` 0.405 ns
over, and m1's tree left one reset register's clock at 158 ps. Since the flow repeats exactly up to the
ECO, main keeps g3's flow, which gives SIGNOFF PASS, with the two own checks open.

Not tried, for lack of time in this session: the ECO on m1's route with the one clock net's driver sized,
which would likely sign off m1 but leaves its flat timing failing by 0.035 ns; the table words' gates at
their own measured advance; and m2's ECO tuned for its ``cmd_ready`` path.

Correlation
-----------

Per path, g3's top is off in both directions (paths timed with the check's own method, every ratio
listed):

=========================================  =======  =================  ====================================
paths                                      count    ratio              cause
=========================================  =======  =================  ====================================
``settings_read``, ``skid_read`` into       19       1.051 to 1.071     long nets: the estimate's 0.80
``rd_data``, skid and assembly                                          ohm/um against 0.44 of the metal
``rd_ready`` into the skid gates            5        1.053 to 1.074     long input net
``cmd_addr`` into ``h_addr_equal``          4        1.059 to 1.067     long input net
``rst_n`` into the reset synchronizer       2        1.191              one long net (o4: 1,331 um, M2, M3)
``cmd_pattern`` into ``h_bank``             11       0.905 to 0.949     ECO select trees extract heavier
=========================================  =======  =================  ====================================

Two more paths round to 1.050 or 0.950 and count as outside. One return path, stage by stage::

    u_return_port/u_return_low/_2342_/Y (sg13g2_nand2_2)  estimate 0.751 ns, slew 0.838  extracted 0.582 ns, slew 0.586

A table row cannot serve both kinds: the signal row's resistance (0.80 ohm/um) carries the vias of short
nets, and long nets on Metal4 and Metal5 have far fewer. With the signal resistance scaled to 0.75 and 0.6
of its fitted value on g3's final database, 37 of 485 and 36 of 479 matched paths stayed outside 5% (worst
1.141 and 1.112), and the ``cmd_pattern`` paths moved further out (0.899, 0.897). Every estimate scaled by
one factor leaves at least 33 outside at the top and 17 in the partition. m1 had 6 outside, with ``rst_n`` at 1.380,
and m2 had 43 again. Why m1's return paths came inside was not traced.
