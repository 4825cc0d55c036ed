desman-lmu integration notes
============================

desman-lmu is delivered as one hard block, ``desman_lmu``, 3,083.52 x 1,848.42 um, that contains four
placed copies of the lane quad ``lmu_quad``. The chip has one instance. These notes give the chip's view of
the block: its views, pins, clocks, resets, scan, power and port timing. The port behaviour is specified in
the interface description, and the block's floorplan, clocking and budgets in the plan. Releases 1.3.1 and
1.3.2 change the register port's acknowledge and give the top a new layout of the same floorplan. What that
changes for you is given under Release 1.3.2 and Release 1.3.1.

Figures below name the run they come from. n1 is the closing run of release 1.3.2, ``make signoff`` on its
flow, which gives SIGNOFF PASS at both levels. Its partition is k1's, built from release 1.3's RTL and scripts, and
repeats r3's timing exactly (setup +0.119 ns, hold +0.065 ns). k1 was the closing run of release 1.3.1, r3
of release 1.3, h2 of release
1.2, g3 of release 1.1, f1 of release 1.0, and o4 the run before it. A figure marked *estimate* rests on an
abstract view (the partition's Liberty or LEF inside the top, or the block's own Liberty at chip level) and
not on the layout it stands for. No figure rests on a typical-only SRAM model, because the kit's SRAM
Liberty has all three corners.

Hand-off views
--------------

