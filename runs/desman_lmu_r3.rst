desman_lmu, release 1.3: correlation by class, runs r3 to r5
============================================================

Release 1.2 (run h2) gave SIGNOFF PASS at both levels, and its correlation check left 22 of the partition's 500
worst paths and 43 of the top's outside 5%. This record reads every one of those paths by class, judges
each fix on h2's layouts before any run, and gives the trials and the three full runs that carry the fixes.

Every path outside 5% in h2
---------------------------

The comparison step was run again on h2's final layouts with every outside path listed, and each path's
error was split by stage (cell and wire delay, estimated against extracted). The estimate gives every net
the signal row and one via a pin. Extracted resistance is 0.44 ohm/um of wire and 20 ohm a cut on every net
read, so a long two-pin net with few cuts is estimated high and a fanout net with 3.5 to 4 cuts a pin low.
Extracted capacitance runs from 0.10 to 0.26 fF/um with the neighbours.

==========  ============================  =====  ===========  ===============  ==========  ============  =============  ==============
level       class                         paths  ratio        drivers          routed um   layers        C est/ext fF   R est/ext ohm
==========  ============================  =====  ===========  ===============  ==========  ============  =============  ==============
lmu_quad    input port behind the input   15     0.937 to     ``buf_1``,       90 to 385   Metal3 44%,   17 to 72 /     150 to 507 /
            buffer                               1.170        delay cells                  Metal4 24%    11 to 63       120 to 394
lmu_quad    ``rst_n`` recovery            7      0.949 to     ``buf_2``,       188         Metal2 to 4   32 / 39        388 / 743
                                                 0.950        fanout 8
desman_lmu  ``cmd_addr`` into the         9      1.052 to     ``buf_1``,       492 to 928  Metal2 33%,   107 to 200 /   451 to 910 /
            address compares                     1.065        ``buf_2``                    Metal5 34%    75 to 194      498 to 1,495
desman_lmu  return read, ``skid_read``    18     1.061 to     ``buf_2``        549         Metal3 48%    147 / 100      658 / 643
            select                               1.070
desman_lmu  return read,                  4      1.052 to     ``nand2_2``,     175 to 821  Metal5 88%    39 to 180 /    182 to 718 /
            ``settings_read`` select             1.081        ``o21ai_1``                                21 to 156      175 to 622
desman_lmu  ``rst_n`` into the core       2      1.246        the port         1,120       Metal2        247 / 172      962 / 541
            reset synchronizer
desman_lmu  ``cmd_pattern`` into the      10     0.902 to     ``buf_4`` to     984 to      Metal2 to 5   197 to 326 /   859 to 1,360 /
            held bank indices                    0.947        ``buf_16``       1,615                     221 to 355     1,580 to 2,310
==========  ============================  =====  ===========  ===============  ==========  ============  =============  ==============

The classes differ in cause:

- Weak drivers on long nets (the partition's input ports, the top's address compares and return reads,
  46 paths). The wire's capacitance error decides the gate's delay. The partition's 15 are two-pin nets
  routed at their pin span, 11 extract light (0.10 to 0.156 fF/um) and 4 heavy (0.226 to 0.260 fF/um), so
  no row serves them all. In three of them a hold delay cell drives the net.
- The partition's ``rst_n`` recovery (7 paths, estimated fast). The last two stages of the reset tree
  carry 51 of the 55 ps: fanout-8 nets routed at 1.3 and 1.7 times their pin span, with 33 to 38 cuts, at
  0.207 fF/um of mostly coupling. About four fifths of the error is capacitance on weak drivers, the rest
  via resistance. Sizing the ``buf_2`` to ``buf_4`` alone brought them to 0.952 in the same what-if.
- The top's ``rst_n`` (2 paths, 1.246). The port drove 1,120 um of Metal2 alone to its input buffer, which
  global placement had put beside the synchronizer. Its 0.63 ns is the shortest delay in the list, so its
  error weighs most.
- The top's ``cmd_pattern`` trees (10 paths, estimated fast). The drivers are strong already, but the nets route
  at 1.3 to 1.9 times their pin span with 57 to 85 cuts, so the wires' resistance is estimated low.

