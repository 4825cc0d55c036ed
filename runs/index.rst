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
q5a   global placement        gate (h)                                                                    f75a2c0
q5    detailed placement      +0.374      0             not read     0           not run   11,018  51.3%  f75a2c0
q6    clock tree              +0.207 (b)  0             +0.050 (b)   0           not run   --      --     73d0b24
q7    detailed route          +0.10 (c)   0             met (c)      0           0         --      54.7%  73d0b24
q8    GDS, sign-off           +0.232      0             +0.034       0           0         14,022  54.7%  73d0b24
q9    GDS, partial sign-off   +0.197      0             +0.033       0           0         14,114  54.8%  73d0b24
q10   GDS, sign-off           +0.192      0             +0.023       0           0         14,143  54.9%  73d0b24
q11   GDS, SIGNOFF PASS       +0.164      0             +0.102       0           0         14,433  55.6%  4c6a952
q12   GDS, SIGNOFF PASS       +0.189      0             +0.097       0           0         14,189  --     02b294a
q13   GDS, sign-off           +0.088      0             +0.064       0           0         --      --     b92bc14 (k)
k1    GDS, SIGNOFF PASS       +0.119      0             +0.065       0           0         14,260  56.6%  f501fbe (l1)
n1    GDS, SIGNOFF PASS       +0.119      0             +0.065       0           0         14,260  56.6%  f501fbe (l2)
d1    GDS, SIGNOFF PASS       +0.080      0             +0.064       0           0         15,065  57.1%  bbab655 (l3)
b1    GDS, SIGNOFF PASS       +0.091      0             +0.074       0           0         15,048  57.1%  f8f35e9 (l4)
====  ======================  ==========  ============  ===========  ==========  ========  ======  =====  ========

(a) ideal clocks, before hold repair. (b) after the tree, placement parasitics. (c) the flow's own final
report. q1 to q5 ran at ``REQ_DEPTH`` 4 and q3 and q6 onwards at 6. q11 is the partition built from the
frozen RTL, with hold repaired to 0.12 ns after the tree. q12 is the same partition rebuilt on a new machine
with the RC table and stage margins fitted to q11. (h) stopped by the own gate: supply rails beside
an SRAM unconnected. (k) the partition with its weak gates buffered; sign-off failed only the
comparison with the recorded figures, which the trial did not write (run record of release 1.3). (l1) the
partition of release 1.3.1, ``make lmu_quad-final`` in an empty build folder, given SIGNOFF PASS by ``make signoff``
at 4259306; it repeats r3's partition to the digit. (l2) k1's partition, given SIGNOFF PASS again by ``make signoff``
at 882f67e; it repeats k1 to the digit. (l3) the partition with a diode beside each gate of its inputs and
each SRAM input, from synthesis in an empty build folder (run record d1). (l4) d1's partition built again
from its floorplan with the RC rows fitted on d1, given SIGNOFF PASS by ``make signoff`` at f8f35e9 (run
record b1).

Top ``desman_lmu``
------------------

Placement figures with ideal clocks and placement parasitics, from the placed review; hold before any hold
repair. Utilization is cell area over the spine's rows.

