desman-lmu plan
===============

desman-lmu is the local memory and shuffle unit of the sonar beamformer. Sixteen lanes share sixteen
256 x 32 single-port banks, one bank per lane, and the unit takes one 16-word access a cycle at 140 MHz
(71.68 Gb/s). Private accesses go from each lane to its own bank through a circular address unit. Vector
accesses cross a four-stage butterfly, so that lane i reaches the bank that a stored pattern names. A
register port on its own 25 MHz clock loads the pattern table and the contexts of the address units.

The unit is built hierarchically on IHP SG13G2. The lane quad ``lmu_quad`` is hardened once and placed four
times (``u_quad0`` to ``u_quad3``). The top ``desman_lmu`` holds the spine logic between the four copies.
What you see at the ports and registers is specified in the interface description. This plan gives the
structure, the pipeline, the floorplan, the clocking and the budgets that the implementation follows.

Levels and units
----------------

Quad q holds lanes 4q to 4q + 3 and banks 4q to 4q + 3.

=====================  ===============  ===========================================================
unit                   level            holds
=====================  ===============  ===========================================================
``lmu_cmd_port``       top              command register H, pattern read, address compares
``lmu_scheduler``      top              pass choice, pending mask, queue count, hold, partition
                                        clock enables, status
``lmu_pattern_table``  top              32 x 64-bit pattern table
``lmu_xbar_stage``     top and quad     one butterfly stage, forward or return, by stride
``lmu_return_port``    top              pass-settings queue, assembly register, read return register,
                                        skid
``lmu_reg_port``       top              ``reg_clk`` front end, crossings, core-side access engine
``lmu_addr_unit``      quad, per lane   eight contexts and the circular address
``lmu_req_queue``      quad, per lane   request queue with bypass, ``REQ_DEPTH`` entries
``lmu_ret_queue``      quad, per lane   return queue with bypass, two entries
``lmu_bank``           quad, per lane   bank port arbitration, SRAM enables, read capture register
``lmu_sram_256x32``    quad, per lane   wrapper of ``RM_IHPSG13_1P_256x32_c2_bm_bist``
``lmu_clock_gate``     both             wrapper of ``sg13g2_slgcp_1``
``lmu_sync``           both             two-stage synchronizer
``lmu_reset_sync``     both             reset synchronizer, inactive while ``scan_en`` is high
=====================  ===============  ===========================================================

The quad was planned at about 14,000 cells and the top at about 16,000, 72,000 cells in all with the
16 SRAMs. ``REQ_DEPTH`` was planned at 4, to be set from 2 to 6 after trial synthesis so that the quad comes
nearest 14,000 cells. Every depth gave fewer cells (about 5,100 at 2, 5,200 at 4 and 6,400 at 6 in the
first generic synthesis), and the count rises with depth, so ``REQ_DEPTH`` is 6. The depth does not change
the peak rate, because the queues are bypassed while the pipeline flows. The first mapped quad at depth 4
had 7,990 cells (2,019 flops) after synthesis and 11,137 after placement, and the top about 22,200 cells.

Pipeline
--------

Acceptance is edge e0. The command register H is the port register. Ahead of H only the pattern's 64 bank
bits are read and the 120 pairwise address-equality bits are formed. The conflict terms and the pass choice
are formed from H in its own cycle.

``cmd_ready`` has a conflict check of its own. H's bank indices, vector flag and write flag are captured
twice, in H and in a copy that only the ready check reads, and the copy's conflict terms and pass choice
drive nothing but ``cmd_ready`` and the stall flag's register. The load condition keeps H's own check. Both
copies are equal in every cycle, which the RTL asserts, so ``cmd_ready`` is unchanged at the ports. The copy
was added after the freeze (see RTL freeze and outline), because in run m2 the shared conflict result
served the pass choice as well, and its ``cmd_ready`` path detoured 944 um through a scheduler inverter placed
for its other load and missed by 0.405 ns.

=====  ======  =================================================================================
edge   level   what is captured, and what happens in the following cycle
=====  ======  =================================================================================
e0     top     H takes the command. The scheduler chooses the pass and drives ``cmd_ready``
e1     top     forward register. Top butterfly stages (strides 8 and 4) and wires to the quads
e2     quad    quad input register. Quad stages (strides 2 and 1), address unit, request queue
               bypass or write
e3     quad    the bank SRAM captures address, data and enables
e4     quad    read capture register at the SRAM output pins
e5     quad    quad output register, loaded from the return queue or the capture register. Wires
               to the top return stages
e6     top     assembly register or read return register. ``rd_valid`` rises
=====  ======  =================================================================================

A private load returns 6 cycles after acceptance, a vector load of P passes 6 + P - 1 cycles after. Every
forward switch records its setting, which follows the pass and sets the mirrored switch of the return
butterfly. The quad's settings travel with the pass through the request queue and the bank pipeline. The
top's go into the pass-settings queue with the lane mask, the last-pass flag and the tag.

Every pass takes one slot in every lane's request queue and, for reads, in every lane's return queue. One
hold stops all sixteen banks and all return queues together, so the queues stay in step and the scheduler
keeps one exact count. The hold is registered from ``rd_valid & !rd_ready`` in the top at edge c + 1 for a
stall in cycle c and captured by the quads at edge c + 2.

The scheduler counts the passes in the quad input registers and request queues. From that count, the
forward register and both hold registers it forms the number of passes still queued after the next two
edges.
It issues while the hold is up and that number is below ``REQ_DEPTH``, and while the hold is down only when
that number is zero. The queues therefore fill under a hold, and after it the next pass issues only into
empty queues, so the bypass and the 6-cycle latency come back. The decision is held in a register, so
``cmd_ready`` depends on registers only.

