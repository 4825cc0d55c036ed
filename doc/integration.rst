desman-lmu integration notes
============================

desman-lmu is delivered as one hard block, ``desman_lmu``, 3,083.52 x 1,848.42 um, that contains four
placed copies of the lane quad ``lmu_quad``. The chip has one instance. These notes give the chip's view of
the block: its views, pins, clocks, resets, scan, power and port timing. The port behaviour is specified in
the interface description, and the block's floorplan, clocking and budgets in the plan. Release 1.4 adds
two conflict counters to the register map by an ECO on release 1.3's top, and what that changes for you
is given under Release 1.4.

Figures below name the run they come from. r3 is the closing run of release 1.3, ``make signoff`` from a
clean checkout of its flow, which signs off both levels. Release 1.4 keeps r3's partition and changes its
top by ECO 1, so a figure of the top that names r3 is one of release 1.3's top. h2 was the
closing run of release 1.2, g3 of release 1.1, f1 of release 1.0, and o4 the run before it. A figure marked *estimate* rests on an abstract view (the
partition's Liberty or LEF inside the top, or the block's own Liberty at chip level) and not on the layout
it stands for. No figure rests on a typical-only SRAM model, because the kit's SRAM Liberty has all three
corners.

Hand-off views
--------------

``make handoff`` follows ``make signoff`` and copies the views of both levels into ``build/handoff/lmu_quad``
and ``build/handoff/desman_lmu``. None is kept in the repository. From release 1.4 the top's views are
those of ECO 1's top, written from its own sign-off extraction.

=====================================  ================================================================
file                                   content
=====================================  ================================================================
``<level>.lef``                        abstract: outline, pins, obstructions on Metal1 to TopMetal2,
                                       supply pins (TopMetal2 at the top, TopMetal1 in the partition)
``<level>_slow.lib``, ``_typ.lib``,    timing model at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
``_fast.lib``                          fast (1.32 V, -40 C)
``6_final.gds``                        layout. The top's GDS holds the partition's layout and the SRAMs
``6_final.v``                          netlist with the scan chains stitched. The top's netlist holds
                                       ``lmu_quad`` as a cell, so you need both levels' netlists
``slow_1p08V_125C.spef``,              sign-off extraction at each corner (maximum, nominal and minimum
``typ_1p20V_25C.spef``,                capacitance)
``fast_1p32V_m40C.spef``
``<level>.func.sdc``,                  constraints of the ``func`` and ``shift`` modes as written
``<level>.shift.sdc``
``6_final.sdc``                        the flow's constraints of the final layout, with every reference
                                       written out
=====================================  ================================================================

The SRAM macros are the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist``. Take their views from the kit release
that the block was built with. The kit's fast SRAM model is characterized at -55 C, the cells' at -40 C.

Note the following before you use the views:

- The mode SDC files source ``/opt/signoff/sdc.tcl``, which is installed with the sign-off command, for the
  mean clock arrival at the port registers (``at_mean_arrival``). Where it is not installed, use
  ``6_final.sdc``, in which that arrival is written out as a reference pin.
- The Verilog netlists keep the antenna diodes (``ANTENNA_*`` and the top's ``partition_diode_*``, cell
  ``sg13g2_antennanp``), since the SPEF runs some nets through a diode's pin. ``make handoff`` writes them
  from the final databases (``flow/check/handoff_netlist.tcl``) and leaves out only fillers and decaps.
- The Liberty models of both levels are written from their sign-off extraction of each corner (capacitance
  1.12, 1.0 and 0.88 times nominal at slow, typical and fast), one corner a session, so ``make handoff``
  must follow ``make signoff``. Up to h2 the top's own models came from the flow's nominal extraction at
  every corner.

Reading the views back
~~~~~~~~~~~~~~~~~~~~~~

``make handoff-readback`` reads every view once with the installed tools and fails on a missing file, a
tool error, a pin count that differs between LEF and Liberty, an unannotated or partially annotated
driver, or a SPEF name outside the netlist that is not an antenna diode. ``make handoff-readback-case``
shows it failing on a partition LEF cut off halfway, and ``make handoff-readback-diodes-case`` on the top's
netlist without its antenna diodes. The read of o4's views is recorded in the run record of the hand-off read-back. The
views of f1, g3, h2 and r3 were read the same way after ``make handoff`` and passed (\ ``CHECK readback: PASS every view
of lmu_quad desman_lmu read``).