====  ======================  ==========  ============  ===========  ==========  ========  ======  =====  ========
run   stage reached           WNS (ns)    TNS (ns)      hold (ns)    overflow    DRC       cells   util.  commit
====  ======================  ==========  ============  ===========  ==========  ========  ======  =====  ========
t1    floorplan               not timed                                                                   0055b80
t2    global placement        (i)                                                                         0055b80
t3    global placement        DPL-0017                                                                    0055b80
t4    global placement        DPL-0017                                                                    0055b80
t5    global placement        RSZ-2008    (j)                                                             0055b80
t6    detailed placement      -9.19 (d)   -16,195       -6.74        not read    not run   43,555  49.9%  0055b80
t7    global placement        DPL-0017    (k)                                                             0055b80
t8    global placement        DPL-0017                                                                    0055b80
t9    detailed placement      -0.109      -1.6          -0.300       not read    not run   44,411  51.4%  6bf0ae2
t10   detailed placement      -0.131      -3.2          -0.300       not read    not run   45,673  52.0%  6bf0ae2
t11   clock tree (trial)      DPL-0036    (l)                                                             6bf0ae2
t12   clock tree              -2.864 (e)  -303.3 (e)    -0.322 (e)   --          --        --      --     f269d89
t13   clock tree, repair      -0.749 (b)  -18.1 (b)     +0.116 (b)   --          --        --      --     f269d89
t14   clock tree, repair      -0.335 (b)  -3.21 (b)     +0.023 (b)   3,757 (f)   --        --      --     f269d89
t15   global route            see record                             0           --        --      --     f4e7a86
t16   GDS, partial sign-off   -1.667 (g)  not read      not read     0           156,268   --      --     f4e7a86
t17   GDS, sign-off           -1.276      -757.9        +0.051       0           0         52,788  38.5%  f9eb04d
t18   GDS, sign-off           -1.439      -614.6        +0.051       0           0         53,009  --     130f140
t19   GDS, ECO, sign-off      -0.547      -281.7        +0.067       0           0         53,425  --     b979369
t20   GDS, ECO, sign-off      -0.240      -5.45         +0.060       0           0         53,692  --     91341ab
t21   GDS, ECO, sign-off      -0.295      -2.48         +0.065       0           0         53,903  --     9e31110
t22   ECO, stopped            -0.179 (m)  -0.41 (m)     --           --          --        --      --     (n)
t23   GDS, ECO, sign-off      -0.294      -1.06         +0.066       0           0         53,493  --     142f7c9 (o)
t24   GDS, sign-off           -0.294      -1.06         +0.066       0           0         53,504  --     6e40325 (p)
t25   GDS, ECO, sign-off      -0.250      -1.39         +0.061       0           0         53,422  --     7715d2c (q)
t26   GDS, ECO, sign-off      -0.139      -0.42         +0.058       0           0         53,394  --     272ac77 (q)
t27   GDS, ECO, sign-off      -0.544      -5.59         +0.045       0           0         53,406  --     7b6f54b (q)
o1    GDS, ECO, sign-off      -0.456      -5.13         +0.045       0           0         53,465  --     6313e39 (r)
t28   GDS, ECO, sign-off      -0.204      -0.84         +0.044       0           0         53,388  --     72dc628 (q)
w1    ECO, stopped            -0.419 (s)  -5.58 (s)     --           0           --        --      --     55d8460 (t)
w2    ECO, stopped            -0.187 (s)  -0.97 (s)     --           --          --        --      --     63e3b79 (u)
o4    GDS, ECO, sign-off      -0.416      -3.76         +0.073       0           0         52,554  --     63e3b79 (r)
v     GDS, ECO, sign-off      -0.466      -4.51         not read     0           not read  --      --     adf1e42 (v)
p1    global route            -0.060 (w)  -0.2 (w)      -0.289 (a)   not read    --        45,125  38.1%  19f6edd
p2    detailed placement      -2.030      -2,346        -0.290       --          --        44,967  37.8%  2df24dc
p3    detailed placement      DPL-0017                                                                    8371377
f1    GDS, ECO, sign-off      -0.252      -1.19         +0.037       0           0         52,436  --     ea432bc (x)
e1    ECO, stopped            -0.273 (s)  -3.62 (s)     --           --          --        --      --     f97e8c7 (y)
f2    clock tree, stopped     --                                                                          f97e8c7
e2    ECO                     -0.178 (s)  -0.28 (s)     --           --          --        --      --     (z)
e3    ECO                     -0.472 (s)  -5.61 (s)     --           --          --        --      --     (z)
e4    ECO, stopped            -0.059 (m)  -0.09 (m)     --           --          --        --      --     (z)
e5    ECO, stopped            -0.059 (m)  -0.07 (m)     --           --          --        --      --     (z)
e6    ECO, stopped            -0.043 (m)  -0.08 (m)     --           --          --        --      --     (z)
e7    ECO, stopped            +0.093 (m)  0 (m)         --           --          --        --      --     (z)
e8    ECO                     +0.039 (s)  0 (s)         --           --          --        --      --     e4fa0db
e9    ECO, stopped            -0.285 (m)  -0.28 (m)     --           --          --        --      --     (z)
e10   ECO, stopped            +0.229 (m)  0 (m)         --           --          --        --      --     f8f7557
g1    GDS, ECO, sign-off      +0.015      0             +0.040       0           0         --      --     e4fa0db (x)
g2    GDS, ECO, sign-off      +0.028      0             +0.037       0           0         52,392  --     f8f7557 (x)
g3    GDS, ECO, SIGNOFF PASS  +0.028      0             +0.037       0           0         52,392  --     a261be6 (x)
m1    GDS, ECO, sign-off      +0.024      0             +0.000       0           0         52,468  --     a44fcb0 (x)
m2    GDS, ECO, sign-off      -0.405      -0.53         +0.018       0           0         52,304  --     9cb77d3 (x)
e11   ECO                     -0.368 (s)  -0.37 (s)     +0.056 (s)   --          --        --      --     7d32757 (aa)
e12   ECO, false              (bb)                                                                        9087117 (aa)
m3    GDS, ECO, sign-off      (bb)                                   0           0         --      --     9087117 (x)
h1    GDS, ECO, sign-off      -0.086      -0.115        +0.007       0           0         52,420  --     0a1e9b4 (x)
h2t   detailed placement      -1.18       --            --           --          --        --      --     e28d26b (cc)
h2b   detailed placement      -0.94       --            --           --          --        --      --     5d580bb (cc)
h2c   global route            -0.255(dd)  --            --           not read    --        --      --     e5dff30 (cc)
h2d   global route            -0.459(dd)  --            --           not read    --        --      --     5cea4bd (cc)
h2e   detailed placement      -0.34       --            --           --          --        --      --     47a71f4 (cc)
h2    GDS, ECO, SIGNOFF PASS  +0.033      0             +0.046       0           0         55,243  --     5550a12 (x)
p830  detailed placement      -0.43       --            --           --          --        --      --     1f9f9b4 (ee)
r3t   detailed placement      -0.54       --            --           --          --        --      --     e9f3f81 (ee)
r3u   detailed placement      -0.06       --            --           --          --        --      --     e9f3f81 (ee)
r3    GDS, ECO, SIGNOFF PASS  +0.076      0             +0.030       0           0         55,150  --     bc0c6fa (x)
r4    GDS, ECO, sign-off      -0.031      -0.031        +0.059       0           0         55,288  --     b92bc14 (x)
r5    GDS, ECO, SIGNOFF PASS  +0.058      0             +0.056       0           0         55,071  --     69105bc (x)
k1a   GDS, ECO, sign-off      +0.073      0             +0.049       0           0         55,477  --     17b9a94 (k2)
k1    GDS, ECO, SIGNOFF PASS  +0.073      0             +0.049       0           0         55,477  --     bf545fb (k2)
n1    GDS, ECO, SIGNOFF PASS  +0.045      0             +0.058       0           0         55,050  --     882f67e (k3)
d1    GDS, ECO, SIGNOFF PASS  +0.093      0             +0.053       0           0         55,122  --     bbab655 (k4)
b1t   clock tree (trial)      -0.248 (b)  -6.77 (b)     +0.046 (b)   --          --        --      --     f8f35e9 (k5)
b1    GDS, ECO, sign-off      -0.131      -0.25         +0.052       0           0         55,273  --     f8f35e9 (k5)
b2    ECO, stopped            --          --            --           --          --        --      --     67894dd (k5)
====  ======================  ==========  ============  ===========  ==========  ========  ======  =====  ========

