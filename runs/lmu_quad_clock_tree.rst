lmu_quad, clock tree and hold (trial tree, q6 to q8)
====================================================

A trial of the stock tree builder on q2 (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100, no repair) gave a
mean register arrival of 1.60 ns at slow, from 0.62 to 1.79 ns. The tree passes the root gate and 56 unit
gates and was not balanced across them. The root gate's enable then failed its budget:

::

    Endpoint: u_root_gate.u_cell (rising clock gating-check end-point clocked by clk)
       4.999    6.694 ^ input external delay
                6.768   data required time
               -0.303   slack (VIOLATED)

Two changes followed. The root gate's enable (``ctl_clk_en``) is launched by the top near the partition's
clock pin, so its budget is half the period like the other unregistered inputs, while the registered
``req_``, ``ret_``, ``cfg_`` and ``ctl_hold`` ports keep 70% for the top. The tree is now built by
``flow/lmu_quad/clock.tcl`` from the layout. The root gate is fixed against the west edge at the clock pin
with a trunk buffer beside it. Every unit gate drives one buffer beside it, which drives leaf buffers of at
most eight registers (the kit's fanout limit), and the registers and SRAMs on the root net pass three
levels before they join the gated branches.

=======================================================  ==========  ==================  ==========
tree (``REQ_DEPTH`` 6, placement parasitics)             mean slow   registers slow      mean fast
=======================================================  ==========  ==================  ==========
stock builder                                            1.671 ns    1.533 to 1.771 ns   0.766 ns
own, gates driving their leaves, four levels             1.448 ns    1.341 to 1.532 ns   0.700 ns
own, drivers beside the gates, four levels               1.350 ns    1.271 to 1.526 ns   0.667 ns
own, drivers beside the gates, three levels (kept)       1.323 ns    1.250 to 1.413 ns   0.653 ns
=======================================================  ==========  ==================  ==========

Placement parasitics leave clock wires out until the clock is propagated, so the first trials read 0.95 ns
and were wrong by about 0.4 ns. Every trial since reads the constraints again with the tree built.

Routed and extracted (q8), the mean is 1.233 ns at slow with 0.129 ns between the earliest and the latest
register, and 0.534 ns at fast.

Hold
----

After the tree, hold was -0.30 ns at slow and -0.20 ns at fast, mostly on the SRAM address and data inputs,
whose hold time is about 0.85 ns at slow. Repair with the delay cells alone, at both corners and then in the
``shift`` mode, inserted 700 cells:

::

    [INFO RSZ-0046] Found 346 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 700 hold buffers.
    cts:   slow setup WNS 0.142 ns TNS 0.00 ns, hold WNS 0.193 ns
    cts:   fast setup WNS 1.159 ns TNS 0.00 ns, hold WNS 0.050 ns
