RC tables and stage margins per level, fitted on o4
===================================================

On o4 (``make signoff`` from a clean checkout of 63e3b79) the top's placement estimate of its final netlist
had 336 of its 500 worst paths outside 5% of the sign-off extraction, and the partition 17. Both levels
read the RC rows fitted on the partition of q11. Those rows were fitted on short nets in a partition whose
Metal4 and Metal5 carry little signal, and the top's long spine nets and their vias were never in the fit.

Worst paths of the top before the fit
-------------------------------------

Each of the top's 500 paths of o4 was timed again point by point with both parasitics, on a copy of
o4's final database, and the difference was split into wire arcs and cell arcs. The nets behind the
largest differences were then measured on the routed database and in both SPEFs. Resistance and
capacitance are each net's totals.

===================================================  ====================  =============  ========  ======  ===============  ===========================  ================
paths, ratio estimated/extracted                     net                   routed (span)  layers    vias    R est/extr       C est/extr                   error
===================================================  ====================  =============  ========  ======  ===============  ===========================  ================
``rst_n``, 2 (1.319)                                 ``rst_n``             1,331 (1,328)  M2, M3    6       1,718/702 ohm    251/177 fF                   R and C
``rd_ready``, 24 (0.808 to 0.842)                    input buffer's net    1,703 (1,164)  M2 to M5  88      1,571/2,517 ohm  222/392 fF                   C, R of a detour
``cmd_addr``, 76 (0.874 to 0.950)                    input buffer's net    822 (778)      M2 to M5  38      1,051/1,124 ohm  147/179 fF                   C
                                                     fan-out buffer's net  495 (428)      M2 to M4  39      765/1,003 ohm    88/117 fF                    C
``cmd_pattern``, 62 (0.878 to 0.949)                 decoder nets          50 to 270      M2, M3    2 to 8  mixed            x1.2 to 1.5 short            C
``fwd_*`` into the partitions, 144 (0.927 to 0.950)  not measured                                                            cells 0.35 to 0.39 ns short  C
===================================================  ====================  =============  ========  ======  ===============  ===========================  ================

The error is mostly capacitance: the top's wires extract at 0.221 fF/um against the partition's
0.186 fF/um that the estimate used, so its cell delays came out short on 483 of the 500 paths. The
resistance row (1.25 ohm/um) had been scaled up for the partition's short nets, whose via resistance it
carries, and is 2.4 times the routed metal's on ``rst_n``. The via rows are not at fault: both levels fit
20.0 to 20.2 ohm a cut, as q11 did. Vias matter only where a net is routed far beyond its span, as the
``rd_ready`` net is (46% longer, 88 vias). By layer, ``rst_n`` runs 1,111 um on Metal2 and 221 um on
Metal3, the ``rd_ready`` net 329, 267, 819 and 287 um on Metal2 to Metal5, and the ``cmd_addr`` input net
mostly on Metal4 (419 um) and Metal5 (238 um). Lengths are in um.

Fit
---

``make rc-fit RC_FIT_RUN=o4 RC_FIT_COMMIT=63e3b79`` now fits each level on its own final database and its
sign-off slow SPEF and writes ``flow/tech/lmu_quad/rc_fit.tsv`` and ``flow/tech/desman_lmu/rc_fit.tsv``.
``flow/tech/generate.tcl`` writes one set-up per level, ``build/tech/lmu_quad`` and
``build/tech/desman_lmu``, which that level's flow and the checks read. The partition's sign-off of o4
equals q12's in its figures.

::

    fit_rc: 14507 routed nets, residual 0.9 ohm and 3.25 fF a net
    fit_rc: signal: 14354 nets, capacitance x1.074; 31163 sinks, resistance x0.584
    fit_rc: 51009 routed nets, residual 2.0 ohm and 7.14 fF a net
    fit_rc: signal: 49805 nets, capacitance x1.274; 107776 sinks, resistance x0.388
    fit_rc: clock: 1204 nets, capacitance x1.526; 2699 sinks, resistance x0.419

=====================  ======================  ======================
row                    lmu_quad (o4)           desman_lmu (o4)
=====================  ======================  ======================
Metal2 to Metal5 R     0.432 to 0.440 ohm/um   0.437 to 0.440 ohm/um
Metal2 to Metal5 C     0.157 to 0.184 fF/um    0.197 to 0.218 fF/um
Via1 to Via4           20.1 to 20.2 ohm        20.0 to 20.2 ohm
signal wire            1.210 ohm/um, 0.186     0.804 ohm/um, 0.221
                       fF/um                   fF/um