Every path, from the comparison run again on h2's final layouts with each outside path listed, in the
order of the 500 worst:

lmu_quad, 22 paths (rank among the 500, start, end, ratio, the stage that carries the error, its driver and routed length)::

     18  req_wdata[83] -> lane_wdata[83]$_DFF_P_/D  1.170  net2426 (+179 ps)  buf_1  385 um
     37  req_wdata[124] -> lane_wdata[124]$_DFF_P_/D  1.065  net2344 (+58 ps)  buf_1  348 um
     41  req_addr[1] -> lane_addr[1]$_DFF_P_/D  1.066  net2279 (+57 ps)  buf_1  342 um
     60  req_wdata[79] -> lane_wdata[79]$_DFF_P_/D  1.067  net2421 (+63 ps)  buf_1  315 um
     62  req_wdata[81] -> lane_wdata[81]$_DFF_P_/D  1.066  net2424 (+91 ps)  buf_1  264 um
     85  req_wdata[77] -> lane_wdata[77]$_DFF_P_/D  0.949  net2419 (-52 ps)  buf_1  275 um
    103  req_bank[0] -> lane_bank[0]$_DFF_P_/D  1.051  net7357 (+24 ps)  dlygate4sd3_1  107 um
    113  req_bank[4] -> lane_bank[4]$_DFF_P_/D  0.944  net2304 (-81 ps)  buf_1  238 um
    122  req_addr[19] -> lane_addr[19]$_DFF_P_/D  0.937  net2278 (-90 ps)  buf_1  204 um
    124  req_valid[0] -> lane_valid[0]$_DFF_P_/D  1.070  net7350 (+42 ps)  dlygate4sd3_1  90 um
    157  req_wdata[9] -> lane_wdata[9]$_DFF_P_/D  1.057  net2444 (+35 ps)  buf_1  122 um
    159  rst_n -> g_lane[1].u_bank.read_valid$_DFF_PN0_/RESET_B  0.949  net6573 (-27 ps)  buf_2  188 um
    160  rst_n -> g_lane[0].u_bank.read_valid$_DFF_PN0_/RESET_B  0.949  net6573 (-27 ps)  buf_2  188 um
    161  rst_n -> g_return[0].u_ret_queue.count[1]$_DFF_PN0_/RESET_B  0.949  net6573 (-27 ps)  buf_2  188 um
    163  rst_n -> g_return[0].u_ret_queue.count[0]$_DFF_PN0_/RESET_B  0.950  net6573 (-26 ps)  buf_2  188 um
    164  rst_n -> g_return[0].u_ret_queue.read_pointer$_DFFE_PN0P_/RESET_B  0.950  net6573 (-26 ps)  buf_2  188 um
    175  rst_n -> g_return[1].u_ret_queue.count[1]$_DFF_PN0_/RESET_B  0.949  net6573 (-27 ps)  buf_2  188 um
    177  rst_n -> g_return[1].u_ret_queue.count[0]$_DFF_PN0_/RESET_B  0.949  net6573 (-27 ps)  buf_2  188 um
    219  req_bank[1] -> lane_bank[1]$_DFF_P_/D  1.063  net2301 (+29 ps)  buf_1  121 um
    267  cfg_wdata[12] -> config_wdata[12]$_DFF_P_/D  1.087  net2252 (+72 ps)  buf_1  210 um
    320  cfg_wdata[8] -> config_wdata[8]$_DFF_P_/D  0.944  net7286 (-37 ps)  dlygate4sd3_1  91 um
    363  req_wdata[7] -> lane_wdata[7]$_DFF_P_/D  1.058  net2422 (+42 ps)  buf_1  123 um