Sizes derived from the hold loop:

* Request queue, ``REQ_DEPTH`` entries, at least 2: two passes are in flight (forward register and quad
  input register) when the registered hold reaches the quads.
* Return queue, 2 entries: a bank access reaches the capture register two edges later, so the two passes
  that the banks took in the two cycles before the hold arrived are still coming. The two cycles after the
  hold falls, in which no new pass reaches the capture register, empty it again.
* Skid behind the read return register, 3 entries: the quad output register delivers data loaded at edges
  c, c + 1 and c + 2 to the top at edges c + 1, c + 2 and c + 3, while the read return register is still
  full at c + 1. Let O be the returns held in the top and F those committed to arrive at the next three
  edges. While the read return register is full, every cycle either delivers a return or raises the hold,
  which removes one arrival four edges later, so O + F never exceeds four.
* Pass-settings queue, ``REQ_DEPTH`` + 4 entries (10 at depth 6): at most ``REQ_DEPTH`` + 1 passes are
  between the forward register and the banks, and at most three between a bank and the quad output
  register.

The pipeline model confirms the return queue and skid counts: with a return queue of one or a skid of two
it finds an overflow. It also shows that the exact latency is back for a read accepted
``REQ_DEPTH`` + 1 cycles after the last stall and not one cycle earlier, at ``REQ_DEPTH`` 2, 3, 4 and 6.
The interface description states that bound.

Register port and reset domains
-------------------------------

The register port runs a four-phase handshake in the ``reg_clk`` domain. The request level crosses into
``clk`` through a two-stage synchronizer, the core-side engine performs the access, and an acknowledge level
crosses back. Address, write data and read data stay in holding registers without reset while their level is
up, so they cross as qualified data. The engine copies the request into ``clk`` registers when it starts. A pattern access takes the two
following cycles: the table writes its word, or loads the word into its own read register, in the first, and
the engine takes the answer in the second. The read register keeps the table's 64:1 word select beside the
table, and the ``cfg_`` fields have their own register, loaded with ``cfg_valid``. Run o4 timed the register
read through one path from the captured address, across the table to the read holding register, whose first
buffer drove about 1 pF to a select tree that reached from the partitions' ``cfg_`` pins to the table (setup
-0.416 ns). The register port has no latency requirement at the core clock, so the extra cycle costs nothing
that the specification states. A context access goes over the registered ``cfg_`` bus of the
addressed quad. The top loads ``cfg_valid`` at edge a, the quad captures it at a + 1 and answers at a + 2, and
the top captures the answer at a + 3. The engine keeps that quad's clock enabled from a until the answer is
back, takes it in the next cycle, takes its acknowledge at a + 5 and raises the acknowledge level at
a + 6 (see below). A context write first
waits until H is free once, so that a command accepted before the request uses the old context.

All handshake state, the core-side request synchronizer and acknowledge level included, belongs to the
register port's reset domain. ``rst_n`` only stops the engine from starting and returns an access in
progress to idle, so a request pending across a core reset is performed once, after it. ``reg_rst_n``
resets the register side asynchronously. It reaches the core side through a reset synchronizer in ``clk``,
which catches any pulse, and a second synchronizer that delivers it to the engine synchronously, so an
access already on a quad's bus is finished and never cut. That access is not acknowledged, and the core
side clears its acknowledge level within four ``clk`` edges, before the register side leaves reset two
``reg_clk`` edges after the release. This ordering requires ``clk`` at four times the frequency of
``reg_clk`` or more (5.6 times in operation).

