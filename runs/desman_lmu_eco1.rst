desman_lmu, release 1.4: ECO 1, conflict counters on release 1.3's routed top
==============================================================================

ECO 1 adds the two conflict counters of the interface specification (section Conflict counters) to the
register port of release 1.3's routed top (run r3), as a functional ECO. The plan (section Design after
ECO 1) gives the structure, the layout change and the patch's size. This record gives the trials that
shaped the layout change and the run that carries it.

Trials on r3's routed database
------------------------------

Each trial ran ``make eco1-layout`` with r3's build as its base, in a build folder of its own. The
violations are the detailed router's after the optimization pass named, counted after its first route. The patch is the cell count of the cones that
``eco1_cones.py`` found in the patched synthesis.

=====  =========  ===================================================  =========================================
trial  scripts    change                                               result
=====  =========  ===================================================  =========================================
c1     11ebf49    first layout change on the 583-cell patch, every     15,818 violations after two passes,
                  start wire held                                      stopped; the new cells' supply pins were
                                                                       left unconnected (supply nets kept
                                                                       untouched), fixed in 1fa9c52
c2     b753bec    580-cell patch (counter write at the access's        counters' setup -0.51 ns after the repair
                  edge), clock net weighed by its wire to the gate     (placement estimate); 9,711 violations
                                                                       after four passes, stopped
c3     c284fec    two free sites at each side of every new cell        counters' setup -1.22 ns; 7,790 violations
                                                                       after three passes, stopped
c4     probe      c3's database, every net whose global route crosses  global overflow 7,073 with every start wire
                  the box of the patch freed                           held; 971 with a box of 960 to 1,250 by
                                                                       1,150 to 1,650 um (5,585 nets), whose
                                                                       route fell to 187 violations after six
                                                                       passes; 307 with 960 to 1,500 by 1,000 to
                                                                       1,848 um (15,690 nets), stopped at 1,504
c5     4d46a8c    611-cell patch with the counters' group terms, the   new paths met after the repair (estimate);
                  read's OR gates from the RTL's structure, chain      415 violations after ten passes,
                  entry buffer, box reroute, no padding                stopped
c6     2efb934    c5 with two free sites at each side                  245 violations after five passes, 0 after
                                                                       sixteen
=====  =========  ===================================================  =========================================

