desman_lmu: routed ECO and run t19
==================================

Why routed setup falls behind the global route
----------------------------------------------

t18's global-route repair ended at -0.370 ns with global-route parasitics; its sign-off read -1.439 ns.
Its worst path, read with OpenSTA on the sign-off's own slow-corner SPEF, runs from
``u_return_port/settings_read[0]`` through the pass settings queue's read mux and both return stages into
``g_skid[1].value[30]`` (-1.571 ns; sign-off's own report, with its settings, -1.439 ns). Three nets of the
return stages carry most of the loss:

=====================================  ===============  ================  ========================
net (driver)                           global route     extracted         routed length
=====================================  ===============  ================  ========================
``u_return_low/_0213_`` (nand2_1)      90 fF, 0.703 ns  136 fF, 1.021 ns  560 um for pins 256 um
                                                                          apart (341 um on Metal5)
``low_data[286]`` (nand2_2)            69 fF, 0.608 ns  116 fF, 0.937 ns  404 um
``u_return_high/_0493_`` (nand2_1)     34 fF, 0.501 ns  57 fF, 0.809 ns   194 um
=====================================  ===============  ================  ========================

The detailed route takes these nets well around their global routes, and weak drivers that the global
route's repair left in place then drive 1.6 to 1.7 times the load it expected. The setup loss between the
two stages is therefore repaired where the real wires are known, by the routed ECO.

Routed ECO on t18
-----------------

``flow/desman_lmu/eco.tcl`` runs on the routed database ahead of the filler cells. It extracts in a session
of its own (extraction rewrites the wires that it reads, which stopped the router in t17) with the kit's
extraction rules, and reads the result once for each corner with the capacitance scaled by sign-off's
corner factors (1.12 slow, 0.88 fast, from the headers of sign-off's SPEF files). Read so, t18's route timed
at -1.571 ns, TNS -983.29 ns, the same to the picosecond as sign-off's slow SPEF read in OpenSTA. Each
round then repairs design rules, setup (margin 0.1 ns) and hold (0.03 ns, delay cells), legalizes the new
and resized cells with every other cell locked, routes again every net of a new or resized cell or with
changed pins, and extracts the result.

One round on t18, as the ECO of commit b979369 runs it (one round, antenna repair off):

==========================================  ====================================================
step                                        result
==========================================  ====================================================
design repair                               31 buffers on 18 nets (1 slew, 9 fanout, 8 capacitance)
setup repair                                293 cells resized, 146 buffers; -1.571 to -0.744 ns
hold repair                                 1 delay cell; fast hold +0.034 ns
cells legalized, nets routed again          413, 804
detailed route                              6,466, 1,612, 1,590, 174, 43 and 0 violations
extracted after the round                   setup -0.919 ns, TNS -939.2 ns; hold +0.031 ns (fast)
==========================================  ====================================================

The rerouted nets gave back 0.175 ns of the repair's estimate. Trials on the way, each on t18's routed
database:

- With the global route's layer reserves (fastroute.tcl) in force, the incremental global route stopped
  with GRT-0116. It now runs with the stock adjustments and allows congestion, and the detailed route
  judges.
- Antenna repair after the ECO's detailed route inserted 45 diodes for 29 nets, and the second detailed
  route refused the diodes' guides as congested (DRT-0352).
- Antenna repair in an incremental window of its own ahead of the timing repair (48 diodes for 32 nets)
  left the estimate inconsistent, and the design repair stopped (EST-0104).
- Antenna repair after the legalization (55 diodes for 33 nets): the detailed route stopped on
  ``u_return_port/fanout7406/X`` without an access point (DRT-1231), also with the wires of every cell
  within 3 um of a new cell taken up (6,048 nets routed again), and with a free site kept beside each
  diode as well (5,994 nets). Routing
  again in the same session after that stop diverged (27,875 and then 54,142 violations).

The antenna repair in the ECO is therefore off (``TOP_ECO_ANTENNAS``), and t18's 32 antenna nets stay open.

t19: wider straps, port buffers, the ECO in the flow
----------------------------------------------------

t19 runs the top from its floorplan on the flow of commit b488e41 (synthesis as in t18): TopMetal2 straps
6 um wide in place of 2.2 um, port buffers on ``scan_in[16]`` and ``scan_out[16]``, the design margins of
global routing held to that stage, and the routed ECO ahead of the filler cells.

Two placements came first:

- The north pin field squeezed to 830 um (design review row 18) placed at -0.17 ns after the setup repair
  and -0.23 ns after the rebuffer chains were taken out, against -0.477 ns for the placement of t17 and
  t18. The legalization after that repair then found no site inside the cluster fence for
  ``u_return_port/fanout8440``, and with its window widened to 2,000 by 400 um, after ten minutes, none
  for the register ``u_cmd_port/fwd_addr[102]`` (DPL-0017). The field spans the whole spine again.
- With the whole field, the same legalization stopped on ``u_return_port/g_skid[2].value[92]``. The
  placement repair now releases the fences when that happens, as the tree's preparation does in any case,
  and legalizes the cells where they stand.

==============================  ===============================  =======================================
stage                           t18 (t17's placement and tree)   t19
==============================  ===============================  =======================================
placed, after repair            -0.477 ns                        -0.45 ns; -0.56 ns once legal
after the tree and repair       -0.668 ns (t17)                  -0.625 ns, TNS -226.5 ns
global route, after repair      -0.370 ns                        -0.314 ns, no overflow
detailed route                  13 passes to 0                   8 passes to 0 (36,015, 14,764, 13,877,
                                                                 1,183, 174, 31, 3, 0), 21 minutes
routed, extracted               -1.571 ns, TNS -983.3 ns         -0.960 ns, TNS -666.8 ns
ECO round 1                     -0.919 ns after rerouting        -0.605 ns estimated; 761 cells, 1,430
                                                                 nets; routed to 0 in 8 passes;
                                                                 -0.689 ns, TNS -566.0 ns extracted
==============================  ===============================  =======================================

The stages ran at four threads through placement, eight for the tree and global routing and twelve from
detailed routing on: placement 8 minutes, tree 12, global route 7, detailed route 21 and the ECO 13.

A second ECO round stopped in its design repair, on t18 and on t19 alike:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_return_port/rebuffer12994/X'
                     and net 'u_return_port/net12993' at grid (1256400, 1098000): found route to 2 pins,
                     expected 3

Estimating the changed nets from placement in that round did not avoid it, so the flow runs one round.

Sign-off of t19
---------------

t19's GDS (flow commit b979369) went through sign-off with ``--record``, which wrote the top's figures to
``runs/signoff.csv``. Its verdict was FAIL only because the pending row for the IR drop no longer had a
failure under it; with the row taken out, the same layout reads OPEN. It passes DRC, LVS, routing, IR
drop, crossings, clocks, constraints, power, the bench and the gate-level simulations, and fails:

::

    OPEN  antenna      34 nets break an antenna rule: net4380 on Metal4 at u_cmd_port/h_addr[120]$_DFF_P_/D
                       (ratio 248.30, at most 200.00), net4386 on Metal4 at u_cmd_port/fanout10520/A
                       (ratio 275.27, at most 200.00) ... (the highest, net8781, 665.6)
    OPEN  electrical   capacitance: 1 pins over; worst output5640/X 341.2 fF (at most 300)
    OPEN  slack        setup -0.54707 ns, u_return_port/settings_read[0]$_DFFE_PN0P_/Q to
                       u_return_port/rd_data[412]$_DFF_P_/D; 1648 of 14961 endpoints miss, by 281.7 ns in all
                       cmd_ready -0.073758 ns, from u_cmd_port/h_write$_DFF_P_/Q
    OPEN  equiv, rtl   the 16 partition scan inputs, stitched after synthesis

=========================  ==================  ==================
sign-off figure            t18                 t19
=========================  ==================  ==================
setup WNS                  -1.439 ns           -0.547 ns
setup TNS, endpoints       -614.6 ns, 2,293    -281.7 ns, 1,648
``cmd_ready`` budget       -0.341 ns           -0.074 ns
hold (fast)                +0.051 ns           +0.067 ns
antenna nets               32                  34
slew, capacitance misses   3, 2                0, 1
fanout misses              4 (17 loads)        0
port buffers missing       2                   0
IR drop, VDD               1.518%              0.769% (9.2 mV)
DRC, LVS, routing          clean               clean
placed cells (top)         53,009              53,425
=========================  ==================  ==================

The ECO's design repair cleared the slew and fanout misses of t18; one port buffer on the north edge still
drives more than 300 fF at the slow corner. The 6 um straps halved the edge-fed drop.
