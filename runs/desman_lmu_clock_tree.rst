desman_lmu, clock tree and repair (t11 to t14)
==============================================

All four runs start from t10's placed database. The tree is the stock builder's, with clusters of at most
eight registers (the kit's fanout limit) and a buffer every 100 um.

Fences (t11, t12)
-----------------

The exclusive fences of the north cluster and the register port cover most of the spine. The tree's
buffers join no group, and the legalizer cannot place a cell of no group inside an exclusive fence:

::

    [ERROR DPL-0036] Detailed placement failed.
    1,497 clock buffers reported by DPL-0035

Every cell is placed and legal once placement ends, so ``flow/desman_lmu/cts_prepare.tcl`` now releases
both fences ahead of the tree. The tree's buffers and later repairs are legalized where they are put.

Partition balance
-----------------

The builder reads each partition's insertion delay from its Liberty view (``min_clock_tree_path`` and
``max_clock_tree_path``) and starts the partition clock pins that much earlier than the top's registers.
``flow/desman_lmu/latency.tcl`` reports the balance after the tree and again after repair. In t14, with
placement parasitics:

==========  ==============  ==============  ==============  ==============
corner      top registers   partition       u_quad clock    registers of
            (mean)          insertion       pins            u_quad0 to 3
==========  ==============  ==============  ==============  ==============
slow        2.809 ns        1.227 ns        1.480 to 1.573  -0.102 to -0.008 ns from the top's mean
fast        1.357 ns        0.553 ns        0.772 to 0.845  -0.031 to +0.042 ns from the top's mean
==========  ==============  ==============  ==============  ==============

Clock gates (t12, t13)
----------------------

The builder moves each clock gate to the middle of its registers and clocks it near the root, so a gate's
enable is checked up to the latency of the gate's own subtree before the registers that launch it. The
return port's output gate drives 518 registers across the spine. In t12 it stood 1,000 um from its enable
logic, and the enable check failed by 2.86 ns:

::

    Endpoint: u_return_port/u_output_gate/u_cell (rising clock gating-check end-point clocked by clk)
       2.707 ^ u_return_port/skid_count[0]$_DFF_PN0_/CLK
       2.089   10.339 v u_return_port/_12062_/Y (sg13g2_nand3_1)
       8.555 ^ u_return_port/u_output_gate/u_cell/CLK
                  -2.864   slack (VIOLATED)

t13 splits every gate of more than 48 registers into clones, one for each cluster of nearby registers
(17 gates, 92 clones). The builder then delays each clone's clock to balance its short subtree, which cuts
the loss at the check from 1.3 ns to 0.8 ns. The enable becomes a data net to 11 clones, buffered by the
design repair. The design repair after the tree frees ``scan_en`` from its case analysis, or it leaves the
clones' scan enables at a slew of 4.8 ns against 2.5 ns (t13).

Repair
------

``flow/desman_lmu/cts_repair.tcl`` reads the constraints again with the tree built, repairs design rules,
setup to the clock-tree margin (0.15 ns), and hold with delay cells only in the functional and then the
shift mode. Legalizing the hold cells moved their neighbours, so setup is repaired once more.

==========================================  ==============  ===========  ==============  ============
t14 (t13: hold margin 0.12 ns)              slow setup      slow TNS     fast hold       hold cells
==========================================  ==============  ===========  ==============  ============
tree as built                               -5.497 ns       -586.1 ns    -0.171 ns       --
after setup and hold repair                 -0.136 ns       -3.95 ns     +0.080 ns       843 (2,076)
shift mode after its hold repair            +6.062 ns       0            +0.080 ns       0
after legalization                          -0.374 ns       -8.53 ns     +0.072 ns
after the second setup repair               -0.335 ns       -3.21 ns     +0.023 ns
==========================================  ==============  ===========  ==============  ============

Ten clock buffers at the root of clone subtrees drive 16 sinks against the fanout limit of 8; they are
left for the routed ECO. The tree's non-default rules are taken off before global routing (below).

Global route (t14)
------------------

A probe of t13's tree with 30% of every layer reserved had not settled its overflow after 27 rounds of
rerouting, and with the constraints loaded the router then disabled the tree's non-default rules one net
at a time, with a round of rerouting for each. t14 routes with the rules taken off and with 30% reserved
on Metal2 and 15% on Metal3 to Metal5.
