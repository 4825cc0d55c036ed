desman_lmu, wider spine (t16, t17)
===================================

Route at 850 um (t16)
---------------------

t16 took t15's global route (no overflow, with 20% of Metal2 and 10% of Metal4 reserved) through detailed
routing at twelve threads. The router did not converge:

::

    [INFO DRT-0199]   Number of violations = 80110.
    [INFO DRT-0199]   Number of violations = 54386.
    [INFO DRT-0199]   Number of violations = 52060.

Most were Metal2 shorts and spacing faults in a band across the middle of the spine, where the buses to
the south partitions cross the fenced cluster. Global routing had used 64% of Metal2 there, 45% of Metal4
and only 15% of Metal5. The run was cut to two passes to reach GDS, and the antenna repair after detailed
routing then took the count to 156,268. The sign-off run on that GDS read 2,541 shorts and setup at
-1.667 ns.

The spine held 45,673 cells at 52% of its rows, about three times the logic that the 850 um width was
planned for, and its placement density of 0.65 left no room for pin access on Metal2 in the cluster.

Changes for t17
---------------

* The spine is 1,150.08 um wide and the die 3,083.52 x 1,848.42 um. The plan derives the width and the
  design review has the cases worked for it (rows 16 to 19).
* The cluster fence is sized at 45% and the placement density is 0.55, which puts the spine's cells at
  38.5% of its rows.
* Global routing reserves 40% of Metal2 and 30% of Metal3, so that long wires move to Metal4 and Metal5.
* Detailed routing may run 30 passes, and the antenna repair after it is off. Antennas are repaired after
  global routing, with diodes at the partition edges.
* Tree buffers over the fanout limit of 8 are cloned on their input net right after the tree, so that
  their sinks keep the number of tree levels (six nets in t17).
* The top's sign-off feeds the supply at both ends of each TopMetal2 strap only (review row 16).

Rebuffer chains
---------------

The first placement of the wider spine (t17 before the fix) ended at -1.007 ns. Its worst path went from
H's bank bits through the scheduler into the forward register through a chain of 43 one-load buffers:

::

     1    0.005    0.050    0.164    3.343 ^ u_scheduler/rebuffer12619/X (sg13g2_buf_1)
     1    0.006    0.055    0.122    3.464 ^ u_scheduler/rebuffer12618/X (sg13g2_buf_1)
     ...
     1    0.005    0.048    0.109    7.189 ^ u_scheduler/rebuffer12585/X (sg13g2_buf_1)
                                    -1.007   slack (VIOLATED)

Setup repair had left them there. ``flow/desman_lmu/buffer_chains.tcl`` removes every rebuffer cell that
drives one load where that load or its own driver is another rebuffer cell. It runs after the setup repair
at placement and after each setup repair that follows the tree. At placement it removed 219 cells and the
worst slack went from -1.007 to -0.477 ns; after the tree it removed 40 more.

Results of t17
--------------

=========================  ==================  ==================
figure                     t14 to t16 (850)    t17 (1,150)
=========================  ==================  ==================
cells in the spine's rows  52.0%               38.5%
placed WNS, ideal clocks   -0.131 ns           -0.477 ns
after the tree and repair  -0.335 ns           -0.668 ns
TNS after the tree         -3.21 ns            -420.2 ns
hold, fast, after repair   +0.023 ns           +0.079 ns
partitions from top mean   -0.102 to -0.008    -0.113 to -0.067
global route overflow      0                   0
Metal2 to Metal5 use       64, 50, 45, 15%     56, 48, 37, 18% (a)
=========================  ==================  ==================

(a) of the capacity left after the reserves, which are larger in t17.

The wider spine costs setup: the forward and return buses to the partitions and the return stages' select
trees are longer. The return port's skid, read data and assembly registers make up 1,711 of the 1,927
failing endpoints after the tree. Their worst path runs from the pass settings queue through both return
stages and the assembly select into ``rd_data``.

Global routing took 17 minutes with no overflow, and its repair left -0.467 ns with global-route
parasitics. The diodes at the partition edges and two rounds of antenna repair left no antenna violation:

::

    [INFO GRT-0012] Found 289 antenna violations.
    [INFO GRT-0015] Inserted 290 diodes.
    [INFO GRT-0015] Inserted 21 diodes.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing converged in twelve passes at twelve threads (about 33 minutes):

====  ==========  ====  ==========  ====  ==========
pass  violations  pass  violations  pass  violations
====  ==========  ====  ==========  ====  ==========
0     35,329      4     156         8     20
1     14,674      5     120         9     20
2     13,906      6     91          10    20
3     1,052       7     29          11    0
====  ==========  ====  ==========  ====  ==========

Sign-off of t17
---------------

The sign-off run on t17's GDS (commit f9eb04d) passes routing, DRC, LVS, IR drop, grid, crossings,
clocks, power, constraints and the bench. With the supply fed only at the ends of the TopMetal2 straps
(review row 16) VDD drops 18.0 mV (1.497%), against 18 mV. It fails:

::

    FAIL  antenna      32 nets break an antenna rule: cfg_rdata[12] on Metal2 at u_reg_port/_381_/B
                       (ratio 254.56, at most 200.00), net4402 on Metal4 at u_cmd_port/fanout10445/A
                       (ratio 291.42, at most 200.00) ...
    OPEN  electrical   slew 37 pins over; worst u_return_port/fanout6415/A 2.683 ns (at most 2.507)
                       capacitance 5 pins over; worst output5609/X 310.4 fF (at most 300)
                       port_buffers: scan_in[16], scan_out[16]
    OPEN  slack        setup -1.2756 ns, u_cmd_port/fwd_lanes[5]$_DFF_P_/Q to u_quad1/req_wdata[33];
                       2685 of 14962 endpoints miss, by 757.9 ns in all
                       cmd_ready -0.35622 ns

Hold is met at every corner (+0.051 ns fast). The slew misses all lie on nets that carry diodes, which
count as load.

Routed ECO
----------

``flow/desman_lmu/eco.tcl`` was tried on t17's routed database (outside the flow, on a copy). Its first
timing read +1.05 ns, because ``extract_parasitics`` alone gives the timer no wire parasitics. It now
writes the extraction as SPEF and reads it for both corners, which gave -0.949 ns before repair and
-0.622 ns after (1,002 cells added or resized, nominal RC). Its routing pass then stopped:

::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2116.8, 619.08) end=(2110.08, 619.5),
                     layer Metal3 on net low_out\[546\]

The nets named connect partition pins or ports, and the same error came with those nets and their cells
kept as routed, so the router cannot read back some wires that the full route wrote to partition and
edge pins. The ECO stays out of the flow. The same missing SPEF read was found in the own margin-endpoint
check, which had passed the top; with the extraction read back it finds 47 endpoints that met the
placement margin and fail routed setup.

Own checks on t17 and q12
-------------------------

The top's flat timing, correlation and clock-tree checks first failed on 349 drivers without parasitics.
All are outputs of the tree builder's dummy loads (``clkload*``), which drive no net, and the count now
leaves such outputs out (with one net dropped from the SPEF it still fails). Results:

========================  ===============================================  ======
check                     figure                                           result
========================  ===============================================  ======
flat timing, slow         setup -1.831 ns, TNS -1,323.6 ns (into u_quad1)  FAIL
flat timing, fast         hold -0.011 ns (``cmd_addr[1]`` to H)            FAIL
idle power                10.4% of full load (20.8 of 199.9 mW)            PASS
correlation, lmu_quad     17 of 500 outside 5%, worst ratio 1.120          FAIL
correlation, desman_lmu   18 of 500 outside 5%, worst ratio 0.862          FAIL
margin endpoints          lmu_quad none; desman_lmu 47                     FAIL
scan shift                4 partition and 17 top chains                    PASS
clock tree                both levels, both corners                        PASS
floorplan sizes           partition utilization 55.07% final               FAIL
reset (four-state)        RTL, both netlists, gates                        PASS
========================  ===============================================  ======

t18: margins at global routing
------------------------------

t18 starts from t17's clock-tree database (commit 130f140). Global routing repairs antennas with a 60%
ratio margin (30% in t17) and design rules with 50% slew and 20% capacitance margins, for the 32 antenna,
37 slew and 5 capacitance misses of t17. Detailed routing again converged to no violation, in thirteen
passes (35,355, 14,027, 13,383, 1,102, 438, 405, 334, 206, 82, 17, 15, 15, 0). Its GDS went through sign-off with
``--record``, which wrote the top's figures to ``runs/signoff.csv``.

=========================  ==================  ==================
sign-off figure            t17                 t18
=========================  ==================  ==================
setup WNS                  -1.276 ns           -1.439 ns
setup TNS, endpoints       -757.9 ns, 2,685    -614.6 ns, 2,293
``cmd_ready`` budget       -0.356 ns           -0.341 ns
hold (fast)                +0.051 ns           +0.051 ns
antenna nets               32                  32
slew, capacitance misses   37, 5               3, 2
fanout misses              0                   4 (17 loads)
IR drop, VDD               1.497%              1.518%
DRC, LVS, routing          clean               clean
=========================  ==================  ==================

The margins cleared most of the slew and capacitance misses, but repair buffers with 17 loads appeared,
and the antenna repair after global routing did not reach the nets that the detailed route lengthened
(ratios up to 608 on Metal4). The IR drop, 0.2% over its share, shows that the TopMetal2 straps leave no
margin when fed at their ends. The own checks on t18 read flat setup -1.572 ns and hold -0.018 ns, idle
power 10.4%, 21 of 500 paths outside 5% at the top (worst ratio 0.870), 27 margin endpoints, and pass scan
shift and the clock tree.

The cause of DRT-1010 in the ECO was then found on t18's routed database. Routed again as it stands, it
gives no error; after ``extract_parasitics`` in the same session, the router stops on 32 such wires to
edge and partition pins. Extraction rewrites the wires that it works on. The ECO now extracts in a session
of its own (``flow/desman_lmu/eco_extract.tcl``) and reads the SPEF. Its trial on t18 timed the route at
-1.126 ns (TNS -303.5 ns, nominal RC) and then stopped in the design repair:

::

    [ERROR RSZ-3006] Failed to insert buffer before loads for net net14894

That net is one of the repair buffers with 17 loads, whose loads include cells kept as routed. The ECO
therefore stays out of the flow.

Left unchecked: the ECO past its design repair, the antenna repair after detailed routing on a clean
route, and wider TopMetal2 straps. Each needs another run of the top. All three were taken up next, in the
record of the routed ECO and run t19.