==============  =========================================================================================
tool            what is read
==============  =========================================================================================
KLayout         each GDS: its single top cell, its size and the layouts of ``lmu_quad`` and the SRAM in it
OpenROAD        each LEF over the kit's technology LEF, with each corner's Liberty: signal and supply
                pins of the LEF against the Liberty cell's pins
OpenSTA         each netlist with the kit's cells and the SRAM or ``lmu_quad`` Liberty of one corner, that
                corner's SPEF (annotation counted) and one SDC: ``func`` at slow, ``6_final.sdc`` at
                typical, ``shift`` at fast. One ``report_checks`` and the worst slack of each port group
==============  =========================================================================================

Not read: the GDS against the LEF beyond the outline, the Liberty arcs against the netlist's own timing,
the two netlists joined flat (the flat timing check does that), each SDC at the other corners.

Pins
----

Every signal pin is 0.2 um wide and 1 um deep at the die edge. The counts and positions are read from o4's final
top database. x runs east from the die's west edge and y north from its south edge.

==========  ==================================================  ==============  ============================
edge        pins                                                layers          span
==========  ==================================================  ==============  ============================
north       ``cmd_addr``, ``cmd_mask``, ``cmd_wdata`` and       Metal2, Metal4  x 977.28 to 2,106.24 um,
            ``rd_data`` of lanes 0 to 7 (lane 0 west), then     alternating     1,192 pins
            ``cmd_valid``, ``cmd_op``, ``cmd_pattern``,
            ``cmd_tag``, ``cmd_ready``, ``clk``, ``rd_ready``,
            ``rd_valid``, ``rd_tag``, then lanes 8 to 15
west        ``status_busy``, ``status_stall``, ``reg_rdata``,   Metal3, Metal5  y 911.82 to 934.92 um,
            ``reg_ack``, ``reg_clk``, ``reg_rst_n``,            alternating     79 pins
            ``reg_req``, ``reg_write``, ``reg_addr``,
            ``reg_wdata``, south to north
south       ``rst_n``, ``scan_in[16]``, ``scan_out[16]``,       Metal2, Metal4  x 992.64 to 2,090.88 um,
            chains 0 to 7, ``scan_en``, chains 8 to 15, west    alternating     36 pins
            to east
east and    ``VDD`` and ``VSS`` on the TopMetal2 straps         TopMetal2       see Power
west
==========  ==================================================  ==============  ============================

``clk`` is at x 1,545.12 um on Metal4, the middle of the spine. The command and return controls lie beside
it (x 1,530.72 to 1,552.80 um). The north pins lie over the 1,150 um spine in the middle of the die, so
place the lane array north of it. The west pins sit at the mouth of the 25 um channel between ``u_quad0``
and ``u_quad1``.

Clocks
------

===========  ==========  ============================================================================
clock        period      source requirement
===========  ==========  ============================================================================
``clk``      7.142 ns    140 MHz core clock, 40 ns in ``shift``. At least four times the frequency of
                         ``reg_clk``
``reg_clk``  40 ns       25 MHz register port clock, asynchronous to ``clk``
===========  ==========  ============================================================================

The block was signed off with 0.21 ns of setup and 50 ps of hold uncertainty on both clocks and 5% OCV, so
the jitter of the chip's clock source and tree at the block's pins must stay within that uncertainty. Both
clocks must run while either reset is asserted or released. The block gates its own partitions at their
clock roots and idles without help from the chip, so you need not gate ``clk`` outside. Every input,
clocks included, was timed with an ``sg13g2_buf_4`` driver, and every output with a 10 fF load.

The clock arrival at the block's port registers, the arrivals of the registers that sign-off takes as the
port reference, was measured by sign-off in r3 on release 1.3's top:

===========  ===========  ============  ===========
clock        slow         typical       fast
===========  ===========  ============  ===========
``clk``      2.73 ns      1.73 ns       1.18 ns
``reg_clk``  0.99 ns      0.62 ns       0.42 ns
===========  ===========  ============  ===========