desman_lmu, 43 paths (rank among the 500, start, end, ratio, the stage that carries the error, its driver and routed length)::

      1  cmd_addr[10] -> u_cmd_port/h_addr_equal[26]$_DFF_P_/D  1.065  net4497 (+157 ps)  buf_1  492 um
      4  cmd_addr[10] -> u_cmd_port/h_addr_equal[28]$_DFF_P_/D  1.062  net4497 (+157 ps)  buf_1  492 um
      5  cmd_addr[10] -> u_cmd_port/h_addr_equal[25]$_DFF_P_/D  1.061  net4497 (+157 ps)  buf_1  492 um
      6  cmd_addr[10] -> u_cmd_port/h_addr_equal[24]$_DFF_P_/D  1.059  net4497 (+157 ps)  buf_1  492 um
      7  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[351]$_DFF_P_/D  1.061  u_return_port/net7206 (+139 ps)  buf_2  549 um
     16  cmd_addr[10] -> u_cmd_port/h_addr_equal[27]$_DFF_P_/D  1.064  net4497 (+157 ps)  buf_1  492 um
     21  cmd_addr[10] -> u_cmd_port/h_addr_equal[23]$_DFF_P_/D  1.053  net4497 (+157 ps)  buf_1  492 um
     34  cmd_addr[10] -> u_cmd_port/h_addr_equal[22]$_DFF_P_/D  1.052  net4497 (+157 ps)  buf_1  492 um
     36  rst_n -> u_core_reset/stage2$_DFF_PN0_/RESET_B  1.246  rst_n (+133 ps)  in  1120 um
     39  rst_n -> u_core_reset/stage1$_DFF_PN0_/RESET_B  1.245  rst_n (+133 ps)  in  1120 um
     44  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[425]$_DFF_P_/D  1.068  u_return_port/net7206 (+125 ps)  buf_2  549 um
     48  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[176]$_DFF_P_/D  1.066  u_return_port/net7206 (+139 ps)  buf_2  549 um
     49  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[188]$_DFF_P_/D  1.069  u_return_port/net7206 (+125 ps)  buf_2  549 um
     76  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[426]$_DFF_P_/D  1.065  u_return_port/net7206 (+125 ps)  buf_2  549 um
     87  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[187]$_DFF_P_/D  1.068  u_return_port/net7206 (+125 ps)  buf_2  549 um
    133  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[405]$_DFF_P_/D  1.065  u_return_port/net7206 (+125 ps)  buf_2  549 um
    140  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[172]$_DFF_P_/D  1.066  u_return_port/net7206 (+139 ps)  buf_2  549 um
    141  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[402]$_DFF_P_/D  1.069  u_return_port/net7206 (+125 ps)  buf_2  549 um
    142  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[422]$_DFF_P_/D  1.065  u_return_port/net7206 (+125 ps)  buf_2  549 um
    156  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[414]$_DFF_P_/D  1.069  u_return_port/net7206 (+125 ps)  buf_2  549 um
    157  cmd_pattern[2] -> u_cmd_port/ready_bank[24]$_DFF_P_/D  0.905  u_pattern_table/fanout_tree_427_net15886 (-62 ps)  buf_16  1361 um
    170  cmd_addr[80] -> u_cmd_port/h_addr_equal[69]$_DFF_P_/D  1.053  u_cmd_port/net11518 (+84 ps)  buf_2  928 um
    179  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[185]$_DFF_P_/D  1.066  u_return_port/net7206 (+139 ps)  buf_2  549 um
    193  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[168]$_DFF_P_/D  1.064  u_return_port/net7206 (+139 ps)  buf_2  549 um
    207  cmd_addr[66] -> u_cmd_port/h_addr_equal[34]$_DFF_P_/D  1.055  net4576 (+127 ps)  buf_1  543 um
    227  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[352]$_DFF_P_/D  1.061  u_return_port/net7206 (+139 ps)  buf_2  549 um
    233  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[181]$_DFF_P_/D  1.067  u_return_port/net7206 (+139 ps)  buf_2  549 um
    235  cmd_pattern[4] -> u_cmd_port/h_bank[54]$_DFF_P_/D  0.947  net4636 (-59 ps)  buf_4  1516 um
    242  u_return_port/settings_read[1]$_DFFE_PN0P_/Q -> u_return_port/rd_data[342]$_DFF_P_/D  1.054  u_return_port/low_data[342] (+183 ps)  nand2_2  757 um
    245  cmd_pattern[4] -> u_cmd_port/ready_bank[54]$_DFF_P_/D  0.947  net4636 (-59 ps)  buf_4  1516 um
    277  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[179]$_DFF_P_/D  1.066  u_return_port/net7206 (+139 ps)  buf_2  549 um
    297  cmd_pattern[2] -> u_cmd_port/ready_bank[17]$_DFF_P_/D  0.923  fanout_tree_311_net15770 (-60 ps)  buf_8  984 um
    305  cmd_pattern[2] -> u_cmd_port/h_bank[17]$_DFF_P_/D  0.923  fanout_tree_311_net15770 (-60 ps)  buf_8  984 um
    306  cmd_pattern[2] -> u_cmd_port/h_bank[24]$_DFF_P_/D  0.905  u_pattern_table/fanout_tree_427_net15886 (-62 ps)  buf_16  1361 um
    356  cmd_pattern[4] -> u_cmd_port/ready_bank[18]$_DFF_P_/D  0.943  net4636 (-59 ps)  buf_4  1516 um
    364  cmd_pattern[4] -> u_cmd_port/h_bank[18]$_DFF_P_/D  0.943  net4636 (-59 ps)  buf_4  1516 um
    396  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[451]$_DFF_P_/D  1.065  u_return_port/net7206 (+139 ps)  buf_2  549 um
    421  u_return_port/settings_read[1]$_DFFE_PN0P_/Q -> u_return_port/g_skid[1].value[182]$_DFF_P_/D  1.052  u_return_port/low_data[182] (+119 ps)  nand2_2  821 um
    447  u_return_port/skid_read[0]$_DFFE_PN0P_/Q -> u_return_port/rd_data[361]$_DFF_P_/D  1.070  u_return_port/net7206 (+139 ps)  buf_2  549 um
    451  cmd_pattern[1] -> u_cmd_port/ready_bank[0]$_DFF_P_/D  0.902  net4633 (-75 ps)  buf_8  1615 um
    458  cmd_pattern[1] -> u_cmd_port/h_bank[0]$_DFF_P_/D  0.902  net4633 (-75 ps)  buf_8  1615 um
    493  u_return_port/settings_read[1]$_DFFE_PN0P_/Q -> u_return_port/rd_data[131]$_DFF_P_/D  1.066  u_return_port/head[20] (+200 ps)  o21ai_1  175 um
    500  u_return_port/settings_read[1]$_DFFE_PN0P_/Q -> u_return_port/rd_data[312]$_DFF_P_/D  1.081  u_return_port/low_data[312] (+256 ps)  nand2_2  718 um

