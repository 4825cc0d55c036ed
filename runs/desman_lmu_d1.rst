desman_lmu: diodes at the partition and SRAM inputs, run d1
===========================================================

A stricter form of the kit's antenna deck, run on release 1.3.2's top GDS with the metal and gates inside
the partitions and SRAMs, found five partition inputs above the cumulative ratio limit of 200 (design
review row 42). Run d1 puts a diode beside each gate that a partition input drives and beside each SRAM
input, and builds both levels again from synthesis in an empty build folder.

Cause and fix
-------------

The top sees each partition through its abstract, which has no antenna values, so ``check_antennas`` at
the top counts neither the wire inside the partition nor the gate that it reaches. The kit's deck counts
them, but gives a gate the higher limit of a protected gate if a diode or driver is anywhere on its net.
The stricter deck counts each layer's ratio unless a diode or driver joins the gate by that layer or a
lower one. Read that way, the top's diode beside each partition pin protects a gate inside the partition
only from the layer on which the top's route joins the diode to the net. In release 1.3.2:

=====================  ==================  ===============
``u_quad0`` input      ratio, limit 200    layer
=====================  ==================  ===============
``req_wdata[36]``      478                 Metal4
``req_wdata[34]``      425                 Metal3
``req_wdata[42]``      372                 Metal3
``req_wdata[44]``      305                 Metal3
``req_bank[2]``        227                 Metal3
=====================  ==================  ===============

These figures come from that reading of release 1.3.2, whose build was not available here; the check was
not run on it again.

``flow/lmu_quad/diodes.tcl`` runs ahead of the partition's global route. It puts an ``sg13g2_antennanp``
at each input pin of a gate on a partition input net (210) and at each SRAM input pin (616), and the
legalizer moves each to the nearest free site. Each diode names the pin that it serves in a property, so
``antennas.tcl`` can give a diode to any gate that the global route's repair adds on those nets. On d1's
route it added none. The farthest diode lies 47.8 um from its pin (``hold7446/A``, a hold delay cell on an
input), where the port buffers and hold cells crowd the west edge. The SRAM diodes lie 10 to 40 um from
their pins, beyond the macro halo. The top keeps its own diodes at the partition pins (836) and at the top
gates that partitions drive (947).

``make check-antenna-gds`` runs the stricter deck on each level's GDS. It derives the deck from the kit's
``antenna.drc`` at run time and fails on any gate shape that breaks a rule. ``make
check-antenna-gds-case`` gives it an inverter with 400 um of Metal1 on its input (ratio 447, fails) and
the same wire with a diode on it (passes).

Run d1
------

``make lmu_quad-final`` ran from synthesis in an empty build folder at bbab655. The partition's sign-off and
its views followed, and the top was built from synthesis with the same floorplan, pin, grid and route
scripts. The top's sign-off and the own checks ran at 611f46f, whose changes since bbab655 are the bench's
``power_up`` test and its check, and no file of the flow or the RTL. The partition gave SIGNOFF PASS, with
0.039 ns less setup slack than n1 from the diodes' load on its input and SRAM nets. The top's route ended
with no violation, and the ECO closed the flow's own timing in one round::

    eco:   slow setup WNS -0.454 ns TNS -13.79 ns, hold WNS 0.184 ns TNS 0.00 ns
    eco: after round 1
    eco:   slow setup WNS 0.104 ns TNS 0.00 ns, hold WNS 0.252 ns TNS 0.00 ns
    antenna_eco: round 1, 158 nets break an antenna rule
    antenna_eco: round 2, 2 nets break an antenna rule
    antenna_eco: 0 nets break an antenna rule after the repair
    SIGNOFF PASS lmu_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS desman_lmu: 30 passed; not applicable: frozen, rebuilt, faults, record

The stricter deck passes the partition's GDS (176 s) and fails the top's (1,072 s) on three gates, none of
them at a partition pin::

    204 on Metal4  at (1027.88, 1766.06) in sg13g2_dlygate4sd3_1
    201 on Metal4  at (1795.33, 1637.78) in sg13g2_buf_1
    200 on Metal4  at (1248.24, 1089.86) in sg13g2_sdfrbpq_1
    CHECK antenna-gds-desman_lmu: FAIL 6 gates break the rules, worst ratio 204 on Metal4

