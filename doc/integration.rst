desman-lmu integration notes
============================

desman-lmu is delivered as one hard block, ``desman_lmu``, that contains four placed copies of the lane
quad ``lmu_quad``. The chip has one instance. This page gives what you need to place it, connect it and
time it at chip level. The port behaviour is specified in the interface description, and the block's
floorplan, clocking and budgets in the plan.

Hand-off views
--------------

Every view is rebuilt from the repository and the installed tools. None is kept in the repository.

==============  ===========================================================================================
view            content
==============  ===========================================================================================
GDS             ``desman_lmu`` with the four ``lmu_quad`` copies merged, on IHP SG13G2
LEF             abstract of ``desman_lmu``: outline, pins, obstructions up to Metal5, supply pins on
                TopMetal2
Liberty         timing model of ``desman_lmu`` at the slow (1.08 V, 125 C), typical and fast (1.32 V,
                -40 C) corners
netlist         Verilog of ``desman_lmu`` and ``lmu_quad``, with scan chains stitched
SPEF            extracted parasitics of each level
SDC             constraints of ``desman_lmu`` for the ``func`` and ``shift`` modes
==============  ===========================================================================================

The SRAM macros are the kit's ``RM_IHPSG13_1P_256x32_c2_bm_bist``. Take their views from the same kit
release that the block was built with.

Rebuilding
----------

The Makefile builds every level from a clean checkout. The technology set-up (cell lists, RC table, stage
margins) is generated from the installed kit first, one for each level under ``build/tech/lmu_quad`` and
``build/tech/desman_lmu``. Each level has its own RC and margin tables, because the top's long bus wires
extract with more capacitance per micron than the partition's (0.221 against 0.186 fF/um on o4).

=======================  =====================================================================================
command                  what it does
=======================  =====================================================================================
``make tech``            generates the technology set-up
``make lmu_quad-place``  synthesizes and places the partition, the first step of its flow
``make signoff``         rebuilds both levels to GDS, with the hand-off views, and runs the sign-off at every
                         level. It takes hours.
``make model``           runs the Murphi models of the access pipeline and the register port
=======================  =====================================================================================

Results are written under ``build/`` (a link to a cache folder). The sign-off results of each level are in
its own folder under ``build/signoff``.

Clocks
------

===========  ===========  ==========================================================================
clock        period       note
===========  ===========  ==========================================================================
``clk``      7.142 ns     140 MHz core clock, 40 ns in scan shift
``reg_clk``  40 ns        25 MHz register port clock, asynchronous to ``clk``
===========  ===========  ==========================================================================

``clk`` must run at four times the frequency of ``reg_clk`` or more, and both clocks must run while either
reset is asserted or released. The block gates its own partitions at their clock roots and idles without
help from the chip, so you need not gate ``clk`` outside.

The port budgets are referred to the mean clock arrival at the block's port registers, not to the clock
pin. At chip level, time the block's ports against the clock at its pin plus the block's insertion delay
from the Liberty model, and balance the chip's tree to the block's clock pin so that the lane array's
registers see the same arrival.

=====================================  =============  ======================
ports                                  direction      budget (slow corner)
=====================================  =============  ======================
``cmd_*``, ``rd_ready``                in             2.9 ns input delay
``cmd_ready``                          out            2.5 ns output delay
``rd_valid``, ``rd_tag``, ``rd_data``  out            3.2 ns output delay
``status_busy``, ``status_stall``      out            3.9 ns output delay
``reg_*``                              in and out     20 ns, half the period
=====================================  =============  ======================

The block assumes an ``sg13g2_buf_4`` driver and a 10 fF load at every port. ``cmd_ready`` is the only
output that is not driven straight from a register, and it depends on registers only.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released through synchronizers
inside the block, so you can drive them from any chip reset without timing the release. Each may be
applied alone. ``cmd_ready`` rises three or four ``clk`` edges after ``rst_n`` rises, and the register port
takes requests from the third or fourth ``reg_clk`` edge after ``reg_rst_n`` rises. A core reset leaves the bank
contents undefined. The interface description gives what each reset does to transfers in progress.

Hold ``scan_en`` low in functional mode. While it is high every synchronized reset inside the block is held
inactive.

Pins
----

The block's pins face the three chip-side neighbours:

===========  ======================================================================  ==================
edge         pins                                                                    layers
===========  ======================================================================  ==================
north        command and read return buses in lane order (lane 0 west), ``clk`` and  Metal2, Metal4
             the command and return controls in the middle
west         register port, ``reg_clk``, ``reg_rst_n``, ``status_busy``,             Metal3, Metal5
             ``status_stall``, at the mouth of the channel between the west pair
south        ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``                        Metal2, Metal4
===========  ======================================================================  ==================

The north edge pins lie over the spine, 1,150 um wide in the middle of the die, so place the lane
array north of it. The sequencer that reads the status outputs can be distant, which the 3.9 ns output
delay allows for.

Scan
----

There are 17 chains. Chains 0 to 15 shift on ``clk``, chain 16 on ``reg_clk``, both at 40 ns with
``scan_en`` high. Chain 4q + k enters chain k of partition q at ``scan_in[4q + k]`` and leaves through a
segment of top registers to ``scan_out[4q + k]``. The reset synchronizers and the first stages of the crossing synchronizers are not in the
chains.

Power
-----

The block has one supply pair, VDD at 1.2 V (1.08 V at the slow corner) and VSS. The block's grid is on
TopMetal1 and TopMetal2. Its 24 VDD and 24 VSS straps on TopMetal2, each 6 um wide, run east to west
across the whole die, 75.6 um apart, and TopMetal2 is the kit's top metal, so you connect the chip grid to
both ends of every strap at the east and west die edges. The static IR drop inside the block is signed off at 1.5% of the supply in
each partition and 1.5% at the top, 3% in all. The top's figure is read with the supply fed at the strap
ends alone, so the chip grid's own drop up to the die edges comes on top of it.

Between pings the block idles with its partition clocks gated. Its idle power is at most 15% of full load,
measured on final netlists with extracted parasitics. The figures for full load and idle are in the run
records.
