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
(``$PDK_ROOT/ihp-sg13g2``) and the flow's ``ihp-sg13g2`` platform (``$FLOW_HOME/platforms/ihp-sg13g2``),
one set for each level, into ``build/tech/lmu_quad`` and ``build/tech/desman_lmu``. The generator is
``flow/tech/generate.tcl``. It reads the tables kept beside it for each level: ``rc_fit.tsv``, written by
``flow/tech/fit_rc.py`` (``make rc-fit``), and ``stage_margins.tsv``, written by ``flow/tech/fit_margins.sh``
(``make margin-fit-<level>``), both under ``flow/tech/<level>``. ``mk/tech.mk`` keeps copies of the inputs
in ``build/tech/src`` that change only with their content, so a checkout that leaves them as they were does
not redo any flow stage.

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
kit's DRC and LVS decks, so an RC row that is off makes the flow's estimates miss and does not change what sign-off
reads.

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
repair, so hold is fixed there with delay cells alone. These hooks read the cells from ``hold_cells.txt``. The flow's own repair at global routing can
only buffer, so it keeps a hold margin of 0.05 ns, below the 0.12 ns (partition) and 0.08 ns (top) of the
repair after the tree, and seldom acts on hold.

Layer and via RC table
----------------------

The RC rows describe the routed wires to the flow's estimator. Each level has its own rows, fitted on its
own final layout and sign-off extraction: the partition's on run d1 (commit bbab655), the top's on run o4
(commit 63e3b79). Rows that the fit does not cover
(Metal1, TopVia1 and TopVia2, which carry no routed signal) are the platform's.

=================  =============================  =============================
row                ``lmu_quad``, R and C          ``desman_lmu``, R and C
=================  =============================  =============================
Metal2             0.440 ohm/um, 0.1864 fF/um     0.437 ohm/um, 0.1968 fF/um
Metal3             0.440 ohm/um, 0.1856 fF/um     0.440 ohm/um, 0.2185 fF/um
Metal4             0.438 ohm/um, 0.1565 fF/um     0.437 ohm/um, 0.2085 fF/um
Metal5             0.440 ohm/um, 0.1665 fF/um     0.439 ohm/um, 0.2093 fF/um
Via1 to Via4       20.0 to 20.1 ohm               20.0 to 20.2 ohm
signal wire        1.208 ohm/um, 0.1884 fF/um     0.804 ohm/um, 0.2206 fF/um
clock wire         0.817 ohm/um, 0.1877 fF/um     1.041 ohm/um, 0.2211 fF/um
=================  =============================  =============================

Fit. ``make rc-fit RC_FIT_RUN=o4 RC_FIT_COMMIT=63e3b79`` fitted both levels, and ``make rc-fit-lmu_quad
RC_FIT_RUN=d1 RC_FIT_COMMIT=bbab655`` the partition again (14,569 nets). The layer and via rows are a
least-squares fit of every routed net's extracted resistance and capacitance to its routed length on each
metal and its cuts on each via layer (14,507 nets in the partition, 51,009 at the top). The wire rows, which
the placement estimate uses, are the platform's scaled so that the summed net capacitance and the summed
Elmore delay to every sink equal the extracted sums. Each table's header names the command, the run and the
commit. The partition's sign-off extraction of o4 equals q12's in its figures.

Where one set of rows holds. Resistance and vias agree between the levels (0.44 ohm/um and about 20 ohm a
cut), so those rows describe the process. Capacitance does not. The top's wires run long on Metal3 to
Metal5 beside other long wires and extract at 0.221 fF/um on average, the partition's at 0.186 fF/um. A
joint fit is dominated by the top's 51,000 nets and reads the partition 16% heavy, so each level keeps its
own rows. Refit your block's rows on its own first routed level.

Correlation. The specification asks that the placement estimate of the final netlist lie within 5% of the
extracted delay on its 500 worst paths (``make check-correlation``). Timed again with the rows above on o4's
final layouts (the run record of the fit):

===========  ========================  ========================  ========================================
level        o4 with q11's rows        o4 with its own rows      what remains outside 5%
===========  ========================  ========================  ========================================
lmu_quad     17 of 500, worst 1.120    16 of 500, worst 1.115    input-port nets
desman_lmu   336 of 500, worst 1.319   93 of 500, worst 1.399    pattern-table nets in the dense band
                                                                 (0.91 to 0.95), long straight buses on
                                                                 Metal4 and Metal5 (1.05 to 1.11),
                                                                 ``rd_ready`` and ``rst_n``