The Liberty model's clock tree paths span the block's registers (*estimate*): 1.99 to 3.01 ns on ``clk``
and 0.92 to 1.00 ns on ``reg_clk`` at slow, 0.81 to 1.30 ns and 0.40 to 0.43 ns at fast (r3's views).
Balance the chip's tree to the measured arrivals, and time the ports with the model's port arcs, which
count from the clock pin.

ECO 1 keeps the clock tree and the port registers. Its 64 counter flops join the top registers whose mean
arrival sets the port reference, however, so take release 1.4's arrivals and port arcs from its own
sign-off and views and not from the tables above.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low, asserted asynchronously and released
through synchronizers inside the block, so you can drive them from any chip reset without timing the
release. Each may be asserted alone, at any time and for any length, while the other domain runs.

- After ``rst_n`` rises, ``cmd_ready`` rises after the third rising ``clk`` edge that samples it high. Allow
  one edge more, since the release is asynchronous. While ``rst_n`` is low, ``cmd_ready``, ``rd_valid``,
  ``status_busy`` and ``status_stall`` are low.
- After ``reg_rst_n`` rises, a request is taken from the third rising ``reg_clk`` edge that samples it high
  (allow one edge more). ``reg_req`` must be low while ``reg_rst_n`` is low.
- A core reset restores the patterns and contexts and leaves the bank contents undefined. A register
  reset does not touch them. What each reset does to transfers in progress is given in the interface
  description's section on resets.

At power-up you can release the two resets in either order, with both clocks running. Hold ``scan_en`` low
in functional mode. While it is high every synchronized reset inside the block is held inactive, so a reset
applied during scan shift takes effect only once ``scan_en`` falls.

Scan
----

The block has 17 chains, shifted with ``scan_en`` high and both clocks at 40 ns (mode ``shift``). Chain 4q +
k enters chain k of partition q at ``scan_in[4q + k]`` and leaves through a segment of top registers to
``scan_out[4q + k]``. Chain 16 is the ``reg_clk`` domain. The reset synchronizers and the first stages of
the crossing synchronizers are not in the chains.

=======  ===========  ===============================================================
chains   clock        flops (r3, release 1.3)
=======  ===========  ===============================================================
0 to 15  ``clk``      1,033 to 1,035 each, of which 594 or 595 in the partition
16       ``reg_clk``  75
=======  ===========  ===============================================================

A full load of the longest chain takes 1,035 shifts, 41.4 us at 40 ns. Every chain shifted through in the
scan simulation on the final netlists of both levels (``make check-scan`` on r3).

In release 1.4 one ``clk`` chain of the top also holds the 64 counter flops of ECO 1, just ahead of the
read register flop of the register port nearest them. The ECO chooses that flop, and with it the chain, by
the counters' position, so the counts of flops per chain in release 1.4's hand-off views differ from the
table above in that one chain. Its full load takes at most 1,099 shifts (1,035 + 64), 43.96 us at 40 ns.

Power
-----

The block has one supply pair, VDD at 1.2 V (1.08 V at the slow corner, 1.32 V at the fast) and VSS. Its
grid enters on TopMetal2, the kit's top metal: 24 VDD and 24 VSS straps, each 6 um wide, run east to west
across the whole die at a pitch of 75.6 um for each net (VSS centred at y 23.04 to 1,761.84 um, VDD at
60.84 to 1,799.64 um). The LEF gives each strap as a pin over the whole width, with a 2 um landing at each
die edge. Connect the chip grid to both ends of every strap at the east and west die edges. The top's
static IR drop was read with the supply fed at those 96 ends alone.

==================  ==============================  ===================================  =============
figure              ``lmu_quad``                    ``desman_lmu`` (release 1.3)         run
==================  ==============================  ===================================  =============
static IR drop      0.12% (1.44 mV), the worse      0.75% (9.0 mV), the worse rail,      r3
                    rail                            *estimate*
share of the 3%     1.5%                            1.5%                                 specification
power, workload     26.16 mW (typical corner)       197.2 mW with four partitions,       r3
                                                    *estimate*
idle power          counted with the top            12.6% of full load (24.6 of 195.1    r3
                                                    mW), final netlists of both levels
                                                    with extracted parasitics
==================  ==============================  ===================================  =============

The top's IR drop and power take each partition as its abstract (its own drop is signed off apart, and
its power is counted from its own run), so they are estimates. The specification shares the 3% limit per
rail out as 1.5% in the partition and 1.5% at the top, since their drops add. The block's budgets therefore
leave the chip grid no share of the 3%, and the chip's own drop up to the strap ends comes on top of it. As
measured in r3, the two levels together take 0.87% (10.4 mV), so a chip drop of up to 2.13% (25.6 mV) at the
strap ends would keep the sum within 3% (*estimate*).