The read holding register ``read_hold`` and the two acknowledge flops have no reset and outlive a core
reset. ``rst_n`` clears the engine asynchronously, as it clears the status register that an information read
takes (and ECO 1's counters), so each of them can take an undecided value at the edge where the reset falls.
None may pass such a value to ``reg_clk``, or keep it past the reset, before it has had a full ``clk`` cycle
to settle. The done edge, which ends the cycle in which the engine takes the answer, loads ``read_hold`` and
enters a state ``DONE``. ``ack_taken`` samples ``DONE`` at the next edge, and the acknowledge level, the only
flop that ``reg_clk`` samples, takes ``ack_taken`` one edge later.

A core reset inside the done edge's window can leave ``read_hold`` with bits of two words. The same reset has
then cleared ``DONE`` before ``ack_taken`` samples it, provided that its latest change at ``ack_taken``'s
input comes less than one ``clk`` period after its earliest change at ``read_hold``'s inputs, with setup,
hold, uncertainty and derates counted. Run n1 leaves 6.569 ns of that period at the slow corner and 6.674 ns
at the fast corner, and the same check with the acknowledge taken at the done edge, as in release 1.3,
misses by 0.573 and 0.468 ns. The access is performed again after the reset and refills ``read_hold``, and
no acknowledge of the first attempt rises. A reset at the edge that ends ``DONE`` can leave ``ack_taken``
undecided. It settles in the following cycle, before the acknowledge level samples it,
and either value is an allowed outcome: at 1 the access is acknowledged once with the whole word, at 0 it is
performed again after the reset. The acknowledge level's input is formed from ``ack_taken`` and the two
synchronized levels (request and register-side reset), which ``rst_n`` never changes, so no runt can reach
the acknowledge synchronizer. The extra flop delays the acknowledge by one ``clk`` cycle. At a ratio of four
a context access still reaches the acknowledge synchronizer about two ``clk`` cycles before the ``reg_clk``
edge that the bound of the fifth edge needs.

A synchronous assertion of ``rst_n`` at the engine and the answers was not chosen, because ``status_busy``
and ``status_stall`` must go low at once, the pattern table and the quads are cleared by the same
asynchronous reset, and the quad partition would change.

The following checks cover these registers:

=============================  ==============================================================================
check                          what it shows
=============================  ==============================================================================
``make check-reset-done``      on the routed top at both corners: no path through a clear pin reaches the
                               acknowledge level's input, and the reset's spread from ``read_hold``'s inputs
                               to ``ack_taken``'s input is less than one period
``make check-reset-race``      the port's netlist in four-state simulation with ``rst_n`` unknown around the
                               done edge and each earlier edge of the engine
``make check-reset-settle``    the port's netlist with flops that show one value and settle to the other
                               when their input changes inside the window, with a ``reg_clk`` edge in the
                               settling time: one acknowledge per request, and the next write lands
``make check-reset-crossing``  every register of the design without the core reset whose input the reset
                               changes, and where its output goes: only ``read_hold`` reaches ``reg_clk``,
                               and only ``rd_data``, which is read with ``rd_valid``, reaches a port
=============================  ==============================================================================

The register port model has ``DONE``, ``ack_taken`` and a core reset inside each of the two edges.

The engine captures the request's address and data in ``clk`` registers when it starts. The register port
model was run with each reset pulsed at any point. It confirms that a core reset must not clear the
acknowledge level and that an abandoned access must not be acknowledged. It also shows why the capture is
needed: the front end loads the next request into the same holding registers once the register side leaves
reset, and an access that ``reg_rst_n`` overtook must not take its address or data from it. A context access
that has not yet been sent to its quad when the reset reaches the core is dropped, and every other
overtaken access finishes with what the engine captured.

Floorplan
---------

The die holds two partition pairs on either side of a central spine that runs north to south:
``u_quad0`` north-west, ``u_quad1`` south-west, ``u_quad2`` north-east and ``u_quad3`` south-east. The west
pair is placed MY, so the pins of every copy face the spine. The gap between the north and south partitions
is 25 um and the gap to the die edge about 10 um (10.08 um east and west, 11.34 um north and south, on the
site and row grid).

The spine was first planned at about 850 um from three things:

* the north-south buses, about 1,400 wires at the worst cut on Metal2 and Metal4, which use about 40% of
  the 3,540 tracks of the two layers (0.48 um pitch) before the grid's via stacks,
* the north-edge pin field of about 1,200 pins in lane order (lane 0 west), one pin in about three tracks
  on Metal2 and Metal4,
* about 6,000 top flops with their logic.

The top came out at about three times its planned logic: the north cluster alone holds 36,795 cells and
0.71 mm² before the clock tree and repair, against 16,000 cells planned for the whole top. At 850 um its
cells filled 52% of the spine's rows, and the detailed route did not converge (run t16). Metal2 shorts and
spacing faults covered the middle of the spine, where the buses to the south partitions cross the cluster.
The spine is therefore 1,150.08 um wide. This gives Metal2 and Metal4 35% more tracks at every cut (4,790
in all) and takes the cluster's fence down to 45% utilization.

The command register, pattern table, scheduler, forward register, top butterfly stages and read return
register form one cluster in the north half of the spine, so each quad is reached by its own
point-to-point bus of about 350 wires. The register port, status and reset logic sit in a 100 um column at
the west side of the spine, beside the band of the command port, pattern table and scheduler and centred on
it: the register port's read address selects the pattern table's second read, and its read data return to
the register port, so those paths cross the distance between the two twice. At mid-height, by the channel,
the column left the top's routed setup 0.14 ns short on those paths (t26). Their pins, about 80, stay on
the west edge where the channel between ``u_quad0`` and ``u_quad1`` meets it, on Metal3 and Metal5, and
their wires run in that 25 um channel (118 tracks on the two layers) and up the spine's west side; the
register side's own paths run at 25 MHz. ``clk`` enters at the north edge of the spine, ``rst_n`` and the scan ports at its south
edge, and ``reg_clk`` and ``reg_rst_n`` on the west edge with the register port.

The cluster is placed in two fences stacked along the spine, both at 45%. The command port, pattern table
and scheduler take the band along the north edge, 767 um deep, and the forward stages and return port the
band below it, down to 321 um above the die's south edge. In one fence (t20) the pattern table settled at
the fence's south end, 1.2 mm from the ``cmd_pattern`` pins, and its reads into the held command missed
setup by 0.23 ns. The fences hold through placement, the repair's legalization included. Every fence member is
moved inside its fence before each legalization, since the legalizer searches a member's sites only inside
its fence and finds none for one that starts outside it (DPL-0017 released every fence from t21 to m3).
The tree's buffers join no group, so the fences are released ahead of the tree.

Below the fences, the south 310 um of the spine (up to y 321 um from the die's south edge) holds no top
logic. In run o4 the cells there are antenna diodes and the buffers of the south-edge scan and reset pins,
608 um² in all. The partition pins that face this band are the ``req_`` pins of the last lane of each
south partition (lanes 7 and 15) and the ``ret_`` pins of that lane and part of the lane before it, 98
pins a partition. The top logic on them also serves the north partitions or the north edge. The forward
stage of stride 4 drives the lane buses among the ``req_`` pins of all four partitions (172 pins each)
from one band between the north and south pin spans, and each of its outputs selects between a lane of a
north and a lane of a south partition. The return port receives the ``ret_`` pins of all four partitions,
joins them in its stages of stride 4 and 8, and drives the 512 ``rd_data`` pins on the north edge. The
register port's ``cfg_write``, ``cfg_lane``, ``cfg_thread`` and ``cfg_wdata`` registers are shared by the
four partitions. A unit placed further south therefore lengthens its nets to the north and takes none of
them out of the north band, which 2,638 nets cross at y 1,300 um. The control pins of the south partitions
(``clk``, ``rst_n``, ``ctl_clk_en``, ``ctl_hold`` and the ``cfg_`` pins) lie at y 428 to 510 um, above the
band. The table gives o4's routed top.

=================  ===============  =========================  ===============  =========================
partitions         ``req_`` pins    ``u_forward_low`` cells    ``ret_`` pins    ``u_return_port`` cells
                                    on them                                     on them
=================  ===============  =========================  ===============  =========================
north (0 and 2)    1,137-1,690 um   970-1,068 um               1,082-1,617 um   516-913 um
south (1 and 3)    213-765 um       917-1,011 um               157-693 um       486-879 um
=================  ===============  =========================  ===============  =========================

The partition is a rectangle of 956.64 x 899.64 um, fixed at RTL freeze for 52% utilization at the
floorplan (see RTL freeze and outline), with every pin on the spine edge (west in the master). The four
SRAMs lie in two rows of two along the north edge (R0) and the south edge (MX), so their pins on the long
edge face the centre band, where the lanes' logic runs east from the pins. The clock pin is at the middle
of the spine edge, so the east and west copies of each pair have the same clock branch length.

Partition signals use Metal1 to Metal5, with the grid on Metal5 and TopMetal1. Metal5 straps cross the
SRAMs' Metal4 supply pins, and the supply pins of the partition are on TopMetal1. Top signals use Metal2 to
Metal5, with the grid on TopMetal1 and TopMetal2. The top joins each partition's TopMetal1 from TopMetal2.

Sizes and margins
~~~~~~~~~~~~~~~~~

The partition is sized at floorplan time from its synthesized netlist: cells and the cost of their scan
flops, with 12% for what buffering, tie cells and repair add up to placement, plus the SRAMs, over 52%.
Its height is held at 900 um by the spine, and its width follows from the area, but never falls below two
SRAMs with their 20 um gap and 10 um halo. The table gives the plan's estimate, the first placed partition
at ``REQ_DEPTH`` 4 and a placement trial at 6, the depth of the design.

=====================  ==========================================  ==============  ==============  ==============
item                   derivation                                  plan            placed at 4     trial at 6
                                                                   (estimate)
=====================  ==========================================  ==============  ==============  ==============
SRAM area per quad     4 x 49,488.5 um² (416.64 x 118.78 um each)  197,954 um²     197,954 um²     197,954 um²
cells per quad         after scan and repair                       14,000          11,137          12,711
cell area per quad     from the core at 52%                        240,000 um²     207,000 um²     238,000 um²
partition core         (cells + SRAMs) / 0.52, 892.08 um high      0.84 mm²        869.28 um wide  939.84 um wide
partition outline      core and margins                            940 x 900 um    878.88 x        949.44 x
                                                                                   899.64 um       899.64 um
SRAM row, width floor  2 x 416.64 + 20 + 10 um                     863.28 um       863.28 um       863.28 um
logic band             900 - 2 x 118.78 um                         662 um          662 um          662 um
die width              2 x partition + 850 + 2 x 10.08 um          2,750 um        2,628 um        2,769 um
die height             2 x partition + 25 + 2 x 11.34 um           1,848 um        1,848 um        1,848 um
partition signal pins  on the 900 um spine edge                    about 375       363
=====================  ==========================================  ==============  ==============  ==============

The SRAM row sets a floor of 863.28 um on the core width, so a smaller netlist shrinks the partition's
height rather than its width.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL of both levels is frozen at the commit that gates registers with a reset during reset (the last
change, made for gate-level simulation from any start state). The partition rectangle is fixed from the
partition built on that RTL (run q11): 9,374 cells after synthesis, 14,433 after routing, and a core of
947.04 x 892.08 um at 52% utilization, which gives an outline of 956.64 x 899.64 um. The top outline follows
from it, the spine and the gaps:

=======================  ================================================  ===============
item                     derivation                                        result
=======================  ================================================  ===============
die width                2 x 956.64 + 1,150.08 + 2 x 10.08 um              3,083.52 um
die height               2 x 899.64 + 25 + 2 x 11.34 um, up to whole rows  1,848.42 um
die area                 3,083.52 x 1,848.42 um                            5,699,640 um²
=======================  ================================================  ===============

The outline was first derived with the planned 850 um spine (2,783.52 um wide, 5,145,114 um²). It was
widened after run t16 for the reason given under Floorplan, with the RTL unchanged.

The top's RTL changed twice after the freeze. The register port and the pattern table gave the table's
register read registers of its own (design review row 20), and the command port and the scheduler gave
``cmd_ready`` a conflict check of its own (see Pipeline, design review row 28). The partition's RTL did not
change, and neither did the outline.

The 52% is the floorplan's figure: the synthesized netlist with every flop at the area of its scan twin and
the 12% allowance, plus the SRAMs, over the core. It is held within 2 percentage points by the own
utilization check, which reads the synthesized netlist and the floorplan database. Clock tree, hold, tie
and antenna cells added later raise the figure, so the check reports the routed figure beside it, with its
growth by cell type, and does not hold it. On run o4's partition the floorplan figure is 51.98%, the placed
one 51.96% and the routed one 55.07%.

The floorplan sizes the core from the synthesized netlist, so a later change of the RTL that changes the
partition's area also changes this rectangle, and the outline is then derived again here.

=======================  ============================================================  ==============
margin                   derivation                                                    result
=======================  ============================================================  ==============
IR drop                  3% of 1.2 V per rail, 1.5% in the partition, 1.5% at the top  18 mV each
return skid              see Pipeline                                                  3 entries
return queue             see Pipeline                                                  2 entries
=======================  ============================================================  ==============

The static IR drop of the two levels adds, so the limit of 3% is shared out as 1.5% at each level, and each
level's sign-off run checks it against its own share.

Clocking
--------

``clk`` enters at the north edge of the spine. Each partition's clock is gated at its root by
``lmu_clock_gate`` beside the partition's clock pin, with ``scan_en`` as the gate's test enable. The
scheduler drives the enable ``ctl_clk_en`` from a top register, high one cycle before a pass reaches the
quad and while anything of it is in flight, and the register port holds it high while a context access is
pending. The registers of the south partitions' enables are placed beside those partitions' pins, so that
the 700 um from the scheduler lie on the register's input, which has the whole period, and not on the
partition's input, which has half of it. The north partitions' pins are within 110 um of the scheduler's
band. The enable path runs from the top register to the gate, which sees the clock at the partition's
clock pin, ahead of the partition's registers by the partition's insertion delay. Its window is shorter than
the other partition inputs by that delay, so the gate must stay beside the clock pin. The enable timing was
worked for an insertion delay up to about 1.7 ns, and the routed partition measures 1.25 ns at the slow
corner (run q11). Top registers are gated by their own enables.

Every clock gate in front of registers with a reset is open while the core reset is asserted, and
``ctl_clk_en`` resets high, so the partitions' clocks run during reset. A reset that is asserted before the
reset synchronizer has ever released gives the synchronized reset no falling edge, and a register behind a
closed gate would then keep its power-up value in simulation. Clocking those registers during reset makes
them take their reset values in every legal power-up order. Only a two-state simulation from random initial
values shows a gate left closed in reset: there the partition's timed reset can start low and never fall,
and a four-state simulator takes the change from unknown to 0 as a falling edge.

The top's tree starts the four partition clock pins earlier by the partitions' own insertion delay, so that
partition and top registers are balanced. The partitions have a tree of their own
(``flow/desman_lmu/partition_clock.tcl``), built right after the tree builder's, which would otherwise put
each partition pin under a leaf with clock gates and give it whatever delay those gates need. The
partitions' tree taps the output of the root buffer, at the centre of the die, and runs through delay
buffers to a buffer at the centre of the four clock pins, then to one buffer on the spine's axis at the
height of each pair's pins, and to a leaf buffer 20 um into the spine from each pin. The east and west
branches of each pair are mirror images, because the clock pin is at the same place on every copy and the
copies are placed symmetrically about the spine, and the north and south branches are equal in length. The
delay buffers aim the partitions' registers, the pin's arrival plus the insertion delay of the partition's
Liberty view, at 0.15 ns before the mean of the top's registers at the slow corner, as the placement
estimate gives it. After the tree and its repair in run b1 (placement parasitics) the four clock pins lie
within 0.008 ns of each other at the slow corner and 0.009 ns at the fast corner, and the partitions'
registers 0.163 to 0.172 ns before the mean of the top's registers (2.909 ns) at slow. Routed and extracted
(``make check-clock-tree``) they spread 0.042 ns at slow and 0.028 ns at fast: the legalizer moved the
centre buffer 20 um south, so that the north branch runs about 45 um longer than the south one, and the
west branches reach their leaf buffers 0.008 to 0.011 ns after the east ones.

A clock gate's enable is checked at the gate, which sees the clock earlier than the registers that launch
the enable by the latency of the gate's own subtree. In the top, every gate of more than 48 registers is
therefore split into clones, each beside its own cluster of registers, which keeps each subtree short. The
return port's skid, output and assembly gates and the command port's gates are split this way.

The core reset is synchronized once in the top (``lmu_reset_sync`` on ``clk``) and distributed from one
register per quad, so all four quads leave reset in the same cycle as the top's command port. It is a timed
reset, checked for recovery and removal at every flop. The synchronizer and the ``rst_n`` port buffer are
placed beside the ``rst_n`` pin at the south edge, so that the port drives no long wire, and
``core_rst_n`` is repeated from there to the centre of its loads by ``sg13g2_buf_8`` repeaters at most
500 um apart. ``reg_rst_n`` is synchronized into ``reg_clk`` for
the register side and into ``clk`` for the core side of the register port.

Scan
----

Scan uses ``sg13g2_sdfrbpq`` flops, with ``scan_en`` as the test enable of every clock gate. Every
synchronized reset is forced inactive while ``scan_en`` is high, inside ``lmu_reset_sync``, and the reset
synchronizers' own flops and the first stages of crossing synchronizers stay out of the chains. Each quad
has four chains (``scan_in[3:0]``). The top joins chain k of quad q with a top segment into port chain
4q + k: ``scan_in[4q + k]`` reaches the quad's chain k directly, as in the RTL, and the top segment runs
from the quad's ``scan_out[k]`` to ``scan_out[4q + k]``. Chain 16 holds the ``reg_clk`` domain. The ``shift`` mode runs both clocks at 40 ns.

The first mapped quad has 2,019 flops at ``REQ_DEPTH`` 4, about 500 for each of its chains. With a top
segment of about 375 flops (6,000 top flops, a first estimate) the core chains are about 900 flops long, and
a full shift at 40 ns takes about 36 us.

Timing budgets
--------------

The windows are the period less the port delay and 0.21 ns of uncertainty, at the slow corner (1.08 V,
125 C). Setup and 5% OCV come out of them. The port budgets count from the mean clock arrival at the port
registers, so the clock tree's insertion delay is not taken from the windows, and only the skew of each
register from the mean remains.

==========================================  ===========  =====================================================
path                                        window       note
==========================================  ===========  =====================================================
``cmd_*`` pins to H, through the pattern    4.03 ns      about 3.5 ns of logic and wire after setup and OCV
read and address compares
``rd_ready`` to the hold and return         4.03 ns      hold register, read return register and skid
registers                                                control, the scheduler's issue register
ready check's copy to ``cmd_ready``,        4.43 ns      about 4.2 ns after OCV, a 4-bit compare, an AND-OR
through the conflict terms and pass choice               over 120 pairs and the queue state; split below
read return register to ``rd_*``            3.73 ns      register to pin
status registers to ``status_*``            3.03 ns      through the west channel
SRAM ``A_CLK`` to ``A_DOUT`` (5.1 to 5.3    6.93 ns      about 1.2 ns left, no logic in between
ns) into the capture register
SRAM address and data hold (0.85 ns)        hold         one delay cell at each bank input
top register to partition input register,   5.0 ns top,  registered on both sides, the top has 70% of the
and back                                    1.93 ns      period and no path crosses a partition pin to pin
                                            quad
register port inputs and outputs            19.79 ns     20 ns, half the 40 ns period, as port delay
==========================================  ===========  =====================================================

The ``cmd_ready`` window splits as follows. The register of the copy is clocked at the mean arrival plus its
own skew, and the copy's cone has no other load, so global placement puts it between its inputs and the
pin.

=====================================  ==========  =====================================================
stage                                  budget      h2, routed and extracted (``ready_bank[29]``, +0.033 ns)
=====================================  ==========  =====================================================
clock to output, skew to the mean      0.50 ns     0.37 ns, and the register clocked 0.11 ns after the mean
fanout of the copy to the compares     0.50 ns     0.48 ns, two ``sg13g2_buf_8``
4-bit compare, conflict terms and      2.80 ns     2.78 ns, ten gates
pass choice
ready gate and wire to the pin         0.45 ns     0.48 ns, two buffers and a ``sg13g2_nor2b_2``
port buffer                            0.18 ns     0.18 ns, a ``sg13g2_buf_2``
=====================================  ==========  =====================================================

The pattern read is the longest part of the ``cmd_*`` window. ``cmd_pattern`` selects one of 32 patterns,
so each of its five bits reaches the word selects of all 2,048 table flops before a 32:1 select of 64 bits
feeds ``h_bank``. Its budget at the slow corner, with 0.44 ns for H's setup and the clock skew between the
reference register of the input delay and H taken from the 4.03 ns window, is as follows.

=====================================  ==========  ==========================================  ==============================================
stage                                  budget      o4, routed and extracted                    g3, routed and extracted (``cmd_pattern[4]``
                                                                                               into ``h_bank[21]``, +0.028 ns)
=====================================  ==========  ==========================================  ==============================================
pin and port buffer                    0.20 ns     0.19 ns                                     0.40 ns, a ``sg13g2_buf_4`` driving 443 fF
select tree to the word selects        1.10 ns     1.36 ns, nine buffers of which one drives   1.36 ns, the select's inverter (0.71 ns at
                                                   0.34 ns                                     213 fF) and two tree buffers
32:1 select of the word                1.50 ns     2.00 ns, five gates, two of them strength   0.96 ns, four gates: bit 4 selects at the
                                                   1                                           third level
wire into ``h_bank``                   0.20 ns     within the last gate's 0.32 ns              0.44 ns, the last ``sg13g2_nand2_2`` driving
                                                                                               98 fF, and 0.02 ns of wire
=====================================  ==========  ==========================================  ==============================================

The path met its window in g3 only through the routed ECO, which rebuilds the select trees with the select
inverters moved to the centre of their trees' leaves and hung on the port buffer's net, and repairs against
port budgets read after its extraction (design review row 25). The budget's split between the stages is not
kept: the pin and the select inverter take 0.65 ns more than planned, the word select for the later select
bits less.

The select gates must be sized at placement, where the repair sees the whole path, and not left to the
routed ECO. The table's cells share the north band with the command port and the scheduler. A fence of its
own under the ``cmd_pattern`` pins was tried (run p2). The global placer confines a group to the bounding box
of its region, so the band's group spread over the table's fence too, and the legalizer found no site for a
scheduler cell. The table therefore stays in the band.

Partition ports
---------------

Every quad input except ``ctl_clk_en`` and ``rst_n`` is captured in a quad input register, and every output
comes from a quad output register.

==================  ======  =====  ==============================================================
group               dir     bits   content
==================  ======  =====  ==============================================================
``req_``            in      178    pass, write, vector, microthread, access mask, bank bits 1:0,
                                   addresses and write data of four positions
``ret_``            out     132    read data and valid of four positions
``cfg_``            in      23     context access: valid, write, lane, microthread, data
``cfg_``            out     17     access done and read data
``ctl_``            in      2      hold and clock enable
``scan_``           in/out  5/4    enable, four chain inputs and outputs
``clk``, ``rst_n``  in      2      clock, timed core reset
==================  ======  =====  ==============================================================

In all the quad has 209 inputs besides the clock and 153 outputs. The four quads are in lockstep, so the
top takes the ``ret_valid`` bit of quad 0's first position as the arrival of a pass.

Verification plan
-----------------

The specification and the reference model come before the RTL, and the self-checking top-level testbench
is written from the interface description by someone other than the RTL's author. The quad is tested where
it stands, inside the top.

=======================  ===================================================================================
run or check             covers
=======================  ===================================================================================
bench ``workload``       one command a cycle, exact latency, throughput figure, activity for power
bench ``private``        contexts and the circular address, offsets up to 255
bench ``patterns``       named patterns, pass counts through latency and ``cmd_ready``
bench ``conflicts``      merges, conflicts, highest lane wins, pass count against the conflict rule
bench ``backpressure``   hold, drain, skid, latency after the drain
bench ``regport``        register port with traffic, context and pattern order against commands
bench ``reset_core``     ``rst_n`` alone in traffic and at each register handshake phase
bench ``reset_reg``      ``reg_rst_n`` alone in traffic and during register accesses
bench ``idle``           no traffic, quiet outputs, idle power
bench ``power_up``       the state that the first reset leaves, from random initial values with both
                         resets asserted before the first clock edge (``make check-power-up``, Verilator)
bench ``mixed``          random mix, coverage and mutants
``make model``           Murphi models of the access pipeline and the register port handshake
``signoff``              bench on RTL and netlists, coverage, mutants, equivalence, crossings, timing,
                         power grid, IR drop, DRC and LVS at every level
own scripts              scan shift through every chain, four-state reset simulation, flat timing across
                         both levels, idle power against the workload, placement against extracted delay,
                         partition utilization, channel widths, clock skew and insertion delay, power-up
                         from random initial values, antenna ratios on the GDS with the macros' metal and
                         gates
=======================  ===================================================================================

The flat timing counts the port delays from sign-off's reference: the top register nearest the mean clock
arrival of the top's own registers. The partitions' registers are no sinks there, since sign-off times the
top with the partitions as abstracts; counted in, they moved the reference 0.026 ns earlier at the fast
corner (g3).

The Murphi models run outside CI. Their counterexamples are written up as directed bench cases, and the
runs are recorded with the other runs.

Design after ECO 1
------------------

Release 1.4 adds two conflict counters to the register port, so that the sequencer can see how often
commands wait on bank conflicts, splits and full queues. Register 0xC2 counts accepted commands and 0xC3
stall cycles, as the interface description specifies in its section Conflict counters. Both are added by a
functional ECO on release 1.3's routed top (run r3). The partition, the top's ports, pins and outline, and
every other function stay as released.

Counters
~~~~~~~~

Both counters sit on the core side of ``lmu_reg_port``, in the ``clk`` domain and its core reset, beside
the identification and status registers.

==================  =====  ===================  ==============================================  =========
register            flops  clock gate           counts                                          write
==================  =====  ===================  ==============================================  =========
``accepted_count``  32     ``u_accepted_gate``  ``command_accepted``, H's load signal           0xC2
``stall_count``     32     ``u_stall_gate``     ``status_stall``, the scheduler's register      0xC3
==================  =====  ===================  ==============================================  =========

``command_accepted`` is a new input of ``lmu_reg_port``, driven by H's load signal ``load``, which is high
when ``cmd_valid`` is high and the scheduler takes the command. ``status_stall`` already reached the
register port for the status register. A counter write takes effect at the edge at which the engine
finishes the information access, in its ``READ`` state. As for a pattern write, a counter write that the
engine has started is done even when the register side's reset overtakes it, and is then not acknowledged.

Each count steps through carry terms built from kept nets: the all-ones term of each 4-bit group
(``accepted_groups``, ``stall_groups``) and of the groups below each group (``accepted_below``,
``stall_below``). A plain ``+ 1`` was synthesized by the release's script as a ripple of about 30 stages,
which the layout's repair could not bring within the period (trials c2 and c3). The group terms leave
about a dozen gate levels. The stop at 0xFFFFFFFF is the AND of the eight group terms.

The read keeps release 1.3's read path and adds one gate to it. The patched RTL keeps release 1.3's next
state of the read register ``read_hold`` as a net of its own (``read_hold_release``) and ORs a second kept
net (``read_hold_counters``) into it. Release 1.3 reads 0xC2 and 0xC3 as zero, so the OR gives the counts
there and leaves every other access as released. The layout therefore keeps the release's whole read
multiplexer and adds one OR gate a bit at the D pin of ``read_hold``, fed by the release's own input and
by the counters' kept term. Synthesis does not always read a kept net where it can: in one synthesis it
rebuilt bit 1 of the read from the release's sources, so the layout takes the OR from the RTL's structure
rather than from the synthesized gate.

Clocking, scan and reset
~~~~~~~~~~~~~~~~~~~~~~~~

Each counter is clocked through an ``lmu_clock_gate`` of its own, enabled by its event, by a write to it,
or while the core reset is asserted. The reset term is the rule for every gate in front of reset
registers (see Clocking), so that a core reset asserted before its synchronizer has ever released still
clears the counts in simulation. Between pings neither gate opens, so the counters take no clock power
then. ``scan_en`` is the gates' test enable.

A single gate for all 64 flops would drive about 250 fF with about 1.0 ns of slew, and the release splits
every gate above 48 registers. In the layout each gate drives four ``sg13g2_buf_4`` leaf buffers, each
placed at the centre of its 8 flops. Clock leaves near the register port are often gated, as those behind
``u_access_gate`` are, which run only during an access. Each new gate therefore joins an ungated net of the
``clk`` tree with fanout to spare, the one whose arrival is nearest the register port's mean register
arrival less the advance of a gate and its leaf buffers. The advance is that of the port's own access
gate. The port's registers arrive at 2.832 ns on average at the slow corner (r3's sign-off
extraction) and the access gate's advance is 0.668 ns, so both gates aim at 2.164 ns and the counters land
at the register port's insertion delay.

