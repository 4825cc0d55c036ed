SG13G2 baseline set-up
======================

desman-lmu was the first block built with this flow on IHP SG13G2. Its technology set-up (cell lists, layer
and via RC table, stage margins) is handed over with the block as the baseline for the next SG13G2 block.
This guide is for that block's owner. It says how the set-up is made, what each list and table holds and
why, how the RC table and the margins were measured, and which settings your block takes over and which it
sets for itself, shown on the two levels of this block, the partition ``lmu_quad`` and the top
``desman_lmu``.

Generation from the kit
-----------------------

The set-up is not kept in the repository. ``make tech`` generates it at build time from the installed kit
(``$PDK_ROOT/ihp-sg13g2``) and the flow's ``ihp-sg13g2`` platform (``$FLOW_HOME/platforms/ihp-sg13g2``)
into ``build/tech``. The generator is ``flow/tech/generate.tcl``. It reads two tables that are kept beside
it: ``flow/tech/rc_fit.tsv``, written by ``flow/tech/fit_rc.py`` (``make rc-fit``), and
``flow/tech/stage_margins.tsv``. ``mk/tech.mk`` keeps copies of the three inputs in ``build/tech/src`` that
change only with their content, so a checkout that leaves them as they were does not redo any flow stage.

=============================  ==========================================================================
generated file                 use
=============================  ==========================================================================
``dont_use.txt``               ``DONT_USE_CELLS`` of both levels: cells that synthesis and repair never use
``clock_cells.txt``            clock tree cells; the buffers among them are ``CTS_BUF_LIST``
``hold_cells.txt``             the cells that hold repair may insert
``margins.tsv``                setup margin of each stage, read by the hooks of both levels
``rc_table.tsv``               layer, wire and via RC, as a table
``setRC.tcl``                  the same RC rows as flow commands (``LAYER_PARASITICS_FILE``)
``platform/ihp-sg13g2``        run-time platform: links to every installed platform file, with
                               ``setRC.tcl`` replaced by the generated one
=============================  ==========================================================================

Every generated file starts with a line that names its generator and its source tables. Edit the generator
or a table in ``flow/tech``, never a generated file. The generator stops with an error, and no flow stage
runs, when the kit's slow Liberty has fewer than 50 cells or no delay cell, when a cell to be excluded is
not in the kit, when a margin or RC row is missing, malformed or names no run, or when a fitted RC row has no
row of its own in the platform's RC file.

The set-up only removes cells or tightens rules, so that the kit's own decks and views still apply
unchanged. It writes no Liberty, LEF, GDS, DRC, LVS or extraction rule. The cell lists take cells away from
synthesis, the clock tree and hold repair, and the margins ask each repair for more slack than the
constraints alone. The RC table feeds only the flow's own estimates (placement and global route parasitics,
and the estimates of the routed ECO). Sign-off extracts with the kit's extraction rules and checks with the
kit's DRC and LVS decks, so an RC row that is off makes the flow's estimates miss and does not change what is
signed off.

Cell lists
----------

The lists are built from the cells and ``dont_use`` flags of the kit's slow standard-cell Liberty
(``sg13g2_stdcell_slow_1p08V_125C.lib``, 84 cells) and from the platform's ``DONT_USE_CELLS``.

Synthesis and repair exclusions (``dont_use.txt``, 14 cells):

==========================================  ============================  =======================================
cell                                        source                        reason
==========================================  ============================  =======================================
``sg13g2_lgcp_1``                           kit flag, platform list       clock gate. Gates are placed by the
                                                                          RTL's ``lmu_clock_gate`` wrapper, never
                                                                          inferred
``sg13g2_slgcp_1``                          kit flag, platform list       clock gate with test enable, the cell
                                                                          of ``lmu_clock_gate``; the wrapper
                                                                          instantiates it by name
``sg13g2_sighold``                          kit flag, platform list       bus keeper, no logic function
``sg13g2_sdfbbp_1``                         kit flag                      scan flop with set and reset. Scan
                                                                          uses ``sg13g2_sdfrbpq``
``sg13g2_dfrbp_2``                          platform list                 excluded by the platform, kept as it
                                                                          stands; the drive-1 and ``dfrbpq``
                                                                          flops remain
``sg13g2_dlygate4sd1_1`` to ``sd3_1``       generator                     delay cells, for hold repair only
``sg13g2_ebufn_2`` to ``_8``,               generator                     tristate drivers. The design has no
``sg13g2_einvn_2`` to ``_8``                                              tristate net
==========================================  ============================  =======================================

The kit also flags the fillers, decaps and the antenna diode (``sg13g2_fill_*``, ``sg13g2_decap_*``,
``sg13g2_antennanp``). They carry no logic, so synthesis cannot map to them, and they stay off the list so
that the flow can place them. The fill stage of both levels uses ``sg13g2_fill_1`` to ``_8`` alone
(``FILL_CELLS``), because decaps next to some cells break rule M1.b of the kit's DRC deck.

