desman-lmu runs
===============

Every run that decided something is listed here, failed ones too. Setup figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 0.21 ns uncertainty, hold figures at the fast corner (1.32 V, -40 C)
unless a row says otherwise. Placement figures use ideal clocks and placement parasitics. Routed figures
come from the sign-off command's own extraction. Utilization counts cells and SRAMs over the core. The
commit is the one whose RTL and scripts the run used.

Partition ``lmu_quad``
----------------------

====  ======================  ==========  ============  ===========  ==========  ========  ======  =====  ========
run   stage reached           WNS (ns)    TNS (ns)      hold (ns)    overflow    DRC       cells   util.  commit
====  ======================  ==========  ============  ===========  ==========  ========  ======  =====  ========
q1    detailed placement      +0.255      0             -0.08 (a)    not run     not run   11,039  52.7%  4d1482d
q2    detailed placement      +0.268      0             -0.08 (a)    0           not run   11,137  52.2%  4d1482d
q3    detailed placement      +0.273      0             not read     0           not run   12,711  52.2%  4d1482d
q4    detailed placement      +0.374      0             not read     0           not run   10,689  51.5%  f75a2c0
q5a   global placement        stopped by the own gate (supply rails beside an SRAM unconnected)                f75a2c0
q5    detailed placement      +0.374      0             not read     0           not run   11,018  51.3%  f75a2c0
q6    clock tree              +0.207 (b)  0             +0.050 (b)   0           not run   --      --     73d0b24
q7    detailed route          +0.10 (c)   0             met (c)      0           0         --      54.7%  73d0b24
q8    GDS, sign-off           +0.232      0             +0.034       0           0         14,022  54.7%  73d0b24
q9    GDS, partial sign-off   +0.197      0             +0.033       0           0         14,114  54.8%  73d0b24
q10   GDS, sign-off           +0.192      0             +0.023       0           0         14,143  54.9%  73d0b24
====  ======================  ==========  ============  ===========  ==========  ========  ======  =====  ========

(a) ideal clocks, before hold repair. (b) after the tree, placement parasitics. (c) the flow's own final
report. q1 to q5 ran at ``REQ_DEPTH`` 4 and q3 and q6 onwards at 6.

Records:

- `lmu_quad, first placements <lmu_quad_placement.rst>`_ (q1 to q5)
- `lmu_quad, clock tree and hold <lmu_quad_clock_tree.rst>`_ (trial tree, q6 to q8)
- `lmu_quad, routing and sign-off <lmu_quad_signoff.rst>`_ (q8 to q10)
- `Murphi models <model.rst>`_