The acceptance is the one new input with a short window. Its path starts at the ``cmd_valid`` pin and
ends at a new gate's enable, which sees the clock early by the gate's leaf buffers, as at the command
port's own gates. The layout therefore takes it from the leaf of H's load tree nearest the register port,
the net on the ``GATE`` pin of one of the ``u_cmd_port/u_command_gate/u_cell`` clones (227 um away). It never takes it from ``cmd_ready``'s cone, whose slack (+0.076 ns in r3) must not fall.

The 64 flops become scan flops (``sg13g2_sdfrbpq_1``) as the layout copies them, as the floorplan's scan
replacement does for every register of the base. They join one ``clk`` chain of the top at the link into
the ``read_hold`` flop nearest their mean position, in nearest-neighbour order from that link's source,
and a new buffer beside the register port gives them ``scan_en``. No port is added, and the chain that
they join grows by 64 flops.

``core_rst_n`` clears both counts asynchronously, as it clears the engine's state. ``reg_rst_n`` does not
reach them.

Structure of the ECO
~~~~~~~~~~~~~~~~~~~~

Release 1.3's RTL, bench, model and flow scripts stay as tagged, so that ``make`` still builds its routed
top and its sign-off configurations still run. The ECO is a chain of make targets on top of them, and
``make signoff`` runs it after the base.

