lmu_quad, first placements (q1 to q5)
=====================================

The first full partition at ``REQ_DEPTH`` 4 synthesized to 7,990 cells with 2,019 flops. The core was
sized from the synthesized area with an allowance for growth, so that cells and SRAMs fill 52% of it.
Scan flops were swapped in at the floorplan. Placement met the period with margin from the first run.

=====  ==========================================================  ==========  ======  =====
run    change and reason                                           WNS (ns)    cells   util.
=====  ==========================================================  ==========  ======  =====
q1     first run, 8% growth allowance                              +0.255      11,039  52.7%
q2     12% allowance (q1 grew 11.5% from synthesis to placement)   +0.268      11,137  52.2%
q3     ``REQ_DEPTH`` 6 as a trial                                  +0.273      12,711  52.2%
q4     ``scan_en`` held at 0 in the functional constraints         +0.374      10,689  51.5%
q5     rows cut beside the SRAMs after q5a                         +0.374      11,018  51.3%
=====  ==========================================================  ==========  ======  =====

Growth
------

From synthesis to placement the partition gained 1,579 tie-high cells on the reset pins of flops without a
reset (every SG13G2 flip-flop has a reset pin), 312 tie-low cells on the SRAMs' BIST and tied inputs, 354
port buffers and about 1,600 repair buffers, against 584 ABC buffers removed at the floorplan.

Worst paths at q2
-----------------

The request queue entries behind the address unit were worst at +0.27 ns (thread register, context read,
circular address, queue write). The SRAM read path into the capture register had +0.82 ns, the paths into
the SRAMs +0.57 ns and the ``rst_n`` recovery paths +0.96 ns. The address unit was then changed to form the
wrapped and the plain sum side by side, which took that path to +0.88 ns.

Depth trial (q3)
----------------

At ``REQ_DEPTH`` 6 the core grows to 939.84 x 892.08 um, close to the plan's first estimate. Timing and
congestion hardly change, because the request queues are not on the worst paths. Every depth from 2 to 6
stays below the planned 14,000 cells, so the depth was set to 6, the nearest.

Clock-gate test enable (q4)
---------------------------

A trial tree on q2 showed ``scan_en`` into the clock gates' test enables failing by 1.42 ns at a 70% budget.
``scan_en`` is static in functional operation, so the functional constraints hold it at 0 by case analysis
and leave its paths to the ``shift`` mode.

Grid gate (q5a)
---------------

An RTL update narrowed the core by 1.44 um. The SRAM rows moved and left a 12.5 um strip between the core's
west edge and the west SRAMs, whose Metal1 rails reached no TopMetal1 strap. The flow's own gate stopped
the run at global placement:

::

    [WARNING PSM-0038] Unconnected shape on net VSS at (4.800um, 865.400um) - (17.280um, 865.840um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VSS.
    gate: FAIL grid: VSS: PSM-0069

q4 had passed only because a strap happened to fall in that strip. q5 removes the rows beside the SRAMs
(the west strip, the gap between the two SRAMs of a row and a halo on the pin side) and takes the placement
keep-out to the core's west edge, so no rail is left where no strap is sure to land. The gate, the target
check and every failure case passed on q5.

Not run at this stage: clock tree, hold repair, chain stitching and routing.