Judging the fixes on h2
-----------------------

Each fix was judged on h2's final layouts before it was built: the drivers were resized in memory, the
placement estimate taken again, the 500 worst paths chosen anew and timed with h2's extraction. The
baseline reproduced h2's 22 and 43 exactly. The set-up document gives the table of limits and strengths;
strength 8 at 100 um in the partition left 2 paths outside and at 400 um at the top 14, with the
``rst_n`` paths unchanged.

The north pin field at 830 um
-----------------------------

Trial p830 ran h2's flow with the north pin field squeezed to 830 um in lane order (``TOP_NORTH_FIELD``).
The legalization after the placement repair placed every cell inside its fence (no member moved, no
DPL-0017), so t19's failure came from the same cause that release 1.2 removed. Placement itself was worse:

==============================  ==================  ==================
placed, after legalization      h2                  p830
==============================  ==================  ==================
worst setup                     -0.07 ns            -0.43 ns (``u_quad3/req_bank[3]``)
``h_bank``, worst               -0.03 ns            -0.30 ns
``cmd_ready``                   -0.03 ns            -0.22 ns
==============================  ==================  ==================

The field brings the lane bytes closer, but the lanes' data pins of the outer partitions move inward, and
the paths into ``u_quad3`` and the pattern read lose more than the compares gain. p830 was not run past
placement, and the field spans the spine.

Top trials r3t and r3u
----------------------

Both trials ran the top from h2's synthesis with h2's partition views, the synchronizer beside ``rst_n``
and strength 8 at 400 um. r3t also buffered every weak gate that has no size of strength 8 (1,128
``sg13g2_buf_8``, mostly beside ``sg13g2_nand2_2`` gates of the forward stages), r3u resized only:

