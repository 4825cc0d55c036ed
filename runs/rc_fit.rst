RC table and stage margins from q11
===================================

The technology set-up had carried the platform's RC rows, which come from other designs, and stage margins
that were chosen rather than measured. Both are now taken from the final partition of q11 (commit 4c6a952)
and its sign-off extraction at slow, 1.08 V, 125 C.

Against that extraction the placement estimate read 8% too little capacitance on signal nets and 24% too
little on the nets that it treats as clock nets, but far too much resistance. The routed wires are 0.44
ohm/um on Metal2 to Metal5 with 20 ohm a via, where the platform's signal row has 2.07 ohm/um and its via
rows 2 ohm. Long nets of the ``rst_n`` tree were therefore slow in the estimate. The net from ``place6532``
reads 1,164 ohm estimated against 730 ohm extracted, and 78 ps of wire delay against 41 ps, so the recovery
paths behind it came out up to 6% pessimistic.

Fit
---

``make rc-fit RC_FIT_RUN=q11 RC_FIT_COMMIT=4c6a952`` runs ``flow/tech/fit_rc.py``, which writes
``flow/tech/rc_fit.tsv``. The layer and via rows are a least-squares fit of each extracted net's
resistance and capacitance to its routed length per metal and its vias per cut layer, over all 14,752
nets. The wire rows for the placement estimate are the platform's, scaled so that the summed net
capacitance and the summed Elmore delay to every sink equal the extracted sums. The vias are fitted first,
because the estimate puts one via on every pin. The estimate treats only 153 nets (root, trunk and levels)
as clock nets. The 310 leaf nets that the database types as clock take the signal row, and the fit counts
them as signal nets. Metal1, which carries no routed wire in the partition, and the top vias keep the
platform's values.

::

    fit_rc: 14752 routed nets, residual 0.8 ohm and 2.52 fF a net
    fit_rc: signal: 14599 nets, capacitance x1.090; 31407 sinks, resistance x0.602
    fit_rc: clock: 153 nets, capacitance x1.312; 462 sinks, resistance x0.317

==================  =======================  ======================  =======================  ======================
row                 platform R               platform C              fitted R                 fitted C
==================  =======================  ======================  =======================  ======================
Metal2 to Metal5    0.63 to 2.54 ohm/um      0.086 to 0.183 fF/um    0.432 to 0.440 ohm/um    0.137 to 0.189 fF/um
Via1 to Via4        2 ohm                    none                    19.9 to 20.2 ohm         none
signal wire         2.073 ohm/um             0.173 fF/um             1.248 ohm/um             0.189 fF/um
clock wire          2.486 ohm/um             0.145 fF/um             0.789 ohm/um             0.190 fF/um
==================  =======================  ======================  =======================  ======================

Correlation
-----------

The placement estimate on the final database was compared with the sign-off extraction net by net, for
the 500 worst paths (``make check-correlation``) and for the clock tree.

============================================  ==================  ==================
figure                                        platform rows       fitted rows
============================================  ==================  ==================
signal nets, capacitance estimated/extracted  0.917               1.000
signal sinks, Elmore delay estimated/extr.    1.123               1.012
clock nets, capacitance estimated/extracted   0.762               1.000
clock sinks, Elmore delay estimated/extr.     2.025               1.010
clock latency, latest register (1.396 ns)     1.536 ns            1.470 ns
500 worst paths outside 5%                    38                  3
worst ratio                                   0.932               1.068
============================================  ==================  ==================

::

    correlation: outside: req_wdata[124] -> lane_wdata[124]$_DFF_P_/D: estimated 1.021 ns, reference 0.956 ns, ratio 1.068
    correlation: outside: req_wdata[112] -> lane_wdata[112]$_DFF_P_/D: estimated 1.004 ns, reference 0.941 ns, ratio 1.067
    correlation: outside: req_addr[1] -> lane_addr[1]$_DFF_P_/D: estimated 0.988 ns, reference 0.926 ns, ratio 1.068
    CHECK correlation: FAIL 3 of 500 paths outside 5%, worst ratio 1.068

The check still fails. Each of the three paths runs from a request pin through a hold delay cell and an
input buffer (``sg13g2_buf_1``) that drives a net of 310 to 360 um, mostly on Metal3. These nets extract
at 0.15 fF/um, 48 to 54 fF, where the signal row gives them 59 to 67 fF. The same structure on
``req_valid[2]`` errs the other way. Its 263 um net, also on Metal3, extracts at 0.23 fF/um (61 fF against
49 fF estimated), so that path reads 0.951. The difference lies in the neighbouring wires, which the
estimate does not see, and the 51 input-port paths among the 500 spread from 0.951 to 1.068. That is wider
than the 10% window, and no row that holds for all signal nets can move one net against another. The 449
``rst_n`` paths among the 500 now lie between 0.958 and 1.048.

The failure of 115 paths with a worst ratio of 1.090, recorded before this fit, was measured against the
flow's own ``6_final.spef`` and not the sign-off extraction. ``tests/correlation.sh`` falls back to that file
when the sign-off folder has no slow SPEF, as happens while a sign-off run rewrites it. That file has
typical capacitance (``*C_UNIT 1 PF`` against ``1.12 PF`` in the slow SPEF), so it is no reference for the
slow corner.

Stage margins
-------------

Each stage database of q11 was timed with the fitted table, and the 500 worst endpoints of each stage were
timed again on the routed layout with its extraction. A stage's margin is the 95th percentile of the slack
that those endpoints lost, rounded up to 10 ps, because the later repairs take the rest. The route stage
takes the worst loss, because no repair follows it. The derivation is kept in ``flow/tech/stage_margins.tsv``.

==========  ==========  ==============  ==============  ========================================
stage       margin      loss, 95th      loss, worst     note
==========  ==========  ==============  ==============  ========================================
synthesis   1.10 ns     (1.675 ns)      (3.072 ns)      kept, no margin figure
floorplan   0.50 ns     (-0.282 ns)     (0.188 ns)      kept, no margin figure
placement   0.29 ns     0.287 ns        0.428 ns        was 0.30 ns
clock tree  0.04 ns     0.036 ns        0.064 ns        was 0.15 ns
route       0.11 ns     -0.008 ns       0.108 ns        was 0.05 ns
==========  ==========  ==============  ==============  ========================================

The synthesized worst endpoints outside the ``rst_n`` tree had at least 1.81 ns of slack at the full period
without uncertainty or derates. What they lost later is slack that the flow spent when the floorplan removed
the synthesis buffers and placement repaired with small ones, not a margin that synthesis needed. The worst
endpoints of the floorplan lie on nets that placement buffers first, and they gained 2.69 ns (median). Both
stages keep their margins. The worst placement losses (0.43 ns) are the context clock-gate enables fed by
``rst_n``, whose gates are clocked early in the tree. The repair after the tree covers them, as in q11. The
top gives no figure yet, because it has no routed result. Its worst slack went from -0.131 ns placed (t10)
to -5.497 ns with the built tree (t14) and -0.335 ns after the tree's repairs.

With the new table ``make check-margin-endpoints`` passes on q11 (no routed failure) and
``make check-correlation-case`` passes (the heavy copy fails with 500 of 500 paths outside 5%).

Not done
--------

The partition was not rebuilt with the new table, so no run has yet placed and repaired to it. The stage
timing that gives the margins was done by hand from the stage databases and is not a make target. The
table is fitted to the slow corner, where sign-off checks setup. The flow also repairs hold at the fast
corner with it, where the extraction has 0.88 times the typical capacitance, so the estimate's wires read
about 27% heavy there. The top's correlation was not measured, because the top has no routed layout.