``make handoff`` follows ``make signoff`` and copies the views of both levels into ``build/handoff/lmu_quad``
and ``build/handoff/desman_lmu``. None is kept in the repository. The views of release 1.3.2 are n1's (see
Release 1.3.2 for what is new in them).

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
  Release 1.3.2's partition has no diodes of its own at its inputs. The layout on the main branch after it,
  run b1, which is not a release, adds one beside each gate of a partition input and each SRAM input, and
  the partition's netlist that ``make handoff`` writes from it holds them as ``input_diode_*``.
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
views of f1, g3, h2, r3, k1 and n1 were read the same way after ``make handoff`` and passed (\ ``CHECK readback: PASS every view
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

Sign-off timed the block with 0.21 ns of setup and 50 ps of hold uncertainty on both clocks and 5% OCV, so
the jitter of the chip's clock source and tree at the block's pins must stay within that uncertainty. Both
clocks must run while either reset is asserted or released. The block gates its own partitions at their
clock roots and idles without help from the chip, so you need not gate ``clk`` outside. Every input,
clocks included, was timed with an ``sg13g2_buf_4`` driver, and every output with a 10 fF load.

The clock arrival at the block's port registers, the arrivals of the registers that sign-off takes as the
port reference, was measured by sign-off in n1:

===========  ===========  ============  ===========
clock        slow         typical       fast
===========  ===========  ============  ===========
``clk``      2.73 ns      1.72 ns       1.17 ns
``reg_clk``  1.03 ns      0.65 ns       0.44 ns
===========  ===========  ============  ===========

The Liberty model's clock tree paths span the block's registers (*estimate*): 2.07 to 2.98 ns on ``clk``
and 1.01 to 1.04 ns on ``reg_clk`` at slow, 0.86 to 1.28 ns and 0.43 to 0.45 ns at fast (n1's views).
Balance the chip's tree to the measured arrivals, and time the ports with the model's port arcs, which
count from the clock pin.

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
chains   clock        flops (n1)
=======  ===========  ===============================================================
0 to 15  ``clk``      1,033 to 1,035 each, of which 594 or 595 in the partition
16       ``reg_clk``  75
=======  ===========  ===============================================================

A full load of the longest chain takes 1,035 shifts, 41.4 us at 40 ns. Every chain shifted through in the
scan simulation on the final netlists of both levels (``make check-scan`` on n1).

Power
-----

The block has one supply pair, VDD at 1.2 V (1.08 V at the slow corner, 1.32 V at the fast) and VSS. Its
grid enters on TopMetal2, the kit's top metal: 24 VDD and 24 VSS straps, each 6 um wide, run east to west
across the whole die at a pitch of 75.6 um for each net (VSS centred at y 23.04 to 1,761.84 um, VDD at
60.84 to 1,799.64 um). The LEF gives each strap as a pin over the whole width, with a 2 um landing at each
die edge. Connect the chip grid to both ends of every strap at the east and west die edges. The top's
static IR drop was read with the supply fed at those 96 ends alone.

==================  ==============================  ===================================  =============
figure              ``lmu_quad``                    ``desman_lmu``                       run
==================  ==============================  ===================================  =============
static IR drop      0.12% (1.43 mV), the worse      0.69% (8.3 mV), the worse rail,      n1
                    rail                            *estimate*
share of the 3%     1.5%                            1.5%                                 specification
power, workload     25.83 mW (typical corner)       194.6 mW with four partitions,       n1
                                                    *estimate*
idle power          counted with the top            12.2% of full load (24.2 of 198.3    n1
                                                    mW), final netlists of both levels
                                                    with extracted parasitics
==================  ==============================  ===================================  =============

The top's IR drop and power take each partition as its abstract (its own drop is checked by its own sign-off run, and
its power is counted from its own run), so they are estimates. The specification shares the 3% limit per
rail out as 1.5% in the partition and 1.5% at the top, since their drops add. The block's budgets therefore
leave the chip grid no share of the 3%, and the chip's own drop up to the strap ends comes on top of it. As
measured in n1, the two levels together take 0.81% (9.8 mV), so a chip drop of up to 2.19% (26.2 mV) at the
strap ends would keep the sum within 3% (*estimate*).

Port budgets as timed
---------------------

The port budgets are the specification's, counted from the mean clock arrival at the block's port
registers. Setup slack at the slow corner in mode ``func``:

=====================================  ===========  ===========  ===================  =====================
ports                                  direction    budget       sign-off (n1)        read-back (n1)
=====================================  ===========  ===========  ===================  =====================
``cmd_*`` into the held command        in           2.9 ns       +0.045 ns            +0.058 ns
``rd_ready``                           in           2.9 ns       not listed           +0.354 ns
``cmd_ready``                          out          2.5 ns       +0.197 ns            +0.184 ns
``rd_valid``, ``rd_tag``, ``rd_data``  out          3.2 ns       not listed           +1.366 ns
``status_busy``, ``status_stall``      out          3.9 ns       not listed           +1.507 ns
``reg_*``                              in           20 ns        +16.417 ns           +16.417 ns
``reg_ack``, ``reg_rdata``             out          20 ns        not listed           +18.646 ns
``rst_n``                              in           7.142 ns     +0.955 ns            +0.968 ns
=====================================  ===========  ===========  ===================  =====================

The sign-off column gives the worst path that sign-off reports for the group (for ``rst_n``, its recovery
into the core reset synchronizer, which stands beside the pin). Sign-off's report lists the worst paths of
each clock and its output check, so the groups marked "not listed" have no figure of their own there. The
``cmd_*`` inputs bind, from ``cmd_pattern[0]`` into the ready check's own copy of the held bank indices, with
0.045 ns to spare, and ``cmd_ready`` has 0.197 ns. The read-back column is OpenSTA on n1's hand-off views,
with the kit's cell Liberty that sign-off also reads since release 1.0. It reads 0.013 ns more than sign-off
on ``cmd_*`` and 0.013 ns less on ``cmd_ready`` and ``rst_n``, where k1's views agreed within 0.001 ns. The
cause was not traced.
Hold at the fast corner passes at both levels in sign-off (+0.065 ns in the partition and +0.058 ns at the
top, n1). The read-back of the top's views in mode ``shift`` at the fast corner reads ``cmd_*`` hold at
+0.064 ns, and sign-off +0.062 ns (``cmd_wdata[197]``). g3's
read-back gave -0.000 ns there because the hand-off netlist left out the antenna diodes: the timer then cut
the RC tree of every net that the extraction runs through a diode pin (181 at the top), and
``cmd_addr[80]`` lost 0.139 ns of wire delay.

Release 1.3.2
-------------

Release 1.3.2 changes the register port's acknowledge and nothing else in the function. The core now takes
its acknowledge into a flop one ``clk`` edge after the done edge and passes it to the acknowledge
synchronizer one edge later, so that a core reset at the edge where the core takes it can no longer send a
runt to the register side. For you this means:

- ``reg_ack`` rises one ``clk`` cycle later than in release 1.3.1. The interface description's bound is
  unchanged: ``reg_ack`` is high by the fifth rising edge of ``reg_clk`` after the edge that takes the
  request, for every ratio of ``clk`` to ``reg_clk`` of four or more.
- A core reset that falls after the core has taken its acknowledge gives ``reg_ack`` within four
  ``reg_clk`` edges instead of three. Every access is acknowledged exactly once. The interface
  description's section on ``rst_n`` alone gives every phase.

The ports, the register map, the partition, the outline, the pins and the mode SDC files are as in release
1.3.1. The top was laid out again from synthesis with the same scripts, so every view of ``desman_lmu``
written from its layout is new: the LEF, the Liberty models, the netlist, the SPEF of the three corners, the
GDS and ``6_final.sdc``. Redo what Release 1.3.1 lists below with release 1.3.2's views: the chip's timing,
netlist-level simulation and any model or check of the register port that counts ``clk`` or ``reg_clk``
edges to ``reg_ack``, and scan pattern generation. The chain lengths are release 1.3.1's (see Scan).

Release 1.3.1
-------------

Release 1.3.1 changes the register port's acknowledge and nothing else in the function. The core now
raises its acknowledge one ``clk`` edge after the edge at which the access is done, so that a core reset
that falls as an access ends can no longer leave ``reg_rdata`` with bits of two words. For you this means:

- ``reg_ack`` rises one ``clk`` cycle later than in release 1.3. The interface description bounds it for
  every ratio of ``clk`` to ``reg_clk`` of four or more: ``reg_ack`` is high by the fifth rising edge of
  ``reg_clk`` after the edge that takes the request.
- A core reset abandons an access up to the edge at which the core raises its acknowledge, one cycle
  later than before. An access that is done but not yet acknowledged in the core when ``rst_n`` falls is
  performed again after the reset, so such a write is no longer lost to the reset, and such a read returns
  the value after the reset. The interface description's section on ``rst_n`` alone gives every phase.

The ports, the register map and the partition are as in release 1.3. The interface description also
specifies two conflict counters at 0xC2 and 0xC3. They are not in release 1.3.1, which reads both
addresses as zero and ignores writes to them, as release 1.3 does.

The top was laid out again from the same floorplan, pin and grid scripts, so every view of ``desman_lmu``
written from its layout is new: the LEF, the Liberty models, the netlist, the SPEF of the three corners,
the GDS and ``6_final.sdc``, whose written-out reference registers are those of the new layout. The
outline, the pins and the pin order are release 1.3's. Sign-off's goals held k1's die area to the
specification's limit, and its report gives the outline as 3,083.52 x 1,848.42 um. k1's LEF gives exactly
the pins, layers and spans under Pins and the straps under Power. The mode SDC files are unchanged, and the
partition's views are built from the same inputs as release 1.3's.

You need not change the chip floorplan, the routing to the block, the grid connection, the clocks or the
resets. Redo the following with release 1.3.1's views:

- the chip's timing, with the top's new Liberty models, netlist and SPEF and the clock arrivals under
  Clocks,
- netlist-level simulation, with the top's new netlist and the partition's netlist as before, and any
  model or check of the register port that counts ``reg_clk`` edges to ``reg_ack``,
- scan pattern generation, since the top's segments of the chains were stitched again in the new
  placement. The chain lengths lie in release 1.3's range (see Scan).