Two causes decided the layout change. First, the patch's 32-bit increment came out of the release's
synthesis script as a ripple of about 30 stages. On c3's placement its worst path ran from
``accepted_count[0]`` through 30 gates and 15 repair buffers to ``accepted_count[27]``, and the repair could
not close it. The patched RTL now builds each step from kept all-ones terms of 4-bit groups and of the groups
below, and c5's repair met every new path. Second, the register port stands in bins that its cells fill to
60 to 100% once the fill is out (c5's placement, 50 um bins), so with every start wire held the new nets had
no room. Their global routes detoured over ``u_quad0``, whose abstract blocks every routing layer, and the
detailed router could not resolve the shorts (c1 to c3). Freeing the nets in the patch's box took the global
overflow from 7,073 to 971, and two free sites a cell took the detailed route from 415 violations after ten
passes to none after sixteen.

The layout change's own timing after routing read a whole-top setup slack of -24.4 ns at the slow corner in
c6, which no probe of the same database with the same extraction repeated (its worst endpoint was a counter's
reset recovery at +0.09 ns). The second round's repair ran on that reading. The figures below come from the
sign-off command's own extraction.

Runs u1 and u2
--------------

Run u1 was ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 4d46a8c, with its build in
``/var/cache``. The top was built again from synthesis, since the partition's views are copied anew after
its sign-off, and every base figure equals r3's:

==========================  ===================================================  ===================
item                        u1                                                   r3
==========================  ===================================================  ===================
``lmu_quad``                SIGNOFF PASS, setup +0.119 ns, hold +0.065 ns        the same
``desman_lmu``              SIGNOFF PASS, setup +0.076 ns (``cmd_ready``),       the same
                            hold +0.030 ns
own checks of the base      all pass but correlation (10 and 35 outside 5%,      the same
                            worst 1.063 and 1.081)
``lmu_quad --release``      SIGNOFF PASS, 30 passed (from the same checkout      30 passed
                            beside the locked limits)
==========================  ===================================================  ===================

Before u1 reached its ECO stage, its checkout was moved to 2efb934. That commit changes only the ECO's
padding setting and a comment (trial c6 had shown the padding's effect meanwhile), so the base stages of
u1 ran on the same files at both commits. u1's ECO then ran as trial c6 had: its first round routed clean,
its own extracted timing read -24.4 ns, and the second round began. It was stopped there, and u1's ECO
sign-off failed on the missing layout.

Run u2 was ``make signoff-eco1 SIGNOFF_ARGS=--record`` on u1's build, from u1's checkout moved to f2e63eb
(one round of repair and routing). Its layout change read, in order:

========================================================  ====================================================
step                                                      u2
========================================================  ====================================================
start                                                     ``cmd_ready`` +0.008 ns in the change's own timing
                                                          of r3's sign-off extraction (sign-off: +0.076 ns)
fill removed                                              101,935 cells
acceptance                                                ``net16710``, 227 um from the port's access gate
patch built                                               579 cells from the synthesis and 32 OR gates
start nets past their fanout limit                        the core reset (66 loads on a new buffer) and
                                                          ``scan_en``, whose net was full and whose tree gave
                                                          ``u_reg_port/net12414``
dead gates                                                none
clock                                                     both gates on ``delaynet_43_clk`` (2.178 ns against
                                                          a target of 2.164 ns, 151 and 185 um away), four
                                                          ``sg13g2_buf_4`` leaves each
chain                                                     the 64 counters between ``read_hold[8]`` and
                                                          ``read_hold[12]``
repair                                                    91 cells; new paths met, with placement estimates
routing                                                   799 nets with changed pins and 5,752 start nets in
                                                          the box (922 to 1,253 by 1,156 to 1,656 um); 0
                                                          violations after sixteen passes
extracted timing, the change's own reading                whole top -24.4 ns (not repeated by any probe),
                                                          new paths' hold -0.018 ns, ``cmd_ready`` +0.002 ns
antenna repair                                            59 nets; stopped with ODB-0373, a diode for a start
                                                          net that the repair still kept untouched
========================================================  ====================================================

The layout change ran 52 minutes to that stop (its global route 10 and detailed route 26), against
67 minutes for the whole top's flow in u1. Since u2 wrote no layout, its sign-off of ``desman_lmu_eco1``
failed on the missing files, and so did the own checks on the ECO's top. Of the sign-off checks that need
no layout, lock, design, size, bench, coverage and mutants passed.

Commit 2e9fd96 frees every cell and net ahead of the antenna repair. It has not run. ECO 1 was then
deferred, and release 1.3.1 laid the top out again with the register port's ``DONE`` state (run record of
release 1.3.1). The layout change fits release 1.3's routed top, which ``make signoff`` at f501fbe builds,
and is no longer part of ``make signoff``. ECO 1's patches carry the ``DONE`` state.

Not run in this release cycle: the ECO's sign-off on a layout, ``make checks-eco1`` on a layout,
``make handoff`` and ``make handoff-readback`` of release 1.4, ``signoff run --release`` on
``desman_lmu_eco1``, and the layout picture of the register port (``make eco1-picture``). The figures that
the change request asks for are thus partial: cells added (579 + 32 + 12 + 91 = 714 before the antenna
diodes), cells removed (none by the change's sweep), start cells resized (none can be, since the repair kept
every start cell untouched), nets routed again (799 with changed pins and 5,752 more in the box), the
change's run time, and its own timing readings. The counters' clock arrivals,
the new paths' setup and hold, and ``cmd_ready``'s slack from sign-off's extraction remain to be measured.

Noticed and left alone:

- The change's own timing after its extraction read -24.4 ns on the whole top in c6, u1 and u2. A probe of
  c6's database with the same extraction found the worst path at +0.09 ns (a counter's reset recovery). The
  cause was not traced, and the layout change no longer acts on that reading beyond its one round.
- The box reroute moves 5,752 start nets, which the issue's plan did not foresee. Their names are written to
  ``eco1_rerouted_nets.txt`` among the variant's reports, not into the sign-off configuration.
- With the reset term of the gates' enable removed, the four-state RTL simulation still passes, because the
  counters' reset is asynchronous (design review E4).