=================  ======================================================================================
target             what it does
=================  ======================================================================================
``eco1-source``    applies the RTL, bench and model patches of ``eco/eco1`` to a copy under
                   ``build/eco1/src`` and writes the copy's design description
``eco1-function``  bench, coverage and mutants of the copy through the sign-off command, in CI
``eco1-synth``     synthesizes the patched top with the release's own script (hierarchical, ABC area
                   script) in the flow variant ``eco1``, so the base's results stay as they are
``eco1-patch``     lists the patch's cells, their connections and its boundary nets
                   (``flow/desman_lmu/eco1_cones.py``)
``eco1-layout``    changes release 1.3's routed top (``flow/desman_lmu/eco1.tcl``)
``eco1-final``     final report and GDS of the variant
``eco1-views``     the top's hand-off views, from the ECO's sign-off extraction of each corner
=================  ======================================================================================

The patch is taken from the synthesized register port alone. Its cones start at every input of the 64
counter registers and the two gates and at the D pins of the 32 ``read_hold`` flops. They are followed back
through every gate, each of which is new, until they meet one of these boundaries:

* an existing register of the register port: ``state``, ``access_addr``, ``access_write``,
  ``access_wdata``, ``abandon``, ``cfg_returned`` and ``reg_side_ready`` (the register side's reset as
  delivered into ``clk``),