(k2) release 1.3.1 with the register port's state ``DONE``: ``make signoff`` at 4259306, moved to 17b9a94
before the top's first stage, failed sign-off only in LVS (k1a: a pair of Via1 cuts 0.22 um apart that Magic
reads as one); k1 is the same top built again from its fill-cell stage at bf545fb, which reroutes such pairs,
then gave SIGNOFF PASS (run record of release 1.3.1). (k3) release 1.3.2 with ``ack_taken`` before the acknowledge
level: ``make signoff`` at 882f67e on k1's build, the top from synthesis, the checkout moved to 5175e45 (no
flow or RTL file changed) before the top's sign-off (run record of release 1.3.2). (k4) d1's partition,
the top from synthesis in an empty build folder at bbab655, its sign-off and the own checks at 611f46f (no
flow or RTL file changed); the own checks miss on antennas in the GDS (three top gates), clock balance
(0.109 ns) and correlation (run record d1). (k5) the top with a clock tree of its own for the
partitions (run record b1): b1t is the clock tree stage alone on d1's placed top; b1 is ``make signoff``
at f8f35e9, the top from synthesis with b1's partition views, whose sign-off failed only on setup (two
endpoints); b2 ran b1's fill-cell stage (the routed ECO) again on b1's routed database at 67894dd and was
stopped in the ECO's detailed route, at 1,018 violations after its sixth pass. (ee) from h2's synthesis with h2's partition views, on a trial branch; placement figures after the repair's legalization (run record of release 1.3): p830 squeezes the north pin field to 830 um, r3t and r3u carry r3's placement changes, r3t with the weak gates buffered. (x) ``make signoff`` from a clean checkout; f1, g3, h2 and r3 are closing runs, r4 failed sign-off on ``cmd_ready``, r5 gave SIGNOFF PASS and failed the own size and clock balance checks, g1 was stopped in its own checks. h1 failed sign-off on setup and one clock pin's slew. (cc) from synthesis with g3's partition written per corner, on a trial branch; placement figures after the repair's legalization (run record of release 1.2). (dd) the global route's own repair at its end. m1 and m2 ran from branches that main did not take: m1 failed sign-off on one clock pin's slew, m2 on ``cmd_ready``. (aa) the routed ECO on a copy of m2's routed database at 12 threads. (bb) the ECO's detour copies left two load pins undriven, so its timing (+0.106 ns) and m3's sign-off slack are not figures of the design; m3 failed sign-off on structure, equivalence and the gate-level bench. (z) the routed ECO on a copy of f1's routed database, with scripts between e4fa0db's parent and f8f7557, as its record describes. (y) f1's routed database with the ECO's select trees taken out. (w) placed figures; after the tree -0.248 ns and after the global route's repair +0.017 ns. (m) the routed ECO's estimate after its repair, before the detailed route; t22 was stopped in that route.
t21 to t23 place the command port, pattern table and scheduler in a fence band of their own along the north
edge; t22 and t23 run the stage of the filler cells on t21's routed database. (n) the ECO of 142f7c9 with
the ``cmd_pattern`` trees only. (o) with a third antenna round in a session of its own. (p) t23's
layout after a fourth antenna round in a session of its own. (q) t21's route with the routed ECO and the four-round antenna stage of the commit named. (r) ``make signoff`` from a clean checkout, which rebuilt t21's route; its own checks were stopped and run again. t27, o1 and t28 are not kept: main returned to t26's ECO at 174305f. (s) the routed ECO's own extraction after its detailed route, not sign-off. (t) the register port beside the north band (``TOP_WEST_ALIGN = upper`` set on top of the commit named), from synthesis, with the group order of its folder (see the record); stopped in its antenna stage. (u) w1's route with the tree spread of 63e3b79; its finishing step restarted the flow and was stopped. (v) o4's route with two rounds of the routed ECO (``TOP_ECO_ROUNDS = 2``); its hold and DRC were not read here. o4 and v run the register port beside the north band. (d) against a partition view whose clock insertion read 7.3 ns. (i) the
legalizer stalled. (j) in timing-driven placement. (k) after the placement repair. (l) 1,497 clock buffers not legalized inside the
fences. (g) sign-off's extraction on a layout with
2,541 shorts; DRC is the router's count after its antenna repair. t17 to t19 run on the 1,150 um spine;
their figures are the sign-off's, t19's and t20's after one round of the routed ECO; t20 ran to detailed
routing on 079a14d (the same flow up to that stage) and from its routed database on 91341ab. t17 read -0.668 ns (TNS -420.2
ns) after the tree with placement parasitics, t19 -0.625 ns (TNS -226.5 ns). (e) the tree as built, before any repair;
stopped. (f) total overflow after 20 rounds, stopped: the layer reserves of the floorplan (30%) were in
force. t12 and t13 ran on earlier states of the hooks committed in f269d89: t12 without the gate clones,
the design repair and the second setup repair, t13 with a hold margin of 0.12 ns, ``scan_en`` held constant
in the design repair and no second setup repair. t1 to t8 used flow settings between the
commits named; the scripts of each run are described in its record.