Each gate is listed twice in the check's count, once for each transistor. The first two are ``hold14397``
on ``cmd_wdata[16]`` and ``input4605`` on ``cmd_addr[90]``, on the top's own input nets, which
``check_antennas -verbose`` reads at 198.30 and 199.30. The antenna repair after the filler cells repairs
only the nets that ``check_antennas`` flags, so it left them. ``repair_antennas`` with a 10% ratio margin
finds no violation on d1's routed top either. A diode beside each pin within a margin of the limit, placed
from ``check_antennas -verbose``, is the likely repair, and has not been tried. The three stay pending.

The own checks ran at 611f46f on d1's build, each as its own make target (``make -k checks`` less the
antenna check, which had run already). All pass but three. Besides the antenna check, the correlation
misses as it did in n1, with 23 paths in the partition and 72 at the top, and the clock balance across the
partitions misses for the first time since r5::

    CHECK correlation: FAIL 23 of 500 paths outside 5%, worst ratio 0.935
    CHECK correlation: FAIL 72 of 500 paths outside 5%, worst ratio 0.903
    clock: slow  u_quad0       1.390      1.260      2.650         -0.118
    clock: slow  u_quad1       1.281      1.260      2.541         -0.227
    clock: slow  u_quad2       1.327      1.260      2.587         -0.181
    clock: slow  u_quad3       1.377      1.260      2.637         -0.131
    CHECK clock-tree-desman_lmu-slow: FAIL partitions spread 0.109 ns, above 0.100 ns (u_quad1 earliest, u_quad0 latest)

The partition's ten printed correlation paths all run from ``rst_n`` to the enables of the context clock
gates, estimated 5 to 6% fast. ``rst_n`` is one of the partition inputs that now carry a diode, but the
link was not traced. The top's tree was built again from synthesis with partition views that differ only by
the diodes, and its spread moved from n1's 0.070 ns to 0.109 ns; the cause in the tree was not traced.
The layout pictures of d1 are ``pictures/desman_lmu_routed_d1.png`` and ``pictures/lmu_quad_routed_d1.png``.
``make handoff`` and ``make handoff-readback`` passed (``CHECK readback: PASS every view of lmu_quad
desman_lmu read``).

==============================  ==========================  ==========================
figure                          n1 (release 1.3.2)          d1
==============================  ==========================  ==========================
partition setup, slow           +0.119 ns                   +0.080 ns
partition hold, fast            +0.065 ns                   +0.064 ns
partition cells placed          14,260                      15,065
top setup, slow (sign-off)      +0.045 ns (``cmd_pattern``  +0.093 ns (``cmd_pattern[1]``
                                to ``ready_bank[53]``)      to ``h_bank[8]``)
top hold, fast (sign-off)       +0.058 ns                   +0.053 ns (``cmd_addr[115]``)
top shift setup                 +5.56 ns                    +5.60 ns
``cmd_ready`` budget            +0.197 ns                   +0.201 ns
top cells placed                55,050                      55,122
IR drop, top                    0.69%                       0.71%
top power, workload             194.6 mW                    195.8 mW
idle power                      12.2%                       12.4%
clock balance, slow and fast    0.070 and 0.036 ns          0.109 and 0.049 ns
paths outside 5% (correlation)  10 and 57                   23 and 72
margin endpoints                none (129 fail before the   none (71 fail before the
                                ECO)                        ECO)
reset-done margin, slow, fast   +6.569, +6.674 ns           +6.580, +6.675 ns
power-up, 16 random starts      not run                     16 of 16
stricter antenna deck           5 partition inputs, 227     partition passes, top 3
                                to 478 (read elsewhere)     gates at 200 to 204
hand-off read-back              PASS                        PASS
==============================  ==========================  ==========================

What was not run or not judged: the stricter deck on release 1.3.2's GDS here; a repair of the three gates,
of the clock spread and of the correlation; ``signoff run --release``; ECO 1's layout on this top.