* an input of the register port: ``clk``, ``rst_n`` (the core reset), ``scan_en``, ``status_stall`` and
  ``command_accepted``,
* the kept net ``read_hold_release``.

The layout change runs in this order:

#. Time the start with its sign-off extraction.
#. Remove the fill (101,935 cells), so that the new cells find free sites.
#. Build the patch's cells and nets, and move the D pins of ``read_hold`` to the new OR gates. Each port
   input is taken from a net beside the register port: the core reset and ``scan_en`` as the port's state
   register and access gate take them, ``status_stall`` from its register, and the acceptance as above. A
   start net keeps at most 8 loads, the kit's fanout limit, and loads past it hang on a new buffer.
#. Start every new cell at the mean position of the cells that it connects to, lock every start cell and
   legalize with two free sites at each side of every new cell. Gates of the register port left without
   a load are removed (none, since each of the read register's old inputs now feeds an OR gate).
#. Join the clock gates to the tree and add their leaf buffers, then restitch the chain.
#. Repair design rules, setup and hold in both modes on the new cells and nets only, with every start cell
   and net kept as it is. The chain enters the counters through a buffer of its own, so that hold repair
   can delay the first hop without touching the start's net.
#. Free the wires of every net whose pins changed and of every start net whose global route crosses the
   patch's box widened by 50 um, route those nets globally and in detail around the held wires of all
   others, and extract. With every start wire held, the new nets did not fit beside the register port
   (trial c3: a global overflow of 7,073, with detours over ``u_quad0``). Repair and routing run once. A
   second round acted on the change's own extracted timing, which misread the whole top (trial c6).
#. Free every cell and net again, repair antennas on the new wires and put the fill back.

You can read the ECO's whole RTL, bench and model change in ``eco/eco1``. The layout change writes a
report (``eco1.rpt`` among the variant's reports) that lists every start cell removed or resized and every
start net whose pins changed, and a list of the start nets routed again in the box
(``eco1_rerouted_nets.txt``). The ECO's sign-off configuration includes the top's locked limits with the
same modes, corners, macros and crossings. Its ``[frozen]`` table starts from release 1.3's routed
database and keeps the ports, pins, pin order, outline, placement and clock tree, with the fill and the new
clock subtree excepted. Its own goals are no start cell moved and at most twice the patch's cells added.

Size of the patch
~~~~~~~~~~~~~~~~~

The patch's cells are counted in the synthesized register port of the final RTL patch (its cones by
``eco1_cones.py``), with the OR gate that the layout adds at each read register input.

==================================  =====  ========================================================
part                                cells  content
==================================  =====  ========================================================
counter registers                   64     ``sg13g2_dfrbpq_1``, scan flops in the layout
clock gates                         2      ``sg13g2_slgcp_1`` in ``lmu_clock_gate``
read term                           94     32 ``sg13g2_a22oi_1``, 33 ``sg13g2_nor2_1``, buffers and
                                           the address decode, up to ``read_hold_counters``
step, stop and load logic           430    the group terms, the steps and the write multiplexers
shared by the two                   -11    address and state decode
OR gates at ``read_hold``           32     ``sg13g2_or2_1``, added by the layout change
patch                               611    64 + 2 + 94 + 430 - 11 + 32
==================================  =====  ========================================================

The change at the information read is thus 126 cells, four a bit, and release 1.3's read multiplexer is
kept whole. The layout adds to the patch what the flow adds to any netlist: buffers on start nets past the
fanout limit, eight clock leaf buffers, the scan enable and scan entry buffers, and the cells of the design,
setup and hold repair. In release 1.3 these took the top from about 36,000 synthesized cells to about
53,000 placed, a growth of about 47%, which would bring the patch to about 900 cells. The goal
``cells_added`` is twice the patch (1,222), which leaves the repair room for as many cells again as the
patch holds.