ECO 1 on the top
----------------

Trials of the layout change on r3's routed top (run record of ECO 1) and the run of release 1.4. Setup and
hold are those of the new and changed paths; DRC is the detailed router's count, or sign-off's where the
run reached it.

====  =====================================  ==============  ==============  ========  ======  ========
run   stage reached                          setup (ns)      hold (ns)       DRC       added   commit
====  =====================================  ==============  ==============  ========  ======  ========
c1    detailed route, stopped                --              --              15,818    814     11ebf49
c2    detailed route, stopped                -0.51 (t)       --              9,711     --      b753bec
c3    detailed route, stopped                -1.22 (t)       -0.11 (t)       7,790     --      c284fec
c5    detailed route, stopped                met (t)         met (t)         415       --      4d46a8c
c6    detailed route, two rounds             (u)             (u)             0         --      2efb934
u1    base SIGNOFF PASS; ECO stopped        (u)             (u)             0 (v)     --      4d46a8c (w)
u2    ECO stopped in its antenna repair     (u)             -0.018 (u)      0 (v)     714     f2e63eb (w)
====  =====================================  ==============  ==============  ========  ======  ========

(t) after the repair, with placement estimates. (u) the layout change's own reading after extraction,
which no probe repeated (run record of ECO 1). (v) the router's count after the first round, before the
antenna repair. (w) u1 is ``make signoff`` from a clean checkout, moved to 2efb934 (the ECO's padding only)
before its ECO stage; its base gives SIGNOFF PASS as r3's does, and its ECO was stopped in the second round. u2 is
``make signoff-eco1`` on u1's build; it stopped with ODB-0373 in the antenna repair, so the ECO's sign-off
had no layout. c4 was a probe of the global and detailed route on c3's database, not a run.

The closure history behind the README's status is in `desman-lmu closure history <history.rst>`_.

Records:

- `lmu_quad, first placements <lmu_quad_placement.rst>`_ (q1 to q5)
- `lmu_quad, clock tree and hold <lmu_quad_clock_tree.rst>`_ (trial tree, q6 to q8)
- `lmu_quad, routing and sign-off <lmu_quad_signoff.rst>`_ (q8 to q10)
- `lmu_quad, rebuild from the frozen RTL <lmu_quad_q11.rst>`_ (q11)
- `desman_lmu, placement <desman_lmu_placement.rst>`_ (t1 to t10)
- `desman_lmu, clock tree and repair <desman_lmu_clock_tree.rst>`_ (t11 to t15)
- `desman_lmu, wider spine <desman_lmu_spine.rst>`_ (t16 to t18)
- `desman_lmu, routed ECO and run t19 <desman_lmu_closure.rst>`_ (ECO trials on t18, t19)
- `desman_lmu, early clock, antenna stage and run t20 <desman_lmu_t20.rst>`_ (trials on t19's route, t20)
- `desman_lmu, cluster bands, select fanout trees <desman_lmu_t21.rst>`_ (t21 to t26)
- `desman_lmu, late clock, second setup pass <desman_lmu_t27.rst>`_ (t27, t28, o1: make signoff from a clean checkout)
- `desman_lmu, register port beside the north band, tree spread <desman_lmu_o4.rst>`_ (w1, w2, v, o4: make signoff from a clean checkout)
- `desman_lmu, register read and table fence trials <desman_lmu_p1.rst>`_ (p1 to p3)
- `desman_lmu, closing run <desman_lmu_f1.rst>`_ (f1, e1, f2: make signoff from a clean checkout)
- `desman_lmu, routed ECO trials on f1's route, closing runs <desman_lmu_g1.rst>`_ (e2 to e10; g1 and g2: make signoff from a clean checkout)
- `desman_lmu, margin endpoints and correlation after g3 <desman_lmu_m1.rst>`_ (m1 and m2: make signoff from a clean checkout)
- `desman_lmu, routed ECO on m2's route <desman_lmu_m3.rst>`_ (e11, e12; m3: make signoff from a clean checkout)
- `desman_lmu, release 1.2 <desman_lmu_h2.rst>`_ (h1, trials h2t to h2e, h2: make signoff from a clean checkout)
- `desman_lmu, release 1.3 <desman_lmu_r3.rst>`_ (every outside path of h2 by class, trials p830, r3t, r3u and q13; r3, r4 and r5: make signoff from a clean checkout)
- `desman_lmu, release 1.4: ECO 1 <desman_lmu_eco1.rst>`_ (trials c1 to c6 of the layout change on r3's top; u1: make signoff)
- `desman_lmu, release 1.3.1: the register port at a core reset <desman_lmu_k1.rst>`_ (k1a, k1: make signoff)
- `desman_lmu, release 1.3.2: the acknowledge level at a core reset <desman_lmu_n1.rst>`_ (n1: make signoff)
- `desman_lmu, diodes at the partition and SRAM inputs <desman_lmu_d1.rst>`_ (d1: both levels from synthesis, stage by stage)
- `desman_lmu, partition clock tree and partition RC rows <desman_lmu_b1.rst>`_ (trial b1t; b1: make signoff; b2: its fill-cell stage again, stopped)
- `RC table and stage margins <rc_fit.rst>`_ (from q11)
- `RC rows and stage margins of each level, fitted on o4 <rc_fit_o4.rst>`_
- `Flat timing against sign-off on o4 <flat_gap_o4.rst>`_ (cell library, partition view)
- `Hand-off views of o4, read back <handoff_o4.rst>`_ (partition SPEF added to ``make handoff``)
- `Murphi models <model.rst>`_