===========  ========================  ========================  ========================================

The rows remove the top's bias. What remains is nets whose neighbours differ from the average, which one
row a micron cannot follow. On the closing run f1, built with these rows, the partition had 22 of 500 paths
outside 5% (worst 1.170, its input-port nets into the lane registers) and the top 60 of 500 (worst 1.388,
``rst_n``, which runs alone on Metal2, then the ``cmd_pattern`` select nets). Run g3, which gave SIGNOFF PASS at both
levels, had 22 and 43. Neither level meets the target, and both stay listed as open. The signal row's resistance (0.80
ohm/um) carries the vias of short nets, so long nets on Metal4 and Metal5 come out up to 7% slow, while
nets that the routed ECO adds extract up to 10% heavier than their estimate. Scaling that resistance on
g3's final netlist did not bring the top under 36 paths (the run record of m1 and m2). The release 1.2 run
h2 has 22 and 43 paths outside (worst 1.170 and 1.246). Fitted again on h2 (``make rc-fit RC_FIT_RUN=h2
RC_FIT_COMMIT=5550a12``), the rows moved by under 3% except the top's signal resistance (0.80 to 0.87
ohm/um), and h2's final layouts timed with them have 14 and 47 paths outside (worst 1.173 and 1.264). The
refit rows were not committed, since no run had given SIGNOFF PASS with them. The partition's rows were fitted
again on d1, whose paths from ``rst_n`` into the context clock gates read 5 to 6% fast with o4's rows (23 of
500 outside): d1's partition extracts 8.8% more signal capacitance than the platform's row estimates, o4's
7.4%. With the new rows, run b1's partition gave SIGNOFF PASS and 8 of 500 paths outside 5%. The top's rows
stay o4's: fitted on d1 they read 65 of 500 on d1 against 72, with a worse worst ratio (1.096).