=====  =============================  ==============  ==================  =================
trial  step                           repair, end     chains removed      legalized again
=====  =============================  ==============  ==================  =================
r3t    664 resized, 1,128 buffered    0.00 ns         -0.52 ns            -0.54 ns
r3u    664 resized                    -0.02 ns        -0.04 ns            -0.06 ns
=====  =============================  ==============  ==================  =================

The top resizes only. In r3u the ``rst_n`` path to the synchronizer took 0.18 ns (h2: 1,120 um of wire),
and the recovery into the core registers kept 0.83 ns at placement.

Run r3
------

r3 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of bc0c6fa: h2's flow with strong
drivers at 100 um in the partition and 400 um at the top, the core reset synchronizer beside ``rst_n``,
the top's views from each corner's sign-off extraction, and the ready copy's comment as built. The
partition's step resized 920 drivers (11,616 um2), the top's 664. The flow's own figures at the top:

==============================  =========================  =========================
stage                           h2                         r3
==============================  =========================  =========================
placement, after legalization   -0.07 ns                   -0.06 ns
clock tree, second repair       -0.186 ns                  -0.288 ns
global route repair, end        -0.188 ns                  -0.322 ns (``ready_bank[42]``)
routed, before the ECO          -0.842 ns                  -0.324 ns
ECO round 1, routed             +0.043 ns, hold +0.047 ns  +0.073 ns, hold +0.030 ns
==============================  =========================  =========================

Both levels gave SIGNOFF PASS in modes ``func`` and ``shift`` with the lock compared::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS desman_lmu: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's setup is +0.119 ns and hold +0.065 ns (h2: +0.104 and +0.052 ns). At the top ``cmd_ready``
binds at +0.076 ns (``ready_bank[28]``), the pattern read into H is at +0.197 ns, hold at +0.030 ns
(``h_addr[5]`` into ``h_wdata[330]``), and ``rst_n`` into the synchronizer at +0.949 ns (h2: +0.489 ns).
Every own check passes except correlation:

===========  ========================  ========================  =========================================
level        h2                        r3                        outside in r3
===========  ========================  ========================  =========================================
lmu_quad     22 of 500, worst 1.170    10 of 500, worst 1.063    6 paths from ``lane_bank[7]`` into the
                                                                 request queues, 4 input ports
desman_lmu   43 of 500, worst 1.246    35 of 500, worst 1.081    15 return reads from ``settings_read``,
                                                                 9 ``core_rst_n`` recovery paths into
                                                                 clock gates, 9 ``cmd_pattern`` reads,
                                                                 2 ``rd_ready`` into clock gates
===========  ========================  ========================  =========================================

Read by stage, the partition's six run through an ``sg13g2_o21ai_1``, which has no larger size, on a net of
78 fF as estimated and 50 fF as extracted (0.31 ns of the 0.38 ns). The top's ``core_rst_n`` paths lose
0.25 ns in the ``sg13g2_nand2_2`` of the synchronizer, which drove 428 um to the first repeater, since the
first repeater stood one spacing from it. The return reads are h2's ``settings_read`` class, ``sg13g2_nand2_2``
gates on 400 to 820 um of Metal5. The ``cmd_pattern`` reads are estimated 5 to 7% fast, as in h2.

The RC rows were fitted again on r3 (``fit_rc.py`` as ``make rc-fit`` runs it, in a checkout of its own).
The partition's signal capacitance rose 1.4% and the top's signal resistance from 0.804 to 0.846 ohm/um.
Timed with them, r3's final layouts have 10 (worst 1.066) and 43 (worst 1.084) paths outside, so the rows
of o4 stay.

``make handoff`` and ``make handoff-readback`` on r3's build passed; the top's views now come from its
sign-off extraction, and their clock tree paths at slow (1.99 to 3.01 ns on ``clk``) lie around the
measured arrival of 2.73 ns, where h2's (0.36 to 2.36 ns) fell short of it. ``signoff run --release`` from
r3's checkout beside the locked limits gave SIGNOFF PASS at both levels (30 and 31 passed). ``make signoff``
took 2 h 03 min (03:41 to 05:44) with trials beside it.

Partition trial q13 and run r4
------------------------------