Clock cells (``clock_cells.txt``): every buffer and inverter of the kit except the weakest drive of each.

=========================================  ===========  ============================================
cell                                       on the list  reason
=========================================  ===========  ============================================
``sg13g2_buf_2`` to ``sg13g2_buf_16``      yes          clock tree buffers (``CTS_BUF_LIST``)
``sg13g2_inv_2`` to ``sg13g2_inv_16``      yes          listed for a later tree; neither level's
                                                        tree uses inverters
``sg13g2_buf_1``, ``sg13g2_inv_1``         removed      weakest drive: slow edges on a clock net and
                                                        the largest spread between corners
=========================================  ===========  ============================================

The partition's own tree (``flow/lmu_quad/clock.tcl``) takes ``sg13g2_buf_8`` at the leaves and
``sg13g2_buf_16`` above them, and both levels cluster at most 8 sinks a buffer, because the kit's Liberty
limits every net to a fanout of 8.

Hold cells (``hold_cells.txt``): ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1``. Because they are on the exclusion list, synthesis and setup repair never use them.
The hold repair after the clock tree (``cts_repair.tcl`` of each level) and in the top's routed ECO
(``eco.tcl``) lifts the exclusion from the delay cells and excludes the buffers for the duration of the
repair, so hold is fixed there with delay cells alone. These hooks select the cells by the name
``sg13g2_dlygate4sd*``, which matches the same three cells. The flow's own repair at global routing can
only buffer, so it keeps a hold margin of 0.05 ns, below the 0.12 ns (partition) and 0.08 ns (top) of the
repair after the tree, and seldom acts on hold.

Layer and via RC table
----------------------

The RC rows describe the routed wires to the flow's estimator. Rows that the fit covers come from
``flow/tech/rc_fit.tsv``; the others are the platform's.

=================  ================  =============  ========  ==================================
row                R                 C              source    basis
=================  ================  =============  ========  ==================================
Metal1             8.546 ohm/um      0 (1e-10)      platform  no routed signal in the partition
Metal2             0.440 ohm/um      0.1886 fF/um   q11 fit   306,830 um routed
Metal3             0.440 ohm/um      0.1859 fF/um   q11 fit   365,464 um routed
Metal4             0.432 ohm/um      0.1618 fF/um   q11 fit   63,312 um routed
Metal5             0.440 ohm/um      0.1368 fF/um   q11 fit   24,910 um routed
Via1 to Via4       19.9 to 20.2 ohm  none           q11 fit   45,919, 46,236, 3,126 and 383 cuts
TopVia1, TopVia2   0.4, 0.22 ohm     none           platform  no signal cut
signal wire        1.248 ohm/um      0.1887 fF/um   q11 fit   R x0.602 over 31,407 sinks,
                                                              C x1.090 over 14,599 nets
clock wire         0.789 ohm/um      0.1900 fF/um   q11 fit   R x0.317 over 462 sinks,
                                                              C x1.312 over 153 nets
=================  ================  =============  ========  ==================================

Fit. ``make rc-fit RC_FIT_RUN=q11 RC_FIT_COMMIT=4c6a952`` fitted the table to the final database of the
partition run q11 (commit 4c6a952) and its sign-off extraction at the slow corner (1.08 V, 125 C). The layer
and via rows are a least-squares fit of every routed net's extracted resistance and capacitance to its
routed length on each metal and its cuts on each via layer (14,752 nets, residual 0.8 ohm and 2.52 fF a
net). The wire rows, which the placement estimate uses, are the platform's scaled so that the summed net
capacitance and the summed Elmore delay to every sink equal the extracted sums. The run record of the fit
gives the platform's rows beside the fitted ones.

Correlation. The specification asks that the placement estimate of the final netlist lie within 5% of the
extracted delay on its 500 worst paths (``make check-correlation``). On the latest final layouts:

===========  ==========  ======================  ==================================================
level        run         paths outside 5%        worst path
===========  ==========  ======================  ==================================================
lmu_quad     q12         17 of 500               ``req_addr[21]`` into ``lane_addr[21]``, ratio 1.120
desman_lmu   o4          336 of 500              ``rst_n`` into the core reset synchronizer, 1.319
===========  ==========  ======================  ==================================================

Where one set of rows holds. The layer and via rows describe the process and hold for both levels, as long
as the layers carry wires like the partition's: Metal2 and Metal3 carry 88% of the partition's wire, and
the rows of Metal4 and Metal5 rest on 63 and 25 mm. The top routes 5.48 m, of which 1.62 m on Metal4 and
0.77 m on Metal5 (o4), so its rows of those layers rest on a small part of what it uses. The wire rows are
averages over one level's nets and do not carry over. In the partition the paths outside 5% read long, by
1.06 to 1.12 among those listed (input-port nets and the ``lane_bank`` paths into the request queues, q12). At the top the estimate reads short on the long ``cmd_pattern``
select trees (ratios 0.88 to 0.95 among the listed paths) and long on ``rst_n`` (o4).