The error that one row leaves on a long net follows its length. With the signal row's resistance 0.36
ohm/um above the metal's and 0.22 fF/um of capacitance, the Elmore estimate of a net of length L is slow
by 0.5 x 0.36 x 0.22 x L^2, about 0.04 ns at 1,000 um and 0.01 ns at 500 um. A bound of 500 um on every
net at placement would keep that within 0.01 ns a net, with repeaters at the spacing the rows were fitted
on. Trial h2e set that bound in the placement repair (``repair_design -max_wire_length 500``) and built the
select trees there as well: the 1,190 tree buffers and the repeaters crowded the north band, and
placement ended at -0.34 ns against -0.07 ns without them, so the bound is not set. The cause that remains
in both levels is weak drivers on long upper-metal wires, which the partition's rows estimate at
0.186 fF/um where about 0.10 fF/um extracts; with its input buffers at ``sg13g2_buf_8`` in place of
``sg13g2_buf_1``, 1 of its 15 input-port paths outside 5% would remain (an estimate on g3's layout).

Weak drivers on long nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The placement estimate gives every net the signal row and one via a pin, while a long net extracts between
0.10 and 0.26 fF/um with its neighbours. At the partition's row (0.186 fF/um) a net therefore carries a
capacitance error of up to about 0.08 fF/um, and its driver turns that into delay at its drive resistance.
From the slow corner's delay tables, that resistance is 4.4 kohm for ``sg13g2_buf_1``, 2.2 kohm for
``sg13g2_buf_2`` and ``sg13g2_nand2_2``, 1.1 kohm for ``sg13g2_buf_4`` and 0.55 kohm for ``sg13g2_buf_8``.
A ``sg13g2_buf_1`` on 100 um is then up to 35 ps wrong, a ``sg13g2_buf_8`` on 1,000 um 44 ps.

The error budget of a net follows from the shortest paths among a level's 500 worst. The partition's
input-port paths take about 0.9 ns from the port, so 5% leaves 45 ps for the whole path, and a net of
100 um is the longest that a strength-1 gate may drive. At the top the worst paths take 5 to 6 ns from the
clock edge, and 5% leaves about 250 ps. The top's row is 0.221 fF/um and its long wires extract down to
0.10 fF/um, so a strength-2 gate is up to 0.26 ps/um wrong and spends that budget on about 950 um, and
several weak stages in series spend it sooner. The placement repair (``flow/common/strong_drivers.tcl``) therefore sizes the
driver of every signal net whose pins span more than ``LMU_STRONG_LENGTH`` (100 um) in the partition or
``TOP_STRONG_LENGTH`` (400 um) at the top to strength 8, or to the largest size of its function, ahead of
the timing repair. Registers, delay cells and clock gates keep their size.

The limits were chosen on h2's final layouts, with the drivers resized in memory, the placement estimate
taken again and the same paths timed with h2's extraction:

===========  ========  ===============  ===============  ===============  ==================================
level        limit     drivers resized  area added       paths outside    extracted setup and hold (slow)
===========  ========  ===============  ===============  ===============  ==================================
lmu_quad     none      0                0                22, worst 1.170  +0.145 ns, +0.275 ns
lmu_quad     200 um    244              3,300 um2        6, worst 1.070   +0.199 ns, +0.162 ns
lmu_quad     100 um    926              11,824 um2       2, worst 1.071   +0.195 ns, +0.049 ns
desman_lmu   none      0                0                43, worst 1.246  +0.015 ns, +0.221 ns
desman_lmu   400 um    664              9,584 um2        14, worst 1.246  +0.015 ns, -0.139 ns
desman_lmu   200 um    1,312            19,126 um2       16, worst 1.246  +0.008 ns, -0.139 ns
===========  ========  ===============  ===============  ===============  ==================================

Strength 4 in place of 8 left 14 paths outside in the partition at 150 um. At the top a lower limit draws
more paths of the remaining kinds into the 500 worst. The hold figures are before any repair: the stronger
input buffers of ``cmd_wdata`` shorten the paths into H, which the hold repair after the tree restores.
Run r3, built with these limits, has 10 and 35 paths outside (worst 1.063 and 1.081) where h2 had 22 and
43, and gives SIGNOFF PASS at both levels.

Some functions have no size of strength 8 in the kit (``sg13g2_o21ai_1`` and ``sg13g2_nand2_2`` are common).
In run r3, which resized only, the partition's six worst outside paths ran through an ``sg13g2_o21ai_1``
that drives 78 fF as estimated and 50 fF as extracted, 0.31 ns slow. A ``sg13g2_buf_8`` beside each such
gate was tried at both levels (branch r4 of the flow, not on main). In the partition it buffered 611 gates
and left 1 of 500 paths outside 5% (ratio 1.050, trial q13 and runs r4 and r5), for 26,000 um2 of cells
(9.8% of the partition's cell area) and 0.012 ns of global-route setup slack. That growth is above what the
floorplan's growth table allows (293,918 against 279,507 um2, ``make check-floorplan-sizes``), so the
partition would need its floorplan sized again. At the top the same step buffered 1,128 gates and placed
at -0.54 ns against -0.06 ns with resizing alone (trials r3t and r3u).

Stage margins
-------------

Each stage repairs setup to its margin beyond the constraints' uncertainty and derates, so that an endpoint
that meets it still meets zero once the later stages add their delay. Synthesis times against the period
less its margin, without uncertainty or derates.

==========  ============  =========================  ==============  ====================
stage       ``lmu_quad``  basis                      ``desman_lmu``  basis
==========  ============  =========================  ==============  ====================
synthesis   1.10 ns       kept, q11 ``1_synth``      1.10 ns         kept
floorplan   0.50 ns       kept, q11 ``2_floorplan``  0.50 ns         kept
placement   0.29 ns       95th percentile, q11       0.74 ns         worst, g3
clock tree  0.04 ns       95th percentile, q11       0.16 ns         95th percentile, g3
route       0.11 ns       worst, q11                 0.09 ns         95th percentile, g3
==========  ============  =========================  ==============  ====================

Derivation. Every stage database was timed at the slow corner with its level's RC rows, and the 500 worst
endpoints of each stage were timed again on the routed layout before any routed repair, with its sign-off
extraction. An endpoint's loss is its slack at the stage less its routed slack. Placement and the clock tree
take the 95th percentile loss, rounded up to 10 ps, because the repairs after them take the rest. In the
partition no repair follows the route stage, so it takes the worst loss. At the top the routed ECO follows
it, so it takes the 95th percentile too. The top's fit (``make margin-fit-desman_lmu``) leaves out the
endpoints that fail at the stage, because the stage's repair takes them. Note that o4's stages were
repaired with the partition's lighter rows, so many of the top's worst endpoints failed at placement under
the new rows and were left out. The top's margins are due for a refit on a run repaired with its own rows.
The same fit on the partition's o4 databases gave 0.25, 0.12 and 0.07 ns, and the partition keeps q11's.

Synthesis and the floorplan keep their earlier margins. The synthesized worst endpoints outside the
``rst_n`` tree had at least 1.81 ns of slack at the full period, so what they lost later is slack that the
floorplan and placement spent (the floorplan removes the synthesis buffers), not a margin that synthesis
needed. The synthesis margin also carries the 0.21 ns of uncertainty and about 0.30 ns of derate that
synthesis does not see. The floorplan's worst endpoints gained 2.69 ns (median) at placement.

The specification allows no endpoint that meets its placement margin to fail routed setup before the routed
repair (``make check-margin-endpoints``, extracted at sign-off's slow scale). On f1, built with these
margins, the partition had none and the top 12: five clock gate enables of the table's words, two partition
inputs, four bits of the table's read register and one of ``h_bank``. Timed again on o4's top before any
run had used them, with the new rows and the fitted 0.09 ns, 70 endpoints did: 22 clock gate enables of the table's words and 28 partition inputs,
whose clocks differ by about 1 ns between placement (ideal) and the routed tree, and 20 registers of the
cluster and the return port that miss by 5 to 150 ps. The partition has none. g3 had 12 as well.

Two faults of the fit showed on g3, and ``make margin-fit-<level>`` now avoids both. It listed each stage's
500 worst endpoints that meet zero by ``find_timing_paths -slack_min 0``, which lists a failing endpoint by
a lesser path that passes, and at g3's placement those 500 spanned only 0 to 0.095 ns of slack, while the
routed misses had up to 0.61 ns there. The fit now takes each endpoint's worst path, samples 4,000
endpoints at the top, and gives placement the worst loss rather than the 95th percentile, since no endpoint
that meets the placement margin may fail. On g3 that gives 0.74 ns at placement, 0.16 ns for the clock
tree and 0.09 ns for the route. Runs m1 and m2 used these margins first, with the clock gates' clock pins
timed 0.68 ns early at placement, and m2 met the margin target, but neither top gave SIGNOFF PASS. Since release
1.2 (run h2) the top uses them, with the pattern table words' gates timed at their own 0.76 ns. Placement
holds slews to 1.0 ns (``SLEW_MARGIN`` 60), because gates of strength 1 or 2 on nets with slower slews lost
up to 0.33 ns to their routed wires in g3.

What a later block sets and what it keeps
-----------------------------------------

A new block keeps the generated set-up and the kit's views and sets everything that follows from its own
design. Each level of desman-lmu has its own ``config.mk`` under ``flow/<level>`` and its own hooks beside
it. The table shows what both levels share and where they differ.

===============================  ===============================  ===============================  ============
setting                          ``lmu_quad``                     ``desman_lmu``                   kept or set
===============================  ===============================  ===============================  ============
platform                         ``build/tech/<level>/platform``  same                             kept
``DONT_USE_CELLS``               ``dont_use.txt``                 same                             kept
clock buffers                    buffers of ``clock_cells.txt``   same                             kept
``LAYER_PARASITICS_FILE``        its own ``setRC.tcl``            its own ``setRC.tcl``            set
stage margins                    its own ``margins.tsv``          its own ``margins.tsv``          set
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
cuts of different nets within    none found                       rerouted after the antenna       kept
0.22 um                                                           repair (``cut_pairs.tcl``)
===============================  ===============================  ===============================  ============

Sign-off's LVS reads the GDS with Magic, whose reading of the kit closes gaps of up to 0.22 um between the
cuts of one via layer, so that a via array becomes one contact. Two cuts of different nets at the kit's
minimum spacing of 0.22 um, which the router and the DRC deck accept, then extract as one node and LVS
reports a short. The router places such a pair where two adjacent input pins of a cell are both reached by
Via1 at the same height (``sg13g2_nor3_1``, pins B and C). The top reroutes one net of each pair after its
antenna repair, with that cut site blocked, and stops if a pair remains. Take the step over to any level that
``signoff`` checks this way.

Kept means that your block takes it from the set-up or the kit as it is. Set means that it follows from
your block's size, floorplan and timing, and each level of desman-lmu gives its reason beside the setting
in its ``config.mk``. Refit the RC rows with ``make rc-fit`` and the stage margins with
``make margin-fit-<level>`` on your first routed level, naming its run and commit. The tables are then your
block's, and the run record says so.