q13 ran the partition with its weak gates buffered: a gate that has no size of strength 8 drives its net of
more than 100 um through a ``sg13g2_buf_8`` beside it (``LMU_STRONG_INSERT``). Its step resized 701
drivers and buffered 611 gates (24,970 um2 in all), and its correlation check left 1 of 500 paths outside
(``req_wdata[0]``, ratio 1.050, a delay cell on the port's wire). Sign-off passed every check but the record
comparison, which q13 ran without ``--record``: cell area 293,920 um2 against h2's 267,700, and 27.3 mW
against 25.4. Setup was +0.088 ns and hold +0.064 ns; the global route's repair ended at +0.101 ns
(r3: +0.113 ns).

r4 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of b92bc14, r3 with q13's partition. The
partition repeated q13 and gave SIGNOFF PASS. The top's routed database read -1.328 ns before the ECO, the first
round routed at -0.059 ns, and the second repaired to +0.100 ns as estimated but routed at -0.034 ns::

    FAIL  slack   fail output_setup/func/slow_1p08V_125C: -0.03108 ns, u_cmd_port/ready_bank[5]$_DFF_P_/Q to cmd_ready

The top of r4 differs from r3's only in its partition views, so the miss is the ECO's, on ``cmd_ready``.

Run r5
------

r5 is ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of 69105bc: r4 with the first
``core_rst_n`` repeater beside the synchronizer (five repeaters, the last at the centre of the loads) and
up to three ECO rounds at the top. The partition repeated q13 and r4 to the digit. At the top the
placement repair ended at +0.01 ns and read -0.67 ns on the pattern read into H once its rebuffer chains
were taken out (r3: -0.03 ns), which the tree's repair brought to -0.216 ns; why those chains mattered
this time was not traced. The global route's repair ended at -0.325 ns, the routed database read -0.807 ns
before the ECO, and its first round routed at +0.060 ns with fast hold at +0.057 ns, so no second round ran.

Both levels gave SIGNOFF PASS in modes ``func`` and ``shift`` with the lock compared::

    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS desman_lmu: 30 passed; not applicable: frozen, rebuilt, faults, record

========================  =========================  =============================
figure                    r3                         r5
========================  =========================  =============================
``lmu_quad`` setup, hold  +0.119 ns, +0.065 ns       +0.088 ns, +0.064 ns
``desman_lmu`` setup      +0.076 ns (``cmd_ready``)  +0.058 ns (``cmd_ready``)
``desman_lmu`` hold       +0.030 ns                  +0.056 ns (``cmd_wdata[84]``)
``rst_n`` recovery        +0.949 ns                  +0.795 ns
partition cell area       280,170 um2                293,918 um2
correlation, partition    10 of 500, worst 1.063     1 of 500, worst 1.050
correlation, top          35 of 500, worst 1.081     36 of 500, worst 0.916
========================  =========================  =============================

The top's ``core_rst_n`` class is gone and the return reads fell from 15 to 6, but 21 ``cmd_pattern``
reads are now outside, estimated 5 to 8% fast, where r3 had 9. Their trees route at up to 1.9 times their
pin span in both runs, and which of them enter the 500 worst follows the route. The others are 5
``cmd_addr`` compares, 2 ``skid_count`` reads and 2 ``rd_ready`` paths into clock gates.

Two own checks that pass on r3 fail on r5::

    CHECK floorplan-sizes: FAIL 611 added cells fit no class, for example strong_buffer_44 (sg13g2_buf_8), ...;
      the growth table gives 279507 um2 of cells, the routed partition holds 293918 um2
    CHECK clock-tree-desman_lmu-slow: FAIL partitions spread 0.130 ns, above 0.100 ns (u_quad1 earliest, u_quad0 latest)

The partition's buffers are growth that the floorplan's table does not allow for, so the partition's
floorplan would have to be sized again with them, and the top's tree, rebuilt on r5's placement, left the
partitions' clock arrivals 0.130 ns apart at slow (r3: 0.020 ns). Idle power (12.3%), flat timing, margin
endpoints, scan and reset pass. Main keeps r3's flow, and r4 and r5 stay on branch r4 (tag run-r5).
``make handoff`` was not run on r5.