Stage margins
-------------

Each stage repairs setup to its margin beyond the constraints' uncertainty and derates, so that an endpoint
that meets it still meets zero once the later stages add their delay. Synthesis times against the period
less its margin, without uncertainty or derates.

==========  ========  ===============  ===============  ====================================
stage       margin    loss, 95th pct   loss, worst      basis
==========  ========  ===============  ===============  ====================================
synthesis   1.10 ns   (1.675 ns)       (3.072 ns)       kept, q11 ``1_synth``
floorplan   0.50 ns   (-0.282 ns)      (0.188 ns)       kept, q11 ``2_floorplan``
placement   0.29 ns   0.287 ns         0.428 ns         95th percentile, q11 ``3_place``
clock tree  0.04 ns   0.036 ns         0.064 ns         95th percentile, q11 ``4_cts``
route       0.11 ns   -0.008 ns        0.108 ns         worst, q11 ``5_1_grt``
==========  ========  ===============  ===============  ====================================

Derivation. Every stage database of q11 (commit 4c6a952) was timed at the slow corner with the fitted RC
rows, and the 500 worst endpoints of each stage were timed again on the routed layout with its sign-off
extraction. An endpoint's loss is its slack at the stage less its routed slack. Placement and the clock
tree take the 95th percentile loss, rounded up to 10 ps, because the repairs after them take the rest. The
route stage takes the worst loss, because no repair follows it.

Synthesis and the floorplan keep their earlier margins. The synthesized worst endpoints outside the
``rst_n`` tree had at least 1.81 ns of slack at the full period, so what they lost later is slack that the
floorplan and placement spent (the floorplan removes the synthesis buffers), not a margin that synthesis
needed. The synthesis margin also carries the 0.21 ns of uncertainty and about 0.30 ns of derate that
synthesis does not see. The floorplan's worst endpoints gained 2.69 ns (median) at placement.

The top reads the same table but was not measured. On its final layout (o4), 6 endpoints met the placement
margin of 0.29 ns and failed routed setup before the routed ECO (``make check-margin-endpoints``), where
the specification allows none. The partition has none (q12).

What a later block sets and what it keeps
-----------------------------------------

A new block keeps the generated set-up and the kit's views and sets everything that follows from its own
design. Each level of desman-lmu has its own ``config.mk`` under ``flow/<level>`` and its own hooks beside
it. The table shows what both levels share and where they differ.

===============================  ===============================  ===============================  ============
setting                          ``lmu_quad``                     ``desman_lmu``                   kept or set
===============================  ===============================  ===============================  ============
platform                         ``build/tech/platform``          same                             kept
``DONT_USE_CELLS``               ``dont_use.txt``                 same                             kept
clock buffers                    buffers of ``clock_cells.txt``   same                             kept
``LAYER_PARASITICS_FILE``        ``setRC.tcl``                    same                             kept
stage margins                    ``margins.tsv``                  same                             kept
``FILL_CELLS``                   fillers, no decaps               same                             kept
``CTS_CLUSTER_SIZE``             8, the kit's fanout limit        8                                kept
synthesis library                slow corner (``LIB_FILES``)      slow corner                      kept
``CORNERS``                      slow, fast                       slow, fast                       kept
routing layers                   Metal2 to Metal5                 Metal2 to Metal5                 set
macros                           kit SRAM LEF, GDS and Liberty    ``lmu_quad`` views of its own    set
                                                                  build
period, synthesis target         7.142 ns, 6.042 ns               7.142 ns, 6.042 ns               set
floorplan                        52% utilization, 900 um high     3,083.52 x 1,848.42 um die,      set
                                                                  1,150 um spine
pins                             every pin on the spine edge      north, west and south edges      set
power grid                       Metal5 and TopMetal1             TopMetal1 and TopMetal2          set
``PLACE_DENSITY``                0.58                             0.55                             set
timing-driven placement          on                               off (``RSZ-2008``)               set
capacitance and slew margins     20% at placement and global      20% and 50% at global route      set
                                 route                            only
hold repair margin               0.12 ns after the tree           0.08 ns after the tree, 0.03 ns  set
                                                                  in the routed ECO
global route hold margin         0.05 ns                          0.05 ns                          set
routed ECO                       none                             ``eco.tcl`` before the fillers   set
===============================  ===============================  ===============================  ============

Kept means that your block takes it from the set-up or the kit as it is. Set means that it follows from
your block's size, floorplan and timing, and each level of desman-lmu gives its reason beside the setting
in its ``config.mk``. If your block's wires differ from the partition's, refit the RC table with
``make rc-fit`` on your first routed level and name its run and commit, and measure the stage margins on it
as described above. The table and the margins are then your block's, and the run record says so.