clock wire             0.761 ohm/um, 0.186     1.041 ohm/um, 0.221
                       fF/um                   fF/um
=====================  ======================  ======================

The rows are per level. Resistance and vias agree between the levels, but capacitance does not: the top's
spine buses run beside each other on Metal2 to Metal5, the partition's signals mostly on Metal2 and
Metal3 between sparse upper layers. A joint fit is weighted by the top's 51,000 nets and would read the
partition's capacitance about 16% heavy (1.250 against its own 1.074).

Correlation
-----------

``tests/correlation.sh`` was run at both levels on copies of o4's final databases and slow SPEFs, with the
new set-up (``THREADS=2``, outputs in the build folder under ``checks/correlation``).

==========  ===============================  ===============================
level       q11 rows (o4's own check)        rows per level
==========  ===============================  ===============================
lmu_quad    17 of 500 outside, worst 1.120   16 of 500 outside, worst 1.115
desman_lmu  336 of 500 outside, worst 1.319  93 of 500 outside, worst 1.399
==========  ===============================  ===============================

::

    correlation: worst ratio rst_n -> u_core_reset/stage1$_DFF_PN0_/RESET_B: estimated 1.076 ns, reference 0.769 ns, ratio 1.399
    CHECK correlation: FAIL 93 of 500 paths outside 5%, worst ratio 1.399

Both levels still miss. The bias is gone at the top, and what remains is the spread of single nets about
the row, which no row can follow:

=====  ==================  ==============================================================================
paths  ratio               cause
=====  ==================  ==============================================================================
37     0.913 to 0.949      ``cmd_pattern`` to ``h_bank``: the pattern table's decoder nets in the dense
                           cluster extract at 1.3 to 1.5 times the row
12     0.946 to 1.075      ``cmd_addr`` to ``h_addr_equal``, both ways
11     0.872 to 0.891      ``rd_ready``: the one detoured net above, 0.39 ns of wire delay short
31     1.051 to 1.112      ``settings_read``, the core reset and ``fwd_lanes`` into the return port and
                           the partitions: straight 600 to 1,150 um nets on Metal4 and Metal5
                           (``low_out``, ``low_data``) that extract at 0.11 to 0.18 fF/um, up to 0.42 ns
                           of cell delay long a net
2      1.399               ``rst_n``: 1,331 um alone on Metal2 at 0.133 fF/um, now 293 fF estimated
=====  ==================  ==============================================================================

The partition's remaining 16 are its input-port nets of 300 to 360 um, as on q11. Within one level the
extracted capacitance per micron of nets over 600 um ranges from 0.11 to 0.23 fF/um with their neighbours,
which the placement estimate does not see.

Stage margins of the top
------------------------

``make margin-fit-desman_lmu MARGIN_FIT_RUN=o4 MARGIN_FIT_COMMIT=63e3b79`` runs
``flow/tech/fit_margins.sh`` on o4's stage databases with the top's new rows and writes
``flow/tech/desman_lmu/stage_margins.tsv``. The method is the partition's (500 worst endpoints of a stage,
timed again on the routed database before repair, 95th percentile loss rounded up to 10 ps) with two
changes. Only endpoints that meet zero at the stage are taken, because o4's stages were repaired with the
lighter partition rows: under the new rows the 500 worst endpoints at placement all fail (-0.608 to
-0.142 ns), are taken by the later repairs, and gave a 95th percentile of 0.005 ns. The route stage takes
the 95th percentile too, because the top's routed ECO repairs after it. The routed reference is o4's
``5_2_route.odb`` extracted with the kit's rules at sign-off's slow scale.

