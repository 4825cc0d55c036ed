desman_lmu, placement (t1 to t10)
=================================

The top holds about 22,500 cells of spine logic (6,873 flops after synthesis) and the four partitions. Its
first placements failed in the legalizer or with timing that said more about the partition views than about
the design. Three causes were found and fixed in turn.

=====  ===================================================================  =====================================
run    change and reason                                                    result
=====  ===================================================================  =====================================
t1     stand-in partition LEF of the planned outline, no Liberty            floorplan only
t2     partition abstract of q4; channels and keep-outs as cut rows         legalizer stalled
t3     timing-driven placement keeps none of its trial buffers              DPL-0017 after 51% routability growth
t4     routability-driven placement off                                     DPL-0017
t5     rectangular fences: cluster east of a 100 um register-port strip     RSZ-2008 in timing-driven placement
t6     timing-driven placement off                                          WNS -9.19 ns, TNS -16,195 ns
t7     views of the routed partition q10; placement repair to 0.30 ns       DPL-0017 after repair
t8     legalizer reach 500 um                                               DPL-0017
t9     repair moved after the first legalization; scan enable buffered      WNS -0.109 ns, TNS -1.6 ns
t10    views of the partition rebuilt from the frozen RTL (q11)             WNS -0.131 ns, TNS -3.2 ns
=====  ===================================================================  =====================================

Partition views (t6)
--------------------

t6's worst paths ended at a partition pin with a clock insertion that the partition's view put at 7.3 ns:

::

    6.932 ^ u_quad3/clk (lmu_quad)
   -7.316   -0.384   macro clock tree delay
   -9.192   slack (VIOLATED)

That view came from a placed partition whose clock path ran through the root gate's enable input. Views of
the routed partition, each corner written in a session of its own, give 1.15 ns (1.07 ns minimum), close to
the 1.24 ns that the partition's sign-off measures.

Legalization (t7, t8)
---------------------

Placement timing repair ran on the global placement and grew the cells inside the north cluster's fence.
The legalizer then could not find room for some of them:

::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    [ERROR DPL-0017] cannot place instance u_return_port/_09491_.

From t9 on, the repair runs on the legal placement and the legalizer runs again afterwards, so that only the
repaired cells move. The functional constraints hold ``scan_en`` at 0, which hid its 7,000 loads from design
repair, so ``scan_en`` is freed for that step and gets a buffer tree. A trial without any fence placed
legally in 10 minutes but ended at -1.80 ns, on the scheduler's pass choice (H to the pending mask), because
the cluster's logic spread over the whole spine. The fences stay.

::

    place: repairing setup to a margin of 0.30 ns
    [INFO RSZ-0094] Found 3405 endpoints with setup violations.
    [INFO RSZ-0040] Inserted 711 buffers.
    worst slack max -0.03
    place: placement violations after repair:
    worst slack max -0.11

Timing at t10
-------------

45,673 cells fill 52.0% of the spine's rows, and the north cluster's fence 60.6%. No endpoint is below
-0.20 ns. Setup at the slow corner with ideal clocks, 5% derates and 0.21 ns uncertainty:

==============================================================  ===========
path group (the review's paths)                                 worst slack
==============================================================  ===========
H to ``cmd_ready``, through conflict terms and pass choice       -0.131 ns
command pins to H, through the pattern read and compares         -0.075 ns
pass settings to the read return register                        -0.076 ns
forward register into the partitions                             -0.027 ns
out of the partitions                                            +1.218 ns
status registers to ``status_*``                                 +1.266 ns
all endpoints: 126 below 0, 1,473 below the 0.30 ns margin      TNS -3.2 ns
==============================================================  ===========

Hold at the fast corner reads -0.30 ns with ideal clocks, before any hold repair.

Size and congestion
-------------------

The top is about twice its planned size, so the fenced cluster reaches from the north edge to about 98 um
above the south edge rather than filling the north half of the spine. A cluster in the north half would need
a spine of about 1,250 um, which changes the architecture and would need its own review.

The global route of the placed top ran 20 minutes without finishing and was stopped, so no overflow figure
exists yet. The routing-demand estimate (RUDY) is over 100% in 14% of the spine's 7.2 um tiles and peaks at
209% in the middle third, where the top's stages meet all four partitions. The west channel peaks at 62%. The
estimate counts the 84 clock nets unbuffered, so it reads high. Synthesis also merges the four
``quad_rst_n`` registers into one flop that drives all four partitions, where the plan has one register per
partition.

.. image:: pictures/desman_lmu_demand_t10.png

Clock tree trial (t11)
----------------------

A trial of the flow's stock clock tree on t10 (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100, no repair
after the tree) built the tree but stopped in its own legalization:

::

    [INFO DPL-0034] Detailed placement failed on the following 1497 instances:
    [INFO DPL-0035]  clkbuf_leaf_114_u_cmd_port\/forward_clk
    [ERROR DPL-0036] Detailed placement failed.

The new clock buffers belong to no fence, so the exclusive fences that cover most of the spine's rows leave
them too little room. The top's clock step needs the same treatment as its placement repair: give each
clock buffer to the fence that holds its sinks before the tree's legalization, and build the partition
branches early by the partitions' insertion delay (1.25 ns at slow), as the plan asks. That step, hold
repair, routing, GDS and the full sign-off run of the top are the next work.