Port budgets as timed
---------------------

The port budgets are the specification's, counted from the mean clock arrival at the block's port
registers. Setup slack at the slow corner in mode ``func``:

=====================================  ===========  ===========  ===================  =====================
ports                                  direction    budget       sign-off (r3)        read-back (r3)
=====================================  ===========  ===========  ===================  =====================
``cmd_*`` into the held command        in           2.9 ns       +0.197 ns            +0.197 ns
``rd_ready``                           in           2.9 ns       +0.317 ns            +0.317 ns
``cmd_ready``                          out          2.5 ns       +0.076 ns            +0.077 ns
``rd_valid``, ``rd_tag``, ``rd_data``  out          3.2 ns       +1.857 ns            +1.858 ns
``status_busy``, ``status_stall``      out          3.9 ns       +1.647 ns            +1.647 ns
``reg_*``                              in           20 ns        +16.097 ns           +16.097 ns
``reg_ack``, ``reg_rdata``             out          20 ns        +18.575 ns           +18.575 ns
``rst_n``                              in           7.142 ns     +0.949 ns            +0.949 ns
=====================================  ===========  ===========  ===================  =====================

The sign-off column gives the worst path that sign-off reports for the group (for ``rst_n``, its recovery
into the core reset synchronizer, which now stands beside the pin). ``cmd_ready`` binds, from the ready
check's own copy of the held bank indices, with 0.076 ns to spare. The read-back column is OpenSTA on r3's
hand-off views, with the kit's cell Liberty that sign-off also reads since release 1.0.
Hold at the fast corner passes at both levels in sign-off (+0.065 ns in the partition and +0.030 ns at the
top, r3). The read-back of the top's views in mode ``shift`` at the fast corner reads ``cmd_*`` hold at
+0.030 ns. g3's
read-back gave -0.000 ns there because the hand-off netlist left out the antenna diodes: the timer then cut
the RC tree of every net that the extraction runs through a diode pin (181 at the top), and
``cmd_addr[80]`` lost 0.139 ns of wire delay.

Every figure in this section is one of release 1.3's top. ECO 1 takes its counters' acceptance from the
held command's load tree and leaves the ``cmd_ready`` cone alone, and ``cmd_ready``'s slack must not fall
in release 1.4.

Release 1.4
-----------

Release 1.4 adds two 32-bit counters to the register port, at 0xC2 (commands accepted) and 0xC3 (stall
cycles). The interface description specifies them in its section Conflict counters. Release 1.3 read both
addresses as zero and ignored writes to them, so any software that wrote them, or relied on reading zero
there, must change. The other addresses are as before.

The counters are added by ECO 1 on release 1.3's routed top. The partition is release 1.3's, and the top
keeps its ports, pins, pin order and outline, which the ECO's sign-off holds against release 1.3's
database. The top's views change as follows.

=========================================  ====================================================================
view of ``desman_lmu``                     in release 1.4
=========================================  ====================================================================
``desman_lmu.lef``                         written again from ECO 1's top, with release 1.3's outline and pins
Liberty models of the three corners        new, from ECO 1's sign-off extraction
``6_final.v``                              new, with the counters, their two clock gates and logic in
                                           ``u_reg_port``, and the chain that they join
SPEF of the three corners                  new, ECO 1's sign-off extraction
``6_final.gds``                            new
``desman_lmu.func.sdc``, ``.shift.sdc``    unchanged
``6_final.sdc``                            release 1.3's, copied from its routed top, so the port reference
                                           written out in it is release 1.3's register
=========================================  ====================================================================

The partition and its views are built as in release 1.3. Since the pins and the outline stay, you need not change the
chip floorplan, the routing to the block, the grid connection, the clocks or the resets. Redo the
following with release 1.4's views:

- the chip's timing with the top's new Liberty models, netlist and SPEF,
- netlist-level simulation, with the top's new netlist and the partition's netlist as before,
- scan pattern generation, since one chain is longer (see Scan),
- the register-map software and headers, for 0xC2 and 0xC3.

The figures of the top on this page are release 1.3's (run r3) where they are marked so. Those of
release 1.4's top are in the run record of ECO 1.
