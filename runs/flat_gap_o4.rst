Flat timing against sign-off on o4
==================================

On o4 the flat timing check read setup -0.542 ns and the top's sign-off -0.416 ns, both at
``u_reg_port/access_addr[0]`` into ``u_reg_port/read_hold[15]``. That path lies wholly in the top.
``access_addr[0]`` also reaches the ``cfg_thread[0]`` pins of the four partitions, but through side
branches of its fan-out tree (``fanout_tree_68014246`` and its siblings), so no partition pin is on the
path.

The path was timed again with OpenSTA 3.1.0 from o4's files in four ways. One way uses sign-off's
loading: the top's final netlist, the partition's slow Liberty view, the top's slow SPEF (read before
and after the constraints, as sign-off reads it), the functional constraints, propagated clocks and OCV
analysis. The other uses the flat check's loading: both final netlists with each level's slow SPEF and
the same constraints. Each loading was timed with both copies of the slow cell Liberty on the machine.
Sign-off reads the flow platform's copy, ``sg13g2_stdcell_slow_1p08V_125C.lib`` at revision 0.1.3. The
flat check and the whole flow read the installed kit's copy at revision 0.1.4.

====================  ==========================  ==========================
cell Liberty          sign-off loading            flat loading
====================  ==========================  ==========================
platform, 0.1.3       -0.416 ns (sign-off's own)  -0.416 ns
kit, 0.1.4            -0.541 ns                   -0.542 ns (the flat check's)
====================  ==========================  ==========================

The whole gap is the cell library. The partition's view accounts for less than 0.001 ns of it.

The path side by side
---------------------

Both reports come from ``report_checks -path_delay max -format full_clock_expanded``. Every stage is
slower in the flat report, by 1 to 11 ps:

=============================================  ========  ========  ========
stage (delay to the driver's output, ns)       sign-off  flat      change
=============================================  ========  ========  ========
``u_reg_port/u_access_gate/u_cell/GCLK``       0.220     0.225     +0.005
``u_reg_port/access_addr[0]$_DFF_P_/Q``        0.401     0.405     +0.004
``fanout_root_70514271/X`` (1.035 pF)          0.239     0.240     +0.001
``u_pattern_table/fanout_tree_68814254/X``     0.985     0.989     +0.004
``u_pattern_table/_15277_/Y``                  1.239     1.250     +0.011
``u_pattern_table/fanout_tree_95314519/X``     0.748     0.753     +0.005
``u_reg_port/_703_/Y``                         0.368     0.372     +0.004
=============================================  ========  ========  ========

=================================  ==========  ==========
term                               sign-off    flat
=================================  ==========  ==========
launch clock at ``access_addr``    2.703 ns    2.731 ns
data path                          6.780 ns    6.853 ns
capture clock at ``read_hold``     2.546 ns    2.524 ns
uncertainty                        0.210 ns    0.210 ns
clock reconvergence pessimism      0.000 ns    0.000 ns
library setup time                 0.412 ns    0.414 ns
slack                              -0.416 ns   -0.542 ns
=================================  ==========  ==========

The late launch clock and data path lose 0.028 and 0.073 ns, the early capture clock arrives 0.022 ns
sooner, and setup takes 0.002 ns more, which gives 0.125 ns. Both analyses derate cells and nets by 0.95
and 1.05 from the constraints and find no unannotated driver. The two clock paths share only the
``clk`` port, so there is no reconvergence credit in either. Each stage's load differs by 1 to 4 fF, up
on the late paths and down on the early one. Revision 0.1.4 gives each pin's capacitance as a
``rise_capacitance_range`` and ``fall_capacitance_range``, whose upper end the timer takes for late paths
and lower end for early ones, and about 1,800 lines of its delay tables differ from 0.1.3.

The candidates that were ruled out are these. The view's ``cfg_thread[0]`` pin reads 4.2 fF, and the
load on the driver of the partition pin (``fanout_tree_68114247/X``) is 0.1095 pF with the view and
0.1097 pF flat. The model writer takes each input's capacitance from the pin's net, so the view already
includes the partition's internal wire. The clock model plays no part, since the path's clocks are the
top's own.

The t26 gap of 0.21 ns was not traced. Its flat worst was a different path (``fwd_lanes[15]`` into
``u_quad1``), and t26's files are no longer on disk.

The partition's view
--------------------

The view was then compared with flat timing on the paths that do cross a partition pin. It read them
optimistic for two reasons. ``write_timing_model`` sets the derates aside while it times the partition,
so each input's setup and hold margin leaves out 5% of the partition's own data path and clock
insertion. The top derates the model's delay arcs but not its checks, so that share was missing at the
top (0.10 to 0.13 ns on ``cfg_thread[0]``). The model writer also gives each margin as one figure, at the
slew of the partition constraints' driving cell (``sg13g2_buf_4``, about 0.03 ns). The top's
``u_forward_low/_3798_`` brings 1.09 ns of slew to ``u_quad0/req_wdata[47]``, and the hold-fix delay cell
behind that pin (``u_quad0/hold7190``) takes 1.05 ns in the flat report, against about 0.6 ns at the
view's slew. With both causes, the view's worst into ``u_quad0`` was 0.37 ns optimistic. With the
derates alone put back, it was still 0.27 ns optimistic.

``flow/lmu_quad/abstract.tcl`` now measures every input margin again after writing the model, the way
the model writer takes it. That is an arrival at 0 on the input and the worst end over every check. The
margins are measured at the seven slews of the kit's delay tables with the derates in place, and written
into the view as tables over the constrained pin's transition. The same measurement without derates, at
the constraints' own drive, must first match the model's 832 figures within 1 ps, or the script stops.
On o4's routed partition every figure matched. The new slow view raises the margins by up to 0.85 ns,
and the fast view by up to 0.47 ns. The delay arcs, pin capacitances and clock-tree arcs are as before.

Worst setup slack into each partition at the slow corner of o4, with the kit's cells in the top:

=========  ==========  ==========  ==========
partition  o4's view   new view    flat
=========  ==========  ==========  ==========
u_quad0    -0.004 ns   -0.384 ns   -0.375 ns
u_quad1    +0.201 ns   -0.287 ns   -0.274 ns
u_quad2    +0.209 ns   -0.268 ns   -0.249 ns
u_quad3    +0.106 ns   -0.320 ns   -0.313 ns
=========  ==========  ==========  ==========

The same with the platform's cells in the top, as sign-off loads it:

=========  ==========  ==========  ==========
partition  o4's view   new view    flat
=========  ==========  ==========  ==========
u_quad0    +0.134 ns   -0.259 ns   -0.223 ns
u_quad1    +0.312 ns   -0.135 ns   -0.095 ns
u_quad2    +0.361 ns   -0.136 ns   -0.087 ns
u_quad3    +0.273 ns   -0.165 ns   -0.132 ns
=========  ==========  ==========  ==========

With the kit's cells on both sides, which is how the view is written, the new view reads 0.007 to
0.019 ns below flat timing. With the platform's cells in the top, as sign-off loads it, the gap is 0.03
to 0.05 ns, because the view's internal part still carries the kit's cells.

The top with sign-off's loading and the new slow view, in place of o4's:

==================================  ==============  ==============  =======================
figure                              o4's view       new view        flat, platform cells
==================================  ==============  ==============  =======================
setup, worst                        -0.416 ns       -0.416 ns       -0.416 ns
setup, TNS                          -3.74 ns        -8.21 ns        -5.08 ns
endpoints failing setup             33              91              57
==================================  ==============  ==============  =======================

The worst path stays in the top, so the sign-off figure does not move. The added failures are paths into
the partitions, which sign-off had read as passing. Sign-off counts a failing path into a partition once
at the partition pin, while flat timing counts each register behind it, so the endpoint counts are not
comparable.

Fast corner
-----------

o4's fast view carries fast delays. Its clock-to-output arc on ``cfg_rdata[0]`` reads 0.749 ns at 1 fF,
against 1.701 ns in the slow view. Its session read only the fast cell and SRAM Liberty
(``abstract_fast.log``). With the new fast view, hold into the partitions at the fast corner reads 0.354
to 0.469 ns, against 0.328 to 0.450 ns flat. The view is still optimistic by up to 0.026 ns
(``u_quad3``).

Hold out of the partitions at the fast corner reads 0.138 to 0.221 ns with the view and 0.086 to
0.167 ns flat, about 0.05 ns optimistic. The model writer gives each clock-to-output arc the latest
internal path, and the top uses the same arc for hold. This was not fixed. The flat check times it
correctly and passes (+0.086 ns on ``u_quad2``).

Flat check
----------

The flat script was not at fault. It now prints each Liberty file with its revision, and sets OCV
analysis, recovery and removal checks and gated-clock checks as sign-off sets them. On o4 it reads as
before: slow setup -0.542 ns (TNS -23.51 ns), fast hold +0.022 ns. ``make check-flat-timing-case``
still fails the check on its bad input, as it must:

::

    CHECK flat-timing: FAIL slow: 2761 drivers without parasitics; ...
    CHECK flat-timing-case: PASS (the check failed with 'drivers without parasitics')

Open and not checked
--------------------

The flow closes timing with the kit's cell Liberty, and sign-off judges with the platform's older copy.
That copy reads this path 0.125 ns better. Which copy binds is left open here. Sign-off can be given
the kit's files under ``[[corner]] lib`` in the project's own sign-off files.

The new views were made in a scratch build from o4's routed partition. They were not made by
``make lmu_quad-views``, which needs a routed partition, and neither level has been built or taken through sign-off
with them. The typical view was not measured. The table's slew is set on the first cell pins behind
each input, so the partition's own wire from the pin to those cells is left out of the slew. Every view
is written from the flow's one ``6_final.spef``, the fast one too, while sign-off extracts the fast
corner with minimum RC.