==========  =====================  ===========  ============  ===============================================
stage       margin (was q11's)     loss, 95th   loss, worst   worst endpoint
==========  =====================  ===========  ============  ===============================================
synthesis   1.10 ns (1.10)         kept         kept
floorplan   0.50 ns (0.50)         kept         kept
placement   0.09 ns (0.29)         0.082 ns     0.684 ns      ``u_reg_port/read_hold[11]``
clock tree  0.03 ns (0.04)         0.027 ns     0.571 ns      ``u_quad3/req_wdata[98]``
route       0.08 ns (0.11)         0.075 ns     0.550 ns      ``u_scheduler/ctl_clk_en[2]``
==========  =====================  ===========  ============  ===============================================

::

    margin-fit: placement: 500 endpoints, 0 not found, loss 95th 0.082 ns, worst 0.684 ns, margin 0.09 ns
    margin-fit: clock_tree: 500 endpoints, 0 not found, loss 95th 0.027 ns, worst 0.571 ns, margin 0.03 ns
    margin-fit: route: 500 endpoints, 0 not found, loss 95th 0.075 ns, worst 0.550 ns, margin 0.08 ns

The 500 endpoints that meet zero lie within 0.05 ns of it at placement and within 0.02 ns at the clock tree
and the global route, because o4 repaired to those margins. The worst losses are the register port's
``read_hold``, the partition inputs and the partitions' clock enables, whose paths change with the built
tree. The margins are per level, since the top's differ from the partition's at every stage.

The partition keeps its q11 margins. The same fit on its o4 databases gave 0.25, 0.12 and 0.07 ns.

Margin endpoints of the top
---------------------------

``tests/margin_endpoints.sh`` now extracts the routed database at the capacitance scale of sign-off's slow
SPEF (``*C_UNIT 1.12 PF``). It used to extract at typical capacitance, which is how o4's check found only
27 routed failures against 304 at the slow corner. The routed list does not depend on the rows, so the
rows and margins were compared on the same 304 endpoints (301 of them are in the placed database). The
last row is the check itself; the middle rows time the same endpoints at placement with the other rows.

==========================================  ===============  ================  =========
set-up                                      routed failures  placement margin  offenders
==========================================  ===============  ================  =========
o4's check (q11 rows, typical extraction)   27               0.29 ns           6
q11 rows, slow extraction                   304              0.29 ns           142
top rows, slow extraction                   304              0.29 ns           27
top rows and fitted margins (the check)     304              0.09 ns           70
==========================================  ===============  ================  =========

::

    margin: u_pattern_table/g_word[34].u_gate/u_cell/GATE: 1.404 ns at placement, -0.704 ns routed
    margin: u_quad3/req_wdata[98]: 0.130 ns at placement, -0.563 ns routed
    CHECK margin-endpoints: FAIL 70 endpoints met the placement margin of 0.09 ns but fail routed setup

The offenders are clock effects that placement, timed with ideal clocks, can't see, and no margin near
these values removes them:

* 22 clock-gate enables in the pattern table (``g_word[*].u_gate``) had 1.02 to 1.95 ns at placement. Routed,
  the gate's clock arrives at 1.71 ns and the launching ``access_addr`` register's at 2.73 ns, behind its own
  gate, so the enable loses about 1 ns of skew and 0.48 ns of the gate's setup.
* 28 partition inputs (``u_quad*/req_wdata``, ``req_bank``) had 0.09 to 0.45 ns. Routed, the forward
  registers are clocked at 2.84 ns behind ``u_forward_gate`` and the partition's clock pin at 1.21 ns, while
  the worst data path into ``req_wdata[98]`` is 0.24 ns longer than at placement. At a margin of 0.29 ns three of them remain.
* 20 registers in the cluster and the return port (``h_addr_equal``, ``g_skid``, ``assembly``, ``rd_data``)
  had 0.11 to 0.76 ns and miss routed by 0.005 to 0.150 ns.

The rows remove 115 offenders at the margin of 0.29 ns. The fitted placement margin of 0.09 ns lets 43
partition inputs and cluster registers back in, so the check fails more often with it on o4's databases.
Those databases were repaired with the old rows, however, and the later repairs would see the heavier
capacitance of the new rows as well. Only a new run of the top can show whether 0.09 ns holds.

Missing sign-off SPEF
---------------------

Both checks fail when sign-off's slow SPEF is missing or empty, and neither reads the flow's typical
``6_final.spef``. ``make check-slow-spef-case`` runs both on a sign-off folder without it:

::

    CHECK correlation: FAIL no sign-off extraction at build/checks/cases/no_slow_spef/signoff/parasitics/slow_1p08V_125C.spef
    CHECK correlation-spef-case: PASS (the check failed with 'no sign-off extraction')
    CHECK margin-endpoints: FAIL no sign-off extraction at build/checks/cases/no_slow_spef/signoff/parasitics/slow_1p08V_125C.spef
    CHECK margin-spef-case: PASS (the check failed with 'no sign-off extraction')

Not done
--------

No level was rebuilt with the new set-up, so no run has placed, repaired or routed with the top's rows or
margins. The figures above are re-timings of o4's databases. The route stage's estimate in the margin fit
comes from a new global route of ``5_1_grt.odb`` on Metal2 to Metal5 without the flow's layer adjustments.
With the per-level set-up the partition's margin check passes at the slow extraction (no routed failure on
o4), and ``make check-correlation-case`` and ``make check-margin-endpoints-case`` pass on o4's placed
partition. The clock tree, flat timing, idle power and scan checks were not run again, although their
scripts now read each level's set-up. The rows are fitted at the slow
corner. The fast corner's hold repair reads them too, as before.
